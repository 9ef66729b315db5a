Four-state remedy run
=====================

This run takes the four-state remedy of run 012 through routing and sign-off, with the
cross-spectrum and CORDIC adders mapped on their own. It is ``make signoff SIGNOFF_RECORD=1``
of commit 22f0409 in a clean clone with an empty ``HOME``, the flow pinned to 8 threads, with
a CI trial beside it for its first 25 minutes: 75 minutes from synthesis to detailed routing
and 140 minutes in all. The same clone was then moved to commit 12dceb8, which changes only
the stage check and the pending rows, and ``make signoff SIGNOFF_RECORD=1`` ran again: the
stage digests showed every flow stage unchanged, so the flow was not run again, and the
views, ``signoff run`` and the own checks ran on the same database. 12dceb8 is release 1.0.

The change
----------

Run 012 showed that the four-state remedy (each FFT delay line delivers zero until the first
block after reset has filled it) passes the four-state check, but that its resynthesized
netlist lost 50 to 100 ps in ``u_cross_spectrum`` and ``u_fit``, units the remedy does not
touch. The paths were the cross-spectrum's 41-bit ring add and the CORDIC's 43-bit adds,
which ABC had mapped in that netlist as carry chains of about 26 levels (MAJ and OA211
gates). ABC maps the flat design in one run, so the depth of those adders followed from the
rest of the design.

Those three adders are now instances of a module ``sbst_adder`` (sum of two words and a carry
in). Synthesis keeps it as a module through both ABC mappings, so that each adder is mapped on
its own, and flattens it afterwards. The remedy is that of run 012 unchanged.

