# Sorong-BST

Sorong-BST is the overlap-save band stitcher of a four-channel oscilloscope ASIC. It joins the
two overlapping bands of one channel into one wideband stream: 64-point windows of each band go
through a forward FFT at 50% overlap, the upper band is aligned to the lower one bin by bin with
taps that the block measures itself from eight shared crossover bins, both land in one 128-bin
spectrum, and a 128-point inverse FFT returns the middle half of each block at twice the input
rate. It is hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight register files, and sustains
one 64-sample output block per 128 cycles.

![Routed design](doc/images/layout.png)

The picture is the routed release database (`make picture`): the eight register files in four
facing pairs along the north edge, s_axis pins on the west edge, m_axis on the east edge, APB
and scan on the south edge.

## Release 1.0

Release 1.0 is commit 743b100. Its figures come from `make signoff` of that commit in a clean
clone with an empty `HOME` (`runs/007_release.rst`). The clone was given the flow folder of the
same run of commit 56cd2ff, whose synthesis-to-routing inputs are identical by content, so
those stages were not run again; the ECO stage, fill, GDS, views, `signoff run` and the own
checks ran on the release commit.

The verdict is **SIGNOFF FAIL**, so the design is **not signed off**. Of the command's checks
25 passed, routing failed on one marker, and rtl and ir stayed open on their pending rows. Of
the own checks, the stage spread failed and every other passed. Every open item is in
`signoff/pending` with its figure, and in the list below. `signoff run signoff/sorong_bst.toml
--release` on the same database also gave SIGNOFF FAIL: 26 checks passed, and rtl, routing and
ir failed, since nothing may be open at a release.

Open items:

- Static IR drop: 3.70% on VSS and 3.69% on VDD against 3%, at the two 32x46 register files
  (`u_fft_delay32` 25.9 mV, `u_ifft_delay32` 22.2 mV), each taking its locked 3 mW through its
  own supply pins. The standard cells stay under 8.2 mV (1.2%). Picture: `doc/images/ir_drop.png`
  (`make ir-picture`).
- Equivalence with the RTL: 8,155 of 11,882 registers and 12 of 69 outputs differ, because
  synthesis widens some flip-flop arrays into one word and leaves 27 flip-flops without a
  register name, so the check cannot pair 1,826 RTL registers with the netlist's.
- Routing: one M3 corner-spacing marker between `net11666` and `net19709` at 10.215, 67.563 um,
  which the detailed router's own check did not report.
- Pipeline balance (DR-10): 437.3 ps spread over the specification's ranks against 120 ps, after
  three attempts (460.6 ps in the design's placed trial, 242.2 and 232.3 ps on the trials of
  `runs/patches`, which are not in the design). The x1 Booth-digit flip-flops of every
  multiplier's first stage and about 120 ps of placement noise limit it.

Closed since the first full pass (run 005 of d6b3374), with the release run's figures: setup and
hold in both modes at every corner, the clock insertion delay (290.8 ps against 350 ps), equivalence
with the synthesized netlist, gate-level runs from random and all-ones starts, control fan-out,
register files in scan shift, and the four-state run of the netlist.

