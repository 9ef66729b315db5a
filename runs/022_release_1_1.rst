Release 1.1: scan order by clock group
======================================

Release 1.1 recovers area and power from the implementation that run 018 signed off as OPEN,
with the RTL, the design's bench and its cases unchanged. Its one flow change is the second
stitch of the scan chains after the clock tree (``flow/scan_restitch.tcl``), which orders the
chains by clock group and leaf net; the clock tree's hold margin was measured and kept at 15
ps. Three runs made the figures below, each ``make signoff`` in a clean clone with the flow at
its pinned 8 threads and ``SIGNOFF_JOBS=6``:

- the baseline, commit b1cdb6c (run 018's flow inputs), started beside the trial;
- the trial, commit a6e95c4, the scan order change alone, started beside the baseline;
- the release run, commit 3edb97f, with an empty ``HOME`` and ``SIGNOFF_RECORD=1``,
  started while the other two ran their own checks.

The release run began at 22:06 and reached the final database in 55 minutes (synthesis 4,
floorplan 1, placement 6, clock tree and repair 8, global route and repair 12, detailed route
19, ECO 2, final report 3), the views in 4 more, the command in 25 more and the own checks in
19 more: 103 minutes in all, with the other two runs' own checks beside it for its first
20 minutes and the ``--release`` run beside its own checks. Its ECO stage read setup +12.05 ps at SS and hold +7.84 ps at FF and made no swap.
Every figure of the release run equals the trial's: the two commits differ only in the
comments of ``flow/config_late.mk`` and in the integration notes, and the flow repeats at a
fixed thread count. ``make picture`` in the release clone drew ``doc/images/layout.png``,
``scripts/area_by_unit.py`` wrote the area table of the specification from its final database,
and ``runs/signoff.csv`` holds its recorded figures. Commits after 3edb97f change only records
and documents.

Baseline
--------

The baseline reproduced run 018: every stage was built again from b1cdb6c, and the command's
figures equal run 018's recorded ones (``record`` passed, 17 of
17 items: 85,860 cells, 12,537.5 um2, 337,056 um of wire, 106.37 mW, setup +9.7 ps at SS and
hold +10.7 ps at FF). Its verdict was SIGNOFF OPEN with 27 checks passing and equiv and rtl
open on their ``tool:`` rows, as in run 018. Its databases served the margin measurement below.

Hold buffers
------------

``runs/probes/hold/hold_census.py`` counts the cells named ``holdN`` (the name that hold
repair gives) and follows each forward, through logic and further hold cells, to the endpoints
it feeds; a buffer's class is the one kind of endpoint it feeds, or mixed. Every hold cell in
these runs is a BUFx2_ASAP7_75t_R (0.0729 um2).

.. list-table::
   :header-rows: 1

   * - Class
     - Run 018 (baseline), tree
     - Run 018 (baseline), final
     - Release 1.1, tree
     - Release 1.1, final
   * - Scan input only
     - 4,652
     - 4,850
     - 347
     - 394
   * - Register-file inputs only
     - 1,186
     - 1,191
     - 1,512
     - 1,518
   * - Functional D only
     - 370
     - 418
     - 475
     - 537
   * - Mixed
     - 740
     - 763
     - 136
     - 137
   * - All
     - 6,948 (506.5 um2)
     - 7,222 (526.5 um2)
     - 2,470 (180.1 um2)
     - 2,586 (188.5 um2)

"Tree" is ``4_cts.odb`` and "final" is ``6_final.odb``; the difference is the repair at global
route. Both runs have 12,504 registers, of which 1,748 have no clock gate above them.

The register-file-only class grew by 327 while the mixed class fell by 626: on run 018's
databases a buffer on a shared Q net served a scan input and a register-file input at once,
and with the scan input gone from that net the register file's own hold need shows alone.
Register-file and mixed buffers together fell from 1,954 to 1,655 at the final database.

Scan order
----------

``flow/scan_restitch.tcl`` runs in the clock tree stage after the register files' clock feeds
and before timing repair. It keys each scan flip-flop by its clock group (the clock gate, or
the ungated trunk buffer, that drives its branch) and by its leaf net, orders groups, leaves
inside a group and registers inside a leaf by nearest neighbour, starting at chain 0's scan
input, cuts the clk_core tour into seven chains of equal length and keeps the pclk registers on
chain 7. A chain that would end on a synchronizer's first stage swaps that register with an
earlier one of the same group. The placement-time stitch stays as it was, so the floorplan and
scan check of CI judges the same chains as before.

