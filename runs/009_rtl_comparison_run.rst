RTL comparison run
==================

This run takes the one check that run 008 left open, the comparison of the final netlist with
the RTL. It is ``make signoff`` of commit @FINAL@ in a clean clone with an empty ``HOME``, the
flow pinned to 8 threads. The clone, at commit 419acae, first ran ``make flow-route``
(synthesis to detailed routing, @ROUTE_MIN@ minutes). It was then brought to @FINAL@, whose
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
trees, and equiv pairs the same copies and passes on the final netlist (run 008). rtl leaves
the counters, pointers and state registers whose next state reads a copy without a partner
(``pair_count``, ``bubble_count``, ``write_pointer``, ``hop_base``, the FFT delay-line
addresses), and the registers behind them then differ. The command's help says that cloned
registers are handled by both checks, so the rtl row in ``signoff/pending`` now starts with
``tool:``. ``make check-rtl-before-clone`` stands in: it runs this comparison on the database
just before the clone step and judges its items from the command's report, setting aside
only the item that asks for the pending row to go (nothing fails under it on that database).
Its self-test inverts the input of ``u_apb_registers.offset_lower[0]`` on a copy of that
database, and the comparison then finds 850 registers differing. equiv, which compares the
final netlist with the synthesized one, covers the copies.

@RESULTS@
