========================
Sorong-BST design review
========================

The plan was reviewed before any design work by working concrete cases through
it, and the fixed plan was reviewed a second time in the same way. Each fault
below was shown with a failing case and fixed in the Sorong-BST specification
before the RTL was written. Rows DR-1 to DR-13 come from the first review and
R2-1 to R2-6 from the second. Bench runs are named as in ``tb/`` and
``tests/cases/``. A result names the run that gave it, and one not run yet says
so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 26 22 10

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
     - Result
   * - DR-1
     - serious
     - Keeping inverse outputs 64 to 127 kept the wrap-around error of the
       non-causal correction. A lower-band tone at 10.5 bins under unity taps
       gave output 127 an error of 1.06 times the tone amplitude, while
       outputs 32 to 95 stayed within 0.03.
     - Outputs 32 to 95 are kept. They tile the 32-sample hop, and the latency
       falls by 32 cycles.
     - ``model/check_model.py``, kept samples nearest both block edges against
       a floating-point interpolation. Bench run workload,
       bit-exact.
     - pass: check_model.py (kept edges within 0.031 of the amplitude, limit 0.045); workload bit-exact
   * - DR-2
     - serious
     - With every stage halving, a tone left the inverse FFT at 1/128 of its
       level, and an input tone of 3 LSB rounded to zero.
     - The output is shifted left by 7 and saturated. The noise floor that
       the halving leaves is derived in the specification.
     - ``model/check_model.py``, full-scale tone at its input level.
       Bench run clipped.
     - pass: check_model.py (0.99946 of the input level); clipped bit-exact
   * - DR-3
     - serious
     - With the input at the top of the word, a clipped tone at Fs/32 brought
       (32752, 32752) to a W\ :sup:`8` twiddle, which turned it to 46,330 on
       one axis and wrapped. A saturated correction gave the inverse FFT the
       same case.
     - The input enters at bits 14 to 3, and corrected upper bins are
       saturated to plus or minus 2\ :sup:`14`, so no magnitude exceeds
       sqrt(2) x 2\ :sup:`14`.
     - Bench run clipped. Word-overflow assertions in ``model/sbst_model.py``.
     - pass: clipped bit-exact; no word overflow in the model
   * - DR-4
     - serious
     - The 64 kept samples leave in 64 cycles. A sink taking one beat in two
       filled the two-entry skid and the stall gave about 192 cycles per
       block. A registered ``m_axis_tready`` allowed one beat in two even into
       a ready sink.
     - A 36-entry output FIFO whose free count drives ``advance`` one cycle
       ahead, with ``m_axis_tready`` driving the FIFO read directly.
     - Bench runs sink_half (cycles per block at most 128) and backpressure
       (no sample lost or repeated).
     - pass: sink_half 128 cycles per block; backpressure bit-exact with FIFO-filling phases
   * - DR-5
     - serious if N moves
     - The crossover mapping was fixed for N = 64. At N = 128 it paired bins
       eight apart in frequency.
     - Band spacing 7N/8 bins, overlap N/8 bins, eight crossover bins at every
       (N/64)th overlap bin. N = 32 is excluded.
     - ``model/check_model.py``, each crossover pair and combined bin lands
       on one frequency for the chosen N.
     - pass: check_model.py
   * - DR-6
     - serious
     - Lower band delayed by 31, source alternating 32-sample bursts. The
       lower buffer filled while the upper band lacked its window, and entries
       were freed only at the next pair start, so the shared ready never rose
       again.
     - Entries are freed as soon as they are read for the last time,
       ``s_axis_tready`` needs two free entries in both buffers, and the
       source keeps the bands within 31 samples of each other.
     - Bench runs offset31 (31-sample bursts, offset 31 on each band in turn)
       and workload (strict alternation); interface run lead_beyond for a
       source that breaks the rule (the stream stops until a record start or
       a core reset).
     - pass: offset31 and workload, no permanent stall; lead_beyond
   * - DR-7
     - serious
     - With a toggle handshake, ``presetn`` alone in mid-traffic returned the
       toggle to 0, so the core loaded default offsets mid-record or kept
       stale values while APB read defaults, and the status shadows stayed at
       their reset values.
     - Four-phase handshakes that transfer only on a rising request. After
       ``presetn`` the defaults reach the core like a write and the core
       publishes its status again. After ``core_rst_n`` the core is sent the
       configuration again.
     - Bench runs core_reset and apb_reset, each with an access in the first
       cycle after the reset.
     - pass: core_reset and apb_reset
   * - DR-8
     - serious
     - A constant input for K = 16 pairs made every crossover sum zero. The
       division gave all ones, the CORDIC angle of (0, 0) was arbitrary, and
       these taps were used for up to 32,768 cycles.
     - A fit is accepted only when every crossover bin's upper power sum
       exceeds POWER_THRESHOLD. A rejected fit keeps the active bank and sets
       FIT_REJECTED, in the model as well.
     - Bench run fit_swap.
     - pass: fit_swap (rejected fit keeps the taps); check_model.py
   * - DR-9
     - serious
     - Two 64x64 macros stacked on the west edge needed 56 um against a north
       half of about 51 um, and three 128x64 macros with their channels
       needed about 55 um in a 24 um strip. The channels were missing from
       the area budget.
     - One row of eight macros flush with the north edge in four facing
       pairs with shared 12 to 14 um channels, about 140 um long, in an
       outline of about 167 by 104 um recomputed after the first synthesis.
     - ``flow/floorplan.tcl`` and ``scripts/check_floorplan.py`` in CI
       (macro positions, orientation, channel widths, pin sides,
       utilization).
     - pass: check_floorplan.py on the placed design, and its self-test fails on six planted faults
   * - DR-10
     - serious
     - Splitting each real product into two partial products put a 16x7
       multiply with its own carry-propagate add into the first stage and one
       add into the second, about 300 ps apart against the 120 ps balance
       target.
     - Stage 1 Booth-encodes and compresses each output component to
       carry-save form with half a rounding step in its constant row, stage 2
       adds the low 16 bits, stage 3 adds the high bits and clears the lowest
       bit on a tie. The correction's saturation shares its third stage.
     - ``scripts/check_stage_slack.py`` on the placed design.
     - fail: 341.1 ps on the routed design of the make signoff run of d6b3374; 460.6 ps over the specification's ranks on a placed trial of 48d8b48 after the forward FFT input rank was removed, 430.6 ps on the clock-tree database of 6223eae; two further attempts on placed trials, 242.2 and 232.3 ps (``runs/007_release.rst``), are not in the design; open after three attempts (``check-stages`` in ``signoff/pending``)
   * - DR-11
     - serious
     - One counter copy per stage still drove 64 multiplexer inputs in the
       first forward stage and 48 at every BF2II -j control, against the
       24-load limit.
     - One register for each control signal in the RTL. After global placement
       the flow clones every control, counter, select or reset register over 24
       leaf loads into registers of their own names, each copy taking the loads
       that post-placement timing gives it. Keep copies with load sharing, the
       first fix, made the equivalence checks fail on 4,340 registers.
     - ``scripts/check_control_fanout.py`` after placement, counting loads
       through buffers and inverters.
     - pass: at most 24 leaf loads on the final database of release 1.0 (743b100, 607 copies of 281 registers), where equiv also passes (the keep copies of d6b3374 reached 444 leaf loads through buffers)
   * - DR-12
     - minor
     - The early assembly read at 73 cycles after the first forward output
       read combined bin 64 (upper centered bin 4) one cycle before it was
       written, and returned the previous pair.
     - The earliest start is 75 cycles, which saves 53 cycles, not 55. The
       design keeps the late start and holds this in reserve.
     - Nothing while the late start is used. Bench run workload, bit-exact,
       if the early start is taken.
     - nothing to run: the late start is used
   * - DR-13
     - minor
     - M6 and M8 both run east-west, so a via stack from M6 through an M7 pad
       to M8 exists only where an M8 strap lies over an M6 strap.
     - Every M8 strap is placed over an M6 strap.
     - signoff grid and ir checks.
     - signoff grid passes on the routed design of d6b3374; ir fails (9.9%), in the register-file gaps, not at the stacks; with M6 straps and stacks in the gaps the release run of 743b100 gives 3.70%, now at the two 32x46 register files, with the standard cells under 8.2 mV
   * - R2-1
     - serious
     - With offset 0 the source ran ahead until a buffer held about 126
       entries, and samples 32n + 1 to 32n + 31 had been freed as read for
       the last time. Raising the offset to 31 then made pair n + 1 read
       overwritten samples.
     - After pair n only samples up to 32n are freed, whatever the offset,
       which still fits 127 of the 128 entries.
     - Bench run record (offset raised from 0 to 31 with about 126 entries
       held).
     - pass: record
   * - R2-2
     - serious
     - An offset changed after 8 pairs of a 16-pair period mixed two
       alignments in one set of sums, so the fit matched neither.
     - A change of either offset, of K or of FIT_ENABLE, or a record start,
       begins a new period at a pair boundary, cancels the swap of a running
       fit, which is still counted, and cancels a pending swap.
     - Bench run offset_change.
     - pass: offset_change
   * - R2-3
     - serious
     - The first window of a record with offset 31 read 31 samples left from
       the previous record, and a new record written behind a partial window
       formed a pair mixing both records.
     - Samples before index 0 read as zero, and RECORD_START empties both
       buffers between records once no valid pair can start.
     - Bench run record.
     - pass: record
   * - R2-4
     - serious
     - A silent lower band and an active upper band passed the power test,
       gave every cross sum 0 and a gain quotient of 0, so taps of zero gain
       replaced good ones and muted the upper band.
     - A fit also needs every crossover magnitude M\ :sub:`j` >> 9 to exceed
       CROSS_THRESHOLD.
     - Bench run cross_zero.
     - pass: cross_zero; check_model.py
   * - R2-5
     - serious
     - Saturating lower bins to plus or minus 2\ :sup:`14` clipped legal
       values. The input rotating through its corners every eight samples puts
       (19,766, 0) into lower centered bin 40.
     - Lower bins bypass the correction without saturation. Their magnitude
       is already within sqrt(2) x 2\ :sup:`14`.
     - Bench run clipped (that pattern on the lower band).
     - pass: clipped; check_model.py (bin 8 passes as (19766, 0))
   * - R2-6
     - serious
     - A core reset while the status request was high cleared the status
       bundle while the pclk side was loading it, and a request raised again
       at once could be missed, so the shadows could take a mix of fields.
     - The status bundle register is not reset, and after a core reset the
       request is held low for 64 clk_core cycles and until the synchronized
       acknowledge is low.
     - Bench run core_reset (status read back after the reset), and the
       handshake unit bench ``tests/units/handshake_tb.sv`` with 200 resets of
       either side in mid-transfer per seed, which checks that no bundle is
       taken within a receiver period of its last change.
     - pass: core_reset; handshake_tb, seeds 1 to 4, which fails when the bundle is reset

