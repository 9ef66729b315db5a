RTL comparison run
==================

This run takes the one check that run 008 left open, the comparison of the final netlist with
the RTL. It is ``make signoff`` of commit f75c009 in a clean clone with an empty ``HOME``, the
flow pinned to 8 threads. The clone, at commit 419acae, first ran ``make flow-route``
(synthesis to detailed routing, 125 minutes). It was then brought to f75c009, whose
later commits change no input of a flow stage, and ``make signoff`` found the digests of those
stages unchanged and ran the ECO stage, fill, GDS, views, ``signoff run`` and the own checks.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 90e5e9a
     - the output FIFO holds each lane as nine high bits and one low bit and widens it at the
       port; the overlap buffers' read registers hold the two 12-bit samples; the
       cross-spectrum's held addends and the fit's addends are held at their operands' widths;
       the register copies ``read_bank``, ``power_tag`` and ``fifo_free[0]`` go
     - 515 of the 533 RTL registers that the comparison could not pair on run 008's floorplan
       trial were these: registers that synthesis merges or finds constant
   * - 419acae
     - stage 2 of the complex multiplier takes the carry-save tree's constant bits (sum bit 30
       high, carry bits 0 to 4 low) as constants, found at elaboration by running the tree on
       known and unknown bits
     - the floorplan trial of 90e5e9a left two RTL registers unpaired,
       ``u_correction.u_multiplier.real_high_sum_q[14]`` and ``imag_high_sum_q[14]``, copies of
       a stage-1 register that holds a constant, with 32 registers differing through them
   * - f7b0ad3, 94d937a
     - own check ``check-rtl-before-clone`` and its self-test, in ``make signoff``
     - stands in for the comparison of the final netlist (below)

None of these changes the behaviour at the ports: the twelve bench runs, the 108 runs from
random start states, the twelve interface cases and the four-state run of the RTL pass
unchanged on 419acae, the latency stays 386, and the mutants drawn are caught as before (27 of
30 and 19 of 20, survivors 16, 21, 23 and 99, in a mutants-only run of 419acae). Synthesis keeps the same 11,874
flip-flops, since it had merged the removed registers before; the cell count moved from 74,054
to 74,689 with ABC's choice of gates.

Where the comparison loses the pairing
--------------------------------------

Run 008 found that the comparison proves far more on the database before the clone and
scan-stitch step after global placement (``3_1_place_gp_skip_io``) than after it
(``3_3_place_gp``). Each trial below is ``signoff run --only rtl`` on one database, about 4 to
25 minutes each.

.. list-table::
   :header-rows: 1

   * - Database
     - Trial
     - Registers differing
   * - run 008, before the step
     - as built
     - 2,496 of 12,414
   * - run 008, after the step
     - as built
     - 10,861 of 12,575
   * - run 008, after the step
     - each scan flip-flop's and clock gate's SE pin held at 0 as well as ``scan_en``
     - 10,861 of 12,575, no change
   * - run 008, after the step
     - the 80 copies of ``u_control.advance`` and of the two reset registers each replaced by a
       buffer from its original
     - 5,361 of 12,540
   * - run 008, after the step
     - all 624 copies replaced by a buffer from their originals
     - 2,496 of 12,414, as before the step
   * - 90e5e9a, floorplan
     - as built
     - 32 of 12,039, through two unpaired RTL registers
   * - 419acae, floorplan
     - as built
     - 0 of 11,978; 69 outputs and 1,082 register-file inputs proved
   * - 419acae, before the step
     - as built
     - 0 of 11,978
   * - 419acae, after the step
     - as built
     - 10,969 of 12,137; 37 register-file inputs differ
   * - 419acae, after the step
     - all 618 copies replaced by a buffer from their originals
     - 0 of 11,978

Scan stitching and the buffering of ``scan_en`` play no part: holding the SE pins changed
nothing. The copies that the clone step makes are the whole of it. Each copy has its
original's cell, clock and inputs, taken from the same nets or from branches of their buffer
trees. equiv paired all 624 copies of run 008 and passed, and pairs 616 of this run's 618
(below). rtl leaves
the counters, pointers and state registers whose next state reads a copy without a partner
(``pair_count``, ``bubble_count``, ``write_pointer``, ``hop_base``, the FFT delay-line
addresses), and the registers behind them then differ. The command's help says that cloned
registers are handled by both checks, so the rtl row in ``signoff/pending`` now starts with
``tool:``. ``make check-rtl-before-clone`` stands in: it runs this comparison on the database
just before the clone step and judges its items from the command's report, setting aside
only the item that asks for the pending row to go, which the command raises there as long as
the row's reason does not start with ``tool:`` (with it, the command passes rtl on that
database and notes that nothing fails under the row).
Its self-test inverts the input of ``u_apb_registers.offset_lower[0]`` on a copy of that
database, and the comparison then finds 850 registers differing. equiv, which compares the
final netlist with the synthesized one, covers the copies (616 of 618 in this run, below).

