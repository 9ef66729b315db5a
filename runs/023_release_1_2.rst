Release 1.2: STOPPED as a functional ECO
========================================

Release 1.2 adds STATUS bit 4, STOPPED, which reads 1 while the stream is stopped by a lead
beyond the source rule (interface document, Lead beyond the rule). Release 1.1 reported such a
stop only as PAIR_COUNT standing while BUBBLE_COUNT rose. The bit was added the way a block
that is already laid out takes a late function change: the RTL change is a patch
(``eco/rtl.patch``), and the layout changes only where the new logic goes, on release 1.1's
routed database. ``rtl/``, ``tb/`` and ``tests/cases/`` stay release 1.1's, and ``make signoff``
still builds release 1.1.

The control unit sets a stop flag when two slot starts in a row issue a bubble pair while one
buffer holds 127 or 128 samples and the buffers are not being emptied. One slot start is not
enough, because a beat accepted just before it can still complete the lagging window. A slot
start that issues a valid pair or empties the buffers clears the flag, as does a core reset.
The flag is bit 265 of the status bundle, so it crosses to pclk with the other fields on the
synchronized request. The change adds four flip-flops: ``u_control.stop_seen``,
``u_control.stream_stopped``, ``u_status_sync.send_bundle[265]`` (clk_core) and
``u_status_sync.status_bundle[265]`` (pclk).

Runs
----

Three runs made the figures below, each with the flow at its pinned 8 threads and
``SIGNOFF_JOBS=6``, with an empty ``HOME``:

- the base run, ``make signoff`` in a clean clone of 4b8993e (release 1.1's flow inputs,
  documents changed since 3edb97f), from 00:58 to 02:46;
- the ECO run, ``make eco`` and then ``make eco-signoff SIGNOFF_RECORD=1`` in a second clean
  clone (206ed0b for the ECO's layout stages, 348f22d for its final stage and sign-off), whose ``build/flow`` was the base run's. Every base stage's digest was
  unchanged, so make ran none of them again;
- ``signoff run signoff/sorong_bst_eco.toml --release`` on the ECO run's database.

A first ECO run on a copy of run 022's database (not a release run) found the fan-out miss
described under Fan-out. A first ``make eco-signoff`` stopped because the ECO bench had not
been built, and a second was stopped to add the repair step to the ECO's final stage; the
figures below are from the third, whose ``eco_patch`` stage is the one that ran at 206ed0b.

The base is release 1.1
-----------------------

The base run rebuilt every stage from committed files. Its final netlist is byte for byte
run 022's (``6_final.v``), its ``finish`` stage digest equals run 022's, and the command's
figures equal run 022's: ``runs/probes/eco/compare_figures.py`` on the two ``report.json``
files finds 93 of 94 figures equal, the one other being the bench's simulation time (0.81 s
and 0.70 s). Both verdicts are SIGNOFF OPEN with the same checks open (equiv, rtl), and
``record`` passed in the base run. Its own checks gave what run 022's gave: every check passes
but check-stages (417.8 ps), and the folded comparisons pass.

The ECO stage
-------------

``make eco`` runs these steps, each a stage that runs again only when its inputs change:

#. ``eco_synth``: the patched RTL (``make eco-rtl`` applies ``eco/rtl.patch`` to a copy under
   ``build/eco``) through the project's synthesis script, into ``build/eco/flow``. Its netlist
   is ``files.synth`` of ``signoff/sorong_bst_eco.toml``.
#. ``eco/cone_diff.py`` compares it with release 1.1's synthesized netlist register by
   register. A net's signature is its value over 512 random words given to every register,
   port and register-file output by name, and its cone's inputs. Random words rarely reach a
   deep condition (one address of the read multiplexer), so a register whose cone has other
   inputs is decided by a SAT miter in Yosys, with the inputs free.
#. ``eco_patch`` (``eco/eco_patch.tcl``) on a copy of release 1.1's ``6_final.odb``: copies
   each changed register's D cone from the new netlist, with register names matching and new
   names for gates and nets, and removes the dead gates of the old cone. The new cells are
   placed at the mean of the cells they connect to, the fillers around them are lifted,
   every other cell is locked, and the detailed placer moves only the new cells. Fillers that
   no new cell covers go back under their own names, and the gaps are filled with new
   fillers. A new flip-flop takes the leaf net of the unchanged register of its clock group
   that lies nearest its cone, and goes into its chain just ahead of the nearest flip-flop on
   that leaf net. Every net whose pins changed loses its wires and is routed again
   (``global_route -start_incremental``/``-end_incremental``, ``detailed_route``).
