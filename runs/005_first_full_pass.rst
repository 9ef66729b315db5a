First full pass
===============

``make signoff`` on a clean clone of commit d6b3374, with an empty ``HOME`` and the flow
pinned to 8 threads, from 04:13 to 07:10 UTC. It built every stage from the RTL to GDS and
the hand-off views, ran ``signoff run signoff/sorong_bst.toml`` with every check, then the
project's own checks. The verdict is **SIGNOFF FAIL**: 20 checks passed, and gatesim, equiv,
rtl, structure, crossings, ir, slack, faults and record failed. Every miss is listed below
with its cause, and each stands in ``signoff/pending`` unless a later commit mends it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Synthesis
     - 7
     - 73,892 cells, 11,757 um2 with the register files, 119 clock gates
   * - Floorplan
     - 2
     - 52.4% utilization in a 198.288 x 123.930 um core
   * - Placement
     - 11
     - 52.3%; worst setup -75.0 ps, TNS -1,271 ps at SS with ideal clocks
   * - Clock tree and repair
     - 8
     - setup +0.001 ps at SS, hold +5.0 ps at FF, 3,542 hold buffers (+1.9% area)
   * - Global route and repair
     - 24
     - no overflow, 434,398 um; setup +0.015 ps, hold +5.0 ps, 297 more hold buffers
   * - Detailed route
     - 49
     - no violation after 5 iterations, 12.8 GB peak
   * - Fill, report, GDS, views
     - 12
     - GDS, LEF, netlist, SPEF, SDC and SS, TT, FF Liberty in ``build/views``
   * - ``signoff run``
     - 46
     - SIGNOFF FAIL
   * - Own checks and simulations
     - 15
     - see below

The placed slack is worse than the fourth placement's (-27.4 ps). A standalone run of the
same global placement showed that the distance-only load sharing of ``flow/eco.tcl`` had
taken it from -28.5 ps to -75.8 ps; commit c4c3ac8 chooses the sharing from timing and
reaches -24.5 ps there. Repair after the tree recovered the slack in this run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup
     - Worst hold
   * - func
     - SS
     - -1.8 ps (1 endpoint)
     - +7.6 ps
   * - func
     - TT
     - +171.6 ps
     - +3.6 ps
   * - func
     - FF
     - +249.0 ps
     - -3.5 ps (39 endpoints, -63.3 ps in all)
   * - shift
     - SS
     - +703.7 ps
     - +7.6 ps
   * - shift
     - TT
     - +765.1 ps
     - +3.6 ps
   * - shift
     - FF
     - +798.1 ps
     - -3.5 ps (39 endpoints)

Passed: design, bench (16 of 16), coverage (99.3% of lines, 99.1% of branches), mutants (26
of 30 and 18 of 20 in control; survivors 13, 16, 22, 26, 100 and 104), size, placement, macros, grid, routing,
power (103.9 mW), parasitics, corners, electrical, clocks, sdc, constrained, exceptions, lvs
(metal and vias traced to the pins, no device extraction on ASAP7), drc (55 of 273 windows)
and goals. Not applicable: lock (the clone has no locked folder beside it), frozen, antenna,
rebuilt and levels.

Misses and their causes:

- slack: one setup path at SS misses by 1.8 ps (``u_assembly.out_data[5]`` to the correction
  multiplier's carry-save register), and 39 hold endpoints at FF by up to 3.5 ps
  (``u_control.bubble_count`` into the status bundle). The flow had closed both on its
  global-route estimates with a 5 ps hold margin. Commit after this run: margins of 15 ps for
  hold and 5 ps for setup in the flow.
- ir: 9.9% on VDD and 8.9% on VSS against 3%, at (70, 110) um. A map of the drop shows it only
  in the register-file row: 47 to 69 mV in the 7 um gap between pairs B and C (between
  ``u_tap_table`` and ``u_assembly_a``, x 65.2 to 72.2 um) and about 30 mV in the gap between
  pairs C and D; the rest of the die stays under 35 mV. The database shows why: the gap holds
  one M5 strap and no M6 strap, because the core's M6 straps stop at the macros' halos and the
  macro grids' M6 straps stay over the macros. Its cells are fed through that M5 strap from
  below the macro row, 35 um away. The core's M6 and M8 straps need to cross the gaps.
- equiv and rtl: 4,340 registers' next states differ from the synthesized netlist, and the
  rtl check finds 12 output bits and 7,135 registers different. The fan-in of one of them
  (``_127448_``) reads ``reset_copy`` 3 and 4 in the final netlist where synthesis read copy 8:
  the load sharing after placement moves loads between registers that the checks match by
  name, which they cannot prove equal. A ``[[retimed]]`` list of the 193 copy registers,
  tried afterwards with ``--only equiv``, did not change the result.
- gatesim: every run fails from random and all-ones start states, with a beat at cycle 2. The
  bench compared ``m_axis`` from time 0, while the core domain enters reset two to three cycles
  after the pin (Sorong-BST interface, Resets). The bench now compares beats only after the
  first reset has acted. A ``--only gatesim`` run on this database with that bench still fails:
  from an all-ones start the register-file models' same-address assertion fires before the
  first reset has acted, and from some random starts the runs clipped and offset_change get
  wrong data on every output beat (1,473 errors in clipped from seed 3), on both netlists. Some
  state that no reset clears reaches the stream; the cause is not found yet.
- structure: ``s_axis_tdata[15:12]`` and ``[31:28]`` are unread, as the interface specifies;
  they are now listed under ``[[allow]]``.
- crossings: 356 crossings had no entry; the two resets, the four handshake synchronizers and
  the two bundles now have ``[[crossing]]`` entries.
- faults: the planted status-bundle reset made the handshake bench fail, but the make recipe
  printed only the simulator's last lines and not the ``FAIL handshake`` line; it now prints it.
- record: ``runs/signoff.csv`` did not exist. A ``--record`` run with every check but the
  logic and gate-level ones on this run's database, from the same commit, wrote its 15 main
  figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clk_core insertion and skew at SS, extracted parasitics
     - 405.1 ps (limit 350), fail; skew 61.3 ps (limit 80), pass
   * - SLVT share
     - 7.0% (5,601 of 80,155 cells), pass
   * - Stage slack spread (DR-10)
     - 341.1 ps (limit 120), fail; lowest the correction's carry-save stage (-1.8 ps), highest
       its coefficient registers (+339.3 ps)
   * - Control flop loads after placement (DR-11)
     - 21 (limit 24), pass
   * - Utilization
     - 52.4% at the floorplan, 52.3% placed, pass
   * - Self-tests of the five scripts
     - each failed on its bad input
   * - Four-state simulation
     - 18 of 18 pass on the RTL and the final netlist; all 64 output beats of the netlist run
       carry unknown data, which the check does not judge
   * - Scan shift simulation
     - eight chains traced on the final netlist (7 x 1,688 or 1,689 clk_core flops, 536 pclk)

Clock tree experiments after the run
------------------------------------

Tree-only runs (tree, trim and register-file buffers, no repair) on this run's placement, read
by ``scripts/check_clock_tree.py`` with placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion
     - Skew
   * - As in this run
     - 425.9 ps
     - 49.9 ps
   * - BUFx16f entry buffer at the pin
     - 397.1 ps
     - 46.7 ps
   * - Entry buffer, clusters of 30 sinks and 60 um
     - 426.7 ps
     - 65.8 ps
   * - Entry buffer, no level balancing
     - 397.1 ps
     - 46.7 ps

The outside driver of the pin (BUFx2) drove 20 fF of wire to the tree's root, 60 ps with a
130 ps slew. With the entry buffer the deepest branch is a clock gate and three buffer levels
under it, about 350 ps before any balancing, so 350 ps needs fewer levels under the gates or a
faster top of the tree. Commit 150076d adds the entry buffer.

An ECO script (``flow/eco_route.tcl``) was tried on this run's routed database: on extracted
parasitics it read the same -1.8 ps and -3.5 ps as sign-off, swapped 28 cells to SLVT and
inserted 210 hold buffers, but its detailed routing then reported 2,070 connectivity breaks on
nets it had not touched and crashed. It is kept as a trial target and is not part of the flow.
