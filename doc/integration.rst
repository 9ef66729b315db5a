============================
Sorong-BST integration notes
============================

The chip places four instances of ``sorong_bst``, one per channel. Each is a
hard block, built flat on ASAP7, with its own clocks, resets, register port
and scan chains. Its stream ports are on the west and east edges, its register
and scan ports on the south edge, and its power grid on M8 and M9. The block
is not signed off, and the items that are still open are listed at the end of
this document.

Every figure below names the run that made it. Figures marked release come
from the ``make signoff`` run of release 1.1 (commit 3edb97f, run 022,
``runs/022_release_1_1.rst``) in a clean clone. Figures marked release 1.0 come
from the ``make signoff`` run of commit 12dceb8
(``runs/013_four_state_remedy_run.rst``), whose flow ran from a clean clone of
22f0409. Figures marked run 007 come from the ``make signoff`` run of commit
743b100 (``runs/007_release.rst``), an earlier release record that release 1.0
supersedes. Figures marked closure come from the ``make signoff`` run of commit
9e3d06f (``runs/008_closure_run.rst``), and figures marked run 005 from the
first full pass, the ``make signoff`` run of commit d6b3374. Figures marked
placed come from the placed database of commit 49c523c (the flow's
``flow-place`` stage).


Outline and pins
================

The die is 200.448 um by 126.630 um with its long side east-west, and the core
is 198.288 um by 123.930 um, starting 1.08 um and 1.35 um in from the die's
southwest corner. The outline was fixed at RTL freeze. The eight register
files stand in one row along the north edge, which carries no pins.

Every signal pin is a 0.024 um by 0.192 um rectangle at the die edge, long
side across the edge. The pins are placed by ``flow/pins.tcl`` and stay where
it puts them through placement. The positions below are pin centres in um
from the die's southwest corner, read from the placed database. Within a group
the pins follow the order given, from the first position to the last at the
stated pitch.

.. list-table::
   :header-rows: 1
   :widths: 12 8 7 43 12 8 10

   * - Group
     - Edge
     - Layer
     - Order
     - Span (um)
     - Pitch (um)
     - Pins
   * - s_axis
     - west
     - M4
     - south to north: ``s_axis_tvalid``, ``s_axis_tdest``,
       ``s_axis_tdata[0]`` to ``[31]``, ``s_axis_tready``
     - y 31.308 to 63.948
     - 0.96
     - 35
   * - m_axis
     - east
     - M4
     - south to north: ``m_axis_tready``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tdata[0]`` to ``[31]``
     - y 25.884 to 58.524
     - 0.96
     - 35
   * - clock and core reset
     - south
     - M5
     - west to east: ``clk_core``, ``core_rst_n``
     - x 3.516 to 4.476
     - 0.96
     - 2
   * - APB
     - south
     - M5
     - west to east: ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to
       ``[31]``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``,
       ``apb_pslverr``
     - x 52.428 to 91.788
     - 0.48
     - 83
   * - scan
     - south
     - M5
     - west to east: ``scan_en``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
     - x 92.268 to 99.948
     - 0.48
     - 17

The s_axis group is centred below the pair of overlap buffers, the m_axis
group at one third of the die height, and the APB and scan group at 38% of
the die width. Signals route on M2 to M7 inside the block, and M8 and M9
are taken by its power grid over the whole outline, so the chip routes no
signal over the block.


Clock entry and the block's clock tree
======================================

``clk_core`` enters at x = 3.516 um on the south edge, at the southwest corner
where the chip's clock spine ends. The block's tree starts at the pin. Since
commit 150076d, which came after run 005, a BUFx16f buffer (``clkbuf_entry``)
stands 1 um north of the pin. Since commit 8a3a468 it drives a scripted trunk
to a buffer at the register centroid, with 28 taps over 16 regions in the
release, below which the tree builder grows the region trees under the 180
region copies of the 106 clock gates. The register
files are clocked from buffers of their own next to their pins.

The spine must end at this pin, and the chip must not drive ``clk_core`` at any
other point. The block was timed with a BUFx2_ASAP7_75t_L driving the pin
directly and 5 fF on it, so the spine must deliver an edge at least as sharp
as that driver does into the pin's load, which the Liberty views give. The
Liberty views carry the delay of the block's own tree in every arc that starts
or ends at ``clk_core``, so the chip balances the spine against those arcs and
adds no separate latency for the block. The port budgets below are counted
from the mean clock arrival, and the tree must clock the s_axis and m_axis
port registers within 5% of the period (44.5 ps) of it.

