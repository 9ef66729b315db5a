Third and fourth copy plans of the bit-level register copies
============================================================

The third attempt at declaring every register copy in the RTL (``runs/019_bit_level_copies.rst``)
stopped after two plans with 52 copies over 24 loads. This run made the third plan from the
patch's own globally placed database, and then one more plan after finding where the third one
went wrong. Both plans pass the utilization gate, the fourth also both comparisons at placement
with no clone step, and both fail the own fan-out check: the third plan with 27 copies over 24 loads (largest
46) and the fourth with 15 (largest 33). The bound of this attempt was one round of fixes after
the third plan, so the register copies are not on ``main``, the clone step and ``make
check-folded`` stay, and release 1.0 stays the release. The two plans are kept as
``runs/patches/register_copies_fourth_plan.diff``, which applies on top of
``runs/patches/register_copies_bit_level.diff`` (both with ``git apply`` on the commit that adds
this record), with the proofs of ``tests/formal`` written again for it in
``runs/patches/register_copies_formal.diff``. No clock tree, routing or sign-off run was made
from either plan.

Third plan
----------

The plan was made with ``make copy-plan`` from ``3_3_place_gp.odb`` of the run 019 patch, with
that patch's package as ``COPY_PLAN_CURRENT``. It plans every copy at 18 loads or fewer, except
one read-tree entry of the output FIFO at 20, and gives 1,330 copy flip-flops. On its own
``3_place.odb``::

   utilization at the floorplan: 54.8%, limit 50% to 56%: PASS
   largest control or counter flop load: 46 (27 over the limit), limit at most 24: FAIL

The copies over the limit are spread over the design: the inverse FFT's 128-entry table
address (4, largest 46), the output FIFO read pointer (7, largest 34), the fit step (4, 29),
the CORDIC step shift (4, 28), Booth digits of five multipliers (9, 25 to 27), the forward FFT's
64-entry table address (2, 26), one core reset copy (27) and one ``advance`` copy (25).

Cause
-----

The loads that each read of the plan drew on the third plan's globally placed database were
compared with those that the plan assumed from the patch's database, read for read. The totals
of each key moved by 7% at most, but the loads moved between the reads and select bits of one
key:

- Bit 6 of the 128-entry table address drew 71 loads over its 28 reads on the patch's database
  and 129 on the third plan's. Its reads had been measured at about 2 loads each, so the plan
  cut that bit from 8 copies to 5, and two of them reached 46. The Booth selects of digit g
  take coefficient bit 2g-1 from the lookup of digit g-1, so their logic reads the address
  copies of both digits, and what synthesis can share or fold there depends on whether the two
  digits take the same copy. The fourth plan shows this in the 16-entry table (below); for bit
  6 of the 128-entry table it is the likely cause and was not traced gate by gate.
- A read of the FIFO read tree (one word bit of one half) drew 1.2 to 8 loads of one pointer
  bit from one synthesis to the next, because synthesis builds the mux tree with the select
  bits at other levels.
- Over all copies of the keys copied bit by bit, the load on the third plan's database
  exceeded the planned one by 4 to 9 loads in nine of ten cases, against the 4 that the plan
  kept free for resynthesis.

Fourth plan
-----------

``scripts/copy_plan.py`` and ``make copy-plan`` gained an earlier database of the same form
(``COPY_PLAN_EARLIER_DATABASE``, ``COPY_PLAN_EARLIER_PACKAGE``): each read is planned at the
larger of its loads on the two databases, at its place on the newer one. The plan also keeps 6
loads free for resynthesis instead of 4, so a copy is planned at 16 loads or fewer. The plan was
made from the third plan's ``3_3_place_gp.odb`` with the patch's as the earlier database, and
gives 1,734 copy flip-flops. On its own databases::

   PASS  equiv        6 of 6 items passed, 37 s
   PASS  rtl          6 of 6 items passed, 452 s
   utilization at the floorplan: 55.7%, limit 50% to 56%: PASS
   utilization after placement: 55.3%, limit below 70%: PASS
   largest control or counter flop load: 33 (15 over the limit), limit at most 24: FAIL

equiv proved 13,465 of 13,465 registers and rtl 13,538 of 13,538 registers and 1,082
register-file inputs, with ``signoff run signoff/sorong_bst.toml --only rtl,equiv -j 4 -D
database=...`` on a copy of ``3_place.odb`` with its own ``--out``.

The misses of the fourth plan are of two kinds. The read-tree reads that no plan can share out,
planned at 20 to 22 loads, drew 25 to 29 (4 pointer copies). The forward FFT's 16-entry table
did not fold as before. Address bit 0 got two copies, and the real lookups of digits 2 and 3
and of digits 5 and 6, and the imaginary lookups of digits 2 and 3, took different ones, so
synthesis could no longer prove the ``two`` selects of real digits 3 and 6 and imaginary digit
3 constant, though every copy holds the same value. Those three
registers had been removed on both earlier databases, were planned at no load and one copy, and
drew 31 to 33 loads, and the table's address bits that feed them drew 23 to 32 against 9 to 15
planned. The rest are one ``advance`` copy (25), one copy of the 128-entry table address (25),
and two registers that are not copied: a stage-4 first flag of the forward FFT (27) and the
pclk reset synchronizer output (26).

