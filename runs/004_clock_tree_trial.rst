Clock tree trial
================

A first clock tree on the placed design of the second placement run (commit 59774ac),
through ``flow-cts`` with the hooks ``flow/clock.tcl``, ``flow/clock_trim.tcl`` and
``flow/clock_after.tcl``: the 16 register-file clock pins are taken off the tree before it is
built and each register file gets its own BUFx12 on the register tree afterwards, the tree
builder's latency-balancing delay chains are trimmed where no register below would become the
earliest, the SDC is read again with the tree built, then setup and hold repair at both
corners. The run was stopped in hold repair, so no ``4_cts.odb`` was written and global
routing did not run.

After the tree, before repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean register arrival
     - 470.6 ps
     - 278.4 ps
   * - Latency range over the registers, with OCV
     - 407 to 555 ps
     - 241 to 334 ps
   * - s_axis and m_axis port registers from the mean (limit 44.5 ps)
     - 20.7 ps
     - 10.2 ps
   * - Worst setup, clk_core
     - -81.1 ps
     - +210.2 ps
   * - Worst hold (register-file ``wdata_in``)
     - -62.1 ps
     - -80.9 ps

``scripts/check_clock_tree.py`` on a database with the same trim but without repair: insertion
553.7 ps and skew 91.5 ps, against 350 ps and 80 ps. Untrimmed, the balancing chains had
pushed insertion to about 580 ps.

Setup repair closed setup at SS (WNS +0.27 ps) with 68 buffers and 95 resizes, 76 of them Vt
swaps. Hold repair started at 11,052 failing endpoints and -39.5 ns TNS, and after 7,760
iterations and about 8,700 buffers (+4.8% area) it still stood at -65.5 ps and -12.6 ns, so
it was stopped.

Causes, read from the paths and the tree:

- The shortest branch already arrives at about 445 ps at SS: the fit unit's clock gate feeds
  40 more gates, about eleven stages, plus 54 ps of port driver.
- ``scan_en`` has an input delay against clk_core's mean arrival in the flow's SDC and reaches
  pclk registers under the 889 ps crossing bound; after the tree these paths missed by about
  390 ps and repair spent 1,260 iterations on them. The trial cut them with a
  ``set_false_path -setup -from scan_en`` in the flow hook only, which the constraints do not
  carry and which needs a reasoned fix in the shift SDC.
- ``HOLD_SLACK_MARGIN`` of 20 ps at both corners turns thousands of short scan-shift paths into
  hold misses, and the register files' data inputs need more than 60 ps that repair hardly
  moves.

Next run: one level of clock gating in the fit instead of a gate in front of 40 gates, a
buffered trunk at the southwest pin, a hold margin near 5 ps, the register files clocked a
little ahead of their leaves, chains restitched by clock leaf after the tree, and the
``scan_en`` constraint fixed in the SDC. Global routing was not reached; a scratch global
route on an earlier database was still in pin access after 12 minutes.
