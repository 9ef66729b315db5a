Design history
==============

What the README said of the design up to release 1.1, kept here so that the README
can give the present state in brief. Each run record in this folder holds the detail.

Status at run 018
-----------------

The README's figures came from ``make signoff`` of commit 6cc1db5 (run 018,
``runs/018_high_sum_run.rst``), the latest full run of main, unless a row names another run.
The verdict is **SIGNOFF OPEN**, so the design is **not signed off**: 26 of the command's
checks passed, and its two comparisons of the final netlist, with the RTL and with the
synthesized netlist, stay open on pending rows that start with ``tool:``. The own check ``make
check-folded``, which stands in for both, passed. Of the other own checks only the stage spread
failed, and it stands in ``signoff/pending`` after three attempts. Release 1.0 (12dceb8) is the
release. Main differs from it in two RTL changes that keep the function cycle for cycle
(see RTL after the freeze), synthesis rules that keep register copies that the RTL declares
(no register of this RTL declares one), bench checks of register reset values, threshold
read-back and power-up configuration, and the interface run of a lead beyond the source rule.
Run 018 took main through every check that release 1.0 passed, at the same limits, and each
passed again.

Open items:

- Equivalence with the synthesized netlist (equiv, ``tool:``): two of the clone step's 619
  register copies (``ac_one[6]_clone1`` of the correction multiplier and of the forward FFT's
  second twiddle multiplier) get no partner, and 104 of 12,522 registers that read them
  differ. The copy check of ``make check-folded`` finds that each of the 619 copies, these two
  among them, takes its original's data inputs and clock, and the command's help says that
  cloned registers are handled, so the pending row starts with ``tool:``. The same happened on the
  final databases of release 1.0 (1 of 636 copies) and run 017 (3 of 617), each run with
  signoff 1.6d. The own check ``make check-folded`` stands in: it checks that every copy takes
  its original's data inputs and clock, folds each copy into a buffer from its original, and
  runs the command's comparison on that database. On run 018's final database it proves all
  11,885 registers, 69 outputs and 1,082 register-file inputs. Its self-test fails on a copy
  moved to another register's D net and, in both comparisons, on one inverted register input.
