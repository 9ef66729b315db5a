Folded comparison run
=====================

This run takes the flow changes that followed run 009 through routing and sign-off, with the
comparisons of the final netlist proved on a folded copy of the final database. It is ``make
signoff SIGNOFF_RECORD=1`` of commit 65021ff in a clean clone with an empty ``HOME``, the flow
pinned to 8 threads, with trials of at most 4 threads beside it. A first
attempt, begun from commit c336fd7, was cut off by a restart of the machine during its
sign-off step, and none of its build survived. This attempt started from an empty build: 53
minutes from synthesis to detailed routing and 114 minutes in all.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 5067f17
     - the global-route hook repairs slew once more after the stock timing repair, within an
       incremental global route
     - run 009's electrical failure: one ``scan_en`` branch left that timing repair with 137
       SE loads (553 ps against 320 ps)
   * - 1fd12f6
     - five register names of 90e5e9a and 419acae added to the control and data lists that the
       clone step and the fan-out check share
     - the fan-out check could not run in run 009
   * - 72aa52d
     - ``make sim-four-state-trace``
     - finds where an unknown of the four-state netlist run comes from (below)
   * - 41d53fa, 65021ff
     - own check ``make check-folded`` with its self-test, in ``make signoff``; it replaces
       ``make check-rtl-before-clone``; pending rows for rtl and equiv start with ``tool:``
     - stands in for both comparisons of the final netlist (below)

The RTL is that of run 009, so synthesis gives the same netlist, and the flow is the same up
to the global-route hook.

Where the four-state run loses the data
---------------------------------------

``make sim-four-state-trace`` repeats the four-state netlist run with the top-level nets
dumped and follows the earliest unknown input back from a register, one cell at a time. On
run 009's final netlist, from ``u_inverse_fft.u_stage7.out_data[31]`` at 1000 ns, it passes
the third twiddle multiplier (``product_imag[15]``, ``imag_high_sum_q[11]``,
``imag_sum_q[27]``), the stage 6 and stage 5 output registers and the stage 5 delay line, and
ends at ``u_inverse_fft.u_stage4.g_flops.line[7][30]``, a delay-line flip-flop that at 864 ns
still holds its unknown start value. Such a value is expected there: no reset clears a delay
line, and the first frame of a stage reads it. What is not expected is that it reaches a
sample that is kept. That happens at a butterfly's feedback select. While a stage fills its
delay line, the feedback stores the new sample and does not use the delayed one. In the
synthesized netlist the select of stage 5's feedback bit 27 is an OA21 whose inputs, at
960.754 ns, are A1 = XNOR(0, a) = not a, A2 = OA21(1, 0, XOR(0, a)) = a and B = 1, where a is
``line[15][28]``. The output is 1 for either value of a, but a four-state simulation gives X
for X OR not X. The unknown is then stored, and from there it travels with kept data. In
Icarus with the RTL and every register started unknown, the same stage's output register is
known from 399 ns on, since the RTL's select is an if statement that drops the unknown branch.
The gate-level runs from random and all-ones starts, which have no unknowns, match the model.

So the data does not depend on the start state at this cell, but the four-state check judges
the netlist simulation, and it fails. It stays a listed miss. Run 008's netlist passed the
same check only because ABC happened to build that select without the reconvergence. A
remedy in the design is to hold each delay line's output at zero until the line has been
filled once after reset, so that no unknown start value enters a cell that kept data passes;
it costs 32 AND gates and one flip-flop a stage and has not been made.

The comparisons on the folded final database
--------------------------------------------

Run 009 left two of the clone step's 618 register copies without a partner in equiv,
``ac_one[6]_clone1`` of the correction multiplier and of the inverse FFT's third twiddle
multiplier. This run's final database gives the same two (below).
Each copy takes its original's D net (``real_one[6]``), SE from the ``scan_en`` tree and a
clock from a copy of the same clock gate, as the 616 paired copies do, and no structural
feature found separates them from the paired ones. A random simulation of all 12,492
registers' next states of run 009's final netlist, with each copy driven by its original's
value (512 vectors, outside the project), found no difference with the synthesized netlist.
The command's help says that cloned registers are handled, so the equiv row in
``signoff/pending`` now starts with ``tool:``, as the rtl row already did. signoff 1.6d, run
again with ``--only rtl`` on run 009's final database, still finds 10,978 of 12,145 registers
differing.

``make check-folded`` stands in for both. ``scripts/fold_copies.py`` checks that every copy
takes each data input from its original's net or from a net of the same buffer tree, with the
same count of inverters, where a copy's output counts as its original's, and that its clock
comes from the same source through buffers and clock gates with the original's enables. It
then replaces each copy with a buffer from its original's output and writes the folded
database, on which both of the command's comparisons run, judged by their items as before.
On run 009's final database, before this run:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Copies
     - 618 copies of 280 registers take their originals' data inputs and clocks
   * - rtl on the folded database
     - pass, 306 s: 11,978 registers, 69 outputs and 1,082 register-file inputs proved
   * - equiv on the folded database
     - pass, 93 s: 11,874 registers, 69 outputs and 1,082 register-file inputs proved
   * - Self-test, copies
     - fails with the D of ``u_core_reset_sync.delayed_rst_n[0]_clone18`` moved to another
       register's D net; a copy's clock moved to another register's clock also fails (tried
       once by hand, not part of the self-test)
   * - Self-test, comparisons
     - on the folded placed database with the D of ``u_apb_registers.offset_lower[0]``
       inverted, rtl finds 850 registers differing and equiv 1, and both fail

