# Sorong-BST

Sorong-BST is the overlap-save band stitcher of a four-channel oscilloscope ASIC. It joins the
two overlapping bands of one channel into one wideband stream: 64-point windows of each band go
through a forward FFT at 50% overlap, the upper band is aligned to the lower one bin by bin with
taps that the block measures itself from eight shared crossover bins, both land in one 128-bin
spectrum, and a 128-point inverse FFT returns the middle half of each block at twice the input
rate. It is hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight register files, and sustains
one 64-sample output block per 128 cycles.

![Routed design](doc/images/layout.png)

The picture is the routed database of run 018 (commit 6cc1db5, `make picture`): the eight
register files in four facing pairs along the north edge, s_axis pins on the west edge, m_axis
on the east edge, APB and scan on the south edge.

## Status

The latest full run of main is `make signoff` of commit 6cc1db5 (run 018,
`runs/018_high_sum_run.rst`), and the targets table below gives its figures. Its verdict is
**SIGNOFF OPEN**, so the design is **not signed off**: 26 of the command's checks passed, and
its two comparisons of the final netlist stay open on `tool:` rows, with the own check `make
check-folded` standing in for both. Release 1.0 (12dceb8) is the release. Main differs from it in
two RTL changes that keep the function cycle for cycle, in synthesis rules and in checks;
`runs/history.rst` keeps the earlier status and every change since the RTL freeze.

Open items:

- **Equivalence with the synthesized netlist** (equiv, `tool:`). 2 of the clone step's 619
  register copies get no partner and 104 of 12,522 registers differ; `make check-folded`
  proves all 11,885 (`runs/018_high_sum_run.rst`).
- **Equivalence with the RTL** (rtl, `tool:`). No clone copy is paired and 11,207 of 12,113
  registers differ; `make check-folded` proves all 11,987 (`runs/018_high_sum_run.rst`).
- **Register copies in the RTL**, which would close both rows, did not land after three
  attempts. The last, at bit-level read sites, ended after four plans: the fourth passed both
  comparisons at placement (13,538 registers) at 55.7% utilization, but left 15 copies over 24
  loads (largest 33), since synthesis folds and shares the table and read-tree logic differently
  with each plan. The clone step stays (`runs/021_copy_plans_three_and_four.rst`).
- **Pipeline balance** (DR-10). 415.3 ps spread against 120 ps in run 018, after three
  attempts; the x1 Booth-digit flip-flops and placement noise limit it (`runs/007_release.rst`).
- **Lead beyond the source rule.** No status bit reports a stream stopped by a lead of more
  than 31 samples (interface document, Lead beyond the rule); adding one changes the function.
- **Mutant survivors** 17, 24 and 99 stay in the command's count (28 of 30, 19 of 20), which
  takes no outside proof; `make formal-mutants` proves each to change no output, and 22 is
  caught by the scan hold bench (`runs/020_mutant_survivors.rst`).
- **Hold buffers.** 6,948 after the clock tree in run 018; 4,905 of release 1.0's 7,184 feed
  scan inputs only (`runs/014_hold_buffer_trace.rst`). Left for a power and area job.

## Release 1.0

