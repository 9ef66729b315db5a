High-sum run
============

This run takes main through routing and sign-off after the complex multiplier's fix of
8841190: the high sum of each multiplier's first stage is held only up to its highest bit that
the partial-product tree leaves open, so that no register has a constant next state
(``runs/017_fill_select_run.rst``, The folded RTL comparison). It is ``make signoff
SIGNOFF_RECORD=1`` of commit 6cc1db5 in a clean clone with an empty ``HOME``, the flow pinned
to 8 threads: 54 minutes to the routed database and 98 minutes in all. Commits after 8841190
up to 6cc1db5 change only records, so the flow's inputs are those of 8841190. No trial ran
beside it. ``make picture`` in the same clone drew ``doc/images/layout.png`` from its final
database, and ``runs/signoff.csv`` holds its recorded figures.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 4
     - 75,024 cells, 11,885 flip-flops (74,112 and 11,885 in run 017)
   * - Floorplan, global placement, cloning, scan, detailed placement
     - 7
     - 619 copies of 289 registers in two rounds (617 of 289 in run 017), largest leaf load 23
       after the step
   * - Clock tree and repair
     - 7
     - 6,948 hold buffers (7,180 in run 017)
   * - Global route and repair
     - 13
     - 274 hold buffers (238 in run 017)
   * - Detailed route
     - 18
     - 0 violations
   * - ECO on extracted parasitics
     - 1
     - setup SS +9.7 ps and hold FF +10.7 ps in the flow's view, so no swap

Verdict
-------

``make signoff`` ended **SIGNOFF OPEN**, with the same 26 checks passing as in release 1.0 and
run 017 and the two comparisons open on their ``tool:`` rows::

    PASS  gatesim      24 of 24 items passed, 784 s
    OPEN  equiv        5 of 6 items passed, 949 s
    PASS  mutants      2 of 2 items passed, 1061 s
    OPEN  rtl          4 of 6 items passed, 1491 s
    SIGNOFF OPEN sorong_bst (not signed off): 26 passed; open: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, levels, record

The command ran again with signoff 1.6d on this final database, as on release 1.0's and run
017's, and gave the same kind of result. equiv leaves two copies of the clone step without a
partner, ``u_correction.u_multiplier.ac_one[6]_clone1`` and
``u_forward_fft.u_twiddle2.u_multiplier.ac_one[6]_clone1``, with 104 of 12,522 registers
differing behind them. rtl finds 11,207 of 12,113 registers and 37 register-file inputs
differing. Both ``tool:`` rows stay, with these figures added. ``lock`` is not applicable in a
clone outside the project's own tree, as in run 017.

Slack in ps with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +9.7 / +180.8 / +261.7
     - +36.2 / +20.2 / +10.7
   * - shift
     - +673.0 / +748.4 / +787.6
     - +36.2 / +20.2 / +10.7

The worst setup path runs from the cross-spectrum's upper operand into its multiplier's sum
register (``u_cross_spectrum.upper_imag[9]`` to ``u_cross_spectrum.u_multiplier.imag_sum_q[28]``);
the worst hold path at FF is a delay-line write in the forward FFT's third stage
(``u_forward_fft.u_stage3.position[2]`` to ``u_forward_fft.u_stage3.g_flops.line[4][25]``).
Other figures of the command: 85,860 cells placed (12,537.5 um2), power 106.4 mW at TT on the
workload run, static drop 2.20% on VDD and 2.17% on VSS (15.4 mV and 15.2 mV, both at the
forward FFT's first delay-line register file), clk_core mean arrival 256.0 ps at SS with 36.7
ps of skew by the command, port registers 9.7 ps from the mean, clock slew 42.7 ps, worst data
slew 283.3 ps at SS, coverage 99.2% of lines and 99.0% of branches, mutants 27 of 30 and 19 of
20 in control with the survivors of release 1.0 (17, 22, 24 and 99), gatesim 24 of 24, faults 3
of 3, drc, lvs, routing and ir pass, bench 16 of 16 with ``FIGURE latency_cycles`` 386 and
``FIGURE cycles_per_block`` 128. ``views-check`` read every view back with no problem.

Own checks on the final database and netlist, with the slow SPEF of the views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion delay and skew at SS
     - 295.6 ps and 40.8 ps, pass
   * - SLVT share
     - 7.8% (6,679 of 85,860 cells), pass
   * - Stage spread
     - 415.3 ps, fail (DR-10, as in release 1.0): lowest correction rank 1 at 10.7 ps, highest
       correction rank 0 at 426.0 ps
   * - Control fan-out
     - 24 leaf loads, pass
   * - Utilization
     - 52.6% at the floorplan, 53.3% placed, pass
   * - Four-state run
     - pass, 20 of 20 items
   * - Scan shift
     - pass, 24 of 24 items: seven clk_core chains of 1,708 or 1,709 flip-flops and one pclk
       chain of 547, and no register file enabled in 1,805 shift cycles
   * - Folded comparisons
     - pass: the 619 copies take their originals' inputs and clocks; rtl proves all 11,987
       registers, 69 outputs and 1,082 register-file inputs, and equiv all 11,885 registers

Every self-test failed on its bad input (clock, vt, stages, fanout, both utilizations, copies,
rtl and equiv).

The fix of 8841190 therefore mends the folded RTL comparison that run 017 failed (32 of 11,988
registers): the two high-sum registers with a constant next state are gone from the RTL, and
every RTL register has a partner in the folded netlist.

Hold buffers
------------

The clock tree database holds 6,948 hold buffers (``runs/probes/hold/count_hold.py`` on
``4_cts.odb``: cells ``hold13741`` to ``hold20688`` without a gap, so the log's count is
right), against 7,180 in run 017, and the global-route database 7,222. The clock tree and the
hold settings did not change; the RTL change removes registers from the multipliers' high
sums, and placement moved. The cause of the count as a whole was traced in
``runs/014_hold_buffer_trace.rst`` on release 1.0's databases: the fast corner with the flow's
15 ps hold margin drove the repair, and 4,905 of its 7,184 buffers fed scan inputs only. It was
not traced again on this run's databases.

Release bars
------------

``signoff run signoff/sorong_bst.toml --release -j 6`` ran afterwards in the same clone on the
same database, with its own ``--out`` (1,485 s). It ended as at release 1.0::

    FAIL  equiv        5 of 6 items passed, 945 s
    FAIL  rtl          4 of 6 items passed, 1485 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL sorong_bst (not signed off): 27 passed; failed: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, levels

The release bars count the two ``tool:`` rows as failures; every other check passed, and the
recorded figures matched the run's. No release was made from this run.

Not done
--------

The IR drop map was not drawn again, and the hold buffers were not traced again.