A plan of the same form cannot mend either kind. The lookups would have to take bit 2g-1 from
the digit's own address copies, and the read tree would need sites of fewer muxes than a half.
Both are changes to the form, which this attempt did not allow.

Figures
-------

Placement figures at SS with ideal clocks and placement parasitics. The run 018 column is
``3_place.odb`` of 8c0fbc3, whose flow inputs are run 018's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018 inputs (clone step)
     - Patch (second plan)
     - Third plan
     - Fourth plan
   * - flip-flops on ``3_place.odb``
     - 11,885 (12,504 after the clone step)
     - 13,009
     - 13,027
     - 13,465
   * - copy flip-flops that the plan gives
     - \-
     - \-
     - 1,330
     - 1,734
   * - cell area, synthesis report (um2)
     - 11,839
     - 12,330
     - not kept
     - 12,519
   * - utilization at the floorplan (50% to 56%)
     - 52.6%
     - 54.8%
     - 54.8%
     - 55.7%
   * - control flip-flops over 24 loads
     - 0 (largest 24)
     - 52 (largest 36)
     - 27 (largest 46)
     - 15 (largest 33)
   * - equiv, rtl on ``3_place.odb``
     - open (clone copies)
     - pass, pass
     - not run
     - pass (13,465 registers), pass (13,538 registers)
   * - worst setup at SS (``make flow-timing``)
     - -81.3 ps, TNS -2,030.8 ps
     - \-
     - \-
     - -30.9 ps, TNS -316.8 ps
   * - stage spread (``check-stages``)
     - 506.9 ps
     - 350.3 ps (second plan)
     - \-
     - 337.3 ps

The fourth plan's worst placed path runs from a cross-spectrum input register to its
multiplier's sums (-30.9 ps). On run 018's inputs the worst were the CORDIC step shift and the
clone step's Booth digit copies (-81.3 ps).

Function
--------

``make -k function`` ran with six jobs on each plan's RTL. On the fourth plan::

   model checks 17 passed, tables 5 passed, handshake bench PASS on seeds 1 to 4
   PASS  bench        16 of 16 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  mutants      2 of 2 items passed, 630 s
   random starts 108 passed, 0 failed; interface cases 13 passed, 0 failed
   first_flag: first_flag UNKNOWN, expected PASS: MISMATCH

The workload run reads 128 cycles a block and a latency of 386. Coverage is 99.4% of lines and
99.5% of branches, and the mutants 27 of 30 and 19 of 20 in control. The third plan gave the
same counts and coverage. The draw on this RTL has survivors 1 (a core reset copy stuck at 1 on
the reset of one accumulation-length bit in the control), 4 (an ``advance`` copy stuck at 1 on
the upper buffer's bypass sample register), 25 and 97 (the divider counter, as 24 and 99 on
``main``); the third plan's draw had the same four, with 98 for 97. The scan-enable survivor
of the patch's draw is not among them. ``main``'s ``make formal-mutants`` and ``make
formal-selftest`` fail on this RTL (last line above), because its proofs instantiate the
control and the other units with their ports on ``main``.

Proofs on the copied RTL
------------------------

The proofs of ``tests/formal`` were written again for this RTL and are kept as
``runs/patches/register_copies_formal.diff``, which changes only ``tests/formal`` and applies
after the two patches above. Every reset, ``advance`` and first-flag copy is driven from one
signal, the variant patches express the same mutants on the changed units, and ``first_flag``
also proves that the ``advance`` copies and the forward FFT's first-flag copies never differ.
On the fourth plan's RTL::

   make formal-mutants: 7 of 7 proofs PASS
   make formal-selftest: 8 of 8 bad inputs FAIL, as expected
   real 13m13s (beside other jobs)

The divider proofs cover survivors 25 and 97. No mutant of this draw removes the reset of the
assembly's ``aligned`` register, so ``first_flag`` and ``assembly_reset`` stand as proofs of
a property. Two new proofs cover survivor 4, whose variant loads all 24 bits of the upper
buffer's bypass sample register in every cycle. Each bit feeds only its own read bit, so the
variant covers a mutant on any of its bits. ``stall_phase`` proves by induction that
``advance`` stays high after an advancing cycle at slot position 0, and ``bypass_hold`` that
the buffer and the variant give the same read data, given that fact and a second one: a read
through the bypass happens only at slot position 0. The second fact is assumed, not proved.
An induction proof of it was tried and one of its helper invariants still failed, so survivor
4 is proved only up to that assumption. A probe simulation of the twelve bench runs on the
third plan showed bypass reads only at slot position 0 and no stall right after one. The
self-tests of the two new proofs use a bounded search and fail on a read that ignores its
window and on invalid blocks written to the output FIFO. The second fails on a helper
invariant at step 69, not on the main assertion. Survivor 1 was not analysed.

Not done
--------

No clock tree, routing, ECO or sign-off run was made from either plan, and the gate-level,
scan-shift and four-state runs did not run on them. The third plan's synthesis report was not
kept, and rtl and equiv did not run on its database. The mutants check was not run again after
the proofs were written, since they change only ``tests/formal``.