.. list-table::
   :header-rows: 1
   :widths: 36 14 26 24

   * - Figure at SS
     - Limit
     - Measured
     - Run
   * - Insertion delay, latest register, extracted parasitics
     - 350 ps
     - 304.3 ps (299.1 ps in release 1.0, 405.1 ps in run 005)
     - release
   * - Mean register arrival, extracted parasitics
     -
     - 264.8 ps (214.0 ps at TT, 187.5 ps at FF)
     - release
   * - Skew, latest minus earliest register
     - 80 ps
     - 40.9 ps (39.8 ps in release 1.0, 61.3 ps in run 005)
     - release
   * - Port registers from the mean arrival
     - 44.5 ps
     - 12.4 ps
     - release
   * - Clock slew
     -
     - 36.3 ps at TT
     - release 1.0

``pclk`` enters at x = 52.428 um on the south edge, at the west end of the APB
group. Its tree serves the 547 registers of the pclk domain (release) near
that group, and the specification sets no target for it. pclk is asynchronous
to clk_core. The Sorong-BST interface document gives the range of the two
clocks over which their handshakes work, and when either clock may stop. When the chip derives pclk by division, the divided clock itself
must reach this pin, because the APB budgets are taken against it.


Port budgets
============

A budget is the part of the cycle that the chip uses outside the block,
counted from the mean clock arrival at the block's port registers. Every input
is driven by a BUFx2_ASAP7_75t_L and every port is loaded with 5 fF in both
modes. Every minimum delay is 0, so the chip must hold an input until the mean
arrival and the block holds an output until then. The figures are those of the
constraint files and of the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Ports
     - func in
     - func out
     - shift in
     - shift out
     - Clock
   * - ``s_axis_tdata``, ``s_axis_tdest``, ``s_axis_tvalid``
     - 400 ps
     -
     - 400 ps
     -
     - clk_core
   * - ``s_axis_tready``
     -
     - 400 ps
     -
     - 400 ps
     - clk_core
   * - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``
     -
     - 355 ps
     -
     - 355 ps
     - clk_core
   * - ``m_axis_tready``
     - 355 ps
     -
     - 355 ps
     -
     - clk_core
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - 4.5 ns
     -
     - 4.5 ns
     -
     - pclk
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     -
     - 4.5 ns
     -
     - 4.5 ns
     - pclk
   * - ``scan_in[0]`` to ``[6]``, ``scan_en``
     - 300 ps
     -
     - 4.0 ns
     -
     - clk_core
   * - ``scan_out[0]`` to ``[6]``
     -
     - 300 ps
     -
     - 4.0 ns
     - clk_core
   * - ``scan_in[7]``, ``scan_out[7]``
     - 300 ps
     - 300 ps
     - 4.0 ns
     - 4.0 ns
     - pclk

Every input except ``m_axis_tready`` is registered next to its pin, and every
output comes from a register. ``m_axis_tready`` reads the output FIFO in the
same cycle, so the sink must launch it from a register to meet its 355 ps. In
func, ``scan_en`` is held at 0 by the constraints, and the scan budgets there
only keep the ports constrained. The flow itself leaves ``scan_en`` free and
times it against both clocks, so that the shift paths get hold repair.

``core_rst_n`` and ``presetn`` are asynchronous. Each has a bound from the pin
to the first flop of its synchronizer, with clock latency ignored, of one
period of its own domain (889 ps for ``core_rst_n`` in func, 10 ns in shift and
for ``presetn``), and no hold check.


Resets
======

