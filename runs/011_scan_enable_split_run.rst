Scan-enable split run
=====================

This run takes commit 459bfe0, which mends the electrical failure of run 010, through routing
and sign-off. It is ``make signoff SIGNOFF_RECORD=1`` of 459bfe0 in a clean clone with an
empty ``HOME``, the flow pinned to 8 threads, with the four-state remedy trial (run 012) and a
CI trial beside it for most of the time: 70 minutes from synthesis to detailed routing and
144 minutes in all. The RTL is that of runs 009 and 010.

The change
----------

Run 010 failed electrical on one ``scan_en`` net of 108 SE loads, 357 ps at SS against 320 ps,
which the platform's wire estimate reads at 127 ps. The global-route hook now splits the
flip-flop loads of every ``scan_en`` net with more than 32 of them into groups of at most 24,
by recursive halving of the loads' box along its longer side, each group under a BUFx6f at its
box's centre. Clock gates and the tree's own buffers stay on their nets, since the flow times
``scan_en`` into clock-gate SE pins against early gate clocks. A trial of the first version on
run 010's tree-built database, routed and extracted, read at most 248.8 ps on any net of the
tree, and no slew violation anywhere.

::

    scan_en tree: 382 nets, 178 split under 521 buffers

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 5
     - 74,681 cells, 11,874 flip-flops, as in runs 009 and 010
   * - Floorplan, global placement, cloning, scan, detailed placement
     - 9
     - 618 copies of 280 registers, as before
   * - Clock tree and repair
     - 6
     - setup -4.3 ps on 4 endpoints after 723 buffers, 4,394 hold buffers by the log, as in run
       009 (the database holds 6,746: ``runs/014_hold_buffer_trace.rst``)
   * - Global route and repair
     - 19
     - setup -7.9 ps on 7 endpoints on the router's estimate, 249 hold buffers; the hook's
       slew repair split 1 net, then 521 split buffers
   * - Detailed route
     - 30
     - 0 violations
   * - ECO on extracted parasitics
     - 1
     - setup SS +9.2 ps and hold FF +10.8 ps in the flow's view, so no cell was swapped

Verdict
-------

``make signoff`` ended **SIGNOFF OPEN**: every check passed except the two comparisons of the
final netlist, which stay open on their ``tool:`` rows, so the design is not signed off::

    PASS  electrical   13 of 13 items passed, 387 s
    PASS  slack        36 of 36 items passed, 392 s
    OPEN  equiv        5 of 6 items passed, 1546 s
    OPEN  rtl          4 of 6 items passed, 2085 s
    SIGNOFF OPEN sorong_bst (not signed off): 26 passed; open: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, levels, record

The worst slew at FF is now 287.4 ps, on a data pin. equiv finds the same 84 of 12,508
registers differing behind the same two unpaired copies, and rtl 10,978 of 12,145 registers and
37 register-file inputs. ``make check-folded`` passed in their place (below).

Slack in ps with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +9.2 / +178.9 / +260.9
     - +32.5 / +20.6 / +12.0
   * - shift
     - +659.4 / +736.9 / +779.8
     - +32.5 / +20.6 / +12.0

Other figures of the command: 74,681 cells after synthesis and 85,880 placed (12,519.5 um2,
521 cells and 76 um2 more than run 010); power 106.5 mW at TT on the workload run; static drop
2.20% on VDD and 2.17% on VSS (15.4 mV); clk_core mean arrival 257.3 ps at SS, skew 33.3 ps,
port registers 13.8 ps from the mean; coverage 99.2% of lines and 99.0% of branches; mutants
27 of 30 and 19 of 20 in control; gatesim 24 of 24; faults 3 of 3; drc, lvs, routing (no
marker) and ir pass.

The own checks on the final database and netlist, with the slow SPEF of the views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion delay and skew at SS
     - 297.9 ps and 36.7 ps, pass
   * - SLVT share
     - 7.7%, pass
   * - Stage spread
     - 402.0 ps, fail (lowest forward FFT rank 8 at 14.5 ps, highest correction rank 0 at
       416.5 ps)
   * - Control fan-out
     - 24 leaf loads, pass
   * - Utilization
     - 52.4% at the floorplan, 53.2% placed, pass
   * - Self-tests
     - clock, SLVT, stages, fan-out, both utilizations, copies and both folded comparisons
       (850 registers and 1 register differing) each fail on their bad input
   * - Four-state run
     - fail, 19 of 20 items: the RTL run passes, the netlist run reads ``m_axis_tdata``
       unknown on 60 of 64 beats (first at 1011.04 ns), as in runs 009 and 010
   * - Scan shift
     - pass, 24 of 24 items
   * - Folded comparisons
     - pass: 618 copies of 280 registers take their originals' inputs and clocks; rtl proves
       11,978 registers (174 s) and equiv 11,874 (53 s), with all 69 outputs and 1,082
       register-file inputs

The four-state miss has a remedy in the design that passes the check on three netlists, but
its resynthesized netlist missed setup by about 105 ps after global route in paths the remedy
does not touch (run 012), so it is not on ``main``.
