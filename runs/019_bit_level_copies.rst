Register copies at bit-level read sites
=======================================

Third attempt at declaring every register copy in the RTL, so that equiv and rtl prove the
final netlist with no clone step and no stand-in. The second attempt
(``runs/016_register_copies.rst``) gave each copy whole read sites, so logic that several sites
share was built once per copy, and copied multi-bit registers whole, so every bit got the copy
count of its busiest bit. This attempt copies registers bit by bit and names a read where the
logic is per bit. It passes the utilization gate and both comparisons at placement, but after
the two plans that this attempt allows, 64 copies still drive more than 24 loads, so the
change is not on ``main``. It is kept as ``runs/patches/register_copies_bit_level.diff``
(``git apply`` on the commit that adds this record).

The change
----------

The patch starts from the second attempt's patch and changes its form in five places.

- A key of the copy table can be ``bitwise``. Each bit then gets as many copies as its own
  loads need, declared in a generate scope of its own (``g_step[2].step_shift[5]``), and the
  package gives the copy count of every bit and, for every read entry, the copy of each bit
  that it takes.
- CORDIC. The step drives a four-stage arithmetic shifter whose muxes take their own copy of
  their stage's select bit. The angle is looked up per angle bit ahead of one adder. Before,
  each step copy drove a whole shifter and adder of its own.
- Output FIFO. The read is a mux tree per word bit whose level k reads pointer bit k, and the
  pointer steps once from the copies that the plan names for its incrementer. Before, each
  pointer copy decoded its own quarter of the FIFO.
- Twiddle tables. The address is copied bit by bit, steps once, and each Booth digit looks up
  its two coefficient bits from the copies that it names. The 128-entry table of the inverse
  FFT looks up each coefficient bit on its own (second plan).
- Multipliers, fit step and overlap-buffer read index are copied bit by bit with the same read
  sites as before.

``scripts/copy_plan.py`` also gained an ``of=KEY`` mark for the reset and advance sites that
hold another key's copies, so that a copy which the source database does not show counts one
load, and for the second plan it sets each copy's own hold path aside and, given the package
that built the database (``--current``), counts each load only against the entries that take
its copy. The second plan shares at most 18 loads to a copy instead of 20, leaving four of the
24 for resynthesis beside the scan input and the hold path.

Gate at the floorplan
---------------------

The first plan came from ``3_3_place_gp.odb`` of 8c0fbc3, whose flow inputs are those of run
018 (same clone step, same loads). Synthesis of its RTL, with the locked outline::

   utilization at the floorplan: 54.1%, limit 50% to 56%: PASS

So the change went on without a round of fixes for area. Area by unit after synthesis
(``scripts/area_by_unit.py`` on ``1_synth.odb``, standard cells before scan insertion):

.. list-table::
   :header-rows: 1

   * - Unit
     - 8c0fbc3 (um2, flip-flops)
     - First plan
     - Second plan
   * - Input and overlap buffers
     - 262, 436
     - 265, 448
     - 273, 450
   * - Forward FFT
     - 1,980, 1,842
     - 2,032, 2,013
     - 2,053, 2,063
   * - Cross-spectrum
     - 2,048, 2,828
     - 2,065, 2,875
     - 2,057, 2,891
   * - Fit
     - 1,698, 2,105
     - 1,749, 2,194
     - 1,739, 2,213
   * - Tap table
     - 47, 95
     - 48, 96
     - 48, 96
   * - Assembly
     - 52, 102
     - 60, 105
     - 60, 105
   * - Correction
     - 527, 292
     - 543, 338
     - 550, 352
   * - Inverse FFT
     - 2,495, 2,157
     - 2,603, 2,395
     - 2,657, 2,512
   * - Output FIFO
     - 416, 834
     - 461, 911
     - 480, 948
   * - Control
     - 184, 296
     - 221, 420
     - 238, 462
   * - APB and crossings
     - 452, 898
     - 457, 916
     - 458, 918
   * - all units
     - 10,161, 11,885
     - 10,506, 12,711
     - 10,613, 13,010

Most units grow by about their new flip-flops (0.29 um2 each), and the second plan has 125
clock gates against 107. Two grow beyond that in the second plan: the inverse FFT by 58 um2
beyond its 355 new flip-flops, because the split lookups of its 128-entry table share no
decode, and the output FIFO by 31 um2 beyond its 114, in its explicit read tree. The
synthesis report gives 12,291 um2 of cells for the second plan against 11,839 for 8c0fbc3;
the second attempt's second plan had 13,014 against 11,794.

Plans and placement
-------------------