Each reset is asserted asynchronously, synchronized by two flops of its own
clock and then used as a synchronous reset. The core domain's registered
outputs take their reset values at the fifth rising edge of ``clk_core`` after
the pin falls and leave them at the fifth edge after it rises, because its reset
passes one more register level than the pclk domain's, which does the same at
the fourth edge of ``pclk``. A reset must be held
low for at least two cycles of its own clock with that clock running. Either
reset may be asserted alone at any time, and at power-up they may be released
in either order.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Alone, it does this
   * - ``core_rst_n``
     - Stops both streams. ``s_axis_tready`` and ``m_axis_tvalid`` go low,
       the overlap buffers, the pipeline and the output FIFO are emptied, and
       the taps, sums, fits and counts return to their reset state. APB
       accesses go on, and the registers keep their values. After the reset
       the core takes the configuration again without software action and
       then accepts input as sample 0 of a new record.
   * - ``presetn``
     - Returns the APB registers to their defaults (offsets 0, K 16,
       FIT_ENABLE 1, thresholds 0) and the status registers to 0.
       ``apb_pready`` is low during the reset. The streams go on with the
       configuration that the core holds. After the reset the defaults reach
       the core like a write, unless software rewrites the registers first,
       and the status registers fill again within about 100 ns.

The Sorong-BST interface document gives the port behaviour during and after
each reset in full.


Configuration and status crossings
==================================

The two clocks meet only in two four-phase handshakes. Configuration (85 bits
with both offsets, K, FIT_ENABLE, both thresholds and the record start
request) crosses from pclk to clk_core, and status (266 bits, 265 in release
1.1) from clk_core to pclk.
Each side holds its bundle in a register that no reset clears, raises a
request, and the other side takes the bundle on a rising request seen through
a two-flop synchronizer and answers with an acknowledge through another. The
pclk side repeats configuration transfers without pause, and the core repeats
status transfers likewise. A round takes about 8 cycles of each clock, so a
value written over APB arrives in the core within about two rounds after the
write, is staged eight advancing clk_core cycles before a slot start and is
applied at that slot start, at most 136 advancing clk_core cycles after it
arrives. The rounds are an estimate from the handshake structure.

The constraints bound every path between the clocks to one clk_core period
(889 ps) with clock latency ignored, and do not check hold there. The sign-off
configuration names the two reset synchronizers, the four handshake
synchronizers and the two held bundles as the block's crossings. The chip
needs no constraint of its own between pclk and clk_core for this block.


Stopped stream
==============

A source that leads one band over the other by more than the specification's
31 samples can stop the stream. ``s_axis_tready`` then stays low, no pair
starts, and the block waits for software. From release 1.2 on, STOPPED (STATUS
bit 4) reads 1 during such a stop. In release 1.1 the bit reads 0, and a stop
shows only as PAIR_COUNT standing still while BUBBLE_COUNT rises and the
source has beats to send. Software polls STOPPED, or watches the two counts,
and then ends the stop in one of two ways.

* It writes RECORD_START (CONTROL bit 1). The core empties both buffers at the
  first slot start after it takes the request, the samples of the unfinished
  windows are dropped, and ``s_axis_tready`` returns. The beat that the source
  holds at the port is accepted as sample 0 of its band in the new record,
  because AXI4-Stream does not let the source withdraw it, so the source must
  count that beat as the first of the new record. STOPPED reads 0 once
  RECORD_PENDING has returned to 0.
* It resets the core with ``core_rst_n``. The stream starts again from sample
  0 of both bands with the configuration held in the register file. The
  source holds ``s_axis_tvalid`` low during the reset, so it chooses the first
  beat of the new record itself. STOPPED reads 1 until the first status
  transfer after the reset, within about 105 ns after ``core_rst_n`` rises,
  so software reads it only after that.

While ``advance`` stays high, STOPPED reads 1 at most about 330 ns after the
last beat accepted before the stop (about 360 ns when a synchronizer flop
resolves late), and 0 at most about 100 ns (130 ns) after the slot start that
ends it. A sink that holds the output FIFO full lengthens both. The Sorong-BST
interface document derives these bounds in section Lead beyond the rule. After
``presetn`` the status registers read 0 until the next status transfer, so a
STOPPED of 0 read then means nothing until ACTIVE_CONFIG reads non-zero again.


Scan
====

In shift mode ``scan_en`` is 1, both clocks run at 100 MHz, every clock gate is
open, and the eight chains shift from ``scan_in[i]`` to ``scan_out[i]``. Each
chain starts and ends at a BUFx2 port buffer. Chains 0 to 6 hold the clk_core
registers and chain 7 holds the pclk registers, so no chain changes clock and
none needs a lockup latch. A chain runs from each register's QN to the next
one's SI, so the data is inverted at every register. The register files are not
on the chains.