#. ``eco_finish``: extraction and slack of the patched database (``eco/eco_extract.tcl``,
   ``eco/eco_timing.tcl``), then the platform's fill, final report and GDS.

From ``eco/cone_diff.py``::

    cone_diff: 74 of 75 cones with other inputs proved equal
    cone_diff: 5 registers changed or new, 0 removed, 101 cone cells, 63 leaf nets
    cone_diff: changed by proof D: u_apb_registers.apb_prdata[4]$_SDFF_PN0_
    cone_diff: new: u_control.stop_seen$_SDFFE_PN0P_
    cone_diff: new: u_control.stream_stopped$_SDFFE_PN0P_
    cone_diff: new: u_status_sync.send_bundle[265]$_DFFE_PP_
    cone_diff: new: u_status_sync.status_bundle[265]$_SDFFE_PN0P_

The 74 cones proved equal are ABC's restructuring of unchanged logic, whose cones read a
redundant input in one netlist and not in the other. From the stage's report
(``build/eco/eco_report.txt``)::

    leaf: u_core_reset_sync.delayed_rst_n\[0\]_clone36$_DFF_P_ of 45 copies, 21 loads and 1 new
    leaf: u_control.advance_clone1$_SDFF_PN0_ of 23 copies, 18 loads and 1 new
    leaf: u_pclk_reset_sync.rst_n_clone11$_DFF_P_ of 16 copies, 19 loads and 1 new
    clock: u_control.stop_seen$_SDFFE_PN0P_ on clknet_3_2__leaf_clknet_ungated_0_3, beside u_control.active_offset_upper\[4\]$_SDFFE_PN0P_
    clock: u_status_sync.send_bundle[265]$_DFFE_PP_ on clknet_2_3__leaf__067697_, beside u_status_sync.send_bundle\[0\]$_DFFE_PP_
    clock: u_status_sync.status_bundle[265]$_SDFFE_PN0P_ on clknet_leaf_20_pclk_regs, beside u_status_sync.status_bundle\[10\]$_SDFFE_PN0P_
    scan: u_control.stop_seen$_SDFFE_PN0P_ ahead of u_control.upper_offset\[2\]$_SDFFE_PN0P_ on _003332_
    scan: u_status_sync.status_bundle[265]$_SDFFE_PN0P_ ahead of u_status_sync.status_bundle\[93\]$_SDFFE_PN0P_ on u_pclk_reset_sync.rst_n_clone12_output
    fillers lifted: 1285
    fillers added: 167
    nets rerouted: 192
    cells created: 105, gates removed: 11, fillers displaced: 143

Detailed routing started from 555 violations on the rerouted nets and ended with none after
three optimization passes (5 min 25 s, pin access 3 min 24 s). The stage's own timing on the
extracted parasitics (``build/eco/eco_timing.txt``)::

    worst setup slack at slow: 12.04 ps
    worst hold slack at fast: 7.83 ps
    ECO paths, setup at slow: 22 endpoints, worst 114.486862
    ECO paths, hold at fast: 21 endpoints, worst 18.716486

No path through the ECO's cells needed repair, and the stage's repair step made no swap; the
block's worst paths are release 1.1's. The worst hold path at FF, from ``scan_in[4]`` to
``u_axis_output.position[4]``, reads 0.46 ps less than in run 022.

Stage time
^^^^^^^^^^

At 8 threads, with the base run's own checks and the ECO test sign-off beside it: synthesis
of the patched RTL 4 min 15 s, the cone comparison 33 s, and the patch with its incremental
route 9 min 44 s (02:26:41 to 02:36:25). The final stage as first run took extraction and
timing 1 min 35 s, fill and final report 3 min 26 s and the GDS 3 min 8 s, so the routed
database reached the ECO's final database in 11 min 46 s and its GDS in 14 min 54 s, against an
aim of 30 minutes. The final stage as rerun with its repair step (the release database) ran from about 02:52:35,
after the cone comparison, to 02:56:39 for the final database and 02:59:37 for its GDS: about
4 and 7 minutes. The stage as committed therefore takes about 14 minutes from the routed
database to the ECO's final database and about 17 minutes to its GDS.

ECO figures
^^^^^^^^^^^

