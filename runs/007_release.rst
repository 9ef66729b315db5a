Release run
===========

Three ``make signoff`` runs were made from clean clones, each with an empty ``HOME`` and the
flow pinned to 8 threads. Run A built commit 6223eae, the netlist of the closure trials
(``runs/006_closure_trials.rst``). Run B built commit 56cd2ff, in which synthesis drops the
flip-flops whose next state is constant. Run A was stopped once run B had reached sign-off,
after 29 checks and before rtl and the own checks, so it has no verdict; run B ended SIGNOFF
FAIL (failed gatesim and slack on stale pending rows, routing, drc and lvs; open rtl and ir).
Both found the ECO stage writing a routed database without its patch wires. The release run is ``make signoff`` of commit 743b100 in a clean
clone that was given run B's flow folder: the stage digests showed synthesis to detailed
routing unchanged, so those stages were not run again, and the ECO stage, fill, GDS, views,
``signoff run`` and the own checks ran on the new commit.

Flow
----

Minutes per stage on 15 cores, with two flows side by side for most of the time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run A
     - Run B
     - Result in run B
   * - Synthesis
     - 7
     - 7
     - 73,741 cells, 11,905 flip-flops, 11,615.6 um2 with the register files
   * - Floorplan
     - 1
     - 1
     - 51.8% utilization
   * - Global placement, cloning, scan
     - 10
     - 11
     - 607 copies of 281 registers (638 of 300 in run A)
   * - Detailed placement
     - 5
     - 4
     - \-
   * - Clock tree and repair
     - 21
     - 11
     - trunk of 16 regions and 30 taps, 188 clock-gate copies; 7,454 hold buffers
   * - Global route and repair
     - 45
     - 31
     - no overflow; 223 more hold buffers
   * - Detailed route
     - 60
     - 57
     - 0 violations
   * - ECO on extracted parasitics
     - 4
     - 4
     - setup SS +15.8 ps, hold FF +3.1 ps before, +7.7 ps after one hold swap (the flow's
       SDC, with ``scan_en`` timed)

Constant flip-flops and equivalence
-----------------------------------

The equiv check of the cloned trial left 360 registers unproved. Sixteen Booth-digit registers
of the twiddle multipliers had a tie cell on their D pin: those digits are zero in every
table entry, which only shows after ABC has mapped the table logic, and the cloning step made
17 copies of them. A copy's start state is free, so it never matches its original, and the
sums and carries behind it differed::

    undecided registers u_forward_fft.u_twiddle2.u_multiplier.ac_two[3]_clone1
    .D(net273)    TIELOx1_ASAP7_75t_L ... (.L(net273))

Synthesis now runs a generic ABC mapping and ``opt_dff`` before the flip-flops are mapped, so
those 16 registers and two constant ``hop_base`` bits are removed (11,923 to 11,905 flip-flops,
-29.6 um2). ``signoff run --only equiv`` on the cloned global placement then passed 6 of 6
items, and run B's equiv passed. Run A, without the change, again found 360 registers.

The RTL comparison
------------------

``signoff run --only rtl`` on the same trial failed: 8,164 of 11,893 registers and 12 of 69
outputs differ, 1,813 RTL registers and 1,420 netlist registers have no partner. Synthesis
widens some flip-flop arrays into one word (``u_forward_fft.u_stage2.g_flops.line[0][100]``
for a 32-bit line) and leaves 27 flip-flops with no register name (``_127916_`` and its 32
copies), so the check cannot pair them. Synthesis has not been changed for it yet; the row
``sorong_bst:rtl`` stays.

Patch wires and the ECO stage
-----------------------------

Runs A and B failed drc, routing and lvs on a routing that the detailed router had left with
no violation::

    fail rules/Min_Area/M2: 22229 ...
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    fail rule/V1.M2.EN.2: 18561 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 18.747 um ...

The ECO stage extracted parasitics in the session that then wrote ``5_route.odb``. The
database after detailed routing holds 131,642 patch rectangles; the ECO stage's output held
none, and 15 wire ends on M2 had become three-point paths whose last point has no extension,
which KLayout's DEF reader draws 3 to 6 nm shorter than the database. The extraction now runs
in a session of its own (``flow/eco_extract.tcl``) that writes only the SPEF, and the ECO
session reads it on the untouched database. On run B's database the trial kept all 131,642
patches, left no such path and made the same swap. The same cause explains the connectivity
breaks of the earlier ECO stage's detailed route, whose database had also been extracted first.