Register copies in the RTL
--------------------------

A change that declares every copied control register in the RTL, from a copy plan read off a
placed database, and removes the flow's clone step was reviewed the same way, with only the
specification and the change as inputs. The five findings, each shown with a failing case on
the change's first globally placed database (run 014), are below. The fixes are in the change's
second plan (run 015), which is kept as ``runs/patches/register_copies.diff`` and is not in the
design, because it misses the utilization target (``runs/016_register_copies.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 26 22 10

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
     - Result
   * - RC-1
     - serious
     - The core reset's first level loaded all 62 second-level copies, 63
       loads at global placement; the clone step had split it before.
     - The first level is copied too, one copy for every run of 20
       second-level copy numbers, which the plan gives by place.
     - ``check-fanout`` on the globally placed database.
     - fixed in the patch: no first-level copy is over the limit on the globally placed database of run 015
   * - RC-2
     - serious
     - The ``out_first`` flags of forward stages 2 and 6 and inverse stages 2
       and 4 had no key and drove 78, 75, 47 and 37 loads.
     - Kept copies with sites at every reader, through the ports of the
       twiddle tables, the assembly and the cross-spectrum.
     - ``check-fanout`` on the globally placed database.
     - fixed in the patch: on run 015 one of the copies, ``u_inverse_fft.u_stage4.out_first[0]``, still reaches 28 loads
   * - RC-3
     - serious
     - The reset and advance sites of a copied register had one entry per
       bit, so one reset copy loaded every copy of the register:
       ``rst_n[56]`` reset all 258 read-pointer flip-flops (213 loads). The
       plan also weighed entries with release 1.0's loads, where the
       clone step's copies shared one next-state cone, so CORDIC step and
       bank-select copies reached 68 and 34 loads.
     - One entry per copy and bit at every such site, and the plan made
       again from the change's own globally placed database.
     - ``check-fanout`` on the globally placed database of the second plan.
     - open: 37 copies over the limit on run 015 (largest ``rst_n[0]``, 77 loads), from reads left on copy 0 and from the CORDIC step copies
   * - RC-4
     - minor
     - The second copy of the correction's zero-bin pipe kept five bits that
       nothing reads.
     - Only the last stage of the pipe is copied.
     - Synthesis netlist: no kept flip-flop without loads.
     - fixed in the patch; not measured on a netlist
   * - RC-5
     - serious
     - The ring was enabled per bit column with different bank-select
       copies, which gave 121 clock gates that all read ``add_step_held``,
       70 loads.
     - The ring turns on one enable per bank and field, and only its tail select reads a bank-select copy per bit.
     - ``check-fanout`` on the globally placed database.
     - fixed in the patch: 139 clock gates after synthesis in run 015 (274 in run 014), and ``add_step_held`` is not over the limit there

The third form of the change copies registers bit by bit and names each read where the logic
is per bit (``runs/019_bit_level_copies.rst``). It was reviewed with only the specification
and the change as inputs, and the review found two faults, RC-6 and RC-7. Both are fixed in
``runs/patches/register_copies_bit_level.diff``, which is not in the design, because every
plan of it left copies over the load limit (64 after the second plan, 15 after the fourth in
``runs/021_copy_plans_three_and_four.rst``). The fixes came after the second plan was placed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 26 22 10

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
     - Result
   * - RC-6
     - serious
     - The overlap buffer read its index copies before declaring them and
       indexed a two-dimensional packed array with a loop variable, so
       Icarus stopped with 14 elaboration errors and ``read_slang`` at its
       default strictness with two. Verilator took the file, so the bench
       and the flow did not show it, but the four-state run could not be
       built.
     - Declarations ahead of their first use, and the bypass select of each
       sample bit read through a vector of its own.
     - The RTL side of ``make sim-four-state``, which builds the top with
       Icarus.
     - pass: the RTL side of the four-state run builds with Icarus and passes 10 of 10 on the patch
   * - RC-7
     - serious
     - Every copy of the ring's bank select took its next state from copy
       0, so with 42 copies that copy drove 42 loads beyond its planned
       reads, which the plan counted as loads on no site and spread over
       all copies.
     - Each copy toggles itself. The copies stay equal, since they share
       reset and enable.
     - ``check-fanout`` on a placed database of the fixed RTL.
     - fixed in the patch; no ring role copy is among the copies over the limit on the third and fourth plans' placed databases

Stop flag
---------

Release 1.2 adds STOPPED (STATUS bit 4) as a functional ECO on the routed database of release
1.1, with the RTL change kept in ``eco/rtl.patch``. The cases below were worked through the
change with the specification, the interface document and the patch as inputs. Each result
names its run: ``make eco-bench-interface`` and ``make eco-bench-random-start`` at 348f22d, and
run 023 (``make eco-signoff`` at 348f22d, ``runs/023_release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 28 26 22 10

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
     - Result
   * - ST-1
     - serious
     - A source faster than the pipeline (workload) keeps a buffer at 127
       samples while pairs are read, and a slow sink (backpressure) holds
       ``s_axis_tready`` low while ``advance`` is low. A flag set from
       ``s_axis_tready`` low or from a full buffer alone reads 1 in both
       runs, although the stream goes on.
     - The flag is tested only at slot starts, and only a slot start that
       issues a bubble pair beside a buffer at 127 or 128 samples counts.
       Within the source rule that takes a lead of at least 33 + off samples,
       so it does not occur, and backpressure only holds the slot counter.
     - The interface cases and random-start runs on the patched RTL, in which
       each case but lead_beyond checks STOPPED at 0 throughout.
     - pass: C-1 to C-11, C-13 and C-14 read 0 at every STATUS read; 108 of 108 random-start runs read 0
   * - ST-2
     - serious
     - From the core taking a record start until the buffers are emptied,
       ``s_axis_tready`` is low while buffered pairs are still issued, and
       after the emptying pair 0 waits for 64 - off samples of each band, so
       bubble pairs follow while the source refills the buffers. A flag set
       from bubbles with ``s_axis_tready`` low reads 1 at every record start.
     - The slot start that empties the buffers is no candidate and clears
       the flag. While pair 0 waits, a full buffer beside a short window
       takes a lead of 64 + off samples, which is a stop.
     - The interface cases and random-start runs on the patched RTL (record,
       record_twice, record_offset, record_apb_reset and record_core_reset
       check STOPPED at 0). The ECO bench's lead_beyond run, 0 after the
       record start that ends its first stop.
     - pass: C-6, C-7, C-10, C-11 and C-12 read 0 through each record start and refill
   * - ST-3
     - serious
     - A flag passed to pclk through a separate synchronizer reaches its
       shadow at another time than the bundle, so a STATUS read mixes
       STOPPED with TAPS_VALID, FIT_REJECTED and LATENCY_VALID of another
       transfer, against the rule that every status register comes from one
       bundle (interface document, Where requests meet). The crossing is
       also one that the sign-off configuration does not declare.
     - The flag is bit 265 of the status bundle, loaded with the other
       fields into the held bundle and taken on the synchronized request,
       with no synchronizer of its own. The bundle is 266 bits wide.
     - Signoff run signoff/sorong_bst_eco.toml (crossings, with the qualified
       scheme from ``u_status_sync.send_bundle`` to
       ``u_status_sync.status_bundle``, gatesim, mutants). The handshake unit
       bench, no status bundle torn.
     - pass: run 023, crossings 7 of 7 and gatesim 24 of 24; handshake unit bench in CI
   * - ST-4
     - minor
     - A core reset during a stop clears the flag at the fifth clk_core edge,
       but the status registers keep their values until the first status
       transfer after the reset, at least 64 clk_core cycles after the domain
       leaves reset. A read right after the reset still shows STOPPED at 1.
     - None in the RTL. The interface document bounds the time to that
       transfer, and the integration notes tell software to read STOPPED
       only after it.
     - The ECO bench's lead_beyond run, whose second stop ends with a core
       reset and must read 0 within that bound.
     - pass: C-12 reads 0 within 71 clk_core and 4 pclk cycles of the core reset
   * - ST-5
     - minor
     - ``presetn`` during a stop returns the status registers to 0, so
       STOPPED reads 0 until the next status transfer although the stream is
       still stopped, and a poll in that time misses the stop.
     - None in the RTL. The next transfer shows 1 again, because the stop
       goes on and the default offsets that the reset sends cannot complete a
       short window. The flag is a level, so the next poll finds it, and the
       integration notes tell software to wait until ACTIVE_CONFIG is
       non-zero.
     - The ECO bench's lead_apb_reset run (interface case C-16). It asserts
       ``presetn`` during a stop, must read STATUS at 0 in the first access
       after the reset and STOPPED at 1 again after the next status transfer,
       with the stream still stopped under the default offsets and under the
       configuration written again, until a record start ends the stop. The
       planted fault stopped_before_first_status of the ECO's sign-off
       configuration.
     - pass: C-16; the planted fault caught in run 023 (faults 7 of 7)
   * - ST-6
     - serious
     - The beat that brings the leading band to 127 held samples is accepted
       at edge A and the beat that completes the lagging window at A + 1.
       The free count shows the full buffer to a slot start at A + 2, but the
       window check shows the completed window only from A + 4, so a slot start at A + 2 or A + 3
       issues a bubble beside a full buffer, and pair n starts at the next
       slot start. A flag set at one such slot start reads 1 for a lead that
       does not stop the stream.
     - The flag is set only at the second candidate in a row. The next slot
       start is 128 advancing cycles later, when all beats accepted up to the
       first have reached both checks.
     - The ECO bench's lead-without-stop case, with its completing beat at
       A + 1 and a slot start at A + 2 or A + 3. The mutants of signoff run
       signoff/sorong_bst_eco.toml, where a flag set at one candidate is
       caught only by that timing.
     - pass: C-14 hits the timing twice and reads 0; the planted fault stop_at_one_candidate caught in run 023. No drawn mutant lands on the flag
   * - ST-7
     - serious
     - The change adds three clk_core flip-flops (``u_control.stop_seen``,
       ``u_control.stream_stopped`` and ``u_status_sync.send_bundle[265]``)
       and one pclk flip-flop (``u_status_sync.status_bundle[265]``) to a
       database whose chains are stitched by clock group. Left off the
       chains they are not tested, and on a chain of the other clock or away
       from their clock group they make a chain change clock or break the
       order that keeps the hold repair of the shift paths small.
     - Each new flip-flop is stitched into a chain of its own clock, next to
       registers of the same clock group, and the clk_core chains stay within
       5% of each other in length.
     - make sim-scan-shift and make check-scan-order on the ECO database,
       each chain shifted at its new length and the order checked by clock
       group.
     - pass: run 023, scan shift 24 of 24 (clk_core chains of 1,708 to 1,711), scan order by clock group
   * - ST-8
     - minor
     - Raising the lagging band's offset during a stop completes its window,
       and pairs stream again. A flag cleared only by a record start or a
       core reset would read 1 from then on.
     - A slot start that issues a valid pair clears the flag, so it falls at
       the slot start of the first pair after the offset is applied.
     - The ECO bench's lead_offset run (interface case C-15), whose two stops
       end with a write of the lagging band's offset and must read STOPPED at
       0 within the bound. The planted fault stop_kept_by_valid_pair of the
       ECO's sign-off configuration.
     - pass: C-15; the planted fault caught in run 023

One point raised in the first review was not a fault. The 64x64 register file
has a 64-bit write mask, so one sample of a two-sample word can be written
alone.