The chains are stitched twice. At placement they follow position; once the
clock tree is built they are stitched again by clock group (the clock gate or
ungated trunk buffer that feeds a register) and, inside a group, by the leaf net
of the tree, in a nearest-neighbour order. The clk_core tour is then cut into
seven chains of equal length, so a chain crosses from one group to the next
only at a group's end, and no chain ends on a synchronizer's first stage.
Neighbours on one leaf net see almost the same clock arrival, which is what
keeps the shift paths' hold repair small.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Chains
     - Registers
     - Run
   * - 0 to 6 (clk_core), 7 (pclk)
     - 1,688 or 1,689 each, and 536
     - run 005, final netlist, traced by the scan shift simulation
   * - 0 to 6 (clk_core), 7 (pclk)
     - 1,688 (chains 0, 1, 2, 4 and 5) or 1,689 (chains 3 and 6), and 536
     - placed, traced from ``scan_in`` to ``scan_out``
   * - 0 to 6 (clk_core), 7 (pclk)
     - 1,709 each, and 549
     - run 007, final netlist, traced and shifted by the scan shift simulation
   * - 0 to 6 (clk_core), 7 (pclk)
     - 1,710 (chains 0, 2 and 4) or 1,711 (chains 1, 3, 5 and 6), and 547
     - release 1.0, final netlist, traced and shifted by the scan shift simulation
   * - 0 to 6 (clk_core), 7 (pclk)
     - 1,708 (chains 0 to 5) or 1,709 (chain 6), and 547, in clock-group order
     - release, final netlist, traced and shifted by the scan shift simulation


Register files
==============

The eight register files are the kit's fakeregfile macros (three 64x64, two
32x46 and three 128x64). Their LEF is the kit's. The kit gives them a typical
timing view only (0.7 V, 25 C), which is used at every corner with a 10%
derate, and no layout, so the block's GDS holds no layout for them. Their
simulation models are the project's own, because the kit's model has the
wrong ports.

Several figures rest on these views and are estimates:

* every timing figure through a register file, including the arcs of the
  Liberty views whose paths pass through one (a read takes 218 ps typical,
  240 ps with the derate),
* the power, in which each register file is taken at 3 mW (24 mW in all),
* the IR drop, which uses that power,
* DRC and LVS, which find nothing inside the register files.


Power and supply
================

.. list-table::
   :header-rows: 1
   :widths: 40 16 24 20

   * - Figure
     - Limit
     - Measured
     - Run
   * - Power at TT in func, activity of the bench's sustained workload run,
       extracted parasitics, register files at 3 mW each
     -
     - 106.3 mW (106.9 mW in release 1.0, 105.9 mW in run 007, 103.9 mW in run 005)
     - release
   * - Static IR drop on VDD
     - 3%
     - 2.20% (15.4 mV)
     - release
   * - Static IR drop on VSS
     - 3%
     - 2.17% (15.2 mV)
     - release

The drop is highest at the 32x46 register file of the forward FFT's first
stage, which takes its 3 mW through its own supply pins
(``doc/images/ir_drop_run013.png``, written by ``scripts/ir_map.py`` from
release 1.0's drop files, not drawn again for release 1.1, whose drop figures
are the same with the commands of ``make ir-picture``, under
this file name). The standard cells stay under 9.3 mV on either rail, with
their worst point near x = 21 um, y = 97 um (a hold buffer). In run 007 the two 32x46 register files read 3.69% and 3.70%
(``doc/images/ir_drop_release.png``), and the gaps between the register-file
pairs held the worst point in run 005 (47 to 69 mV). Since the closure run the
core's M5 and M6 straps cross those gaps, and each M6 strap over a register
file has an M6 to M8 stack every 1.08 um instead of one.

VDD and VSS are pins along every M9 strap. The abstract LEF gives no M8 pin
and blocks M1 to M8 over the whole outline, because the block's M8 straps
cover it.
The M9 straps run north-south over the whole die height, 1.6 um wide at a pitch
of 21.6 um, with VSS centred at x = 3.08 + 21.6 k um (k = 0 to 9) and VDD at x
= 5.78 + 21.6 k um (k = 0 to 8). The M8 straps run east-west over the whole die
width, 1.6 um wide at a pitch of 5.4 um, with VSS centred at y = 2.35 + 5.4 k
um and VDD at y = 5.05 + 5.4 k um (k = 0 to 22 for each). These positions are
read from the placed database. The chip feeds the block on its M9 straps, from
above or by continuing its own M9 straps across the north and south edges.