In this run, on its own final database, the copy check passed (618 copies of 280 registers),
rtl on the folded database proved every register, output and register-file input in 120 s and
equiv in 45 s, and the self-test failed on each of its bad inputs.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 3
     - 74,681 cells, 11,874 flip-flops, as in run 009
   * - Floorplan, global placement, cloning, scan, detailed placement
     - 6
     - 618 copies of 280 registers, as in run 009; 348 buffers in 138 nets for slew
   * - Clock tree and repair
     - 4
     - 106 clock gates with 197 copies
   * - Global route and repair
     - 15
     - 249 hold buffers; the hook found 1 slew violation and split it with 2 buffers
   * - Detailed route
     - 24
     - 0 violations
   * - ECO on extracted parasitics
     - 1
     - setup SS +9.4 ps and hold FF +11.3 ps in the flow's view, so no cell was swapped

Verdict
-------

``make signoff`` ended **SIGNOFF FAIL**, so the design is not signed off::

    FAIL  electrical   7 of 13 items passed, 302 s
    OPEN  equiv        5 of 6 items passed, 1229 s
    SIGNOFF FAIL sorong_bst (not signed off): 25 passed; failed: electrical; open: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, levels, record

equiv and rtl are open on their ``tool:`` rows and failed as in run 009 (84 of 12,508 and
10,978 of 12,145 registers differing); ``make check-folded`` passed in their place.

**Electrical.** The one branch of run 009 is mended, and another ``scan_en`` branch fails::

    fail slew/func/SS: 30 pins over; worst u_lower_buffer.hop_base[7]$_SDFFE_PN0P_/SE 0.357 ns (at most 0.32)
    fail slew/func/FF: 39 pins over; worst u_lower_buffer.hop_base[7]$_SDFFE_PN0P_/SE 0.383 ns (at most 0.32)

Every pin over is an SE pin of ``net13460``, 108 loads on a BUFx24 that the repair after
placement inserted, spread over 22.0 x 17.6 um. Its driver's output slew is 61 ps, its wire
16.2 fF and its pins 85 to 111 fF, so the loss is in the wire's resistance. With the
platform's wire estimate the same net reads 127 ps at the loads, so no slew repair before
routing could see it. The other 381 nets of the ``scan_en`` tree are under the limit once
extracted, but several of 60 to 97 loads read 240 to 290 ps. Commit 459bfe0 splits, in the
global-route hook, the flip-flop loads of every ``scan_en`` net with more than 32 of them into
groups of at most 24 by location, each under a BUFx6f, and leaves clock gates and tree buffers
on their nets. The flow times ``scan_en`` into clock-gate SE pins against early gate clocks,
and a trial that moved them too brought the worst of those paths from +7.3 to -2.2 ps on the
placed estimate, while the data paths kept their slack. On this run's tree-built database the trial
split 185 of 382 nets under 550 buffers. Run 011 took the commit through sign-off, and
electrical passed.

Slack in ps with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +9.4 / +179.0 / +260.8
     - +33.5 / +21.2 / +11.3
   * - shift
     - +660.2 / +737.4 / +780.2
     - +33.5 / +21.2 / +11.3

Other figures of the command: 74,681 cells after synthesis and 85,359 placed (12,443.5 um2);
power 106.5 mW at TT on the workload run; static drop 2.20% on VDD and 2.17% on VSS (15.4 mV);
clk_core mean arrival 256.4 ps at SS and port registers 15.5 ps from the mean; coverage 99.2%
of lines and 99.0% of branches; mutants 27 of 30 and 19 of 20 in control; gatesim 24 of 24;
faults 3 of 3; drc, lvs, routing (no marker) and ir pass.

The own checks on the final database and netlist, with the slow SPEF of the views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion delay and skew at SS
     - 296.6 ps and 36.7 ps, pass
   * - SLVT share
     - 7.7%, pass
   * - Stage spread
     - 403.3 ps, fail (lowest forward FFT rank 8 at 13.7 ps, highest correction rank 0 at
       416.9 ps)
   * - Control fan-out
     - 24 leaf loads, pass
   * - Utilization
     - 52.4% at the floorplan, 53.2% placed, pass
   * - Self-tests
     - clock, SLVT, stages, fan-out, both utilizations, copies and both folded comparisons
       (850 registers and 1 register differing) each fail on their bad input
   * - Four-state run
     - fail, 19 of 20 items: the RTL run passes, the netlist run reads ``m_axis_tdata``
       unknown on 60 of 64 beats (first at 1011.04 ns), as in run 009
   * - Scan shift
     - pass, 24 of 24 items
   * - Folded comparisons
     - pass (above)