From the command's ``frozen`` check against release 1.1's final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_added
     - 105
     - at most 300
   * - cells_removed
     - 11 (the dead gates of apb_prdata[4]'s old cone)
     -
   * - cells_resized
     - 0
     -
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 238 of 80,928 (0.29%)
     - at most 1,618 (2%)

``[frozen]`` keeps ports, pins, pin order, outline, placement and the clock tree. Its
``except`` lists the four new flip-flops, which are new sinks of existing leaf nets, and the
eleven removed gates. Added cells and the displaced fillers are not changes of a kept item.
The command counts 238 nets where the stage destroyed the wires of 192: the router
also rewired neighbours of the changed nets.

Fan-out
^^^^^^^

The first ECO run let the new cones read the original registers. Three control registers
that the clone step had left at exactly 24 leaf loads then reached 26 (core reset), 25
(``advance``) and 25 (pclk reset). ``check-fanout --against`` judges the flops whose loads an
ECO changed, and failed on that database with "3 over the limit". The stage now reads each
leaf through the clone step's copy with the fewest loads (21, 18 and 19 before the ECO's one
new load). On the ECO run's database: ``check-fanout --against`` found 33 control and counter flops whose loads the ECO changed or added, the largest at 23 leaf loads, none over 24 (PASS).

Layout
^^^^^^

.. image:: ../doc/images/layout_eco.png

``make eco-picture`` (``eco/picture.py``) draws the ECO's final database: the ECO's cells in
red, its four flip-flops in yellow and the 192 nets it routed again in blue. The status
registers and the control unit lie in the lower left corner; the one long net reaches the
lower buffer's free count.

Sign-off
--------

