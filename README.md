# Sorong-BST

Sorong-BST is the overlap-save band stitcher of a four-channel oscilloscope ASIC. It joins the
two overlapping bands of one channel into one wideband stream: 64-point windows of each band go
through a forward FFT at 50% overlap, the upper band is aligned to the lower one bin by bin with
taps that the block measures itself from eight shared crossover bins, both land in one 128-bin
spectrum, and a 128-point inverse FFT returns the middle half of each block at twice the input
rate. It is hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight register files, and sustains
one 64-sample output block per 128 cycles.

![Routed design](doc/images/layout.png)

The picture is the routed database of the closure run of commit 9e3d06f (`make picture`):
the eight register files in four facing pairs along the north edge, s_axis pins on the west
edge, m_axis on the east edge, APB and scan on the south edge.

## Status

The figures below come from `make signoff` of commit 9e3d06f in a clean clone with an empty
`HOME` (`runs/008_closure_run.rst`), unless a row names another run. The verdict is **SIGNOFF
OPEN**, so the design is **not signed off**: 27 of the command's checks passed and the RTL
comparison stayed open on its pending row. Of the own checks, the stage spread failed and every
other passed. Every open item is in `signoff/pending` with its figure, and in the list below.

Open items:

- Equivalence with the RTL: 10,848 of 12,549 registers and 12 of 69 outputs differ on the final
  netlist. Synthesis now keeps the RTL's register names (a floorplan trial of the same netlist
  left 2,496 differing), and what stays unpaired are registers that synthesis merges or finds
  constant, which the RTL holds: the seven equal low bits of each output lane in the output
  FIFO, sign extensions, and Booth digits that are zero in every table entry. Keeping every
  flip-flop left 32 differing on a trial, at 2.5% more area, and is not in the design. On the
  final netlist the check also leaves registers such as `pair_count` unpaired. On this run's
  databases that starts at the clone and scan-stitch step after global placement (2,496
  registers differ before it and 10,861 after), for a reason not found.
- Pipeline balance (DR-10): 459.8 ps spread over the specification's ranks against 120 ps,
  after three attempts (`runs/007_release.rst`). The x1 Booth-digit flip-flops of every
  multiplier's first stage and about 120 ps of placement noise limit it.