Slew in run A
-------------

Run A failed the slew limit on 26 pins at SS (worst 0.335 ns against 0.32 ns), all on the
scan-enable nets of the cross-spectrum ring, one of them a BUFx10 driving 98 scan enables. Run B
passed electrical at every corner. A trial that gave such drivers the SLVT flavour in the ECO
stage brought the worst pin to 326 ps only and is not in the flow. The flow's repair judges
slew on the global route's estimate with no margin, which leaves no room for this.

Static IR drop
--------------

Runs A and B gave the same drop, 3.70% on VSS and 3.69% on VDD against 3% (9.9% and 8.9% in
run 005), worst at the pins of the forward FFT's first register file
(``u_fft_delay32`` at 41.8 x 116.3 um, in the northwest corner). The gaps between the
register-file pairs no longer hold the worst point.

.. image:: ../doc/images/ir_drop_release.png

The picture is the release run's drop map (``make ir-picture``, from the sign-off check's
voltage files). The standard cells stay under 8.2 mV on either rail; the two 32x46 register
files read 25.9 and 22.2 mV and the other six 11 to 17 mV, each register file taking its locked
3 mW through its own supply pins.

Pipeline ranks (DR-10)
----------------------

The stage check stopped at exit 2 on every database of the cloning flow, because it took a
copy's ``_clone<N>`` suffix for a register of no rank. It now counts a copy with its register,
and reads a spread of 430.6 ps on run A's clock-tree database. Two more attempts were built on
scratch copies and measured on placed trials (``runs/patches/stage_balance_a.diff`` and
``stage_balance_b.diff``, against commit 3852934). Neither is in the design.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Spread
     - Lowest and highest rank
   * - 1 (in the design)
     - forward FFT input rank removed, BF2II operand swap moved to the stage before
     - 460.6 ps (430.6 ps on run A's clock-tree database)
     - forward 8 (-68.6) and correction 0 (392.1)
   * - 2
     - last 3:2 level of every multiplier into stage 2; taps stored as Booth digits, so the
       correction's digit rank goes
     - 242.2 ps
     - correction 1 (-115.1) and forward 5 (127.0)
   * - 3
     - attempt 2, a low add one bit narrower in forward twiddles 1 and 2 and inverse twiddle
       2, the unity select registered beside the tap digits, one more level into stage 2 in
       three multipliers
     - 232.3 ps
     - forward 11 (-26.9) and forward 4 (205.4)

Both attempts passed the bench bit-exact (16 of 16, latency 386, 128 cycles per block), 108
random-start runs and the model and case checks; attempt 3 kept 27 of 30 and 19 of 20 mutants.
Attempt 3's narrower add took about 200 ps from those stages instead of the 50 ps expected,
because synthesis mapped the shorter adder differently. The same multiplier read 10.1 and
133.0 ps in the two trials, so a single placed figure is good to about 120 ps, as wide as the
target. Every first stage starts at an x1 Booth-digit flip-flop whose copies drive 21 to 23
loads, at 160 to 180 ps of clock-to-output, which no move between ranks changes. The target
has now missed three attempts and stays in ``signoff/pending`` as ``check-stages``.

Interface cases
---------------

Twelve testbench runs now cover the interface document's cases that had no run (C-1 to C-11
and C-13), each accepting exactly the outcomes the document allows and, where the order is
free, the outcomes that the pair counts it reads allow. ``make bench-interface`` passes 12 of
12 in 75 s and is part of CI. Planted faults made C-2, C-3, C-6, C-8 and C-13 fail, and moved
expectations made C-1, C-4 and C-5 fail. Weaknesses found on the way:

- In ``swap_stall`` the datapath stalls only between slot positions 8 and 68, and the swap is
  made near position 79, so no run stalls in the swap cycle itself.
- ``fit_pause`` does not catch a control unit that ignores FIT_ENABLE in its restart
  condition, because the cross-spectrum unit restarts its period on its own.
- The Python model drops the fit of a snapshot whose swap a restart cancels, and does not count
  it; the interface document and the RTL count it, and the case generator follows the
  document. The RTL counts it once the next valid pair has passed the correction, a time the
  document does not give.
- ``record_apb_reset`` relies on the bench's timing to put the second reset while the record
  start runs, and fails with "case not exercised" if that moves.

Release run
-----------