``make check-scan-order`` on the final database of the trial and of the release run::

   chains of [1708, 1708, 1708, 1708, 1708, 1708, 1709, 547] registers; 12186 of 12496 neighbours in one clock group, 11209 on one leaf net; 318 group runs
   PASS scan order

The check fails on the placed database, whose chains follow position only (chain 0 alone has
20 clock groups in more than one place), and its self-test fails both planted faults (two
registers of different groups traded, and chains of 854 to 2,562 registers). The scan shift
run traced all eight chains on the final netlist (no lockup latch, no chain changing clock)
and shifted them, and the four-state run passed; see Verdict.

The order costs wire: the driver-to-scan-input distance summed over the 12,504 scan inputs of
the final database went from 20,258 um to 30,046 um on the trial (``runs/probes/hold/scan_wire.py``,
mean 1.62 to 2.40 um; a hold buffer in front of an SI counts as its driver), and the routed
wire from 337,056 um to 345,102 um (+2.4%). The chains start where the tour is cut, not next to
their scan input pins: on the trial's final database the eight scan input buffers drive 4 to
149 um to their first cells (chains 1, 4, 5 and 6 over 120 um), against 1 to 102 um on run
018's. Those wires are the ones whose hold slack the estimate overstates (next section).

Clock tree hold margin
----------------------

``runs/probes/margin/endpoint_hold.tcl`` wrote each endpoint's hold slack at FF and SS up to
60 ps, once on ``4_cts.odb`` with the placement estimates that the tree stage's repair reads,
and once on ``6_final.odb`` with the extracted SPEF of the views; ``compare.py`` joined the
two by endpoint. Change is final minus tree, in ps, at FF:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Run 018's databases
     - Trial (scan order by group)
   * - Under 30 ps at the tree
     - 16,144
     - 16,000
   * - Worst change
     - -11.13
     - -9.56
   * - 0.1% / 1% / 5% quantile
     - -5.84 / -3.36 / -1.78
     - -6.05 / -2.87 / -1.35
   * - Changes below -8 ps / -10 ps
     - 3 / 1
     - 2 / 0
   * - All under 60 ps at the tree: worst change
     - -36.46
     - -32.08
   * - Worst hold at FF, final database
     - +10.68
     - +7.84

The worst change among the endpoints that the margin decides is -11.1 ps (``u_correction.zero_pipe[2]``,
D, 28.7 to 17.5 ps). Endpoints with more slack at the tree lost up to 36 ps. The one traced,
the worst hold at FF of the trial, is a long wire that the estimate overstates: chain 4's scan
input wire read 41.5 ps at the tree and 21.0 ps extracted, which took
``u_axis_output.position[4]`` SI from +35.8 to +7.8 ps. The others were not traced. The repair at global route runs on those wires with the same
margin, and no endpoint of either run came under 7.8 ps at FF.

The ECO stage only swaps flavours and cannot slow a path that has no logic cell, such as a QN
into the next register's SI or a path whose only cell is a BUFx2 of the slowest flavour. The
margin therefore stays at or above the worst measured change: 15 ps covers the 11.1 ps with 3.9
ps to spare, about the 4 ps that the ECO stage keeps at FF and that a block leaves for flat
timing at the top. A lower margin was not tried. ``flow/config_late.mk`` says what the margin
covers.

Leakage and size recovery
-------------------------

The power split (Power by group) decided this step. Leakage is 1.25 mW of 106.3, and 1.03 mW of it is
the register files' Liberty; the standard cells leak 0.22 mW at TT (0.2%), of which the SLVT
logic 0.05 mW. Logic cells above x2 drive (2,881 cells) draw 1.07 mW in all, and x2 is the
smallest size of many of the kit's gates that the flow may use. Swaps to a higher threshold
voltage or to smaller cells could recover a fraction of those 0.22 and 1.07 mW, well under 1%
of the total, against 12.0 ps of setup at SS. No such swap was made.

Figures
-------

