# Sorong-BST

Sorong-BST is the overlap-save band stitcher of a four-channel oscilloscope ASIC. It joins the
two overlapping bands of one channel into one wideband stream: 64-point windows of each band go
through a forward FFT at 50% overlap, the upper band is aligned to the lower one bin by bin with
taps that the block measures itself from eight shared crossover bins, both land in one 128-bin
spectrum, and a 128-point inverse FFT returns the middle half of each block at twice the input
rate. It is hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight register files, and sustains
one 64-sample output block per 128 cycles.

![Routed design](doc/images/layout.png)

The picture is the routed database of release 1.1 (run 022, commit 3edb97f, `make picture`): the eight
register files in four facing pairs along the north edge, s_axis pins on the west edge, m_axis
on the east edge, APB and scan on the south edge.

## Status

Release 1.1 is commit 3edb97f, signed off by `make signoff` in a clean clone with an empty
`HOME` (run 022, `runs/022_release_1_1.rst`), and the targets table below gives its figures.
Its verdict is **SIGNOFF OPEN**, so the design is **not signed off**: 26 of the command's checks
pass (record is not applicable in the run that writes the figures), its two comparisons of the
final netlist stay open on `tool:` rows with the own check `make check-folded` standing in for
both, and `--release` on the same database passes 27 (record included) and fails on those two
rows only. The RTL,
the bench and its cases are those of run 018. The scan chains are stitched again after the clock
tree by clock group, which against run 018 takes the hold buffers from 7,222 to 2,586, the cell
area from 12,537.5 to 12,208.1 um2 and the power at TT from 106.37 to 106.29 mW.
`runs/history.rst` keeps the earlier status.

Open items:

- **Equivalence with the synthesized netlist** (equiv, `tool:`). 2 of the clone step's 619
  register copies get no partner and 104 of 12,522 registers differ; `make check-folded`
  proves all 11,885. Copies declared in the RTL did not land after three attempts.
- **Equivalence with the RTL** (rtl, `tool:`). No copy is paired and 11,171 of 12,079
  registers differ; `make check-folded` proves all 11,987.
- **Pipeline balance** (DR-10). 417.8 ps spread against 120 ps after three attempts; the x1
  Booth-digit flip-flops and placement noise limit it (`runs/007_release.rst`).
- **Lead beyond the source rule.** No status bit reports a stream stopped by a lead of more
  than 31 samples (interface document, Lead beyond the rule); adding one changes the function.
- **Mutant survivors** 17, 24 and 99 stay in the command's count (28 of 30, 19 of 20);
  `make formal-mutants` proves each to change no output (`runs/020_mutant_survivors.rst`).
- **Register-file power.** The register files draw 73.5 of 106.3 mW; gating their clocks
  while idle is an RTL change, not made (`runs/022_release_1_1.rst`).

## Releases

Release 1.1 is commit 3edb97f, recorded in `runs/022_release_1_1.rst`: SIGNOFF OPEN with setup
+12.0 ps at SS and hold +8.2 ps at FF, and SIGNOFF FAIL on the release bars (27 passed,
equiv and rtl failed on their pending rows). Its hand-off views are those of `make views` at
that commit, read back by `make views-check`.

