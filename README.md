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

The figures below come from `make signoff` of commit 6cc1db5 (run 018,
`runs/018_high_sum_run.rst`), the latest full run of main, unless a row names another run.
The verdict is **SIGNOFF OPEN**, so the design is **not signed off**: 26 of the command's
checks passed, and its two comparisons of the final netlist, with the RTL and with the
synthesized netlist, stay open on pending rows that start with `tool:`. The own check `make
check-folded`, which stands in for both, passed. Of the other own checks only the stage spread
failed, and it stands in `signoff/pending` after three attempts. Release 1.0 (12dceb8) is the
release. Main differs from it in two RTL changes that keep the function cycle for cycle
(see RTL after the freeze), synthesis rules that keep register copies that the RTL declares
(no register of this RTL declares one), bench checks of register reset values, threshold
read-back and power-up configuration, and the interface run of a lead beyond the source rule.
Run 018 took main through every check that release 1.0 passed, at the same limits, and each
passed again.

Open items:

- Equivalence with the synthesized netlist (equiv, `tool:`): two of the clone step's 619
  register copies (`ac_one[6]_clone1` of the correction multiplier and of the forward FFT's
  second twiddle multiplier) get no partner, and 104 of 12,522 registers that read them
  differ. The copy check of `make check-folded` finds that each of the 619 copies, these two
  among them, takes its original's data inputs and clock, and the command's help says that
  cloned registers are handled, so the pending row starts with `tool:`. The same happened on the
  final databases of release 1.0 (1 of 636 copies) and run 017 (3 of 617), each run with
  signoff 1.6d. The own check `make check-folded` stands in: it checks that every copy takes
  its original's data inputs and clock, folds each copy into a buffer from its original, and
  runs the command's comparison on that database. On run 018's final database it proves all
  11,885 registers, 69 outputs and 1,082 register-file inputs. Its self-test fails on a copy
  moved to another register's D net and, in both comparisons, on one inverted register input.