Closed since the release: the static IR drop (2.20% on VDD and 2.17% on VSS, from 3.69% and
3.70%, with denser M6 to M8 stacks over the register files) and the router rules (no marker in
this run's routing). Closed since the first full pass (run 005 of d6b3374): setup and hold in
both modes at every corner, the clock insertion delay, equivalence with the synthesized
netlist, gate-level runs from random and all-ones starts, control fan-out, register files in
scan shift, and the four-state run of the netlist.

## Release 1.0

Release 1.0 is commit 743b100, with `make signoff` of that commit as its record
(`runs/007_release.rst`). Its verdict was SIGNOFF FAIL: 25 checks passed, routing failed on
one M3 corner-spacing marker, and rtl and ir stayed open (3.70% static drop at the two 32x46
register files). `signoff run signoff/sorong_bst.toml --release` on the same database gave
SIGNOFF FAIL with rtl, routing and ir failed. Its hand-off views are those of `make views` at
that commit. Later commits change synthesis and the grid, so a view built from them differs
from the release's.

**RTL after the freeze.** The RTL was frozen at commit 7f90ebb. Later changes, each with its
reason in the commit and in `runs/006_closure_trials.rst`: one register per control signal,
register-file enables gated by `scan_en` and a second core reset level (f8a070e, so the core
domain enters and leaves reset at the fifth `clk_core` edge), an assertion armed by reset
(b7e4cbc), and the forward FFT input rank removed with the BF2II operand swap moved (48d8b48).
**Latency.** The latency constant is 386 cycles: `FIGURE latency_cycles` and the LATENCY
register read the same value in every bench run on the RTL and in the gate-level runs of the
final netlist, before and after each reset (`runs/007_release.rst`, and again in
`runs/008_closure_run.rst`). **Outline.** The die of 200.448 x 126.630 um (25,383 um2) is a
locked goal and the core of 198.288 x 123.930 um (24,574 um2) a goal in
`signoff/sorong_bst.toml`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cycles per block (`FIGURE cycles_per_block`) | at most 128 | 128 | `make signoff`, 9e3d06f |
| Latency (`FIGURE latency_cycles`, LATENCY register) | at most 448 | 386, the same in every run and after each reset, RTL and final netlist (96 gate-level runs print LATENCY 386) | `make signoff`, 9e3d06f (bench and gatesim) |
| Bench, twelve runs | all pass | 16 of 16 items | `make signoff`, 9e3d06f |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 items (random and all-ones starts) | `make signoff`, 9e3d06f |
| Interface cases C-1 to C-11 and C-13 | all pass | 12 of 12 | `make bench-interface`, 3852934 |
| Bench from random start states | all pass | 108 of 108 | `make bench-random-start`, b1b8750 |
| Coverage, lines and branches | 90% | 99.2% and 99.0% | `make signoff`, 9e3d06f |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `make signoff`, 9e3d06f |
| Cells after synthesis | nearest 50,000 by N | 74,054 (86,543 placed) | `make signoff`, 9e3d06f |
| Setup, func, SS / TT / FF | no violation | +12.5 / +176.2 / +249.6 ps | `make signoff`, 9e3d06f |
| Hold, func, SS / TT / FF | no violation | +25.6 / +17.2 / +10.2 ps | `make signoff`, 9e3d06f |
| Setup, shift, SS / TT / FF | no violation | +679.4 / +749.5 / +786.5 ps | `make signoff`, 9e3d06f |
| Hold, shift, SS / TT / FF | no violation | +25.6 / +17.2 / +10.2 ps | `make signoff`, 9e3d06f |
| clk_core insertion delay at SS | at most 350 ps | 292.3 ps | `make signoff`, 9e3d06f, own check |
| clk_core skew at SS | at most 80 ps | 34.8 ps (31.0 ps by the command) | `make signoff`, 9e3d06f, own check |
| Port registers from the mean clk_core arrival | within 44.5 ps | 13.1 ps | `make signoff`, 9e3d06f |
| Static IR drop | 3% per rail | 2.20% VDD, 2.17% VSS | `make signoff`, 9e3d06f |
| Power at TT, workload run | none | 106.8 mW | `make signoff`, 9e3d06f |
| DRC, LVS | no class beyond a stock block's | pass | `make signoff`, 9e3d06f |
| Router rules | no violation | no marker | `make signoff`, 9e3d06f |
| Equivalence with synthesis | proved | proved | `make signoff`, 9e3d06f |
| Equivalence with the RTL | proved | 10,848 of 12,549 registers differ, open | `make signoff`, 9e3d06f |
| Utilization at floorplan | 53% | 52.1% (53.3% placed) | `make signoff`, 9e3d06f, own check |
| SLVT share | at most 32% | 8.1% | `make signoff`, 9e3d06f, own check |
| Stage slack spread (DR-10) | within 120 ps | 459.8 ps over ranks, open | `make signoff`, 9e3d06f, own check |
| Control fan-out after placement (DR-11) | at most 24 loads | 24 leaf loads | `make signoff`, 9e3d06f, own check |
| Scan shift through every chain | all eight chains | pass: 24 of 24 items, seven clk_core chains of 1,707 or 1,708 flip-flops and one pclk chain of 547 shift, and no register file is enabled in 1,804 shift cycles | `make signoff`, 9e3d06f, final netlist |
| Four-state run after reset | no control output or data beat unknown | pass: 20 of 20 items on the RTL and the netlist, m_axis_tdata known on all 64 beats | `make signoff`, 9e3d06f, final netlist |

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
installs make, Python 3 and NumPy when they are missing. A clean clone of commit 9e3d06f with
an empty `HOME` passed `.ci/run` in 52 minutes beside a sign-off run, against the 20-minute
aim (42 minutes for commit cfa1a39); the flow through global placement is most of it, and
synthesis now takes 11 minutes of it.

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
3 hours 54 minutes in run B of `runs/007_release.rst` with another flow beside it, and 4 hours
27 minutes in `runs/008_closure_run.rst` (160 minutes to detailed routing, then 107), with
trials and CI beside it.
