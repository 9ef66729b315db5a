Runs
====

One row per run that decided something. Slack is setup at the slow corner and hold at the
fast corner, in ps, with ideal clocks and placement parasitics unless the stage says
otherwise. Area is standard cells after synthesis, register files aside. A dash means the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - 823f844
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - about 10,000 (73,630 cells)
     - 001_first_synthesis.rst
   * - first placement
     - before 59774ac
     - detailed placement
     - -90.6
     - -8,764
     - -12.9
     - \-
     - \-
     - \-
     - 002_placement_trials.rst
   * - second placement
     - 59774ac
     - detailed placement
     - -55.3
     - -1,733
     - -12.2
     - \-
     - \-
     - 10,132 (74,857 cells)
     - 002_placement_trials.rst
   * - third placement
     - 4018536
     - detailed placement
     - -119.5
     - -9,395
     - \-
     - \-
     - \-
     - \-
     - 002_placement_trials.rst
   * - mutants
     - 373ad12
     - bench on RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 003_mutants.rst
   * - fourth placement
     - cf1c7d5
     - detailed placement
     - -27.4
     - -27.9
     - \-
     - \-
     - \-
     - 11,079 placed (75,808 cells)
     - 002_placement_trials.rst
   * - clock tree trial
     - 59774ac
     - clock tree, stopped in hold repair
     - -81.1 before repair, +0.3 after setup repair
     - \-
     - -65.5 at FF when stopped
     - \-
     - \-
     - +4.8% in hold buffers
     - 004_clock_tree_trial.rst
   * - first full pass (``make signoff``, clean clone)
     - d6b3374
     - sign-off, SIGNOFF FAIL
     - -1.8 extracted, func SS
     - -1.8
     - -3.5 extracted, func FF
     - 0
     - 0 router violations, deck passes
     - 11,735 placed (73,892 cells)
     - 005_first_full_pass.rst
   * - clock tree experiments, tree only
     - d6b3374 placement
     - clock tree, no repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 005_first_full_pass.rst
   * - routed trial of the old netlist, margins 15 and 5 ps
     - 49c523c
     - detailed route and ECO stage
     - +5.99 extracted, SS
     - \-
     - +9.53 extracted, FF
     - 0
     - 0 router violations
     - \-
     - 006_closure_trials.rst
   * - ECO stage with hold buffers, same database
     - 8770534 script on 49c523c
     - incremental detailed route, stopped
     - +12.16 extracted, SS, after 59 swaps
     - \-
     - +9.53 extracted, FF
     - \-
     - 1,589,530 at 80% of the first pass
     - \-
     - 006_closure_trials.rst
   * - cloned control registers, placed
     - 98dbb11
     - detailed placement
     - -82.1
     - -2,870
     - \-
     - \-
     - \-
     - 11,645 after synthesis (73,653 cells)
     - 006_closure_trials.rst
   * - clock tree of the cloned netlist
     - 98dbb11
     - clock tree and repair
     - +4.9
     - 0
     - +15.0, 6,556 hold buffers
     - \-
     - \-
     - +5.5% in repair
     - 006_closure_trials.rst
   * - clock trunk, tree only, on the cloned placement
     - 8a3a468 on 98dbb11 placement
     - clock tree, no repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 006_closure_trials.rst (316.5 ps insertion, 30.4 ps skew)
   * - make signoff, run A
     - 6223eae
     - sign-off, stopped before rtl and the own checks, no verdict
     - passes in both modes at every corner, extracted (the ECO stage's own view: -35.9 on scan enables)
     - \-
     - passes in both modes at every corner
     - 0
     - 0 router violations; patch wires lost in the ECO stage
     - 11,645 after synthesis (73,653 cells)
     - 007_release.rst
   * - make signoff, run B
     - 56cd2ff
     - sign-off, SIGNOFF FAIL
     - +15.8 extracted, SS, func
     - \-
     - +6.5 extracted, FF
     - 0
     - 0 router violations; patch wires lost in the ECO stage
     - 11,615.6 after synthesis (73,741 cells)
     - 007_release.rst
   * - make signoff, release 1.0
     - 743b100
     - sign-off, SIGNOFF FAIL
     - +15.8 extracted, SS, func
     - 0
     - +6.5 extracted, FF
     - 0
     - 1 router-rule marker (M3 corner spacing); DRC and LVS pass
     - 12,248 placed (84,438 cells)
     - 007_release.rst
   * - trial, stage balance attempt 2
     - patch on 3852934
     - detailed placement
     - -123.2
     - -19,834
     - \-
     - \-
     - \-
     - 11,611.9 after synthesis (73,479 cells)
     - 007_release.rst (242.2 ps spread)
   * - trial, stage balance attempt 3
     - patch on 3852934
     - detailed placement
     - -86.0
     - -2,104
     - \-
     - \-
     - \-
     - 11,642.7 after synthesis (73,291 cells)
     - 007_release.rst (232.3 ps spread)
   * - trial, RTL comparison attempt 1 (names kept)
     - 7ad34f7
     - floorplan, ``--only rtl``
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11,734.3 after synthesis (74,062 cells)
     - 008_closure_run.rst (2,496 of 12,414 registers differ)
   * - trial, RTL comparison attempt 2 (every flip-flop kept)
     - patch on 7ad34f7
     - floorplan, ``--only rtl``
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,023.6 after synthesis (75,843 cells)
     - 008_closure_run.rst (32 of 12,561 registers differ)
   * - make signoff, closure run
     - 9e3d06f
     - sign-off, SIGNOFF OPEN
     - +12.5 extracted, SS, func
     - 0
     - +10.2 extracted, FF
     - 0
     - none; DRC, LVS and router rules pass
     - 12,530 placed (86,543 cells)
     - 008_closure_run.rst
   * - RTL comparison trials
     - 90e5e9a, 419acae
     - floorplan and global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 74,689 cells after synthesis
     - 009_rtl_comparison_run.rst (0 of 11,978 registers differ before the clone step)
   * - global route with slew repair after timing repair (trial)
     - 5067f17
     - global route, on run 009's clock-tree database
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - 009_rtl_comparison_run.rst (one ``scan_en`` branch of 137 loads split, 15 left)
   * - make signoff, RTL comparison run
     - f75c009
     - sign-off, SIGNOFF FAIL (electrical, equiv; rtl open)
     - +4.3 extracted, SS, func
     - 0
     - +10.9 extracted, FF
     - 0
     - none; DRC, LVS and router rules pass
     - 12,443 placed (85,357 cells)
     - 009_rtl_comparison_run.rst
   * - make signoff, folded comparison run
     - 65021ff
     - sign-off, SIGNOFF FAIL (electrical; equiv and rtl open)
     - +9.4 extracted, SS, func
     - 0
     - +11.3 extracted, FF
     - 0
     - none; DRC, LVS and router rules pass
     - 12,444 placed (85,359 cells)
     - 010_folded_comparison_run.rst
   * - make signoff, scan-enable split run
     - 459bfe0
     - sign-off, SIGNOFF OPEN (equiv and rtl open on ``tool:`` rows)
     - +9.2 extracted, SS, func
     - 0
     - +12.0 extracted, FF
     - 0
     - none; DRC, LVS and router rules pass
     - 12,519 placed (85,880 cells)
     - 011_scan_enable_split_run.rst
   * - four-state remedy trial, stopped
     - adea272 (``runs/patches/four_state_remedy.diff``)
     - repair after global route, stopped at -104.8 ps
     - -83.1 after the clock tree, SS
     - -9,274
     - \-
     - \-
     - \-
     - 11,763 (74,282 cells)
     - 012_four_state_remedy_trial.rst
   * - make signoff, four-state remedy run, release 1.0
     - 22f0409, then 12dceb8
     - sign-off, SIGNOFF OPEN (equiv and rtl open on ``tool:`` rows)
     - +13.6 extracted, SS, func
     - 0
     - +9.8 extracted, FF
     - 0
     - none; DRC, LVS and router rules pass
     - 12,548 placed (85,875 cells)
     - 013_four_state_remedy_run.rst
   * - hold-buffer trace of runs 011 and 013, no flow stage
     - 459bfe0 and 22f0409 (databases read)
     - clock tree databases
     - \-
     - \-
     - 5,237 and 5,592 endpoints under 15 ps at FF before repair
     - \-
     - \-
     - \-
     - 014_hold_buffer_trace.rst
   * - register copies declared in the RTL, trial, no clone step
     - 8d9a3d6 on 59b0811 (``runs/patches/register_copy_trial.diff``)
     - placement, then rtl and equiv
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 015_register_copy_trial.rst
   * - register copies in the RTL, first plan (from run 013's placement), stopped in the clock tree
     - 852392b (branch, ``runs/patches/register_copies.diff`` holds the second plan)
     - placement; rtl and equiv pass on ``3_place.odb``
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,633 (80,644 cells); fan-out 213 loads, fails
     - 016_register_copies.rst
   * - register copies in the RTL, second plan (from run 014's placement)
     - c4eb3a1 (branch, ``runs/patches/register_copies.diff``)
     - placement; rtl and equiv pass on ``3_place.odb``
     - \-
     - \-
     - \-
     - \-
     - \-
     - 13,014; utilization 57.5% at the floorplan and fan-out 77 loads, both fail
     - 016_register_copies.rst
   * - fill flag as a select, to the clock tree
     - f54253a
     - clock tree
     - +5.1 after the tree's repair, SS
     - \-
     - 7,180 hold buffers (7,184 in run 013)
     - \-
     - \-
     - \-
     - 014_hold_buffer_trace.rst
   * - make signoff, fill select run
     - 29f7f52
     - sign-off, SIGNOFF OPEN (equiv and rtl open on ``tool:`` rows); folded rtl fails on the
       constant high-sum register
     - +6.6 extracted, SS, func
     - 0
     - +10.6 extracted, FF
     - 0
     - none; DRC, LVS and router rules pass
     - 12,441 placed (84,932 cells)
     - 017_fill_select_run.rst
   * - make signoff, high-sum run
     - 6cc1db5
     - sign-off, SIGNOFF OPEN (equiv and rtl open on ``tool:`` rows); folded comparisons pass
     - +9.7 extracted, SS, func
     - 0
     - +10.7 extracted, FF
     - 0
     - none; DRC, LVS and router rules pass
     - 12,538 placed (85,860 cells)
     - 018_high_sum_run.rst
   * - register copies at bit-level read sites, first plan (from 8c0fbc3's placement)
     - 7fce8d5 (branch, ``runs/patches/register_copies_bit_level.diff`` holds the second plan)
     - placement; equiv passes on ``3_place.odb``
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,506 standard cells (77,220 cells); utilization 54.1% at the floorplan; fan-out 98 loads, fails
     - 019_bit_level_copies.rst
   * - register copies at bit-level read sites, second plan (from the first plan's placement)
     - 8c14923 (branch)
     - placement; rtl and equiv pass on ``3_place.odb``
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,291 (77,923 cells); utilization 54.6% at the floorplan; fan-out 38 loads (64 over), fails
     - 019_bit_level_copies.rst
   * - second plan with the read tree cut again and the review fixes
     - 75db56c (branch, ``runs/patches/register_copies_bit_level.diff``)
     - placement; rtl and equiv pass on ``3_place.odb``
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,330; utilization 54.8% at the floorplan; fan-out 36 loads (52 over), fails
     - 019_bit_level_copies.rst
   * - third plan of the bit-level copies, from the patch's own database
     - branch, the run 019 patch with the package that ``make copy-plan`` makes from its database
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - not kept; utilization 54.8% at the floorplan; fan-out 46 loads (27 over), fails
     - 021_copy_plans_three_and_four.rst
   * - fourth plan, each read at its larger load on two databases
     - branch, ``runs/patches/register_copies_fourth_plan.diff``
     - placement; rtl and equiv pass on ``3_place.odb``
     - -30.9
     - -316.8
     - \-
     - \-
     - \-
     - 12,519; utilization 55.7% at the floorplan; fan-out 33 loads (15 over), fails
     - 021_copy_plans_three_and_four.rst
   * - make signoff, release 1.1 (scan order by clock group)
     - 3edb97f
     - sign-off, SIGNOFF OPEN (equiv and rtl open on ``tool:`` rows); ``--release`` fails on those two rows only; folded comparisons pass
     - +12.0 extracted, SS, func
     - 0
     - +8.2 extracted, FF
     - 0
     - none; DRC, LVS and router rules pass
     - 12,208 placed (81,293 cells); 2,586 hold buffers (7,222 in run 018)
     - 022_release_1_1.rst
   * - make eco-signoff, release 1.2 (STOPPED as a functional ECO on release 1.1's routed database)
     - 348f22d
     - sign-off, SIGNOFF OPEN (equiv and rtl open on ``tool:`` rows); ``--release`` fails on those two rows only; folded comparisons pass; release 1.1 rebuilt by ``make signoff`` with equal figures
     - +12.0 extracted, SS, func
     - 0
     - +7.7 extracted, FF
     - 0
     - none; DRC, LVS and router rules pass
     - 12,217 placed (81,387 cells); ECO 105 cells added, 11 removed, 0 moved, 238 nets rerouted
     - 023_release_1_2.rst
   * - make signoff, release 1.3 (new layout: STOPPED in the RTL, restart at a bubble slot, clocked shift timing)
     - 1686a4b
     - sign-off, SIGNOFF OPEN (rtl open on its ``tool:`` row, equiv passes); folded comparisons pass
     - +7.6 extracted, SS, func
     - 0
     - +10.8 extracted, FF
     - 0
     - none; DRC, LVS and router rules pass
     - 12,220 placed (81,395 cells); 2,627 hold buffers
     - 024_release_1_3.rst