Release 1.0 is commit 12dceb8, recorded in `runs/013_four_state_remedy_run.rst`: SIGNOFF OPEN
with setup +13.6 ps at SS and hold +9.8 ps at FF, and SIGNOFF FAIL on the release bars (27
passed, equiv and rtl failed on their pending rows). Its hand-off views are those of `make
views` at that commit, read back by `make views-check`. The latency constant is 386 cycles in
every bench run and gate-level run since `runs/007_release.rst`. The die of 200.448 x 126.630 um
is a locked goal and the core of 198.288 x 123.930 um a goal in `signoff/sorong_bst.toml`.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cycles per block (`FIGURE cycles_per_block`) | at most 128 | 128 | `make signoff`, 6cc1db5 |
| Latency (`FIGURE latency_cycles`, LATENCY register) | at most 448 | 386, the same in every run and after each reset, RTL and final netlist | `make signoff`, 6cc1db5 (bench and gatesim) |
| Bench, twelve runs | all pass | 16 of 16 items | `make signoff`, 6cc1db5 |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 items (random and all-ones starts) | `make signoff`, 6cc1db5 |
| Interface cases C-1 to C-13 | all pass | 13 of 13 | `.ci/run` (`make bench-interface`), 0dfc162 |
| Bench from random start states | all pass | 108 of 108 | `.ci/run` (`make bench-random-start`), 0dfc162 |
| Coverage, lines and branches | 90% | 99.2% and 99.0% | `make signoff`, 6cc1db5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 with the scan hold bench (27 of 30 by the design's bench alone, which binds at a release); 17, 24 and 99 proved equivalent by `make formal-mutants` | `.ci/run`, 0dfc162 (`runs/020_mutant_survivors.rst`) |
| Planted faults | each caught | 3 of 3 | `make signoff`, 6cc1db5 |
| Cells after synthesis | nearest 50,000 by N | 75,024 (85,860 placed) | `make signoff`, 6cc1db5 |
| Setup, func, SS / TT / FF | no violation | +9.7 / +180.8 / +261.7 ps | `make signoff`, 6cc1db5 |
| Hold, func, SS / TT / FF | no violation | +36.2 / +20.2 / +10.7 ps | `make signoff`, 6cc1db5 |
| Setup, shift, SS / TT / FF | no violation | +673.0 / +748.4 / +787.6 ps | `make signoff`, 6cc1db5 |
| Hold, shift, SS / TT / FF | no violation | +36.2 / +20.2 / +10.7 ps | `make signoff`, 6cc1db5 |
| clk_core insertion delay at SS | at most 350 ps | 295.6 ps | `make signoff`, 6cc1db5, own check |
| clk_core skew at SS | at most 80 ps | 40.8 ps (36.7 ps by the command) | `make signoff`, 6cc1db5, own check |
| Port registers from the mean clk_core arrival | within 44.5 ps | 9.7 ps at SS | `make signoff`, 6cc1db5 |
| Static IR drop | 3% per rail | 2.20% VDD (15.4 mV), 2.17% VSS (15.2 mV) | `make signoff`, 6cc1db5 |
| Electrical (slew, capacitance) | no violation | pass, worst slew 283.3 ps at SS | `make signoff`, 6cc1db5 |
| Power at TT, workload run | none | 106.4 mW | `make signoff`, 6cc1db5 |
| DRC, LVS | no class beyond a stock block's | pass | `make signoff`, 6cc1db5 |
| Router rules | no violation | no marker | `make signoff`, 6cc1db5 |
| Equivalence with synthesis | proved | 104 of 12,522 registers differ behind 2 unpaired register copies (`tool:`, open); all 11,885 proved with the copies folded | `make signoff`, 6cc1db5, and own check `check-folded` on its final database |
| Equivalence with the RTL | proved | 11,207 of 12,113 registers differ on the final netlist (`tool:`, open); all 11,987 proved with the copies folded | `make signoff`, 6cc1db5, and own check `check-folded` on its final database |
| Utilization at floorplan | 53% | 52.6% (53.3% placed) | `make signoff`, 6cc1db5, own check |
| SLVT share | at most 32% | 7.8% | `make signoff`, 6cc1db5, own check |
| Stage slack spread (DR-10) | within 120 ps | 415.3 ps over ranks, open | `make signoff`, 6cc1db5, own check |
| Control fan-out after placement (DR-11) | at most 24 loads | 24 leaf loads | `make signoff`, 6cc1db5, own check |
| Scan shift through every chain | all eight chains | pass: 24 of 24 items, seven clk_core chains of 1,708 or 1,709 flip-flops and one pclk chain of 547 shift, and no register file is enabled in 1,805 shift cycles | `make signoff`, 6cc1db5, final netlist |
| Four-state run after reset | no control output or data beat unknown | pass: 20 of 20 items, RTL and final netlist | `make signoff`, 6cc1db5, final netlist |

The runs behind every figure are in `runs/`, with the table in `runs/runs.rst`;
`runs/signoff.csv` holds the figures that run 018 recorded (`SIGNOFF_RECORD=1`). Release 1.0's
figures are in `runs/013_four_state_remedy_run.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's models of the register files; `rtl/gen/` the twiddle table generator |
| `model/` | bit-exact Python model, its checks and the generator of the bench's cases |
| `tb/` | self-checking top-level bench: the twelve sign-off runs and the thirteen interface-case runs; the scan hold bench |
| `tests/` | `cases/` (generated by `model/generate_cases.py`), `units/` (handshake unit bench), `sim/` (four-state and scan shift simulations), `formal/` (proofs of mutant survivors), `faults/` |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | synthesis, floorplan, grid, pins, scan, clock and ECO scripts on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configuration; the limits file is locked |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | runs table and a record of each run that decided something |

## Building and testing

The project needs the `signoff` command (the sign-off checker installed on this machine, 1.6d),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is

    make -j2 ci

It runs the model checks, the check that the committed cases equal their generator's output,
the handshake unit bench, the proofs of mutants 17, 24 and 99 with their self-test, `signoff run signoff/sorong_bst.toml --only
lock,design,bench,coverage,mutants`, the twelve bench runs from random start states, the
interface-case runs (`make bench-interface`), the flow
through global placement with its constraint, macro and supply checks, the floorplan and scan
check with its self-test, and `signoff run --early` on the globally placed database. `.ci/run`
installs make, Python 3 and NumPy when they are missing. A clean clone of commit 0dfc162
passed `.ci/run` with an empty `HOME` in 17 minutes (999 s), within the 20-minute aim, with
nothing else running; the flow through global placement and the mutants check are most of it.

Other targets: `make` or `make views` (the flow to GDS and the hand-off views in `build/views`:
GDS, abstract LEF, final netlist, SPEF, SDC, and a Liberty model for each of SS, TT and FF,
each written in a session with only its corner loaded), `make signoff` (the flow, the views,
`signoff run signoff/sorong_bst.toml` with every check, then the own checks and simulations on
the final database, and the command's comparisons with the RTL and with the synthesized
netlist on the final database with the register copies folded (`make check-folded`, with its
self-test); `SIGNOFF_RECORD=1` records the figures
in `runs/signoff.csv`),
`make flow-place` and the other `flow-` stages (each runs again only when the content of its
inputs changes; `flow-eco` swaps cell flavours on the routed database for the last setup and
hold misses, on parasitics extracted in a session of its own), `make flow-timing` (worst placed
paths at SS), `make own-checks`, `make picture` and `make ir-picture` (the drop map of the last
sign-off run). A full `make signoff` at 8 threads took 98 minutes in `runs/018_high_sum_run.rst` (54 to the
routed database), with nothing beside it; the earlier run times are in the run records.