The run 018 column is the baseline run, which equals run 018's record; the release 1.1 column
is the release run, whose every figure below equals the trial's. Slack in ps with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Release 1.1
   * - Hold buffers, final database
     - 7,222 (526.5 um2)
     - 2,586 (188.5 um2)
   * - Placed cells
     - 85,860
     - 81,293
   * - Cell area (um2)
     - 12,537.5
     - 12,208.1
   * - Utilization of the core by the command
     - 58.6%
     - 57.2%
   * - Power at TT on the workload (mW)
     - 106.37
     - 106.29
   * - Setup func SS / TT / FF
     - +9.7 / +180.8 / +261.7
     - +12.0 / +181.2 / +262.9
   * - Hold func SS / TT / FF
     - +36.2 / +20.2 / +10.7
     - +20.8 / +14.1 / +8.2
   * - Setup shift SS / TT / FF
     - +673.0 / +748.4 / +787.6
     - +653.6 / +732.0 / +775.1
   * - Hold shift SS / TT / FF
     - +36.2 / +20.2 / +10.7
     - +20.8 / +14.1 / +8.2
   * - clk_core insertion delay and skew at SS, own check
     - 295.6 ps, 40.8 ps
     - 304.3 ps, 40.9 ps
   * - clk_core mean arrival and skew by the command; port registers from the mean
     - 256.0 ps, 36.7 ps; 9.7 ps
     - 264.8 ps, 36.8 ps; 12.4 ps
   * - Clock slew
     - 42.7 ps
     - 43.8 ps
   * - Static IR drop, VDD / VSS
     - 2.20% (15.4 mV) / 2.17% (15.2 mV)
     - 2.20% (15.4 mV) / 2.17% (15.2 mV)
   * - Largest control or counter flop load
     - 24
     - 24 (``u_lower_buffer.stage_bypass``)
   * - Stage spread (DR-10)
     - 415.3 ps
     - 417.8 ps
   * - SLVT share
     - 7.8% (6,679 cells)
     - 8.2% (6,648 cells)
   * - Wire length
     - 337,056 um (798,161 vias)
     - 345,102 um (787,256 vias)

Setup at SS gained 2.3 ps; hold fell at every corner, most at SS (36.2 to 20.8 ps), with far
fewer scan paths padded to the margin. Only the worst hold path at FF was traced: the scan
input wire of chain 4 (Clock tree hold margin). The
shift-mode setup fell by 19 ps with the longer scan wires and stays over 650 ps. The insertion
delay rose by 8.7 ps, within the 350 ps limit; the tree was built from the same placement and
the same settings, so the change comes from routing and repair after the tree, which was not
traced further.

Power by group
--------------

The command's groups (``report.json``), in mW at TT on the workload. Its register-file
group adds the 3.0 mW that the sign-off configuration declares for each of the eight (24 mW)
to their Liberty power. Leakage is part of each group and is given apart as well.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 018
     - Release 1.1
     - Share
   * - Clock network
     - 12.946
     - 12.961
     - 12.2%
   * - Registers (sequential)
     - 11.331
     - 11.357
     - 10.7%
   * - Combinational logic
     - 8.620
     - 8.499
     - 8.0%
   * - Register files (macro)
     - 73.474
     - 73.474
     - 69.1%
   * - Total
     - 106.370
     - 106.290
     - 100%
   * - Leakage, of the total
     - 1.253
     - 1.252
     - 1.2%

``runs/probes/power/power_split.py`` on the command's ``power/instances.tsv`` puts the hold
buffers at 0.428 mW in run 018 and 0.288 mW in release 1.1, and the standard cells' leakage at
0.222 and 0.221 mW (the register files leak 1.031 mW by their Liberty). The buffers saved 0.14
mW, and the longer scan wires and the changed repair took back 0.06 mW (clock network +0.015,
registers +0.026 mW). Hold buffers on Q nets switch with the data, but on this workload run
018's 7,222 drew 59 nW each, so 4,636 fewer buffers move the total by 0.08 mW only.

What the split suggests next
----------------------------

The register files are 69% of the power. Of their 73.5 mW, 24 mW is the configuration's
declared figure and 48.4 mW is their Liberty's clock-pin energy, about 6.05 mW each, which the
view charges on every clock edge whatever the enables do. On the workload's activity
(``activity/activity.tcl`` of the command), the two overlap buffers are read in 16.7% and
written in 4.3% of cycles, the tap table read in 46.5% and written in 0.7%, the two assembly
buffers read in about 50% and written in about 47%, and the three FFT delay lines read and
written in 99.3%. A clock gate in front of each register file, open while either enable is
high, would take off the idle share of its clock-pin energy: between 13.4 and 19.5 mW on this
view (12.6 to 18.4% of the total), depending on how reads and writes overlap, most of it from the
overlap buffers (9.6 to 10.1 mW) and the tap table (3.2 mW). That gate is an RTL change in the
register-file wrapper and was not made. The figure rests on the kit's placeholder view of the
register files, so it is an estimate.