Release 1.0 is commit 12dceb8, recorded in `runs/013_four_state_remedy_run.rst`: SIGNOFF OPEN
with setup +13.6 ps at SS and hold +9.8 ps at FF, and SIGNOFF FAIL on the release bars (27
passed, equiv and rtl failed on their pending rows). Its hand-off views are those of `make
views` at that commit, read back by `make views-check`. The latency constant is 386 cycles in
every bench run and gate-level run since `runs/007_release.rst`. The die of 200.448 x 126.630 um
is a locked goal and the core of 198.288 x 123.930 um a goal in `signoff/sorong_bst.toml`.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cycles per block (`FIGURE cycles_per_block`) | at most 128 | 128 | `make signoff`, 3edb97f |
| Latency (`FIGURE latency_cycles`, LATENCY register) | at most 448 | 386, the same in every run and after each reset, RTL and final netlist | `make signoff`, 3edb97f (bench and gatesim) |
| Bench, twelve runs | all pass | 16 of 16 items | `make signoff`, 3edb97f |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 items (random and all-ones starts) | `make signoff`, 3edb97f |
| Interface cases C-1 to C-13 | all pass | 13 of 13 | `.ci/run` (`make bench-interface`), 447bc37 |
| Bench from random start states | all pass | 108 of 108 | `.ci/run` (`make bench-random-start`), 447bc37 |
| Coverage, lines and branches | 90% | 99.2% and 99.0% | `make signoff`, 3edb97f |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 with the scan hold bench (27 of 30 by the design's bench alone, which binds at a release); 17, 24 and 99 proved equivalent by `make formal-mutants` | `.ci/run`, 447bc37 (`runs/020_mutant_survivors.rst`) |
| Planted faults | each caught | 3 of 3 | `make signoff`, 3edb97f |
| Cells after synthesis | nearest 50,000 by N | 75,024 (81,293 placed) | `make signoff`, 3edb97f |
| Setup, func, SS / TT / FF | no violation | +12.0 / +181.2 / +262.9 ps | `make signoff`, 3edb97f |
| Hold, func, SS / TT / FF | no violation | +20.8 / +14.1 / +8.2 ps | `make signoff`, 3edb97f |
| Setup, shift, SS / TT / FF | no violation | +653.6 / +732.0 / +775.1 ps | `make signoff`, 3edb97f |
| Hold, shift, SS / TT / FF | no violation | +20.8 / +14.1 / +8.2 ps | `make signoff`, 3edb97f |
| clk_core insertion delay at SS | at most 350 ps | 304.3 ps | `make signoff`, 3edb97f, own check |
| clk_core skew at SS | at most 80 ps | 40.9 ps (36.8 ps by the command) | `make signoff`, 3edb97f, own check |
| Port registers from the mean clk_core arrival | within 44.5 ps | 12.4 ps at SS | `make signoff`, 3edb97f |
| Static IR drop | 3% per rail | 2.20% VDD (15.4 mV), 2.17% VSS (15.2 mV) | `make signoff`, 3edb97f |
| Electrical (slew, capacitance) | no violation | pass, worst slew 287.3 ps at SS | `make signoff`, 3edb97f |
| Power at TT, workload run | none | 106.3 mW (106.29) | `make signoff`, 3edb97f |
| DRC, LVS | no class beyond a stock block's | pass | `make signoff`, 3edb97f |
| Router rules | no violation | no marker | `make signoff`, 3edb97f |
| Equivalence with synthesis | proved | 104 of 12,522 registers differ behind 2 unpaired register copies (`tool:`, open); all 11,885 proved with the copies folded | `make signoff`, 3edb97f, and own check `check-folded` on its final database |
| Equivalence with the RTL | proved | 11,171 of 12,079 registers differ on the final netlist (`tool:`, open); all 11,987 proved with the copies folded | `make signoff`, 3edb97f, and own check `check-folded` on its final database |
| Utilization at floorplan | 53% | 52.6% (53.3% placed) | `make signoff`, 3edb97f, own check |
| SLVT share | at most 32% | 8.2% | `make signoff`, 3edb97f, own check |
| Stage slack spread (DR-10) | within 120 ps | 417.8 ps over ranks, open | `make signoff`, 3edb97f, own check |
| Control fan-out after placement (DR-11) | at most 24 loads | 24 leaf loads | `make signoff`, 3edb97f, own check |
| Scan shift through every chain | all eight chains | pass: 24 of 24 items, seven clk_core chains of 1,708 or 1,709 flip-flops in clock-group order and one pclk chain of 547 shift, and no register file is enabled in 1,805 shift cycles | `make signoff`, 3edb97f, final netlist |
| Four-state run after reset | no control output or data beat unknown | pass: 20 of 20 items, RTL and final netlist | `make signoff`, 3edb97f, final netlist |
| Scan order by clock group | neighbours in one clock group; clk_core chains within 5% | pass: 12,186 of 12,496 neighbours in one group, 11,209 on one leaf net; 1,708 to 1,709 registers | `make signoff`, 3edb97f, own check `check-scan-order` |
| Hold buffers | at most 3,474 (half of run 018's) | 2,586 (7,222 in run 018), 188.5 um2 | `make signoff`, 3edb97f, `runs/probes/hold/hold_census.py` |
| Cell area and power against run 018 | below 12,537.5 um2 and 106.37 mW | 12,208.1 um2 and 106.29 mW | `make signoff`, 3edb97f |

The runs behind every figure are in `runs/`, with the table in `runs/runs.rst`;
`runs/signoff.csv` holds the figures that the release 1.1 run recorded (`SIGNOFF_RECORD=1`). Release 1.0's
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
installs make, Python 3 and NumPy when they are missing. A clean clone of commit 447bc37
passed `.ci/run` with an empty `HOME` in 17 minutes (1,021 s), within the 20-minute aim, with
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
paths at SS), `make own-checks` (with `make check-scan-order`, the chains' order by clock
group on the final database, which `flow/scan_restitch.tcl` stitches after the clock tree), `make picture` and `make ir-picture` (the drop map of the last
sign-off run). A full `make signoff` at 8 threads took 103 minutes in `runs/022_release_1_1.rst` (55 to the
final database), with other runs beside it for part of the time, and 98 minutes in
`runs/018_high_sum_run.rst` with nothing beside it; the earlier run times are in the run records.
