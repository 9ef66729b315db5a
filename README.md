# Sorong-BST

Sorong-BST is the overlap-save band stitcher of a four-channel oscilloscope ASIC. It joins the
two overlapping bands of one channel into one wideband stream: 64-point windows of each band go
through a forward FFT at 50% overlap, the upper band is aligned to the lower one bin by bin with
taps that the block measures itself from eight shared crossover bins, both land in one 128-bin
spectrum, and a 128-point inverse FFT returns the middle half of each block at twice the input
rate. It is hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight register files, and sustains
one 64-sample output block per 128 cycles.

![Routed design](doc/images/layout.png)

The picture is the routed database of run 011, commit 459bfe0 (`make picture`):
the eight register files in four facing pairs along the north edge, s_axis pins on the west
edge, m_axis on the east edge, APB and scan on the south edge.

## Status

The figures below come from `make signoff` of commit 459bfe0 in a clean clone with an empty
`HOME` (`runs/011_scan_enable_split_run.rst`), unless a row names another run. The verdict is
**SIGNOFF OPEN**, so the design is **not signed off**: 26 of the command's checks passed, and
its two comparisons of the final netlist, with the RTL and with the synthesized netlist, stay
open on pending rows that start with `tool:`. The own check `make check-folded`, which stands
in for both, passed. Of the other own checks, the stage spread and the four-state run of the
netlist failed, and every other passed. Later commits change only documents, run records and
the wording of pending rows.

Open items:

- Equivalence with the synthesized netlist (equiv, `tool:`): two of the clone step's 618
  register copies (`ac_one[6]_clone1` of the correction multiplier and of the inverse FFT's
  third twiddle multiplier) get no partner, and the 84 sum and carry registers that read them
  differ. Each copy takes its original's D net, a clock from a copy of the same clock gate and
  SE from the `scan_en` tree, like the other 616, and the command's help says that cloned
  registers are handled, so the pending row starts with `tool:`. The own check `make
  check-folded` stands in: it checks that every copy takes its original's data inputs and
  clock, folds each copy into a buffer from its original, and runs the command's comparison on
  that database. On run 011's final database it proves all 11,874 registers, 69 outputs and
  1,082 register-file inputs (53 s). Its self-test fails on a copy moved to another register's
  D net and, in both comparisons, on one inverted register input.
- Equivalence with the RTL (`tool:`): the command's RTL comparison does not pair the registers
  that the clone step copies, although its help says that cloned registers are handled. On the
  final netlist of run 011, 10,978 of 12,145 registers differ. With each copy folded into a
  buffer from its original, the same comparison proves all 11,978 registers, 69 outputs and
  1,082 register-file inputs (174 s, `make check-folded`).
- Four-state run of the netlist: after reset, `m_axis_tdata` is unknown on 60 of the 64 output
  beats of the final netlist, while the RTL run passes and the two-state gate-level runs from
  random starts match the model. `make sim-four-state-trace` follows the unknown back from the
  inverse FFT's last output register to a flip-flop of the stage 4 delay line that still holds
  its start value. It enters kept data at a butterfly stage's feedback select. While a stage
  fills its delay line, the feedback stores the new sample and does not use the delayed one,
  but synthesis built that select so that a delayed bit reaches the result twice, once
  inverted, and an OR joins the two (stage 5, feedback bit 27: OA21 with A1 = not a, A2 = a,
  B = 1). The result is 1 for either value, which a four-state simulation cannot resolve. The
  remedy, each delay line delivering zero until the first block after reset has filled it,
  passes the check on the floorplan, placed and clock-tree netlists and every RTL bench, but
  its resynthesized netlist missed setup by about 105 ps after global route, in
  `u_cross_spectrum` and `u_fit`, which it does not touch (`runs/012_four_state_remedy_trial.rst`,
  patch in `runs/patches/four_state_remedy.diff`). It is not in the design. Those two units
  need margin that does not rest on one synthesis result first.
- Pipeline balance (DR-10): 402.0 ps spread over the specification's ranks against 120 ps,
  after three attempts (`runs/007_release.rst`). The x1 Booth-digit flip-flops of every
  multiplier's first stage and about 120 ps of placement noise limit it.