- Equivalence with the RTL (`tool:`): the command's RTL comparison does not pair the registers
  that the clone step copies, although its help says that cloned registers are handled. On
  run 018's final netlist, 11,207 of 12,113 registers and 37 register-file inputs differ
  (11,189 of 12,131 and 53 on release 1.0's). With each copy folded into a buffer from its
  original, the same comparison proves all 11,987 registers, 69 outputs and 1,082
  register-file inputs (`make check-folded`).
- Register copies declared in the RTL, the way to close both `tool:` rows, are not in the
  design (`runs/016_register_copies.rst`). With every copy that the clone step makes declared
  in the RTL from a generated copy plan (made from the loads of a globally placed database)
  and the clone step removed, equiv and rtl pass every item on the placed databases of both
  plans that were made. But the copies' read sites duplicate the logic that several sites
  share, so the second plan's RTL needs 13,014 um2 of cells against 11,794 and misses the
  utilization target at the floorplan (57.5% against 50% to 56%), and 37 copies still drive more
  than 24 loads (up to 77). After two plans the change is kept as
  `runs/patches/register_copies.diff`, and the clone step and the stand-in stay. Closing it
  needs finer read sites (table decode terms, shifter stages, partial-product rows) or about
  1,000 um2 recovered elsewhere, and a fresh plan.
- No status bit reports a stream stopped by a lead of more than 31 samples between the bands
  (interface document, Lead beyond the rule). Adding one is a functional change and is not
  made.
- Pipeline balance (DR-10): 415.3 ps spread over the specification's ranks against 120 ps in
  run 018 (449.9 ps in release 1.0), after three attempts (`runs/007_release.rst`). The x1
  Booth-digit flip-flops of every multiplier's first stage and about 120 ps of placement noise
  limit it.
- Mutant survivors: 4 of the 50 drawn mutants survive (17, 22, 24 and 99), within the bars of
  26 of 30 and 14 of 20 (`runs/017_fill_select_run.rst`, Mutant survivors). 17 (`aligned` not
  cleared by a core reset) and 24 and 99 (the divider's step count) change nothing that a port
  or status register shows, from reading the RTL; no probe proved it. 22 (one register file's
  enables not held off by `scan_en`, in spectrum bank A) is a weakness of the bench: a bench
  step that raised `scan_en` during traffic caught the fault in every register file but not in
  bank A alone, since every valid pair rewrites the whole bank before it is read, and the step
  could not run on a netlist with scan chains, so it is not in the bench. The scan shift run
  checks every register file's enables on the final netlist.

Closed since release 1.0: the folded RTL comparison, which failed in run 017 (32 of 11,988
registers of the correction multiplier's output behind a high-sum register with a constant
next state, `runs/017_fill_select_run.rst`), passes in run 018 after 8841190. Closed in
release 1.0: the four-state run of the netlist. Each FFT delay line now delivers
zero until the first block after reset has filled it, so that no start value reaches a
butterfly's feedback select, where synthesis had joined a bit and its inverse through an OR
that a four-state simulation cannot resolve (`runs/010_folded_comparison_run.rst`). The
resynthesized netlist of that change had lost 50 to 100 ps in the cross-spectrum and CORDIC
adders, which ABC maps with the rest of the flat design (`runs/012_four_state_remedy_trial.rst`),
so those three adders are now a module that synthesis maps on its own and flattens afterwards.
Closed before: the static IR drop (2.20% since run 008, with denser M6 to M8 stacks over the
register files), the router rules (no marker since run 008) and the slew limit (run 011, with
the global-route hook splitting the `scan_en` tree's large flip-flop nets). Closed since the
first full pass (run 005 of d6b3374): setup and hold in both modes at every corner, the clock
insertion delay, gate-level runs from random and all-ones starts, control fan-out and register
files in scan shift.

**Hold buffers.** The clock tree stage adds 6,948 hold buffers in run 018 (7,184 in release
1.0). The trace of `runs/014_hold_buffer_trace.rst` found the cause on release 1.0's
databases: the fast corner with the flow's 15 ps hold margin drives the repair, and 4,905 of
the 7,184 buffers feed scan inputs only. It is left for a later power and area job.

## Release 1.0

Release 1.0 is commit 12dceb8, with `make signoff` of that commit as its record
(`runs/013_four_state_remedy_run.rst`): the flow ran in a clean clone of 22f0409 with an empty
`HOME`, and the views, the command's checks and the own checks ran again after the clone moved
to 12dceb8, which changes no flow input. Its verdict is SIGNOFF OPEN, with setup +13.6 ps at SS
and hold +9.8 ps at FF. `signoff run signoff/sorong_bst.toml --release` at 12dceb8 on the same
database gave SIGNOFF FAIL (27 passed, equiv and rtl failed), because the release bars count a
pending row as a failure. Its hand-off views are those of `make views` at that commit, and
`make views-check` read each of them back (`views-check: PASS, 0 problems`). An earlier
release record of commit 743b100 (`runs/007_release.rst`) ended SIGNOFF FAIL on the IR drop,
one router marker and rtl, and is superseded. No later release was made. On run 018's database
(main at 6cc1db5) `signoff run --release` also ended SIGNOFF FAIL, 27 passed with equiv and rtl
failed on their pending rows (`runs/018_high_sum_run.rst`, Release bars).

**RTL after the freeze.** The RTL was frozen at commit 7f90ebb. Later changes, each with its
reason in the commit and in `runs/006_closure_trials.rst`: one register per control signal,
register-file enables gated by `scan_en` and a second core reset level (f8a070e, so the core
domain enters and leaves reset at the fifth `clk_core` edge), an assertion armed by reset
(b7e4cbc), and the forward FFT input rank removed with the BF2II operand swap moved (48d8b48).
Two more, with their reasons in `runs/009_rtl_comparison_run.rst`, remove registers that
synthesis merged or found constant, with no change at the ports: the output FIFO holds each
lane as nine high bits and one low bit, and sign copies and copied registers go (90e5e9a); the
complex multiplier's second stage takes the carry-save tree's constant bits as constants
(419acae). The four-state remedy adds a fill flag to each FFT stage and puts the
cross-spectrum and CORDIC adders into a module of their own (22f0409, reasons in
`runs/012_four_state_remedy_trial.rst` and `runs/013_four_state_remedy_run.rst`); no kept
output changes. After release 1.0: the last register of each delay line takes a select on the
fill flag in place of an override (df1c2a6), because the override kept 320 registers off their
clock gates (`runs/014_hold_buffer_trace.rst`); and the complex multiplier holds the high sum
of its first stage only up to its highest bit that the partial-product tree leaves open
(8841190), because the known bit above it made a register with a constant next state, which
synthesis removes and which run 017's folded RTL comparison left unpaired
(`runs/017_fill_select_run.rst`). Both keep the function cycle for cycle on every valid
sample. **Latency.** The latency constant is 386 cycles: `FIGURE latency_cycles` and the
LATENCY register read the same value in every bench run on the RTL and in the gate-level runs
of the final netlist, before and after each reset (`runs/007_release.rst`, and again in `runs/008_closure_run.rst`,
`runs/009_rtl_comparison_run.rst`, `runs/011_scan_enable_split_run.rst` and
`runs/013_four_state_remedy_run.rst`); in run 018 the command's smallest and largest latency
figures over the bench runs are both 386. **Outline.** The die of 200.448 x 126.630 um (25,383 um2)
is a locked goal and the core of 198.288 x 123.930 um (24,574 um2) a goal in
`signoff/sorong_bst.toml`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cycles per block (`FIGURE cycles_per_block`) | at most 128 | 128 | `make signoff`, 6cc1db5 |
| Latency (`FIGURE latency_cycles`, LATENCY register) | at most 448 | 386, the same in every run and after each reset, RTL and final netlist | `make signoff`, 6cc1db5 (bench and gatesim) |
| Bench, twelve runs | all pass | 16 of 16 items | `make signoff`, 6cc1db5 |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 items (random and all-ones starts) | `make signoff`, 6cc1db5 |
| Interface cases C-1 to C-13 | all pass | 13 of 13 | `.ci/run` (`make bench-interface`), d36ccd2 |
| Bench from random start states | all pass | 108 of 108 | `.ci/run` (`make bench-random-start`), d36ccd2 |
| Coverage, lines and branches | 90% | 99.2% and 99.0% | `make signoff`, 6cc1db5 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (survivors 17, 22, 24, 99) | `make signoff`, 6cc1db5 |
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
| `tb/` | self-checking top-level bench: the twelve sign-off runs and the thirteen interface-case runs |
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
installs make, Python 3 and NumPy when they are missing. A clean clone of commit d36ccd2
passed `.ci/run` with an empty `HOME` in 14 minutes (835 s), within the 20-minute aim, with
nothing beside it; one of ad9833d took 17 minutes (997 s). The flow through global
placement is most of it.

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
(53, then 61), 144 minutes in `runs/011_scan_enable_split_run.rst` (70, then 74) and 140
minutes in `runs/013_four_state_remedy_run.rst` (75, then 65), each with trials beside it, and 98 minutes in `runs/018_high_sum_run.rst` (54,
then 44) with nothing beside it.