``make eco-signoff SIGNOFF_RECORD=1`` ran from 02:52 to 03:47 (55 minutes, the ECO's final
stage rerun with its repair step included). The command's verdict on the ECO's database is
SIGNOFF OPEN: 27 checks passed (``frozen`` and ``goals`` with the ECO's goals among them),
equiv and rtl are open on their ``tool:`` rows, and lock (no lock folder beside the clone),
antenna, rebuilt, levels and record (the recording run) are not applicable. Release 1.1's run
022 had 26 passed with ``frozen`` not applicable. ``--release`` on the same database:
SIGNOFF FAIL, 28 passed (``record`` 17 of 17 against the
recorded figures), failed equiv and rtl only, the same two rows as release 1.1's ``--release``
(27 passed there, with ``frozen`` not applicable).

The comparisons' figures under the ECO's name, with release 1.1's in brackets: equiv finds 1
unpaired register copy and 50 of 12,527 registers different (2 and 104 of 12,522), rtl pairs
no copy and finds 11,209 of 12,121 registers and 37 register-file inputs different (11,171
of 12,079 and 37). The folded comparisons prove every register of both. The figures of the two
runs (``runs/probes/eco/compare_figures.py`` on their ``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 (release 1.1)
     - Run 023 (release 1.2)
   * - Synthesized cells
     - 75,024
     - 74,820
   * - Placed cells
     - 81,293
     - 81,387
   * - Registers
     - 11,885
     - 11,889
   * - Cell area (um2)
     - 12,208.1
     - 12,217.0
   * - Utilization by the command (%)
     - 57.24
     - 57.27
   * - Wire length (um)
     - 345,102
     - 346,067
   * - Vias
     - 787,256
     - 788,683
   * - Setup, func, SS / TT / FF (ps)
     - +12.0 / +181.2 / +262.9
     - +12.0 / +181.6 / +262.4
   * - Hold, func, SS / TT / FF (ps)
     - +20.8 / +14.1 / +8.2
     - +20.4 / +14.5 / +7.7
   * - Setup, shift, SS / TT / FF (ps)
     - +653.6 / +732.0 / +775.1
     - +653.6 / +732.0 / +775.1
   * - Hold, shift, SS / TT / FF (ps)
     - +20.8 / +14.1 / +8.2
     - +20.4 / +14.5 / +7.7
   * - clk_core mean arrival at SS (ps)
     - 264.8
     - 265.1
   * - clk_core skew by the command (ps)
     - 36.8
     - 36.7
   * - Port registers from the mean arrival (ps)
     - 12.4
     - 12.3
   * - Power at TT (mW)
     - 106.29
     - 106.30
   * - Clock power (mW)
     - 12.961
     - 12.962
   * - Register power (mW)
     - 11.357
     - 11.361
   * - Combinational power (mW)
     - 8.499
     - 8.500
   * - Register-file power (mW)
     - 73.474
     - 73.474
   * - Leakage (mW)
     - 1.252
     - 1.252
   * - Static IR drop, VDD (%)
     - 2.20
     - 2.20
   * - DRC, stock markers
     - 24,581
     - 24,617
   * - Router violations
     - 0
     - 0
   * - Lines and branches covered (%)
     - 99.2 / 99.0
     - 99.2 / 99.0
   * - Mutants caught, all / control (%)
     - 93.3 / 95.0
     - 93.3 / 95.0
   * - Latency (cycles)
     - 386
     - 386
   * - Cycles per block
     - 128
     - 128
   * - Timed endpoints
     - 51,524
     - 51,540
   * - Crossings
     - 356
     - 357
   * - Cells added / removed / resized / moved
     - \-
     - 105 / 11 / 0 / 0
   * - Nets rerouted
     - \-
     - 238


The ECO's own checks (``make eco-own-checks``): every check passes but the stage spread, as in
release 1.1.

.. list-table::
   :header-rows: 1

   * - Own check
     - Run 022
     - Run 023
   * - clk_core insertion delay and skew at SS
     - 304.3 and 40.9 ps
     - 304.6 and 40.9 ps
   * - SLVT share
     - 8.2%
     - 8.2% (6,684 of 81,387)
   * - Stage spread (DR-10)
     - 417.8 ps, fails (row check-stages)
     - 417.8 ps, fails (row check-stages-eco)
   * - Control fan-out
     - 24 after placement
     - 33 flops changed or added by the ECO, at most 23 (``--against``)
   * - Utilization at the floorplan and on the final database
     - 52.6% and 57.2%
     - 52.6% and 57.3%
   * - Scan order by clock group
     - pass, 12,186 of 12,496 neighbours in one group
     - pass, 12,190 of 12,500; chains of 1,708 to 1,711 and 548
   * - Scan shift, final netlist
     - 24 of 24
     - 24 of 24, 1,807 shift cycles
   * - Four-state run, RTL and final netlist
     - 20 of 20
     - 20 of 20
   * - Folded comparisons (rtl and equiv), and their self-tests
     - pass
     - pass, self-tests on the ECO's database fail on their bad input
   * - Views written and read back
     - pass
     - pass (``make views-check`` on ``build/eco/views``)

The ECO adds no hold buffer: the stage's repair step (``flow/eco_route.tcl`` on the ECO's
parasitics) made no swap::

    eco round 1: 0 setup swaps and 0 hold swaps so far
    eco after swaps: setup slow 12.04 ps, setup fast 174.61 ps, hold slow 20.17 ps, hold fast 7.83 ps

Bench
-----

The locked bench passes its twelve runs on the patched RTL unchanged (bench 16 of 16 items
in the ECO run, and gatesim 24 of 24 on the ECO's synthesized and final netlists). The ECO
bench (``eco/tb.patch`` on a copy of the bench) checks STATUS bit 4 on every STATUS read and
polls it while it waits. ``make eco-bench-ci`` at 0804427, whose bench, cases and RTL patch are
release 1.2's, passed all 16 interface cases: C-1 to C-11 and C-13 read 0 throughout; C-12
(lead_beyond) read 1 at its two stops 210.7 and 253.2 ns after the last beat, against the
bench's bound of 336.5 ns (266 clk_core and 10 pclk cycles), and 0 after the record start
(first 0 at 47.5 ns) and after the core reset; C-14 (lead_no_stop) leads by 34 to 36 samples
without a stop, twice with a slot start that finds a full buffer beside a short window, and
read 0 in all 540 reads; C-15 (lead_offset) read 1 at 210.7 and 237.0 ns and 0 after both
offset writes; C-16 (lead_apb_reset) read 1 at 280.0 ns, 0 after ``presetn`` and 1 again
135.0 ns after it rose, and 0 at 102.0 ns after the record start. ``make
eco-bench-random-start`` at 348f22d passed 108 of 108 runs, with all 8,433 STATUS reads at 0.

The command's mutant draw is the same 50 mutants as release 1.1's (28 of 30, 19 of 20 in
control), and none of them lands on the new logic. Four planted faults of the new logic stand
in (``eco/faults``), each a patch of ``eco/rtl.patch`` that an ECO bench case catches, and the
command's ``faults`` check passed 7 of 7 with the three earlier faults.

Not done
--------

- The rtl and equiv comparisons stay open on their ``tool:`` rows under the ECO's name;
  the folded comparisons stand in.
- The stage spread (DR-10) is carried from release 1.1 as row check-stages-eco.
- The ECO stage's repair is the flow's flavour swap; it made no change here, and a miss that
  a swap cannot mend would need a buffer and another incremental route, which the stage does
  not do.
- A lead where a synchronizer flop resolves late is not simulated: the bench's bound is the
  no-late-resolution one.
- Register-file clock gating is still not done.
