# Sorong-BST

Sorong-BST is the overlap-save band stitcher of a four-channel oscilloscope ASIC. It joins the
two overlapping bands of one channel into one wideband stream: 64-point windows of each band go
through a forward FFT at 50% overlap, the upper band is aligned to the lower one bin by bin with
taps that the block measures itself from eight shared crossover bins, both land in one 128-bin
spectrum, and a 128-point inverse FFT returns the middle half of each block at twice the input
rate. It is hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight register files, and sustains
one 64-sample output block per 128 cycles.

![Routed design](doc/images/layout.png)

The picture is the routed design of the `make signoff` run of commit d6b3374
(`runs/005_first_full_pass.rst`): the eight register files in four facing pairs along the north
edge, s_axis pins on the west edge, m_axis on the east edge, APB and scan on the south edge.

## Status

The design has been taken once from a clean checkout through `make signoff`: synthesis, scan,
floorplan, placement, clock tree, routing with no violation, GDS, the hand-off views, the
sign-off command with every check in both modes, and the project's own checks. That run, of
commit d6b3374, ended **SIGNOFF FAIL**, so the design is **not signed off**. Its misses are
timing by a few picoseconds (setup -1.8 ps at SS, hold -3.5 ps at FF), static IR drop in two gaps
between register-file pairs, the equivalence and RTL comparisons, which cannot follow the load
sharing among register copies after placement, and gate-level runs from random start states.
Structure, crossings and faults failed on configuration and bench items that later commits
mend, and a part of the gatesim misses too. `signoff/pending` lists every
open item with its figure and `runs/005_first_full_pass.rst` gives the causes.

**RTL freeze.** The RTL is frozen at commit 7f90ebb, the RTL of that run; `rtl/` has not
changed since. Its last change gave the fit unit one clock-gate level instead of a gate in
front of 40 gates, to cut the clock tree's insertion delay. **Outline.** At 53% starting
utilization the frozen RTL gives a die of 200.448 x 126.630 um (25,383 um2) around a core of
198.288 x 123.930 um (24,574 um2), 52.4% at the floorplan. Both areas stand as goals in
`signoff/sorong_bst.toml`.

The clock tree grows from the pin at the southwest corner through the tree builder's own
levels. The trunk through the south half that the specification plans is not built, and the
insertion delay misses its target.

Work after that run, not yet through a full run: load sharing chosen from post-placement
timing (DR-11, -24.5 ps placed instead of -75.0 ps on that run's global placement), an entry
buffer at the clock pin (397.1 ps insertion instead of 425.9 ps in a tree-only run), flow
margins of 15 ps for hold and 5 ps for setup, and the configuration and bench fixes above.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cycles per block (`FIGURE cycles_per_block`) | at most 128 | 128 | `make signoff`, d6b3374 |
| Latency (`FIGURE latency_cycles`, APB readback) | at most 448 | 387 | `make signoff`, d6b3374 |
| Bench, twelve runs | all pass | 16 of 16 items | `make signoff`, d6b3374 |
| Coverage, lines and branches | 90% | 99.3% and 99.1% | `make signoff`, d6b3374 |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `make signoff`, d6b3374 |
| Cells after synthesis | nearest 50,000 by N | 73,892 | `make signoff`, d6b3374 |
| Setup, func, SS / TT / FF | no violation | -1.8 / +171.6 / +249.0 ps, open | `make signoff`, d6b3374 |
| Hold, func, SS / TT / FF | no violation | +7.6 / +3.6 / -3.5 ps, open | `make signoff`, d6b3374 |
| Setup, shift, SS / TT / FF | no violation | +703.7 / +765.1 / +798.1 ps | `make signoff`, d6b3374 |
| Hold, shift, SS / TT / FF | no violation | +7.6 / +3.6 / -3.5 ps, open | `make signoff`, d6b3374 |
| clk_core insertion delay at SS | at most 350 ps | 405.1 ps, open | `make signoff` own check, d6b3374 |
| clk_core skew at SS | at most 80 ps | 61.3 ps | `make signoff` own check, d6b3374 |
| Port registers from the mean clk_core arrival | within 44.5 ps | 21.9 ps at SS, 17.3 ps at TT | `make signoff`, d6b3374 |
| Static IR drop | 3% per rail | 9.9% VDD, 8.9% VSS, open | `make signoff`, d6b3374 |
| DRC, LVS | no class beyond a stock block's | pass | `make signoff`, d6b3374 |
| Equivalence with synthesis and RTL | proved | 4,340 and 7,135 registers differ, open | `make signoff`, d6b3374 |
| Utilization at floorplan | 53% | 52.4% (52.3% placed) | `make signoff`, d6b3374 |
| SLVT share | at most 32% | 7.0% | `make signoff` own check, d6b3374 |
| Stage slack spread (DR-10) | within 120 ps | 341.1 ps, open | `make signoff` own check, d6b3374 |
| Control fan-out after placement (DR-11) | at most 24 loads | 21 loads | `make signoff` own check, d6b3374 |
| Scan shift through every chain | all eight chains | pass: 7 clk_core chains of 1,688 or 1,689 flops, one pclk chain of 536 | `make signoff`, final netlist, d6b3374 |
| Four-state run, control outputs after reset | none unknown | 18 of 18 checks pass, RTL and final netlist | `make signoff`, d6b3374 |

The runs behind every figure are in `runs/`, with the table in `runs/runs.rst`. Short
excerpts of the run's reports are in `runs/005_first_full_pass.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's models of the register files; `rtl/gen/` the twiddle table generator |
| `model/` | bit-exact Python model, its checks and the generator of the bench's cases |
| `tb/` | self-checking top-level bench, twelve runs |
| `tests/` | `cases/` (generated by `model/generate_cases.py`), `units/` (handshake unit bench), `sim/` (four-state and scan shift simulations), `faults/` |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | synthesis, floorplan, grid, pins, scan, clock and ECO scripts on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configuration; the limits file is locked |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | runs table and a record of each run that decided something |

## Building and testing

The project needs the `signoff` command (the sign-off checker installed on this machine, 1.6d),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is

    make -j2 ci

It runs the model checks, the check that the committed cases equal their generator's output,
the handshake unit bench, `signoff run signoff/sorong_bst.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement with its constraint,
macro, placement and supply checks, the floorplan and scan check with its self-test, and
`signoff run --early` on the placed database. A clean run of commit 6f319dc took 27 minutes on 15 cores, most of it
synthesis and placement.

Other targets: `make` or `make views` (the flow to GDS and the hand-off views in `build/views`:
GDS, abstract LEF, final netlist, SPEF, SDC, and a Liberty model for each of SS, TT and FF,
each written in a session with only its corner loaded), `make signoff` (the flow, the views,
`signoff run signoff/sorong_bst.toml` with every check, then the own checks and simulations on
the final database; `SIGNOFF_RECORD=1` records the figures in `runs/signoff.csv`),
`make flow-place` and the other `flow-` stages (each runs again only when the content of its
inputs changes), `make flow-timing` (worst placed paths at SS), `make own-checks` and
`make picture`. A full `make signoff` took 2 hours 57 minutes on 15 cores at 8 threads.
`make flow-eco-trial` runs an ECO script on the routed database that is not part of the flow
yet, because detailed routing after it stops on connectivity breaks.
