Register copies declared in the RTL
===================================

Release 1.0 leaves rtl and equiv open on ``tool:`` rows because the command does not pair the
register copies that the flow's clone step adds after global placement. The trial of
``runs/015_register_copy_trial.rst`` showed that it pairs copies that the RTL declares, so this
change declares every copy in the RTL and removes the clone step, with its folded stand-in
``make check-folded``. Its reason is the comparison reports of release 1.0, quoted in the
pending rows. It is an RTL change after the freeze, and it was reviewed as the plan was
(``doc/design_review.rst``, rows RC-1 to RC-5). Two plans were made, as far as placement. The
second misses the utilization target at the floorplan and still leaves 37 copies over the load
limit, so the change is not on ``main``. It is kept as ``runs/patches/register_copies.diff``
(``git apply`` on the commit that adds this record), from branch commit c4eb3a1.

The change
----------

Each register that drives more than 24 loads after placement is an array of kept copies with
one next state, and each read site takes the copy that the copy plan names. The plan is the
generated package ``rtl/sbst_copy_plan.sv``. ``make copy-plan`` writes it from the loads of a
globally placed database: ``scripts/copy_plan.tcl`` follows every leaf load of a control
register to the flip-flops and register-file pins that its logic reaches, with its place and
setup slack, and ``scripts/copy_plan.py`` counts each load against the read sites of the copy
table ``scripts/copy_sites.txt``, gives each register as many copies as keep every copy
flip-flop at 20 loads or fewer, shares the entries out by cutting their box in two again and
again, and then spreads the entries within 30 ps of the register's worst slack over the copies.
make does not run it, so a rebuild from committed files gives the same netlist.

Synthesis keeps every copy under its RTL name: kept registers are split into single-bit
flip-flops after ``proc`` and each bit is kept (``flow/synth.tcl``). A copy must be the
variable that its ``always_ff`` writes, and multi-bit copies are packed arrays written whole,
because an unpacked array written copy by copy becomes a memory whose flip-flops merge, and
Icarus rejects the pattern assignment that would write it whole.

First plan
----------

The first plan came from the globally placed database of release 1.0 (run 013), where the
clone step's copies and their loads show which loads each register has. It gave 38 copied
registers. Run 014 took commit 852392b to placement at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 013)
     - First plan (run 014)
   * - flip-flops after synthesis
     - 11,885
     - 14,053
   * - clock gates after synthesis
     - 107
     - 274
   * - cells after synthesis (synthesis report)
     - 74,467
     - 80,644
   * - cell area after synthesis (um2)
     - 11,794
     - 12,633
   * - utilization at the floorplan
     - 52.4%
     - 55.7% (limit 50% to 56%)

On ``3_place.odb`` of run 014 both comparisons pass every item::

   PASS  equiv        6 of 6 items passed, 41 s
   PASS  rtl          6 of 6 items passed, 366 s

The fan-out check fails::

   largest control or counter flop load: 213 (114 over the limit), limit at most 24: FAIL

The review found the causes (RC-1 to RC-5): the core reset's first level drove all 62
second-level copies; four ``out_first`` flags had no key; a copied register's reset and advance
reads took one entry per bit, so one reset copy reset every copy of the register (213 loads on
the reset copy of the read pointer); the first plan weighed each entry with release 1.0's
loads, where the clone step's copies shared one next-state cone, while each declared copy of
the CORDIC step and of the bank select drives logic of its own; and the ring's bank select,
read per bit column, split the ring's clock gates, which all read ``add_step_held``.

Second plan
-----------

The second plan came from the globally placed database of run 014, after four fixes from the
review: the core reset's first level is copied (one copy for each run of 20 second-level copy
numbers, which the plan numbers by place), the four ``out_first`` flags are copied with sites at
every reader, every reset and advance read of a copied register takes one entry per copy and
bit, and the ring turns on one enable per bank and field, so its bank-select copies no longer
split its clock gates. Run 015 took commit c4eb3a1 to placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 013)
     - First plan (run 014)
     - Second plan (run 015)
   * - copied registers (keys of the plan)
     - 287 by the clone step
     - 38
     - 42
   * - flip-flops after synthesis
     - 11,885
     - 14,053
     - 14,143
   * - clock gates after synthesis
     - 107
     - 274
     - 139
   * - cell area after synthesis (um2)
     - 11,794
     - 12,633
     - 13,014
   * - utilization at the floorplan (limit 50% to 56%)
     - 52.4%
     - 55.7%
     - 57.5%, fails
   * - control flip-flops over 24 loads on ``3_place.odb``
     - 0 (largest 24)
     - 114 (largest 213)
     - 37 (largest 77)
   * - equiv on ``3_place.odb``
     - open (clone copies), 1 copy unpaired on the final database
     - pass, 6 of 6
     - pass, 6 of 6
   * - rtl on ``3_place.odb``
     - open (clone copies)
     - pass, 6 of 6
     - pass, 6 of 6

