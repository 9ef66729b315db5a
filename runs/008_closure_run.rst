Closure run
===========

This run takes the release's open items that a change in synthesis or in the grid can reach:
the RTL comparison, the static drop at the two 32x46 register files and the slew margin of
repair. It is ``make signoff`` of commit 9e3d06f in a clean clone with an empty ``HOME``, the
flow pinned to 8 threads. The clone, at commit a57d840, first ran ``make flow-route``
(synthesis to detailed routing, 160 minutes). It was then brought to 9e3d06f, and ``make
signoff`` found the digests of those stages unchanged and ran the ECO stage, fill, GDS, views,
``signoff run`` and the own checks. The changes since the release are in three commits:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 7ad34f7
     - synthesis flattens the design and maps every array to flip-flop words before the memory
       passes, and keeps the RTL's state encoding
     - the release's RTL comparison could not pair 1,826 RTL registers
   * - 7ae3950
     - M6 to M8 stacks every 1.08 um on the straps over the register files
     - 3.70% static drop at the 32x46 register files
   * - a57d840
     - repair keeps a 10% slew margin
     - run A's scan-enable nets were 15 ps over the limit once extracted

Commit 9e3d06f changes only ``signoff/pending``.

Flow
----

Minutes per stage, with other runs beside it for most of the time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 11
     - 74,054 cells, 11,874 flip-flops (73,741 and 11,905 in the release)
   * - Floorplan
     - 2
     - 946 and 959 M6 to M8 stacks on VDD and VSS (763 and 776 in the release)
   * - Global placement, cloning, scan
     - 15
     - 624 copies of 278 registers
   * - Detailed placement
     - 5
     - 138 slew repairs with the 10% margin (91 in the release)
   * - Clock tree and repair
     - 24
     - 28 taps, 178 clock-gate copies; setup +5.0 ps after 1,340 buffers and 740 resizes
       (461 and 182 in the release), 6,905 hold buffers (7,454)
   * - Global route and repair
     - 39
     - no overflow; setup -2.4 ps on 2 endpoints on the router's estimate, 266 more hold buffers
   * - Detailed route
     - 61
     - 0 violations
   * - ECO on extracted parasitics
     - 4
     - setup SS +12.5 ps and hold FF +6.9 ps in the flow's view, so no cell was swapped

The synthesis change costs timing before the tree. At the start of the clock-tree repair the
endpoints carried 55,412 ps of negative setup slack on 1,307 endpoints, against 45,866 ps on
1,587 in the release (the worst endpoint was a scan-enable pin in both, -319.1 and -302.3 ps),
and repair needed 1,340 buffers and 740 resizes instead of 461 and 182. The twiddle tables'
address registers now stay in front of the table logic, where the memory passes used to move
them behind it, and the worst endpoint of most of repair's reports was a sum register of a
twiddle multiplier behind such a table; the other endpoints were not broken down.

Verdict
-------