Flow
----

Minutes per stage, with trials of the RTL comparison beside it for most of the time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 10
     - 74,689 cells, 11,874 flip-flops (74,054 and 11,874 in run 008)
   * - Floorplan
     - 2
     - 946 and 959 M6 to M8 stacks on VDD and VSS, as in run 008
   * - Global placement, cloning, scan
     - 10
     - 618 copies of 280 registers (624 of 278 in run 008); chains of 1,706 or 1,707
       flip-flops and one of 547
   * - Detailed placement
     - 3
     - 348 buffers in 138 nets for slew with the 10% margin
   * - Clock tree and repair
     - 13
     - 29 taps, 197 clock-gate copies; setup -4.3 ps on 4 endpoints after 723 buffers and 360
       resizes (1,340 and 740 in run 008), 4,394 hold buffers (6,905)
   * - Global route and repair
     - 31
     - no overflow; setup -7.9 ps on 7 endpoints on the router's estimate after 609 buffers and
       673 resizes, 249 more hold buffers
   * - Detailed route
     - 54
     - 0 violations
   * - ECO on extracted parasitics
     - 4
     - setup SS +4.3 ps and hold FF +10.6 ps in the flow's view, so no cell was swapped

Clock-tree repair needed about half the buffers of run 008. The endpoints' worst setup slack
before it was -751.4 ps, at a clock gate's SE pin, which the flow's constraints leave as data
(``scan_en`` is free there so that shift paths get hold repair).

Verdict
-------

``make signoff`` ended **SIGNOFF FAIL**: 25 checks passed, electrical and equiv failed, and rtl
stayed open on its pending row, so the design is not signed off::

    FAIL  electrical   7 of 13 items passed, 533 s
            fail slew/func/SS: 101 pins over; worst u_axis_output.read_pointer[0]_clone16$_SDFFE_PN0P_/SE 0.5532 ns (at most 0.32), ...
    FAIL  equiv        5 of 6 items passed, 2110 s
            fail registers: 84 of 12508 registers' next states differ from the synthesised netlist: u_correction.u_multiplier.imag_carry_q[18], ...
            note: 2 registers of the final netlist have no partner: u_correction.u_multiplier.ac_one[6]_clone1, u_inverse_fft.u_twiddle3.u_multiplier.ac_one[6]_clone1
    OPEN  rtl          4 of 6 items passed, 3426 s
            fail registers: 10970 of 12137 registers' next states differ from the RTL: ...
            fail macros: 37 of 1082 macro inputs differ from the RTL: ...
    SIGNOFF FAIL sorong_bst (not signed off): 25 passed; failed: equiv, electrical; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, record

**Electrical.** All 101 pins over the slew limit at SS are SE pins on one net, ``net13363``,
a branch of the ``scan_en`` buffer tree that a BUFx10 drives. It had 75 loads after placement
and after the clock tree, and 137 after global route, where the timing repair removed 7
buffers and inserted 609. Which of its moves put the 62 loads on the branch was not traced.
The stock global-route step repairs slew before its timing repair and not after it. Extracted,
the branch reaches 553 ps against 320 ps. Run 008's repair removed no buffer of that size
from the tree. Commit 5067f17 repairs slew once more in the global-route hook, after the
timing repair, within an incremental global route. On this run's clock-tree database the stage
with the hook found that one violation and split the net with 2 buffers, leaving 15 loads on
the BUFx10 (29 minutes). Detailed routing and sign-off have not been run with it.

**Equiv.** Two of the 618 copies of the clone step stay without a partner in the comparison
with the synthesized netlist, ``ac_one[6]_clone1`` of the correction multiplier and of the
third twiddle multiplier of the inverse FFT, and the 84 sum and carry registers that read them
differ. The same two are left on the database right after the clone step (``3_3_place_gp``)
and after the clock tree (``4_cts``), so neither the tree's clock-gate copies nor routing
bring it in. Each copy has its original's D net (``real_one[6]``), a clock from a copy of the
same clock gate and SE from the ``scan_en`` tree, as the other 616 do. In run 008 equiv paired
all 624 copies. The cause was not found.