On run 015's ``3_place.odb``::

   PASS  equiv        6 of 6 items passed, 34 s
   PASS  rtl          6 of 6 items passed, 440 s
   utilization at the floorplan: 57.5%, limit 50% to 56%: FAIL
   largest control or counter flop load: 77 (36 over the limit), limit at most 24: FAIL

On both plans the command proves the placed netlist against the RTL and against synthesis, with
no ``tool:`` row and no stand-in, so the route itself works. Two targets that release 1.0 meets
are missed:

- Utilization. The clone step copied only flip-flops, and each copy took some of the existing
  gates as loads. A copy declared in the RTL can only be given to whole read sites, a bit or a
  register that the RTL writes, so logic that several sites share is built once for each copy
  that they take: each copy of a twiddle table address looks up its own part of the table, each
  copy of the CORDIC step drives its own shifters, and each Booth digit copy its own partial
  products. That costs 1,220 um2 of cells over release 1.0, 4.5 points of utilization at the
  floorplan against a target of 53% and a limit of 56%.
- Control fan-out. The worst copies are those that every module still reads for one fixed
  purpose (``rst_n[0]`` 77 loads, ``advance[0]`` 62, the read starts' copy 0 about 38), which
  point to reads left on copy 0 outside the table, and the CORDIC step copies (13 over, up to
  33), whose loads the plan weighs from the first plan's shifters. A third plan from run 015
  would correct the weights, but not the area.

Where the area goes, by unit on ``3_place.odb`` (``scripts/area_by_unit.py``, standard cells
only):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0, run 013 (um2, flip-flops)
     - Second plan, run 015 (um2, flip-flops)
   * - Fit (CORDIC step copies, 87 of 5 bits)
     - 1,866, 2,171
     - 2,301, 2,613
   * - Inverse FFT (table address copies)
     - 2,690, 2,327
     - 2,863, 2,687
   * - Output FIFO (read pointer copies, 47 of 6 bits)
     - 501, 896
     - 670, 1,111
   * - Forward FFT
     - 2,163, 1,974
     - 2,236, 2,202
   * - all units
     - 11,210, 12,521
     - 12,135, 13,957

Work on the change stopped after the second plan. What would close it is a finer site: the table
decode terms, the shifter stages and the partial-product rows as read sites of their own in
the RTL, so that shared logic stays shared, or an area recovery elsewhere of about 1,000 um2.

Function
--------

On the second plan's RTL (c4eb3a1 with the bench changes below), ``make function`` passes:
model checks 17 of 17, tables 5 of 5, the handshake unit bench on four seeds, bench 16 of 16
with latency 386 and 128 cycles a block, coverage 99.37% of lines and 99.43% of branches,
mutants 26 of 30 and 18 of 20 in control, 108 random starts and 13 interface cases. The RTL
side of the four-state run passes 10 of 10. The first draw on this RTL caught only 22 of 30;
the bench then gained checks that catch five survivors (register reset values and threshold
read-back at the start of every run, power-up configuration, an odd ACCUM_LENGTH, weak
crossover tones in fit_swap's last period, and source stops on the last sample of upper
windows in offset_change), and those checks are on ``main``. Survivors left: the core's
accumulation length reloads its default one cycle after reset ends, where no logic reads it; the
divider runs steps past the 19th that nothing reads; a bypass sample load meets no stall,
because the datapath stalls only at slot positions 24 to 67; and the register files' ``scan_en``
gate, which only a scan-mode run sees.

Not done
--------

Not run on either plan: the clock tree, routing, sign-off timing, the gate-level runs, the
scan shift run and the release run. Run 014 was stopped during the clock tree step, so there is
no timing of a copied netlist beyond placement.
