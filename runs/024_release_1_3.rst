Release 1.3: a new layout with the restart mend and clocked shift timing
=========================================================================

Release 1.3 lays the block out again from ``rtl/``, which now holds STOPPED (release 1.2's
``eco/rtl.patch``) and one RTL mend, and signs it off with shift constraints that time every
register. Both faults needed a change to the laid-out block, one in the RTL and one in the
constraints that sign-off reads, so they were made together in one new run rather than as a
second ECO on top of release 1.2's. The ECO scripts and patches in ``eco/`` are no longer
built or run by CI; they run at commit 348f22d.

Restart at a bubble slot
------------------------

A restart (a change of an offset, K or FIT_ENABLE, or a record start) cancels a pending swap
at the pair of the slot that applies it (specification, Tap timing). The control unit put
the restart flag only on a valid pair and carried a restart applied at a bubble slot in
``restart_pending`` to the next valid pair. The cross-spectrum's ``fit_cancel`` therefore
fired only with that pair, ``swap_pending`` stayed set, and the fit unit stayed in WAIT. With
K = 16, valid pairs 0 to 31 and then only bubbles, the snapshot of pair 31 waits behind the
swap of pair 15's fit, and a record start or a configuration write left FIT_COUNT at 1 for as
long as no valid pair followed.

The mend puts the restart on the pair of the slot that applies it, valid or bubble::

    pair_restart <= first_slot | config_changed | empty_now;
    first_slot <= 1'b0;

``first_slot`` is set by the core reset only, so the first slot after a reset restarts as
before. On a bubble the cross-spectrum sets its period count to 0 and cancels the swap, and
the waiting snapshot is fitted at once. The model restarts at the write in the same way. The
interface cases C-17 to C-20 (bubble_record, bubble_offset, bubble_length, bubble_enable) need
FIT_COUNT 2 with the fit of pair 31 within 481 clk_core and 19 pclk cycles (617.6 ns) of the
pclk edge that completes the first write:

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mend
     - After the mend
   * - C-17 bubble_record
     - FAIL, FIT_COUNT 00000001 630.0 ns after the write
     - PASS, FIT_COUNT 00000002 after 510.0 ns
   * - C-18 bubble_offset
     - FAIL (12 errors)
     - PASS after 490.0 ns
   * - C-19 bubble_length
     - FAIL (12 errors)
     - PASS after 570.0 ns
   * - C-20 bubble_enable
     - FAIL (17 errors)
     - PASS after 550.0 ns

"Before" is a scratch copy of ``rtl/`` with the two lines of the old control, the planted
fault ``tests/faults/restart_on_valid_pair.patch``, which the sign-off's faults check catches
with C-17. A probe of the RTL saw FIT_COUNT change 327 clk_core cycles after the applying slot
start, since a fit whose swap is cancelled skips the tap generation. The locked bench and the
locked cases pass unchanged on the mended RTL. The locked case restart_fit (C-8) reads only
STATUS, PAIR_COUNT and ACTIVE_CONFIG after its record start at pair 94 and its offset write at
pair 128, so it does not see this timing either way.

Shift timing
------------

The shift SDC held ``scan_en`` at 1 on the port. Scan insertion joins ``scan_en`` to the SE
pin of every clock gate as well as of every scan flip-flop, and OpenSTA passes no rising edge
through an ICG whose SE is held at 1, so every register below a gate was untimed in shift.
``flow/check_constraints.tcl`` lifted the case analysis before it counted endpoints, so CI
checked another constraint set and could not fail on this. The SDC now holds SE at 1 on the
scan flip-flops' pins (12,503 SDFHx1) and leaves the gates' SE pins free. ``scan_en`` then
reaches gates of both clocks, so it has an input delay against each and, into the other
clock's gates, a bound of one shift period (``set_max_delay 10000 -ignore_clock_latency``).
A first version used false paths there, which sign-off's constrained check failed on 305
gate SE pins (``clk_core to pclk: no bound on the paths to _129478_/SE``), and CI's
``signoff run --early`` with it. The check now reads the shift SDC as signed off and fails on a
register clock pin that sees only one clock edge (``check_setup -no_clock`` does not, because
a gate with SE held at 1 still passes the falling edge). On the globally placed database:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - old check, old SDC
     - ``shift constraints: checks passed``
   * - new check, old SDC
     - ``1761 of 12511 register clock pins clocked``, 17,023 unconstrained endpoints, FLW-0941
   * - new check, new SDC
     - ``12511 of 12511 register clock pins clocked``, ``checks passed``

The views read-back does the same count: on the shift view written from the old SDC it gives
``10750 of 12511 register clock pins unclocked`` and fails, and on the new one it passes.

Runs
----

All at the flow's pinned 8 threads, ``SIGNOFF_JOBS=6``, an empty ``HOME``, in one clean clone
whose ``build`` is a folder of its own:

- ``make views`` at 58e9195 (the RTL change), 16:49 to 17:47: synthesis 4 min, global
  placement done at 16:59, the tree at 17:05, global route at 17:19, detailed route at 17:40,
  GDS at 17:45 (56 minutes to the final database);
- ``make signoff SIGNOFF_RECORD=1`` at 1686a4b, 18:51 to 19:55. Every flow stage's digest was
  unchanged, so none ran again; the views were written again for the new shift SDC. A first
  ``make signoff`` at 2031bc8 was stopped after the command's constrained check failed on the
  false paths above;