**Four-state run.** The own four-state simulation of the final netlist reads
``m_axis_tdata`` unknown on 60 of the 64 output beats after reset (first at 1011.04 ns), while
the RTL run passes and every control output of the netlist is known. The same simulation of
the netlist of the floorplan database and of the database after the clone step gives the same
60 beats, so the unknown state comes with synthesis of this run's RTL; run 008's netlist
passed. The two-state gate-level runs from three random starts and from all ones match the
model on both netlists, and 108 RTL runs from random start states pass, which points to
unknowns that the netlist simulation does not resolve rather than to state that changes the
data. A probe of the floorplan netlist's simulation (Icarus, outside the project's targets)
shows the unknown bits already at the inverse FFT's last butterfly register: from 980 ns its
imaginary lane has its top six to eight bits unknown and the rest known, and the gain restore
of the output, which compares the whole lane, then makes every bit of the beat unknown. The
RTL's restore takes the in-range branch when the comparison is unknown, so it would hide such
bits; whether the RTL run holds them too was not checked. Where the unknown top bits enter the
inverse FFT was not traced, so the item stays open.

**RTL comparison.** On the final netlist 10,970 of 12,137 registers and 37 register-file
inputs differ, with 222 RTL and 695 netlist registers unpaired, as on the database after the
clone step. The stand-in passed (below).

Slack in ps with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +4.3 / +179.0 / +260.8
     - +30.8 / +19.0 / +10.9
   * - shift
     - +658.7 / +736.4 / +779.4
     - +30.8 / +19.0 / +10.9

Other figures of the command: 74,681 cells after synthesis and 85,357 placed (12,442.6 um2,
0.7% less than run 008); power 106.5 mW at TT on the workload run; static drop 2.20% (15.4 mV);
clk_core mean arrival 258.5 ps at SS, skew 32.8 ps and port registers 15.9 ps from the mean;
coverage 99.2% of lines and 99.0% of branches; mutants 27 of 30 and 19 of 20 in control
(survivors 16, 21, 23 and 99, as before); gatesim 24 of 24, the 96 gate-level runs each
printing ``LATENCY 386``; faults 3 of 3, the new fault of interface case C-3 included; drc,
lvs, routing (no marker) and ir pass. Setup at SS is 8.2 ps lower than in run 008.

The own checks on the final database and netlist, with the slow SPEF of the views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion delay and skew at SS
     - 298.7 ps and 36.5 ps, pass
   * - SLVT share
     - 7.7%, pass
   * - Stage spread
     - 402.6 ps, fail (lowest forward FFT rank 8 at 13.3 ps, highest correction rank 0 at
       415.9 ps)
   * - Control fan-out
     - could not run: five new register names of 90e5e9a and 419acae were in neither of its
       lists (``data_lanes``, ``free_high``, ``power_step``, ``addend_gain``,
       ``addend_phase``); with them listed (commit 1fd12f6), the check on this run's placed
       database gives 24 leaf loads, pass
   * - Utilization
     - 52.4% at the floorplan, 53.2% placed, pass
   * - Self-tests
     - clock, SLVT, stages and the RTL comparison before the clone step each fail on their bad
       input (850 registers differ with one input inverted); the fan-out self-test could not
       run on the unlisted names, so the two utilization self-tests behind it in the same
       target did not run. With the lists of 1fd12f6, all six self-tests of
       ``check-own-selftest`` fail on their bad inputs made from this run's databases
   * - Four-state run
     - fail, 19 of 20 items: the RTL run passes, the netlist run reads ``m_axis_tdata``
       unknown on 60 of 64 beats
   * - Scan shift
     - pass, 24 of 24 items: seven clk_core chains of 1,706 or 1,707 flip-flops and one pclk
       chain of 547 shift a walking one, and no register file sees an enable in 1,803 shift
       cycles
   * - RTL comparison before the clone step
     - pass: 11,978 registers, 69 outputs and 1,082 register-file inputs proved on
       ``3_1_place_gp_skip_io``

``make signoff`` took 120 minutes after the 125 of ``make flow-route`` and ended with exit
status 1.

