Register copies declared in the RTL, trial
==========================================

Release 1.0 leaves equiv and rtl open on ``tool:`` rows because the command does not pair the
register copies that the clone step adds after global placement. This trial asks whether it
pairs copies that the RTL declares itself. It ran on a branch of its own (commit 8d9a3d6 on
59b0811, not on ``main``), kept as ``runs/patches/register_copy_trial.diff`` for the RTL and
the scan hook. Its synthesis change is on ``main``.

The change
----------

Four registers became arrays of copies with the keep attribute, each copy with the same next
state, and each read site takes a fixed copy:

.. list-table::
   :header-rows: 1

   * - Register
     - Copies
     - Read sites
   * - ``u_control.advance``
     - 10
     - one copy for the control unit, one for each other unit that reads it
   * - last level of ``u_core_reset_sync``
     - 12
     - one copy for each unit, two units sharing one twice
   * - ``select_pair`` of every SDF stage
     - 2
     - real half and imaginary half of the butterfly
   * - ``u_axis_output`` read pointer
     - 2
     - low lane, and high lane with ``m_axis_tlast``; the next pointer is formed from copy 0

The clone step was taken out of the global placement hook; scan stitching stayed. The flow ran
to ``3_place.odb`` at 8 threads, and ``signoff run --only rtl,equiv`` compared that database.

Synthesis
---------

Two attempts merged the copies again, and each showed a rule that the design has to keep:

- A kept register of several bits is one cell until the fine mapping splits it, and the split
  bits lose the attribute, so opt_merge joined the copies after the split. Kept registers are
  now split into single-bit cells right after ``proc`` and each bit is kept.
- The attribute reaches a flip-flop only through the wire that its Q drives. When the RTL
  assigns a whole kept variable to a port or another name, the Slang front end connects Q to
  that other wire, and the copies merged. A copy must therefore be the variable that the
  ``always_ff`` writes, declared on the output port itself when it leaves the module, and read
  through no alias.

With both, the synthesized netlist keeps all 10 ``advance``, 12 reset, 26 select and 12 pointer
copies under their RTL names (``u_control.advance[3]``, ``u_core_reset_sync.rst_n[7]``,
``u_axis_output.read_pointer_copy[9]``). Without keep attributes in the RTL the change selects
nothing, so on ``main`` it leaves the netlist as it was.

Comparisons
-----------

::

   PASS  equiv        6 of 6 items passed, 32 s
   OPEN  rtl          5 of 6 items passed, 314 s
         fail registers: 32 of 12021 registers' next states differ from the RTL:
               u_correction.out_data[0], ... and 27 more
         note: 2 registers of the RTL have no partner: u_correction.u_multiplier.imag_high_sum_q[14],
               u_correction.u_multiplier.real_high_sum_q[14]
         note: every difference comes through those registers

equiv pairs every register, the 60 copies included, where release 1.0 left one clone copy
unpaired. rtl pairs every copy: none of the 34 unproved points is a copy or is read by one. The
32 output registers of the correction differ behind the top bit of the multiplier's high sum,
which synthesis removes in this netlist and in release 1.0's alike. The same check proves all
registers on release 1.0's floorplan database and fails the same way on the trial's floorplan
database, so it comes with the trial's synthesis and not with placement. The fan-in registers
of ``u_correction.out_data[15]`` are the same 32 in both netlists. The cause was not found; the
RTL change will drop that register, as 90e5e9a and 419acae dropped others that synthesis
removes.

Without the clone step, 303 control and counter flip-flops of the placed trial database drive
more than 23 leaf loads, up to 799 (``u_cross_spectrum.g_bank[1].g_ring[0].accumulating``),
16,802 loads in all. That is what the copy plan has to share out.

Result
------

The command pairs copies that the RTL declares, in both comparisons, and nothing differs
behind them. The route of declared copies is open, and the ``tool:`` rows stay until the clone
step goes.