- ``make -k own-checks`` at a234a89, because the fan-out check of the 1686a4b run stopped on
  the stop flag's two registers, which its list did not classify (``2 register names are
  neither control nor data: u_control.stop_seen, u_control.stream_stopped``). They are now in
  ``scripts/control_registers_status.txt``, which the check reads with the clone step's list;
  the clone step's list, a flow input, is unchanged, and each register has one load;
- ``signoff run signoff/sorong_bst.toml --release`` at 5620507 on the same database.

Sign-off
--------

``make signoff``: SIGNOFF OPEN, 27 passed, open rtl only, with lock (no lock folder beside the
clone), frozen, antenna, rebuilt, levels and record (the recording run) not applicable.
``equiv`` passed, 6 of 6, on the final netlist against the synthesized one, with the clone
step's copies paired, so its pending row was removed. ``rtl`` stays open on its ``tool:``
row: 10,959 of 12,145 registers and 53 of 1,082 register-file inputs differ, 268 RTL
registers and 717 final registers have no partner. ``make check-folded`` proves every
register, all 69 outputs and all 1,082 register-file inputs with the 614 copies folded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023 (release 1.2)
     - Run 024 (release 1.3)
   * - Synthesized cells
     - 74,820
     - 74,446
   * - Placed cells
     - 81,387
     - 81,395
   * - Cell area (um2)
     - 12,217.0
     - 12,220.1
   * - Setup, func, SS / TT / FF (ps)
     - +12.0 / +181.6 / +262.4
     - +7.6 / +183.8 / +264.5
   * - Hold, func, SS / TT / FF (ps)
     - +20.4 / +14.5 / +7.7
     - +28.2 / +20.8 / +10.8
   * - Setup, shift, SS / TT / FF (ps)
     - +653.6 / +732.0 / +775.1 (gated registers untimed)
     - +686.2 / +750.9 / +786.8
   * - Hold, shift, SS / TT / FF (ps)
     - +20.4 / +14.5 / +7.7 (gated registers untimed)
     - +28.2 / +20.8 / +10.8
   * - clk_core insertion delay / skew at SS, own check (ps)
     - 304.6 / 40.9
     - 304.2 / 39.7
   * - clk_core skew by the command (ps)
     - 36.7
     - 35.1
   * - Port registers from the mean arrival (ps)
     - 12.3
     - 12.7
   * - Static IR drop (mV, %)
     - 15.4, 2.20
     - 15.4, 2.20
   * - Power at TT (mW)
     - 106.30
     - 106.64
   * - SLVT share
     - 8.2%
     - 8.7%
   * - Hold buffers (``runs/probes/hold/hold_census.py``)
     - 2,586 (release 1.1)
     - 2,627 (191.5 um2)
   * - Stage spread, own check (ps)
     - 417.8
     - 390.7

The worst hold paths are the same in both modes: ``scan_in[4]`` to
``u_cross_spectrum.ring[0][825]/SI`` at SS and TT, and ``u_fit.tap_write_bin[4]`` to the tap
table's ``waddr_in[4]`` at FF. In shift the launch clock of the SS path runs through the clock
gate ``_129553__region13_8`` (ICGx3, CLK to GCLK), which the old constraints disabled. The
worst shift setup path is the 889 ps bound of the status bundle crossing. The register files'
enable, address and data pins are now timed in shift as well, though the RTL holds their
enables low there, which is pessimistic.

``--release`` at 5620507 on the same database, 19:39 to 20:33 at 4 jobs: SIGNOFF FAIL, 28
passed (``record`` 17 of 17 against the recorded figures), failed rtl only, on its pending
row. Release 1.2's ``--release`` had failed equiv and rtl.

Own checks
----------

``make -k own-checks`` at a234a89 on the run's final database, 19:56 to 20:22: every own
check passes but check-stages (390.7 ps against 120 ps, its pending row). The fan-out check
gives ``largest control or counter flop load: 24 (0 over the limit)``, and every self-test,
the fan-out one included, fails its bad input. At 1686a4b the same checks had given the same
results except check-fanout and its self-test, which stopped on the two names above. Four-state 20 of 20, scan shift of eight chains (1,707, six of 1,708, and 548),
no register file enabled in 1,804 shift cycles, scan order 12,184 of 12,495 neighbours in one
clock group, insertion 304.2 ps and skew 39.7 ps, SLVT 8.7%, utilization 52.3% at the
floorplan and 53.1% after placement, and the folded comparisons pass. Each self-test failed
its bad input except the fan-out one, which stopped on the same two names.

Bench
-----

Bench 16 of 16 items, coverage 99.4% of lines and 99.2% of branches, mutants 28 of 30 and 19
of 20 in control with the extra benches (survivors 17, 24 and 99, the same draw as release
1.2), faults 8 of 8, gatesim 24 of 24. CI on a clean clone of 1686a4b with an empty ``HOME``
passed in 991 s with the sign-off run beside it, with the interface cases 20 of 20.

Not done
--------

- No ECO path was tried for release 1.3, so no stage time of one is given.
- The new cases' bound was derived from the RTL and the documents, and the cases were run on
  the RTL only.
- The register-file pins in shift were left timed, not excluded by case analysis.
