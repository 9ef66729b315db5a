============================
Sorong-BST integration notes
============================

The chip places four instances of ``sorong_bst``, one per channel, each a hard
block with its own clocks, resets and register port. The block is built flat
on ASAP7 and handed to chip integration as the views below, all built by
``make`` from a clean checkout.


Views
=====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - the routed block, ``build/views/sorong_bst.gds``
   * - LEF
     - abstract with outline, signal pins, supply pins and blockages,
       ``sorong_bst.lef``
   * - Liberty
     - timing of the block's ports at SS, TT and FF, one file a corner
       (``sorong_bst_SS.lib`` and so on), each written with only its corner
       loaded, from the extracted parasitics and without the port driver, and
       including the clk_core insertion delay
   * - Netlist
     - final Verilog netlist with the scan chains stitched, without fill and
       tap cells, ``sorong_bst.v``
   * - SPEF
     - parasitics of the final layout, ``sorong_bst.spef``
   * - SDC
     - constraints of the modes func and shift, ``sorong_bst_func.sdc`` and
       ``sorong_bst_shift.sdc``, with the port budgets referred to the
       registers that the built tree clocks at the mean arrival
   * - Latency constant
     - the LATENCY register value, measured by the workload run

Every timing figure through the register files rests on the kit's typical view
with a 10% derate and is an estimate.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Requirement at the boundary
   * - clk_core
     - 889 ps in func and 10 ns in shift, delivered at the southwest corner
       where the chip's clock spine ends. Inside the block the insertion
       delay is at most 350 ps and the skew at most 80 ps, and the port
       registers are clocked within 44 ps of the mean arrival.
   * - pclk
     - 100 MHz in both modes, asynchronous to clk_core. When the chip derives
       it by division, the divided clock itself is delivered to this pin and
       the APB budgets are taken against it.
   * - core_rst_n, presetn
     - Active low and asynchronous, each synchronized inside by two flops of
       its own clock. Each must be held low for at least two cycles of its own
       clock with that clock running, and either may be asserted alone.
   * - scan_en
     - 1 in shift and 0 in func.

In shift both clocks run at 100 MHz and the eight chains run from
``scan_in[i]`` to ``scan_out[i]``. Their lengths follow from the netlist.


Port budgets
============

Each budget is the share of the clk_core or pclk cycle that the chip takes
outside the block, counted from the mean clock arrival at the block's port
registers. Every port is driven by a BUFx2_ASAP7_75t_L and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Clock
   * - s_axis_tdata, s_axis_tdest, s_axis_tvalid
     - func
     - 400 ps
     -
     - clk_core
   * - s_axis_tready
     - func
     -
     - 400 ps
     - clk_core
   * - m_axis_tdata, m_axis_tlast, m_axis_tvalid
     - func
     -
     - 355 ps
     - clk_core
   * - m_axis_tready
     - func
     - 355 ps
     -
     - clk_core
   * - apb_*
     - func
     - 4.5 ns
     - 4.5 ns
     - pclk

``m_axis_tready`` is the one input without a register at the pin, because it
reads the output FIFO in the same cycle. The sink must launch it from a
register so that it arrives within its 355 ps.


Source and sink
===============

The source sends the two bands interleaved on s_axis, with ``s_axis_tdest``
naming the band, and keeps the numbers of samples sent on the two bands within
31 of each other at every moment. It delivers 32 samples of each band in every
128 cycles on average to sustain the output rate. Between records it stops,
writes RECORD_START and waits until RECORD_PENDING reads 0. The sink takes 64
beats in every 128 cycles on average, in any pattern that a 36-entry FIFO
absorbs, such as one beat in two. A slower source gives gaps in the output, and
a slower sink slows the source. Neither changes a sample. The full rules are in
the Sorong-BST interface document.


Power and floorplan
===================

The outline is about 167 um by 104 um (the plan's estimate, fixed at RTL
freeze), with its long side east-west. The s_axis pins are on the west edge,
the m_axis pins in the southern two thirds of the east edge, and APB,
``pclk``, ``presetn`` and the scan ports at the south edge, center-west. The
north edge has no pins. Inside the outline M1 to M7 carry the block's signals
and M8 and M9 its power grid, which the chip feeds from its own M8 and M9
straps.

The block holds its static IR drop within 3% of the supply on each rail, from
its own grid to its cells, with each of its eight register files taken at 3
mW. The chip's grid down to the block adds to this drop, so the chip's budget
for each rail must leave these 3% to the block.