**RTL after the freeze.** The RTL was frozen at commit 7f90ebb. Later changes, each with its
reason in the commit and in `runs/006_closure_trials.rst`: one register per control signal,
register-file enables gated by `scan_en` and a second core reset level (f8a070e, so the core
domain enters and leaves reset at the fifth `clk_core` edge), an assertion armed by reset
(b7e4cbc), and the forward FFT input rank removed with the BF2II operand swap moved (48d8b48).
**Latency.** The latency constant is 386 cycles: `FIGURE latency_cycles` and the LATENCY
register read the same value in every bench run on the RTL and in the gate-level runs of the
final netlist, before and after each reset (`runs/007_release.rst`). **Outline.** The die of
200.448 x 126.630 um (25,383 um2) is a locked goal and the core of 198.288 x 123.930 um
(24,574 um2) a goal in `signoff/sorong_bst.toml`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cycles per block (`FIGURE cycles_per_block`) | at most 128 | 128 | `make signoff`, 743b100 |
| Latency (`FIGURE latency_cycles`, LATENCY register) | at most 448 | 386, the same in every run and after each reset, RTL and final netlist | `make signoff`, 743b100 (bench and gatesim) |
| Bench, twelve runs | all pass | 16 of 16 items | `make signoff`, 743b100 |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 items (random and all-ones starts) | `make signoff`, 743b100 |
| Interface cases C-1 to C-11 and C-13 | all pass | 12 of 12 | `make bench-interface`, 3852934 |
| Bench from random start states | all pass | 108 of 108 | `make bench-random-start`, b1b8750 |
| Coverage, lines and branches | 90% | 99.2% and 99.0% | `make signoff`, 743b100 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `make signoff`, 743b100 |
| Cells after synthesis | nearest 50,000 by N | 73,733 (84,438 placed) | `make signoff`, 743b100 |
| Setup, func, SS / TT / FF | no violation | +15.8 / +186.9 / +261.2 ps | `make signoff`, 743b100 |
| Hold, func, SS / TT / FF | no violation | +34.7 / +18.8 / +6.5 ps | `make signoff`, 743b100 |
| Setup, shift, SS / TT / FF | no violation | +690.9 / +758.9 / +794.2 ps | `make signoff`, 743b100 |
| Hold, shift, SS / TT / FF | no violation | +34.7 / +18.8 / +6.5 ps | `make signoff`, 743b100 |
| clk_core insertion delay at SS | at most 350 ps | 290.8 ps | `make signoff`, 743b100, own check |
| clk_core skew at SS | at most 80 ps | 33.2 ps (29.6 ps by the command) | `make signoff`, 743b100, own check |
| Port registers from the mean clk_core arrival | within 44.5 ps | 9.5 ps | `make signoff`, 743b100 |
| Static IR drop | 3% per rail | 3.69% VDD, 3.70% VSS, open | `make signoff`, 743b100 |
| Power at TT, workload run | none | 105.9 mW | `make signoff`, 743b100 |
| DRC, LVS | no class beyond a stock block's | pass | `make signoff`, 743b100 |
| Router rules | no violation | 1 M3 corner-spacing marker, open | `make signoff`, 743b100 |
| Equivalence with synthesis | proved | proved | `make signoff`, 743b100 |
| Equivalence with the RTL | proved | 8,155 of 11,882 registers differ, open | `make signoff`, 743b100 |
| Utilization at floorplan | 53% | 51.6% (52.3% placed) | `make signoff`, 743b100, own check |
| SLVT share | at most 32% | 8.2% | `make signoff`, 743b100, own check |
| Stage slack spread (DR-10) | within 120 ps | 437.3 ps over ranks, open | `make signoff`, 743b100, own check |
| Control fan-out after placement (DR-11) | at most 24 loads | 24 leaf loads | `make signoff`, 743b100, own check |
| Scan shift through every chain | all eight chains | pass: 24 of 24 items, seven clk_core chains of 1,709 flip-flops and one pclk chain of 549 shift, and no register file is enabled in 1,805 shift cycles | `make signoff`, 743b100, final netlist |
| Four-state run after reset | no control output or data beat unknown | pass: 20 of 20 items on the RTL and the netlist, m_axis_tdata known on all 64 beats | `make signoff`, 743b100, final netlist |

The runs behind every figure are in `runs/`, with the table in `runs/runs.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's models of the register files; `rtl/gen/` the twiddle table generator |
| `model/` | bit-exact Python model, its checks and the generator of the bench's cases |
| `tb/` | self-checking top-level bench: the twelve sign-off runs and the twelve interface-case runs |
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
lock,design,bench,coverage,mutants`, the twelve bench runs from random start states, the
interface-case runs (`make bench-interface`), the flow
through global placement with its constraint, macro and supply checks, the floorplan and scan
check with its self-test, and `signoff run --early` on the globally placed database. `.ci/run`
installs make, Python 3 and NumPy when they are missing. A clean clone of commit cfa1a39 with
an empty `HOME` passed `.ci/run` in 42 minutes, against the 20-minute aim; the flow through
global placement is most of it.

Other targets: `make` or `make views` (the flow to GDS and the hand-off views in `build/views`:
GDS, abstract LEF, final netlist, SPEF, SDC, and a Liberty model for each of SS, TT and FF,
each written in a session with only its corner loaded), `make signoff` (the flow, the views,
`signoff run signoff/sorong_bst.toml` with every check, then the own checks and simulations on
the final database; `SIGNOFF_RECORD=1` records the figures in `runs/signoff.csv`),
`make flow-place` and the other `flow-` stages (each runs again only when the content of its
inputs changes; `flow-eco` swaps cell flavours on the routed database for the last setup and
hold misses, on parasitics extracted in a session of its own), `make flow-timing` (worst placed
paths at SS), `make own-checks`, `make picture` and `make ir-picture` (the drop map of the last
sign-off run). A full `make signoff` took 2 hours 57 minutes on 15 cores at 8 threads in run 005,
and 3 hours 54 minutes in run B of `runs/007_release.rst` with another flow beside it.
