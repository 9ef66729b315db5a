Fill select run
===============

This run takes the RTL after release 1.0 through routing and sign-off. Its one design change
is the fill flag's select form in the last register of each delay line (df1c2a6,
``runs/014_hold_buffer_trace.rst``), and the synthesis script gained the rules that keep
register copies declared in the RTL, which no register of this RTL uses. It is ``make signoff
SIGNOFF_RECORD=1`` of commit 29f7f52 in a clean clone with an empty ``HOME``, the flow pinned
to 8 threads: 62 minutes to the routed database and 124 minutes in all.

Before it, both comparisons ran again with signoff 1.6d on release 1.0's final database
(``runs/probes/tool_retry``). They gave the figures of run 013, so the ``tool:`` rows stay.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 4
     - 74,112 cells, 11,885 flip-flops (74,459 and 11,885 in run 013)
   * - Floorplan, global placement, cloning, scan, detailed placement
     - 9
     - 617 copies of 289 registers in two rounds (636 of 287 in run 013)
   * - Clock tree and repair
     - 5
     - 16 regions and 29 taps; 7,180 hold buffers (7,184 in run 013)
   * - Global route and repair
     - 19
     - 238 hold buffers
   * - Detailed route
     - 26
     - 0 violations
   * - ECO on extracted parasitics
     - 1
     - setup SS +6.6 ps and hold FF +10.6 ps in the flow's view, so no swap

Verdict
-------

``make signoff`` ended **SIGNOFF OPEN**, with the same 26 checks passing as in release 1.0 and
the two comparisons open on their ``tool:`` rows::

    PASS  gatesim      24 of 24 items passed, 977 s
    OPEN  equiv        5 of 6 items passed, 1155 s
    PASS  mutants      2 of 2 items passed, 1317 s
    OPEN  rtl          4 of 6 items passed, 1700 s
    SIGNOFF OPEN sorong_bst (not signed off): 26 passed; open: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, levels, record

equiv leaves three copies of the clone step without a partner, each an ``ac_one[6]_clone1``
(forward FFT twiddle 1, inverse FFT twiddles 2 and 3), with 157 of 12,519 registers differing
behind them. rtl finds 11,204 of 12,140 registers and 37 register-file inputs differing.

Slack in ps with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +6.6 / +176.4 / +255.8
     - +34.7 / +19.4 / +10.6
   * - shift
     - +620.5 / +712.9 / +763.2
     - +34.7 / +19.4 / +10.6

The worst setup path runs from the cross-spectrum's lower operand into its multiplier's
carry register (``u_cross_spectrum.u_multiplier.real_carry_q[29]``), 7.0 ps below run 013.
Other figures of the command: 84,932 cells placed (12,441.2 um2), power 106.5 mW at TT on the
workload run, static drop 2.20% on VDD and 2.17% on VSS (15.4 mV), clk_core mean arrival
264.1 ps at SS with 46.9 ps of skew by the command, port registers 12.0 ps from the mean,
worst slew 289.2 ps at FF, coverage 99.2% of lines and 99.0% of branches, mutants 27 of 30 and
19 of 20 in control with the survivors of release 1.0, gatesim 24 of 24 (the bench checks
added after release 1.0 included), faults 3 of 3, drc, lvs, routing and ir pass.
``views-check`` read every view back with no problem.

Own checks on the final database and netlist, with the slow SPEF of the views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion delay and skew at SS
     - 310.3 ps and 51.9 ps, pass
   * - SLVT share
     - 8.6%, pass
   * - Stage spread
     - 451.9 ps, fail (DR-10, as in release 1.0)
   * - Control fan-out
     - 24 leaf loads, pass
   * - Utilization
     - 52.2% at the floorplan, 52.8% placed, pass
   * - Four-state run
     - pass, 20 of 20 items
   * - Scan shift
     - pass, 24 of 24 items
   * - Folded comparisons
     - **fail**: the 617 copies take their originals' inputs and clocks, and equiv proves all
       11,885 registers, but rtl finds 32 of 11,988 registers differing

Every self-test failed on its bad input.

The folded RTL comparison
-------------------------

The folded rtl comparison of release 1.0 proved every register. Here it reads::

    OPEN  rtl          5 of 6 items passed, 262 s
            fail registers: 32 of 11988 registers' next states differ from the RTL: u_correction.out_data[0], ...
            note: 2 registers of the RTL have no partner: u_correction.u_multiplier.imag_high_sum_q[14], u_correction.u_multiplier.real_high_sum_q[14]
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The same comparison on this run's floorplan database, which has no copies, gives the same 32
registers, so the clone step plays no part. The folded final database of release 1.0 still
passes with the same command on the same day (110 s). The correction multiplier's bit 30 of
the stage-one sum is a constant one of the partial-product tree, so the register that holds it
as bit 14 of the high sum has a constant next state. Synthesis removes it in both netlists.
The RTL's register then has no partner and starts from any value, so the output words that the
high add gives differ in the first cycle. Why release 1.0's comparison closed them and this
one does not was not traced. The trial of ``runs/015_register_copy_trial.rst`` met the same
32 registers.

The fix is in the RTL (8841190): the multiplier holds the high sum only up to its highest bit
that the tree leaves open, and ORs the known bits above it in as constants. Every valid sample
is unchanged, since the register loaded the constant on every advance. Run 018 takes it
through the flow.

Mutant survivors
----------------

The survivors are those of release 1.0. Each was read against the RTL once more:

- 17, ``aligned`` in the assembly not cleared by a core reset. ``aligned`` gates the first
  and valid flags only at positions 0 and 125. After a core reset the first frame flag from
  the forward FFT reaches the assembly on the 80th advancing edge, at position 79, and sets
  ``aligned`` in both versions, so the position never reaches 0 or 125 with the two versions
  apart. No port or status register can show it. This rests on reading the RTL; no probe ran.
- 22, a register file's enables not held off by ``scan_en``. Signoff applies it to spectrum
  bank A alone. A bench step that raises ``scan_en`` while inverted samples are offered caught
  the fault when it was placed in every register file (68 wrong beats) but not in bank A
  alone, because a core reset clears the bank valid flags and every valid pair rewrites its
  whole bank before it is read. The step also had to be left out on a netlist with scan
  chains, so it is not in the bench. On the final netlist the scan shift run checks every
  register file's enables in 1,804 shift cycles.
- 24 and 99, the divider's step count. Each quotient is read one cycle after the 19th step,
  on an edge that either starts the next division or ends the fit's reads, so the extra steps
  of either mutant come after the read.

Not done
--------

``signoff run --release`` did not run on this database, since it is not a release and the
folded comparison already fails.