The first plan is branch commit 7fce8d5. The second plan was made from its globally placed
database, with the fixes above, and placed twice: as planned, and with two review fixes
(``doc/design_review.rst``, RC-6 and RC-7) and the read tree's halves cut again (below), with
the same package. The second is the patch.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8c0fbc3 (clone step)
     - First plan
     - Second plan
     - Second plan, read tree cut again (the patch)
   * - flip-flops after synthesis
     - 11,885 (12,504 after the clone step)
     - 12,711
     - 13,010
     - 13,010
   * - cell area, synthesis report (um2)
     - 11,839
     - \-
     - 12,291
     - 12,330
   * - utilization at the floorplan (50% to 56%)
     - 52.6%
     - 54.1%
     - 54.6%
     - 54.8%
   * - utilization on ``3_place.odb``
     - 53.3%
     - 53.8%
     - 54.2%
     - 54.4%
   * - control flip-flops over 24 loads on ``3_place.odb``
     - 0 (largest 24)
     - largest 98
     - 64 (largest 38)
     - 52 (largest 36)
   * - equiv on ``3_place.odb``
     - open (clone copies)
     - pass, 6 of 6
     - pass, 6 of 6, 13,009 registers
     - pass, 6 of 6, 13,009 registers
   * - rtl on ``3_place.odb``
     - open (clone copies)
     - not finished
     - pass, 6 of 6, 13,085 registers
     - pass, 6 of 6, 13,085 registers and 1,082 register-file inputs

On the second plan's ``3_place.odb``::

   PASS  equiv        6 of 6 items passed, 29 s
   PASS  rtl          6 of 6 items passed, 374 s
   utilization at the floorplan: 54.6%, limit 50% to 56%: PASS
   largest control or counter flop load: 38 (64 over the limit), limit at most 24: FAIL

The first plan weighed each read with the clone step's netlist, whose loads reach the same
registers through other logic, so its copies reached up to 98 loads; its rtl run was stopped
when the second plan's RTL replaced it. The second plan's 64 copies over the limit are 26 in
the output FIFO (largest 38), 16 in the inverse FFT (31), 10 in the forward FFT (30), 8 in the
fit (33), 3 in the correction (26) and one ``advance`` copy (29). Two causes were found:

- The read tree's lower and upper halves were cut at the middle of its 64 leaves, not of its
  36 entries, so the lower half of level 0 held 16 of the 18 muxes of a word bit and drew 32
  to 34 loads, which no plan can share out. The patch cuts each level at the middle of the
  muxes that it keeps. With the same package that leaves 11 pointer copies over the limit
  (largest 36) instead of 26, and 52 copies over in all.
- The second plan changed sites that the first plan's database did not have (the read tree's
  halves, the split lookups of the 128-entry table), so their loads were estimates, and
  resynthesis moved loads between the copies of digits, addresses and step bits. The copies
  over the limit at 25 to 36 loads are of these.

A third plan from the patch's globally placed database, whose sites are those of its
package, was computed and not built: it plans every copy at 18 loads or fewer except one
read-tree entry at 20. This attempt was bounded at two plans, so no third plan was placed.

Stage spread at placement
-------------------------

``check-stages`` on the placed databases, with ideal clocks and placement parasitics at SS,
shows what the bit-level Booth digit copies do to the multipliers' first stages, whose
registers the digits feed. With at most 18 planned loads a digit copy, every first stage
gains 47 to 109 ps, and the spread falls from 506.9 to 350.3 ps, still far over 120 ps:

.. list-table::
   :header-rows: 1

   * - Rank (multiplier first stage)
     - 8c0fbc3, clone step (ps)
     - Second plan (ps)
   * - forward FFT 3 / 8
     - -20.1 / -72.1
     - +27.0 / +37.0
   * - inverse FFT 3 / 8 / 13
     - -44.5 / -34.1 / -44.6
     - +25.0 / +41.0 / +47.8
   * - correction 1
     - -29.6
     - +37.9
   * - spread over all 32 ranks
     - 506.9 (highest correction 0 at 434.8)
     - 350.3 (highest correction 0 at 365.4)

These are placement figures. The spread of record is the final database's (415.3 ps in run
018), and no final database of this change exists.

Function
--------

On the patch's RTL, ``make function`` with four jobs, and the RTL side of the four-state
run::

   model checks 17 passed, tables 5 passed, handshake bench PASS on seeds 1 to 4
   PASS  bench        16 of 16 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 731 s
   random starts 108 passed, 0 failed; interface cases 13 passed, 0 failed
   four-state, RTL: 10 passed, 0 failed

The bench reads 128 cycles a block and a latency of 386 in every run, as before. Coverage is
99.4% of lines and 99.5% of branches, and the mutants 27 of 30 and 19 of 20 in control. The
draw on this RTL is not the draw on ``main``. Its survivors are 4 (the upper buffer's bypass
sample register loads with an ``advance`` copy stuck at 1), 22 (bank A's enables not held off
by ``scan_en``), 25 and 98 (the divider's step count). None swaps one copy for another, and
the tool judged six others equivalent. Survivor 4 was not analysed further.


Not done
--------

Not run on either plan: the clock tree, routing, sign-off timing, the gate-level runs, the
scan shift run, the four-state run of a netlist and the release run. A next attempt needs the read tree cut at
the middle of its real muxes and a plan made from a database whose RTL has the same sites,
so that every load counts against its own entries.