``make signoff`` ended **SIGNOFF OPEN**: 27 checks passed and rtl stayed open on its pending
row, so the design is not signed off::

    PASS  routing      6 of 6 items passed, 2086 s
    PASS  ir           2 of 2 items passed, 2440 s
    PASS  slack        36 of 36 items passed, 872 s
    OPEN  rtl          3 of 6 items passed, 3834 s
    SIGNOFF OPEN sorong_bst (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, record

Routing passed with no marker, so the release's corner-spacing marker did not come back in this
routing. No repair step for such markers is in the flow (see below).

Slack in ps with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +12.5 / +176.2 / +249.6
     - +25.6 / +17.2 / +10.2
   * - shift
     - +679.4 / +749.5 / +786.5
     - +25.6 / +17.2 / +10.2

Other figures of the command: 74,054 cells after synthesis and 86,543 placed (12,530.4 um2,
2.3% more than the release); power 106.8 mW at TT on the workload run; clk_core mean arrival
257.1 ps at SS, skew 31.0 ps and port registers 13.1 ps from the mean; coverage 99.2% of lines
and 99.0% of branches; mutants 27 of 30 and 19 of 20 in control (survivors 16, 21, 23 and 99,
as before); drc, lvs, electrical, equiv and gatesim pass.

The own checks on the final database and netlist, with the slow SPEF of the views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion delay and skew at SS
     - 292.3 ps and 34.8 ps, pass
   * - SLVT share
     - 8.1%, pass
   * - Stage spread
     - 459.8 ps, fail (lowest forward FFT rank 8 at 15.4 ps, highest correction rank 0 at
       475.1 ps; 437.3 ps in the release)
   * - Control fan-out
     - 24 leaf loads, pass
   * - Utilization
     - 52.1% at the floorplan, 53.3% placed, pass
   * - Self-tests
     - every check fails on its bad input
   * - Four-state run
     - pass, 20 of 20 items on the RTL and the netlist, ``m_axis_tdata`` known on all 64 beats
   * - Scan shift
     - pass, 24 of 24 items: seven clk_core chains of 1,707 or 1,708 flip-flops and one pclk
       chain of 547 shift a walking one, and no register file sees an enable in 1,804 shift
       cycles

``make signoff`` took 107 minutes after the 160 of ``make flow-route``, and ended with exit
status 1 because the stage-spread check failed. The 96 gate-level runs of the synthesized and
final netlists each printed ``LATENCY 386``.

The RTL comparison
------------------

The release's rtl check could not pair 1,826 RTL registers with the netlist's and 1,435
netlist registers with the RTL's. Two causes were read from its list of points. The memory
passes of synthesis had packed each delay line of the FFT stages into one wide word
(``u_forward_fft.u_stage2.g_flops.line[0][100]`` for an array of 32-bit words), and had folded the
address register of each twiddle table into the table's read port, so that the flip-flops
that came back after mapping had no register name (``_127916_`` and its 32 copies). Synthesis
now flattens the design, keeps the wire names of that flat reading, and maps every array to
one flip-flop word per entry before any memory pass runs (commit 7ad34f7). State machines keep
their RTL encoding.

Each attempt was first judged by ``signoff run --only rtl`` on the floorplan database of a
scratch synthesis, which takes about 11 minutes instead of the hour of a failing check on the
final netlist.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Registers differing
     - RTL registers without a partner
     - Flip-flops, cells and area after synthesis
   * - release (743b100, final netlist)
     - 8,155 of 11,882
     - 1,826
     - 11,905, 73,741, 11,615.6 um2
   * - 1: names kept (7ad34f7, floorplan trial)
     - 2,496 of 12,414
     - 533
     - 11,874, 74,062, 11,734.3 um2
   * - 1 in this run (final netlist)
     - 10,848 of 12,549
     - 771 (and 746 netlist registers)
     - as above
   * - 2: names kept and every flip-flop kept (trial only)
     - 32 of 12,561
     - 4
     - 12,405, 75,843, 12,023.6 um2

What attempt 1 leaves unpaired are registers that synthesis merges or replaces by a constant:
the seven low bits of each output lane, which
``restore`` sets all equal, so 432 flip-flops of the output FIFO and the 12 bits of
``m_axis_tdata`` and ``kept_data`` that follow them; sign extensions such as
``u_fit.addend`` and ``u_cross_spectrum.addend_held``; and Booth digits of the twiddle
multipliers that are zero in every table entry. The 1,920 cross-spectrum ring registers that
differ sit behind the unpaired ``addend_held`` and ``base_held`` bits. Attempt 2 put a keep
attribute on every flip-flop after the arrays were mapped, so that none was merged or removed.
It left 32 registers of ``u_correction.out_data`` differing, all through the four top sum
bits of the correction multiplier (``real_sum_q[30]``, ``imag_sum_q[30]``,
``real_high_sum_q[14]``, ``imag_high_sum_q[14]``), which synthesis still replaced by a tie
cell, at 531 more flip-flops and 2.5% more area. A keep attribute on the flip-flops' output
wires as well gave the same 32. The carry-save offset makes those bits 1 in every cycle, so
they are RTL registers that hold a constant. Attempt 2 is not in the design: those flip-flops
hold copies and constants, and the place to remove them is the RTL, which attempt 3 should
do (store each output lane's saturation flag once, and keep sign extensions and constant
digits out of the registers).

On the final netlist of this run the comparison paired fewer registers than on the floorplan
trial of the same synthesis. Registers that the check names by the top-level wire their unit's
output drives (``pair_count``, ``bubble_count``, ``fit_accepted_count``, ``config_fields``,
``lower_offset``, ``fifo_free``) stayed unpaired with the netlist's ``u_control.pair_count``
and the like, together with the copies of ``u_core_reset_sync.delayed_rst_n`` and the other
registers that the clone step copied. The netlist names the flip-flop instances the same way
at both stages. ``signoff run --only rtl`` on this run's own databases places the change at
the step after global placement that clones control registers and stitches the scan chains:
before it (``3_1_place_gp_skip_io.odb``) 2,496 of 12,414 registers differ and 533 RTL
registers are unpaired, as on the floorplan trial; after it (``3_3_place_gp.odb``) 10,861 of
12,575 differ, with 777 RTL and 734 netlist registers unpaired, among them
``u_apb_registers.offset_lower``, which is not cloned. What in that step breaks the pairing was
not found. The rtl row stays open with two attempts.

Static IR drop
--------------

In the release run the worst drop sat at the pins of the two 32x46 register files
(``u_fft_delay32`` 25.9 mV, ``u_ifft_delay32`` 22.2 mV). The sign-off check's current file
showed why: each of the three M6 to M8 stacks over ``u_fft_delay32`` carried about 4.5 mA::

    M7,40.7040,118.4500,M8,40.7040,118.4500,4.510e-03
    M6,40.7040,118.4500,M7,40.7040,118.4500,4.510e-03
    M6,40.7040,118.4500,M6,41.6520,118.4500,3.108e-03

The register file's M6 straps are 4.4 um long, and with a stack every 5.4 um and 1.35 um kept
from each end, each strap got one stack, 1.8 ohm of V6 and V7 cuts at the sign-off check's
8.2 ohm a cut. The grid script now puts a stack every 1.08 um, 0.3 um from the ends, on every
M6 strap over a register file (183 more stacks a net, 946 and 959 in all). Before the run, the
change was judged on the release database by a drop analysis with the release run's
powers, sources and layer resistances, which gave back 3.69% and 3.70% on the old grid and
2.20% and 2.17% with the stacks added.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Worst register file
     - Standard cells
   * - release (743b100)
     - 3.69%
     - 3.70%
     - ``u_fft_delay32`` 25.9 mV
     - under 8.2 mV
   * - this run
     - 2.20% (15.4 mV)
     - 2.17% (15.2 mV)
     - ``u_fft_delay32`` 15.4 mV, ``u_ifft_delay32`` 11.6 mV, the others under 7.8 mV
     - 8.1 mV VDD, 8.6 mV VSS

.. image:: ../doc/images/ir_drop.png

The picture is this run's drop map (``make ir-picture``).

Router markers
--------------

A repair step for markers that the detailed router's own count misses was tried on copies of
the release database; it is ``runs/patches/route_repair.tcl`` and is not in the flow. The
router's rule check over the whole die, at 4 threads, listed 262 markers on 132 nets in about
7 minutes (37 corner-spacing, 160 end-of-line keep-out, 41 metal-spacing, 19 end-of-line
spacing, 5 minimum-width), among them the corner-spacing marker of the release's routing
check. The router's own databases before fill and before the ECO stage gave the same 262.
Rerouting all 132 nets from their global-route guides took 3,728 s and left 135 markers, 117
of them the same as before, although the router ended with no violation::

    route check 1: 262 markers on 132 nets, 0 naming no signal net, 411 s
    route repair 1: 132 nets routed again, 3728 s
    route check 2: 135 markers on 45 nets, 0 naming no signal net, 312 s

The whole-die check works in tiles, each of which sees 2,000 database units of wiring around
it, and 261 of the 262 markers lay within 60 nm of the edge of such a view. One of them
(net8706) was checked by hand: the M3 wire that closes its gap is in the database, and the
marker shows only when the box takes in the tile to its left. The script therefore checks each
marker again in a box of at most 1,000 units and reroutes only the nets of the markers found
there::

    route check 1: 262 markers over the die, 1 found again in 89 local boxes, naming 2 nets, 842 s
    route check 1: 261 markers over the die, 0 found again in 88 local boxes, naming 0 nets, 658 s

The reroute of the two nets took 3,480 s, half of it pin access for the whole design, and
changed only their wiring (2 of 84,115 nets; 131,642 patch wires before and after). A round
limit of 0 stops it with ``route check: 1 markers left after 0 rounds``. It has not run inside
the ECO stage, sign-off was not run on the repaired database, and why the router's end-of-route
count missed the marker was not found. This run's routing passed the sign-off check without
it.

What was not run
----------------

- No RTL change was made for the RTL comparison; attempt 2 ran on floorplan trials only.
- The stage spread (459.8 ps) was not worked on in this run; the row keeps its three attempts.
- The SPEF views still carry the kit's single extraction corner under both corner names.
- The ECO stage still judges setup with ``scan_en`` timed as data; it made no swap here.