Closed since the release: the static IR drop (3.69% and 3.70% in the release, 2.20% since run
008, with denser M6 to M8 stacks over the register files), the router rules (no marker since
run 008) and the slew limit (run 011: the global-route hook splits the `scan_en` tree's large
flip-flop nets, whose extracted slew is nearly three times the placed estimate). Closed since
the first full pass (run 005 of d6b3374): setup and hold in both modes at every corner, the
clock insertion delay, gate-level runs from random and all-ones starts, control fan-out and
register files in scan shift.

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
Two more, with their reasons in `runs/009_rtl_comparison_run.rst`, remove registers that
synthesis merged or found constant, with no change at the ports: the output FIFO holds each
lane as nine high bits and one low bit, and sign copies and copied registers go (90e5e9a); the
complex multiplier's second stage takes the carry-save tree's constant bits as constants
(419acae). **Latency.** The latency constant is 386 cycles: `FIGURE latency_cycles` and the LATENCY
register read the same value in every bench run on the RTL and in the gate-level runs of the
final netlist, before and after each reset (`runs/007_release.rst`, and again in
`runs/008_closure_run.rst`, `runs/009_rtl_comparison_run.rst` and
`runs/011_scan_enable_split_run.rst`). **Outline.** The die of 200.448 x 126.630 um (25,383 um2) is a
locked goal and the core of 198.288 x 123.930 um (24,574 um2) a goal in
`signoff/sorong_bst.toml`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cycles per block (`FIGURE cycles_per_block`) | at most 128 | 128 | `make signoff`, 459bfe0 |
| Latency (`FIGURE latency_cycles`, LATENCY register) | at most 448 | 386, the same in every run and after each reset, RTL and final netlist (96 gate-level runs print LATENCY 386) | `make signoff`, 459bfe0 (bench and gatesim) |
| Bench, twelve runs | all pass | 16 of 16 items | `make signoff`, 459bfe0 |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 items (random and all-ones starts) | `make signoff`, 459bfe0 |
| Interface cases C-1 to C-11 and C-13 | all pass | 12 of 12 | `make bench-interface`, f75c009 |
| Bench from random start states | all pass | 108 of 108 | `make bench-random-start`, 419acae |
| Coverage, lines and branches | 90% | 99.2% and 99.0% | `make signoff`, 459bfe0 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `make signoff`, 459bfe0 |
| Planted faults | each caught | 3 of 3 | `make signoff`, 459bfe0 |
| Cells after synthesis | nearest 50,000 by N | 74,681 (85,880 placed) | `make signoff`, 459bfe0 |
| Setup, func, SS / TT / FF | no violation | +9.2 / +178.9 / +260.9 ps | `make signoff`, 459bfe0 |
| Hold, func, SS / TT / FF | no violation | +32.5 / +20.6 / +12.0 ps | `make signoff`, 459bfe0 |
| Setup, shift, SS / TT / FF | no violation | +659.4 / +736.9 / +779.8 ps | `make signoff`, 459bfe0 |
| Hold, shift, SS / TT / FF | no violation | +32.5 / +20.6 / +12.0 ps | `make signoff`, 459bfe0 |
| clk_core insertion delay at SS | at most 350 ps | 297.9 ps | `make signoff`, 459bfe0, own check |
| clk_core skew at SS | at most 80 ps | 36.7 ps (33.3 ps by the command) | `make signoff`, 459bfe0, own check |
| Port registers from the mean clk_core arrival | within 44.5 ps | 13.8 ps at SS | `make signoff`, 459bfe0 |
| Static IR drop | 3% per rail | 2.20% VDD, 2.17% VSS (15.4 mV) | `make signoff`, 459bfe0 |
| Electrical (slew, capacitance) | no violation | pass, worst slew 287.4 ps at FF | `make signoff`, 459bfe0 |
| Power at TT, workload run | none | 106.5 mW | `make signoff`, 459bfe0 |
| DRC, LVS | no class beyond a stock block's | pass | `make signoff`, 459bfe0 |
| Router rules | no violation | no marker | `make signoff`, 459bfe0 |
| Equivalence with synthesis | proved | 84 of 12,508 registers differ behind 2 unpaired register copies (`tool:`, open); all 11,874 proved with the copies folded | `make signoff`, 459bfe0, and own check `check-folded` on its final database |
| Equivalence with the RTL | proved | 10,978 of 12,145 registers differ on the final netlist (`tool:`, open); all 11,978 proved with the copies folded | `make signoff`, 459bfe0, and own check `check-folded` on its final database |
| Utilization at floorplan | 53% | 52.4% (53.2% placed) | `make signoff`, 459bfe0, own check |
| SLVT share | at most 32% | 7.7% | `make signoff`, 459bfe0, own check |
| Stage slack spread (DR-10) | within 120 ps | 402.0 ps over ranks, open | `make signoff`, 459bfe0, own check |
| Control fan-out after placement (DR-11) | at most 24 loads | 24 leaf loads | `make signoff`, 459bfe0, own check |
| Scan shift through every chain | all eight chains | pass: 24 of 24 items, seven clk_core chains of 1,706 or 1,707 flip-flops and one pclk chain of 547 shift, and no register file is enabled in 1,803 shift cycles | `make signoff`, 459bfe0, final netlist |
| Four-state run after reset | no control output or data beat unknown | fail: 19 of 20 items; the RTL run passes, the netlist run reads `m_axis_tdata` unknown on 60 of 64 beats, open | `make signoff`, 459bfe0, final netlist |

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
installs make, Python 3 and NumPy when they are missing. A clean clone of commit ff3cb9d
passed `.ci/run` with an empty `HOME` in 23 minutes with nothing else running, against the
20-minute aim (48 minutes for 65021ff beside a sign-off run on an earlier machine). The flow
through global placement is most of it.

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
sign-off run). A full `make signoff` at 8 threads took 4 hours 5 minutes in
`runs/009_rtl_comparison_run.rst` (125 minutes to detailed routing, then 120) on an earlier
machine of 15 cores, and on the present one 114 minutes in `runs/010_folded_comparison_run.rst`
(53, then 61) and 144 minutes in `runs/011_scan_enable_split_run.rst` (70, then 74),
each with trials beside it.