- Equivalence with the RTL (``tool:``): the command's RTL comparison does not pair the registers
  that the clone step copies, although its help says that cloned registers are handled. On
  run 018's final netlist, 11,207 of 12,113 registers and 37 register-file inputs differ
  (11,189 of 12,131 and 53 on release 1.0's). With each copy folded into a buffer from its
  original, the same comparison proves all 11,987 registers, 69 outputs and 1,082
  register-file inputs (``make check-folded``).
- Register copies declared in the RTL, the way to close both ``tool:`` rows, are not in the
  design (``runs/016_register_copies.rst``). With every copy that the clone step makes declared
  in the RTL from a generated copy plan (made from the loads of a globally placed database)
  and the clone step removed, equiv and rtl pass every item on the placed databases of both
  plans that were made. But the copies' read sites duplicate the logic that several sites
  share, so the second plan's RTL needs 13,014 um2 of cells against 11,794 and misses the
  utilization target at the floorplan (57.5% against 50% to 56%), and 37 copies still drive more
  than 24 loads (up to 77). After two plans the change is kept as
  ``runs/patches/register_copies.diff``, and the clone step and the stand-in stay. Closing it
  needs finer read sites (table decode terms, shifter stages, partial-product rows) or about
  1,000 um2 recovered elsewhere, and a fresh plan.
- No status bit reports a stream stopped by a lead of more than 31 samples between the bands
  (interface document, Lead beyond the rule). Adding one is a functional change and is not
  made.
- Pipeline balance (DR-10): 415.3 ps spread over the specification's ranks against 120 ps in
  run 018 (449.9 ps in release 1.0), after three attempts (``runs/007_release.rst``). The x1
  Booth-digit flip-flops of every multiplier's first stage and about 120 ps of placement noise
  limit it.
- Mutant survivors: 4 of the 50 drawn mutants survive (17, 22, 24 and 99), within the bars of
  26 of 30 and 14 of 20 (``runs/017_fill_select_run.rst``, Mutant survivors). 17 (``aligned`` not
  cleared by a core reset) and 24 and 99 (the divider's step count) change nothing that a port
  or status register shows, from reading the RTL; no probe proved it. 22 (one register file's
  enables not held off by ``scan_en``, in spectrum bank A) is a weakness of the bench: a bench
  step that raised ``scan_en`` during traffic caught the fault in every register file but not in
  bank A alone, since every valid pair rewrites the whole bank before it is read, and the step
  could not run on a netlist with scan chains, so it is not in the bench. The scan shift run
  checks every register file's enables on the final netlist.

Closed since release 1.0: the folded RTL comparison, which failed in run 017 (32 of 11,988
registers of the correction multiplier's output behind a high-sum register with a constant
next state, ``runs/017_fill_select_run.rst``), passes in run 018 after 8841190. Closed in
release 1.0: the four-state run of the netlist. Each FFT delay line now delivers
zero until the first block after reset has filled it, so that no start value reaches a
butterfly's feedback select, where synthesis had joined a bit and its inverse through an OR
that a four-state simulation cannot resolve (``runs/010_folded_comparison_run.rst``). The
resynthesized netlist of that change had lost 50 to 100 ps in the cross-spectrum and CORDIC
adders, which ABC maps with the rest of the flat design (``runs/012_four_state_remedy_trial.rst``),
so those three adders are now a module that synthesis maps on its own and flattens afterwards.
Closed before: the static IR drop (2.20% since run 008, with denser M6 to M8 stacks over the
register files), the router rules (no marker since run 008) and the slew limit (run 011, with
the global-route hook splitting the ``scan_en`` tree's large flip-flop nets). Closed since the
first full pass (run 005 of d6b3374): setup and hold in both modes at every corner, the clock
insertion delay, gate-level runs from random and all-ones starts, control fan-out and register
files in scan shift.

The clock tree stage adds 6,948 hold buffers in run 018 (7,184 in release
1.0). The trace of ``runs/014_hold_buffer_trace.rst`` found the cause on release 1.0's
databases: the fast corner with the flow's 15 ps hold margin drives the repair, and 4,905 of
the 7,184 buffers feed scan inputs only. It is left for a later power and area job.

Release 1.0
-----------

Release 1.0 is commit 12dceb8, with ``make signoff`` of that commit as its record
(``runs/013_four_state_remedy_run.rst``): the flow ran in a clean clone of 22f0409 with an empty
``HOME``, and the views, the command's checks and the own checks ran again after the clone moved
to 12dceb8, which changes no flow input. Its verdict is SIGNOFF OPEN, with setup +13.6 ps at SS
and hold +9.8 ps at FF. ``signoff run signoff/sorong_bst.toml --release`` at 12dceb8 on the same
database gave SIGNOFF FAIL (27 passed, equiv and rtl failed), because the release bars count a
pending row as a failure. Its hand-off views are those of ``make views`` at that commit, and
``make views-check`` read each of them back (``views-check: PASS, 0 problems``). An earlier
release record of commit 743b100 (``runs/007_release.rst``) ended SIGNOFF FAIL on the IR drop,
one router marker and rtl, and is superseded. No later release was made. On run 018's database
(main at 6cc1db5) ``signoff run --release`` also ended SIGNOFF FAIL, 27 passed with equiv and rtl
failed on their pending rows (``runs/018_high_sum_run.rst``, Release bars).

The RTL was frozen at commit 7f90ebb. Later changes, each with its
reason in the commit and in ``runs/006_closure_trials.rst``: one register per control signal,
register-file enables gated by ``scan_en`` and a second core reset level (f8a070e, so the core
domain enters and leaves reset at the fifth ``clk_core`` edge), an assertion armed by reset
(b7e4cbc), and the forward FFT input rank removed with the BF2II operand swap moved (48d8b48).
Two more, with their reasons in ``runs/009_rtl_comparison_run.rst``, remove registers that
synthesis merged or found constant, with no change at the ports: the output FIFO holds each
lane as nine high bits and one low bit, and sign copies and copied registers go (90e5e9a); the
complex multiplier's second stage takes the carry-save tree's constant bits as constants
(419acae). The four-state remedy adds a fill flag to each FFT stage and puts the
cross-spectrum and CORDIC adders into a module of their own (22f0409, reasons in
``runs/012_four_state_remedy_trial.rst`` and ``runs/013_four_state_remedy_run.rst``); no kept
output changes. After release 1.0: the last register of each delay line takes a select on the
fill flag in place of an override (df1c2a6), because the override kept 320 registers off their
clock gates (``runs/014_hold_buffer_trace.rst``); and the complex multiplier holds the high sum
of its first stage only up to its highest bit that the partial-product tree leaves open
(8841190), because the known bit above it made a register with a constant next state, which
synthesis removes and which run 017's folded RTL comparison left unpaired
(``runs/017_fill_select_run.rst``). Both keep the function cycle for cycle on every valid
sample. **Latency.** The latency constant is 386 cycles: ``FIGURE latency_cycles`` and the
LATENCY register read the same value in every bench run on the RTL and in the gate-level runs
of the final netlist, before and after each reset (``runs/007_release.rst``, and again in ``runs/008_closure_run.rst``,
``runs/009_rtl_comparison_run.rst``, ``runs/011_scan_enable_split_run.rst`` and
``runs/013_four_state_remedy_run.rst``); in run 018 the command's smallest and largest latency
figures over the bench runs are both 386. **Outline.** The die of 200.448 x 126.630 um (25,383 um2)
is a locked goal and the core of 198.288 x 123.930 um (24,574 um2) a goal in
``signoff/sorong_bst.toml``.

Pending rows at run 018
-----------------------

The rows of ``signoff/pending`` as they stood after run 018, before they were cut to their
present length.

``sorong_bst:equiv``
   tool: equiv leaves a register copy of the clone step without a partner, though the command's help says cloned registers are handled and it pairs every other copy, and then finds the registers that read it differing: ac_one[6]_clone1 of the correction multiplier on the final database of 22f0409 (1 of 636 copies, 66 of 12,538 registers differ), and that copy and the one of the inverse FFT's third twiddle multiplier on 459bfe0's (2 of 618, 84 of 12,508); each unpaired copy takes its original's D net, SE from the scan_en tree and a clock from a copy of the same clock gate, like the paired ones; on the final databases of f75c009, 459bfe0 and 22f0409 the same comparison, with every copy folded into a buffer from its original, proves all registers, outputs and register-file inputs (11,885 registers on 22f0409's); make check-folded (each copy checked to take its original's data inputs and clock, then this comparison on the folded final database, judged by its items, with a self-test) stands in; a trial with copies declared in the RTL and no clone step (runs/015_register_copy_trial.rst) had equiv pass every item on its placed database, 60 copies paired, so the row goes once the RTL declares every copy; with every copy declared in the RTL from a copy plan and no clone step (runs/016_register_copies.rst), equiv and rtl pass every item on the placed databases of runs 014 and 015, but that RTL misses the utilization target at the floorplan (57.5% against 50% to 56%) and leaves 37 copies over the load limit after two plans, so it is kept as runs/patches/register_copies.diff and the clone step stays; run again with signoff 1.6d on release 1.0's final database before run 017 (signoff run --only rtl,equiv), it gives the same 66 of 12,538 registers and the same unpaired copy; on the final databases of 29f7f52 (run 017) and 6cc1db5 (run 018) it leaves 3 of 617 copies unpaired with 157 of 12,519 registers differing, and 2 of 619 (ac_one[6]_clone1 of the correction multiplier and of the forward FFT's second twiddle multiplier) with 104 of 12,522, and make check-folded proves all 11,885 registers on run 018's

``sorong_bst:rtl``
   tool: the RTL comparison does not pair the registers that the clone step after global placement copies, though the command's help says cloned registers are handled and its equiv check pairs all copies but one or two; on the databases of 419acae it proves all 11,978 registers, 69 outputs and 1,082 register-file inputs before the step, finds 10,969 of 12,137 registers and 37 register-file inputs differing after it, and proves every register again once each copy is replaced by a buffer from its original; signoff 1.6d finds 10,978 of 12,145 registers differing on the final databases of f75c009 and 459bfe0 (618 copies of 280 registers), and 11,189 of 12,131 registers and 53 register-file inputs on that of 22f0409 (636 copies of 287 registers, each taking its original's inputs from the same nets or their buffers), and proves all registers, outputs and register-file inputs on each with every copy folded into a buffer from its original (11,989 registers on 22f0409's); make check-folded (each copy checked to take its original's data inputs and clock, then this comparison on the folded final database, judged by its items, with a self-test) stands in; a trial with copies declared in the RTL and no clone step (runs/015_register_copy_trial.rst) had rtl pair all 60 declared copies on its placed database, with 32 correction output registers differing behind two multiplier registers that synthesis removes, so the row goes once the RTL declares every copy and drops those registers; with every copy declared in the RTL from a copy plan and no clone step (runs/016_register_copies.rst), equiv and rtl pass every item on the placed databases of runs 014 and 015, but that RTL misses the utilization target at the floorplan (57.5% against 50% to 56%) and leaves 37 copies over the load limit after two plans, so it is kept as runs/patches/register_copies.diff and the clone step stays; run again with signoff 1.6d on release 1.0's final database before run 017 (signoff run --only rtl,equiv), it gives the same 11,189 of 12,131 registers and 53 register-file inputs; on the final databases of 29f7f52 (run 017) and 6cc1db5 (run 018) it finds 11,204 of 12,140 and 11,207 of 12,113 registers differing, with 37 register-file inputs on each, and make check-folded proves all 11,987 registers, 69 outputs and 1,082 register-file inputs on run 018's

``check-stages``
   DR-10: 449.9 ps spread over the specification's ranks on the final database of 22f0409 (lowest inverse FFT 8 at 13.6 ps, highest correction 0 at 463.5 ps; 402.0 ps for 459bfe0, 402.6 ps for f75c009, 459.8 ps for 9e3d06f, 437.3 ps for 743b100, 451.9 ps for 29f7f52, 415.3 ps for 6cc1db5 with lowest correction 1 at 10.7 ps and highest correction 0 at 426.0 ps), against 120 ps; three attempts missed it on placed trials: the forward FFT input rank removed and the BF2II swap moved (460.6 ps, in the design), the last compression level moved into stage 2 with taps stored as Booth digits (242.2 ps), and that with a narrower low add in three twiddle multipliers, the unity select registered beside the tap digits and one more level moved (232.3 ps); the x1 Booth-digit flip-flops with 21 to 23 loads cost 160 to 180 ps of clock-to-output in every first stage, and placement noise is about 120 ps; the last two are patches in runs/patches, not in the design

Pending rows before release 1.1
-------------------------------

The rows of ``signoff/pending`` as they stood from run 018 until release 1.1 cut them to 400
characters, with the rest in ``runs/022_release_1_1.rst``.

``sorong_bst:equiv``
   tool: on run 018's final database (6cc1db5) the command leaves 2 of the clone step's 619 register copies without a partner, though its help says cloned registers are handled, and 104 of 12,522 registers that read them differ; make check-folded stands in and proves all 11,885 registers with each copy folded into its original; three attempts to declare the copies in the RTL instead paired every declared copy on their placed databases but did not land: a trial of 4 registers (runs/015_register_copy_trial.rst), whole read sites (runs/016_register_copies.rst, 57.5% utilization at the floorplan, 37 copies over 24 loads) and bit-level read sites, finished after four plans (runs/019_bit_level_copies.rst, runs/021_copy_plans_three_and_four.rst: the last at 55.7%, 15 copies over 24 loads, largest 33)

``sorong_bst:rtl``
   tool: on run 018's final database (6cc1db5) the RTL comparison pairs none of the clone step's copies, though the command's help says cloned registers are handled, and 11,207 of 12,113 registers and 37 register-file inputs differ; make check-folded stands in and proves all 11,987 registers, 69 outputs and 1,082 register-file inputs with each copy folded into its original; three attempts to declare the copies in the RTL instead paired every declared copy on their placed databases but did not land: a trial of 4 registers (runs/015_register_copy_trial.rst), whole read sites (runs/016_register_copies.rst, 57.5% utilization at the floorplan, 37 copies over 24 loads) and bit-level read sites, finished after four plans (runs/019_bit_level_copies.rst, runs/021_copy_plans_three_and_four.rst: the last proved 13,538 registers at placement, at 55.7%, with 15 copies over 24 loads, largest 33)

``check-stages``
   DR-10: 415.3 ps spread over the specification's ranks on run 018's final database (6cc1db5), lowest correction 1 at 10.7 ps and highest correction 0 at 426.0 ps, against 120 ps; three attempts missed it on placed trials (runs/007_release.rst); the x1 Booth-digit flip-flops with 21 to 23 loads cost 160 to 180 ps of clock-to-output in every multiplier's first stage, and placement noise is about 120 ps; earlier figures are in runs/history.rst and the run records

Status at release 1.1
---------------------

Release 1.1 is commit 3edb97f, signed off by ``make signoff`` in a clean clone with an empty
``HOME`` (run 022, ``runs/022_release_1_1.rst``). Its verdict is **SIGNOFF OPEN**, so the
design is **not signed off**: 26 of the command's checks pass (record is not applicable in the
run that writes the figures), its two comparisons of the final netlist stay open on ``tool:``
rows with the own check ``make check-folded`` standing in for both, and ``--release`` on the
same database passes 27 (record included) and fails on those two rows only. The RTL, the bench
and its cases are those of run 018. The scan chains are stitched again after the clock tree by
clock group, which against run 018 takes the hold buffers from 7,222 to 2,586, the cell area
from 12,537.5 to 12,208.1 um2 and the power at TT from 106.37 to 106.29 mW. Its open items
were those of release 1.2 with release 1.1's figures, and a stream stopped by a lead beyond
the source rule, which no status bit reported.

Status at release 1.2
---------------------

Release 1.2 is commit 348f22d (run 023, ``runs/023_release_1_2.rst``): release 1.1 with
STATUS bit 4, STOPPED, added as a functional ECO on release 1.1's routed database. The RTL
change was ``eco/rtl.patch``, which ``make eco`` applied to a copy of ``rtl/``, and
``rtl/``, ``tb/`` and ``tests/cases/`` stayed release 1.1's. ``make eco-signoff`` gave
**SIGNOFF OPEN**: 27 passed, equiv and rtl open on ``tool:`` rows under the ECO's name, and
``--release`` failed on those two rows only (28 passed, record 17 of 17). Setup +12.0 ps at SS
and hold +7.7 ps at FF in func. The shift figures of that run were taken with scan_en held at
1 on the port, which turned off every clock gate in OpenSTA and left the gated registers
untimed in shift. Its open items were the two comparisons, the stage spread (417.8 ps), the
mutant survivors 17, 24 and 99, and register-file power. A restart applied at a bubble slot
waited for the next valid pair in that RTL.