``make signoff`` of 743b100, from 19:03 to 20:50 UTC beside the ``--release`` run below. The
ECO stage read the SPEF of its own extraction and made the same hold swap as in run B; the
final database holds the router's patch wires (6_final.def of 90 MB against 50 MB in run A).
The verdict is **SIGNOFF FAIL**: 25 checks passed, routing failed, and rtl and ir stayed open
on their pending rows::

    FAIL  routing      5 of 6 items passed, 1922 s
            fail rules/Corner_Spacing/M3: 1 ... net11666 and net19709 at 10.215 67.563 um
    OPEN  ir           0 of 2 items passed, 1630 s
            fail drop/VSS: 3.7007 % (at most 3), 25.9 mV at ...u_fft_delay32 (41.84, 116.256)
    OPEN  rtl          3 of 6 items passed, 3846 s
            fail registers: 8155 of 11882 registers' next states differ from the RTL ...
    SIGNOFF FAIL sorong_bst (not signed off): 25 passed; failed: routing; open: rtl, ir

Slack in ps with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +15.8 / +186.9 / +261.2
     - +34.7 / +18.8 / +6.5
   * - shift
     - +690.9 / +758.9 / +794.2
     - +34.7 / +18.8 / +6.5

The worst setup path runs from a Booth-digit copy of the inverse FFT's second twiddle
multiplier into its carry-save sum; the worst hold path is ``scan_in[6]`` into a scan input.
Other figures of the run: lvs, drc and electrical pass; 73,733 cells after synthesis and
84,438 placed (12,248 um2); power 105.9 mW at TT on the workload run; clock mean arrival
255.2 ps at SS, skew 29.6 ps and port registers 9.5 ps from the mean (the command's
figures); coverage 99.2% of lines and 99.0% of branches; mutants 27 of 30 and 19 of 20 in
control (survivors 16, 21, 23 and 99, as in ``runs/006_closure_trials.rst``).

The own checks on the final database and netlist, with the slow SPEF of the views:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion delay and skew at SS
     - 290.8 ps and 33.2 ps, pass (405.1 ps and 61.3 ps in run 005)
   * - SLVT share
     - 8.2%, pass
   * - Stage spread
     - 437.3 ps, fail (lowest inverse FFT rank 8 at 15.8 ps, highest correction rank 0 at
       453.1 ps)
   * - Control fan-out
     - 24 leaf loads, pass
   * - Utilization
     - 51.6% at the floorplan, 52.3% placed, pass
   * - Self-tests
     - every check fails on its bad input
   * - Four-state run
     - pass on the RTL and the netlist: m_axis_tdata known on all 64 beats
   * - Scan shift
     - pass, 24 of 24 items: seven clk_core chains of 1,709 flip-flops and one pclk chain of
       549 shift a walking one, and no register file sees an enable in 1,805 shift cycles

The four-state run of the netlist failed on the placed netlist of the old RTL in
``runs/006_closure_trials.rst`` (the SDF feedback kept an unknown) and passes on the final
netlists of 56cd2ff and 743b100. The netlist changed in between by the generic mapping before
the flip-flops are mapped, which restructures that feedback logic; that this is the reason was
not examined further.

The latency constant is 386 cycles. The bench's ``FIGURE latency_cycles`` and its LATENCY reads
after each reset, which fail a run when they differ from the first read, gave 386 in the twelve
RTL runs, and every one of the 48 gate-level runs of the final netlist and the 48 of the
synthesized netlist printed ``LATENCY 386`` and passed.

``signoff run signoff/sorong_bst.toml --release`` on the same database, at 4 jobs beside the
run above::

    SIGNOFF FAIL sorong_bst (not signed off): 26 passed; failed: rtl, routing, ir

At a release nothing may be open, so the pending rows of rtl and ir count as failures.

What was not run
----------------

- The routing marker was not mended: an ECO that reroutes two nets on the routed database has
  not been written or tried since the patch wires were found lost.
- No trial changed the grid over the register files for the IR drop.
- Synthesis was not changed for the RTL comparison; the widened arrays and unnamed flip-flops
  were only read from the check's list.
- The stage-balance attempts 2 and 3 had no clock-tree or routed run, no equivalence and no
  gate-level run.
- Run A's rtl check and own checks did not run; its slew miss was not seen again in run B or
  the release.
- The ECO stage still judges setup with ``scan_en`` timed as data, so its own view reads the
  scan-enable pins (-35.9 ps in run A) that sign-off holds by case analysis.