Worst setup slack in ps at SS on each floorplan database (the synthesized netlist after the
floorplan's repair, wire loads, ideal clocks), from ``runs/probes/floorplan_paths.tcl`` run
with the platform's ``make ... run RUN_SCRIPT=`` and ``PROBE_DB`` set to the database. The
whole-design figure of run 012 is the last line of its floorplan repair:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - 459bfe0 (run 011)
     - remedy alone (run 012)
     - 22f0409
     - adders alone (trial)
   * - cross-spectrum ring
     - +52.0
     - -14.3
     - +176.6
     - +189.9
   * - CORDIC
     - +40.7
     - -57.6
     - +50.5
     - +21.1
   * - whole design
     - +7.0
     - -44.0
     - +14.6
     - +6.2

With the adders alone the worst CORDIC path is the operand load (the fit's state, the
operand select and the 43-bit negation), not the add.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 7
     - 74,459 cells, 11,885 flip-flops (74,681 and 11,874 in run 011)
   * - Floorplan, global placement, cloning, scan, detailed placement
     - 11
     - 636 copies of 287 registers in two rounds (618 of 280 in run 011)
   * - Clock tree and repair
     - 7
     - 16 regions and 27 taps, 167 clock-gate copies; setup +1.2 ps after 690 buffers,
       7,184 hold buffers (-4.3 ps, 723 and 4,394 in run 011)
   * - Global route and repair
     - 21
     - setup -0.7 ps on the router's estimate, 247 hold buffers; ``scan_en`` tree: 357 nets,
       192 split under 554 buffers
   * - Detailed route
     - 30
     - 0 violations
   * - ECO on extracted parasitics
     - 2
     - setup SS +0.9 ps before, +13.6 ps after 13 cells to SLVT; hold FF +9.8 ps in the
       flow's view, so no hold swap

The hold buffers grew by 2,790 against run 011's logged figure for about as many endpoints
(5,627 against 5,289 before repair). ``runs/014_hold_buffer_trace.rst`` later found that run
011 had in fact inserted 6,746, so the increase is 438, and traced a third of it to the fill
flag's register form.

Verdict
-------

Both ``make signoff`` runs ended **SIGNOFF OPEN**: every check passed except the two
comparisons of the final netlist, which stay open on their ``tool:`` rows, so the design is not
signed off::

    PASS  electrical   13 of 13 items passed, 415 s
    PASS  slack        36 of 36 items passed, 419 s
    PASS  gatesim      24 of 24 items passed, 1010 s
    OPEN  equiv        5 of 6 items passed, 1279 s
    OPEN  rtl          4 of 6 items passed, 2040 s
    SIGNOFF OPEN sorong_bst (not signed off): 26 passed; open: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, levels, record

equiv leaves one copy without a partner (``u_correction.u_multiplier.ac_one[6]_clone1``) and
finds 66 of 12,538 registers differing behind it, and rtl finds 11,189 of 12,131 registers
and 53 register-file inputs differing. ``make check-folded`` passed in their place.

Slack in ps with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +13.6 / +185.2 / +260.8
     - +30.9 / +20.4 / +9.8
   * - shift
     - +657.5 / +739.6 / +782.3
     - +30.9 / +20.4 / +9.8

Other figures of the command: 74,459 cells after synthesis and 85,875 placed (12,548.2 um2);
power 106.9 mW at TT on the workload run; static drop 2.20% on VDD and 2.17% on VSS (15.4
mV); clk_core mean arrival 259.0 ps at SS, skew 36.0 ps, port registers 12.8 ps from the
mean; worst slew 295.8 ps at FF; coverage 99.2% of lines and 99.0% of branches; mutants 27 of
30 and 19 of 20 in control, with the survivors of run 011 at the same lines (numbered 17, 22,
24 and 99, since the new module moves the numbering by one); gatesim 24 of 24; faults 3 of 3;
drc, lvs, routing (no marker) and ir pass.

The own checks on the final database and netlist, with the slow SPEF of the views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion delay and skew at SS
     - 299.1 ps and 39.8 ps, pass
   * - SLVT share
     - 7.8%, pass
   * - Stage spread
     - 449.9 ps, fail (lowest inverse FFT rank 8 at 13.6 ps, highest correction rank 0 at
       463.5 ps); at 22f0409 the check stopped with status 2 on the eleven fill flags, which
       matched no rank
   * - Control fan-out
     - 24 leaf loads, pass
   * - Utilization
     - 52.4% at the floorplan, 53.2% placed, pass
   * - Four-state run
     - pass, 20 of 20 items: ``m_axis_tdata`` known on all 64 beats of the final netlist
   * - Scan shift
     - pass, 24 of 24 items
   * - Folded comparisons
     - pass: 636 copies of 287 registers take their originals' inputs and clocks; rtl proves
       11,989 registers (100 s) and equiv 11,885 (29 s), with all 69 outputs and 1,082
       register-file inputs

Second run at 12dceb8
---------------------

At 12dceb8 the stage digests showed every flow stage unchanged, so ``make signoff
SIGNOFF_RECORD=1`` wrote the views again, ran the command and the own checks, and took 50
minutes. The command's verdict and every figure above came out the same (SIGNOFF OPEN, 26
passed; setup SS +13.6 ps, hold FF +9.8 ps; 96 gate-level runs print LATENCY 386). The stage
check now reads 449.9 ps over 32 of 32 ranks and fails, the only own check that fails, and
every self-test fails on its bad input: clock, SLVT, stages, fan-out, both utilizations,
copies, and both folded comparisons (850 registers and 1 register differing). The folded
comparisons passed again (rtl 11,989 registers in 112 s, equiv 11,885 in 36 s). ``make
views-check`` read every view back (``views-check: PASS, 0 problems``).

Release run
-----------

``signoff run signoff/sorong_bst.toml --release`` ran on the same database twice, in the clone
at 22f0409 (1,768 s) and at 12dceb8 (1,742 s). Both ended **SIGNOFF FAIL**: 27 checks passed,
record among them, and equiv and rtl failed, since the release bars count a pending row as a
failure. lock, frozen, antenna, rebuilt and levels were not applicable::

    SIGNOFF FAIL sorong_bst (not signed off): 27 passed; failed: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, levels

Static drop
-----------

The drop map of both rails over the die, from the command's drop files of this run, written by
``scripts/ir_map.py`` with the commands of ``make ir-picture`` under another file name. The
worst point of each rail is at the forward FFT's 32x46 register file (15.4 mV on VDD, 15.2 mV
on VSS), and the standard cells stay under 9.3 mV.

.. image:: ../doc/images/ir_drop_run013.png