The IR figure holds every M9 strap at the supply along its whole length. The
drop in the chip's grid down to those straps adds to the block's, so the chip's
budget for each rail must leave the block its 3%.


Hand-off views
==============

``make views`` writes every view from the final database into
``build/views``, each in an OpenROAD session of its own.

``make views-check`` reads each view back once: the netlists in Yosys with
``hierarchy -check``, the LEF and each Liberty in OpenROAD under a small
wrapper that instantiates the block, and the SPEF and SDC in OpenSTA on the
netlist. It also compares each Liberty's port setup, hold and clock-to-output
figures with the block's own timing at the same corner. In the release every
read-back passed (``views-check: PASS, 0 problems``), and at SS the Liberty's
setup and hold figures were 17 to 58 ps and its output arrivals 50 to 67 ps
optimistic against the block's own timing (``build/views/compare.txt``),
because it leaves out the clock uncertainty, the 5% derates and the port
drivers. The reset inputs, which the SDC times with set_max_delay, read 113 and
259 ps optimistic, because the model ignores the clock latency on those arcs.
It holds only the latest clock-to-output, so the hold arrivals of the clk_core
outputs are 6 to 12 ps late at SS (9 to 12 ps at FF), and the chip must time
the block with propagated clocks. Each Liberty view is written in a session
with only its own corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 12 26 44 18

   * - View
     - File
     - Content
     - Corner
   * - GDS
     - ``sorong_bst.gds``
     - the routed block with fill, and no layout inside the register files
     -
   * - LEF
     - ``sorong_bst.lef``
     - abstract with outline, signal pins on M4 (east and west) and M5
       (south) as placed, supply pins on M9, obstructions on M1 to M8 over the
       outline and on M9 between the straps
     -
   * - Netlist
     - ``sorong_bst.v``, ``sorong_bst_pg.v``
     - final Verilog netlist with the scan chains stitched, without fill, decap
       and tap cells, without and with supply pins
     -
   * - SPEF
     - ``sorong_bst_slow.spef``, ``sorong_bst_fast.spef``
     - parasitics extracted from the final layout with the kit's rule file,
       which holds one extraction corner, so both files carry the same values
     - one RC corner
   * - SDC
     - ``sorong_bst_func.sdc``, ``sorong_bst_shift.sdc``
     - the constraints of each mode as the block was timed, with the mean
       clock arrival of the built tree written out as numbers
     - SS cells loaded
   * - Liberty
     - ``sorong_bst_SS.lib``, ``sorong_bst_TT.lib``, ``sorong_bst_FF.lib``
     - timing model of the ports in func, from the SPEF, with propagated
       clocks and without the port driver. Each is written with only its own
       corner's cells loaded, next to the typical register files. The
       library comment says that arcs through a register file are estimates,
       and that clock uncertainty, derates and the port driver are not in the
       model.
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
   * - Latency constant
     - LATENCY register
     - 386 cycles, read back in every bench run on the RTL and in the
       gate-level runs of the final netlist of the release (gatesim, 24 of 24
       items), after each reset (387 in run 005)
     -


Open items
==========

Release 1.1 is not signed off. Its ``make signoff`` run ended with SIGNOFF
OPEN: every check passed except the two comparisons of the final netlist, and
``--release`` failed on those two only. These items are still open for the
chip:

* equivalence of the final netlist with the synthesized one, where 2 of the
  619 register copies of the clone step get no partner in the sign-off
  command's comparison and 104 of 12,522 registers differ behind them,
* the equivalence of the final netlist with the RTL, which the sign-off
  command's RTL comparison does not prove because it does not pair the
  register copies that the clone step after global placement makes
  (11,171 of 12,079 registers differ). With every copy folded into a buffer
  from its original, the same comparison proves every register, output and
  register-file input of the final database, and so does the comparison with
  the synthesized netlist,
* the worst-slack spread over the pipeline stages (417.8 ps against 120 ps),
  which costs no slack at 889 ps but leaves the ranks unbalanced,
* the register files' typical-only timing and empty layout, which the chip
  inherits.

The four-state run of the netlist, which read ``m_axis_tdata`` unknown on 60 of
64 output beats after reset in runs 009 to 011, passes in releases 1.0 and 1.1, since
each FFT delay line delivers zero until the first block after reset has
filled it.