Next come the clock network (12.2%) and the registers (10.7%), mostly clock-pin power; 1,748
of the 12,504 registers have no clock gate above them. Leakage and oversized cells are under
1.3% between them (Leakage and size recovery).

Verdict
-------

``make signoff`` of 3edb97f ended **SIGNOFF OPEN**, as run 018 did: 26 checks passed, equiv
and rtl stayed open on their ``tool:`` rows, and record was not applicable since the run wrote
the figures::

   OPEN  equiv        5 of 6 items passed, 1038 s
   OPEN  rtl          4 of 6 items passed, 1338 s
   SIGNOFF OPEN sorong_bst (not signed off): 26 passed; open: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, levels, record

Both ``tool:`` rows were tried again with the same command (signoff 1.6d) and gave what run
018 gave, with this netlist's counts: equiv leaves the same two copies without a partner
(``u_correction.u_multiplier.ac_one[6]_clone1`` and
``u_forward_fft.u_twiddle2.u_multiplier.ac_one[6]_clone1``) with 104 of 12,522 registers
differing, and rtl finds 11,171 of 12,079 registers and 37 of 1,082 register-file inputs
differing. ``lock`` is not applicable in a clone outside the project's own tree; ``signoff
lock`` passes in the project's tree.

``signoff run signoff/sorong_bst.toml --release -j 6 --out`` to a folder of its own ran on the
same database in the same clone, beside the own checks (1,452 s)::

   FAIL  equiv        5 of 6 items passed, 1156 s
   FAIL  rtl          4 of 6 items passed, 1452 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL sorong_bst (not signed off): 27 passed; failed: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, levels

The release bars fail on the two ``tool:`` rows only, as at release 1.0 and run 018, and the
recorded figures match the run's.

Own checks on the final database and netlist, with the slow SPEF of the views, all as in run
018 except the figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Views read back (``views-check``)
     - pass, 0 problems
   * - Insertion delay and skew at SS
     - 304.3 ps and 40.9 ps, pass
   * - SLVT share
     - 8.2% (6,648 of 81,293 cells), pass
   * - Stage spread
     - 417.8 ps, fail (DR-10, pending row kept with this figure)
   * - Control fan-out
     - 24 leaf loads (``u_lower_buffer.stage_bypass``), pass
   * - Utilization
     - 52.6% at the floorplan, 53.3% placed, pass
   * - Scan order
     - pass (Scan order)
   * - Four-state run
     - pass, 20 of 20 items, RTL and final netlist
   * - Scan shift
     - pass, 24 of 24 items: chains 0 to 5 of 1,708 flip-flops, chain 6 of 1,709 and chain 7
       (pclk) of 547, each shifting its walking one after exactly its length, and no register
       file enabled in 1,805 shift cycles
   * - Folded comparisons
     - pass: the 619 copies take their originals' inputs and clocks; rtl and equiv pass every
       item on the folded final database

Every self-test failed on its bad input (clock, vt, stages, fanout, both utilizations, scan
order, copies, rtl and equiv). The other checks of the command that run 018 passed (bench 16 of
16, gatesim 24 of 24, faults 3 of 3, mutants 28 of 30 and 19 of 20, coverage 99.2% and 99.0%,
drc, lvs, routing, electrical with the worst slew 287.3 ps at SS, ir, slack, corners, clocks,
sdc, placement, crossings) passed again at the same limits.

Probes
------

The census and margin probes are committed under ``runs/probes/hold`` and
``runs/probes/margin``. The scan wire distance and the power split by instance were read with
two probes committed with this record in 447bc37. ``runs/probes/hold/scan_wire.py`` read the
final databases of run 018 and of the trial (Scan order), and ``runs/probes/power/power_split.py``
read the command's ``power/instances.tsv`` of run 018 and of the release run (Power by group).
No committed probe prints the distances from the scan input buffers to the first cells of
their chains (Scan order). These figures are quoted here and were not checked by another tool.

Not done
--------

- No lower clock tree hold margin was tried, and no run measured the spread of the worst
  change between placements other than these two.
- The chains' first registers were not placed near their scan input pins; the wire from a
  scan input buffer reaches 149 um.
- The rise of 8.7 ps in insertion delay was not traced.
- No leakage or size swap was made (Leakage and size recovery).
- The register-file clock gate was not made (What the split suggests next).
