====================
Sorong-BST interface
====================

``sorong_bst`` takes the two bands of one channel on an AXI4-Stream input,
returns the stitched stream on an AXI4-Stream output, and is set up and
observed over APB. The stream ports and the datapath run on ``clk_core``, the
register file on ``pclk``, and the two clocks are asynchronous. The arithmetic
and the sequencing behind these ports are given in the Sorong-BST
specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - clk_core
     - 1
     - in
     -
     - core clock, 889 ps in func
   * - core_rst_n
     - 1
     - in
     - async
     - core reset, active low, synchronized inside
   * - s_axis_tdata
     - 32
     - in
     - clk_core
     - I in bits 11:0, Q in bits 27:16, 12-bit two's complement, other bits
       ignored
   * - s_axis_tdest
     - 1
     - in
     - clk_core
     - 0 lower band, 1 upper band
   * - s_axis_tvalid
     - 1
     - in
     - clk_core
     - beat offered
   * - s_axis_tready
     - 1
     - out
     - clk_core
     - beat accepted, registered
   * - m_axis_tdata
     - 32
     - out
     - clk_core
     - I in bits 15:0, Q in bits 31:16, 16-bit two's complement
   * - m_axis_tlast
     - 1
     - out
     - clk_core
     - last sample of a 64-sample output block
   * - m_axis_tvalid
     - 1
     - out
     - clk_core
     - beat offered
   * - m_axis_tready
     - 1
     - in
     - clk_core
     - beat taken, drives the output FIFO read without a register
   * - pclk
     - 1
     - in
     -
     - register clock, 100 MHz
   * - presetn
     - 1
     - in
     - async
     - register reset, active low, synchronized inside
   * - apb_paddr
     - 12
     - in
     - pclk
     - byte address
   * - apb_psel, apb_penable, apb_pwrite
     - 1 each
     - in
     - pclk
     - APB control
   * - apb_pwdata
     - 32
     - in
     - pclk
     - write data
   * - apb_prdata
     - 32
     - out
     - pclk
     - read data, registered
   * - apb_pready
     - 1
     - out
     - pclk
     - end of access, registered
   * - apb_pslverr
     - 1
     - out
     - pclk
     - error, valid with apb_pready
   * - scan_en
     - 1
     - in
     -
     - 1 in shift mode
   * - scan_in
     - 8
     - in
     -
     - scan chain inputs
   * - scan_out
     - 8
     - out
     -
     - scan chain outputs, tied low in the RTL and stitched after synthesis

Every input except ``m_axis_tready`` is registered next to its pin, and every
output comes from a register. ``m_axis_tvalid``, ``m_axis_tdata`` and
``m_axis_tlast`` come from the output registers of the FIFO.


Stream input
============

A beat transfers one complex sample when ``s_axis_tvalid`` and
``s_axis_tready`` are both high at a rising edge of clk_core. The k-th beat of a
record with ``s_axis_tdest`` = b is sample k of band b. There is no
``s_axis_tlast``, and records are separated by a record start (see Record
start). The source keeps a beat and its ``tdest`` stable while ``tvalid`` is
high and the beat has not been accepted, as AXI4-Stream requires.

``s_axis_tready`` is high in a cycle only when all of these hold:

* the core domain is out of reset and has received its configuration since
  the reset,
* no record start is in progress,
* the datapath advances in that cycle (output backpressure stops the input
  too),
* each overlap buffer has at least two free entries besides the beat already
  in flight.

It never depends on ``s_axis_tvalid``, ``s_axis_tdest`` or the data offered,
so a full buffer of one band stops the other band too.

The source must keep the numbers of samples sent on the two bands within 31 of
each other at every moment. Within that rule any interleave is allowed, from
strict alternation to bursts of 31 samples of one band. A source that leads by
more can stop the stream permanently. To sustain the output rate the source
delivers 32 samples of each band in every 128 cycles on average. When it falls
behind, bubble pairs are issued, no output is produced for them, and nothing
else changes.

A record of L\ :sub:`b` samples per band, read with offsets off\ :sub:`b`
that stay constant, gives P valid pairs and 64 P output samples, with
P = floor((S - 64)/32) + 1 where S is the smaller of L\ :sub:`lower` + off\
:sub:`lower` and L\ :sub:`upper` + off\ :sub:`upper`, and P = 0 when S is
below 64. Samples after the last complete window are dropped at the record
start.


Stream output
=============

Each valid pair gives one block of 64 samples, in pair order, and
``m_axis_tlast`` is high on the 64th. A beat transfers when ``m_axis_tvalid``
and ``m_axis_tready`` are both high at a rising edge of clk_core. Once
``m_axis_tvalid`` is high it stays high with the same data until the beat is
taken, except when the core domain is reset.

``m_axis_tready`` may change in any cycle. The sink must take 64 beats in
every 128 cycles on average, in any pattern that the 36-entry FIFO can absorb,
such as one beat in every two cycles. A slower sink fills the FIFO, and
``advance`` then stops the whole datapath until there is room again. No sample
is lost or repeated, throughput falls to the sink's rate, and the latency in
advancing cycles is unchanged. The output samples depend only on the input
samples, the configuration applied at each pair and the fits, never on
bubbles, stalls or their timing.


APB
===

The APB port is an APB3 slave without byte strobes, so every write is 32 bits.
Accesses have no wait states. ``apb_pready`` is a register that is high in
every access phase once the pclk domain is out of reset. ``apb_prdata`` and
``apb_pslverr`` are registered from the address and data of the setup phase,
so they are valid in the access phase. ``apb_paddr[11:2]`` selects a register,
and an access with ``apb_paddr[1:0]`` not zero is treated as unmapped.

A write that is not allowed leaves every register unchanged and completes with
``apb_pslverr`` high. That is a write to an unmapped address or to a read-only
register, a value above 31 for either offset, or a value outside 16 to 256 for
ACCUM_LENGTH, where the whole 32-bit word is taken as the value. Bits outside
the fields of CONTROL are ignored. Reads never report an error, and an unmapped
address reads 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 20 9 20 7 10 26

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - 31:0
     - ID
     - RO
     - 0x53425354
     - block identifier
   * - 0x004
     - CONTROL
     - 0
     - FIT_ENABLE
     - RW
     - 1
     - accumulate and fit
   * -
     -
     - 1
     - RECORD_START
     - W
     - 0
     - 1 requests a record start, reads 0
   * - 0x008
     - OFFSET_LOWER
     - 4:0
     - OFFSET
     - RW
     - 0
     - read offset of the lower band in samples
   * - 0x00C
     - OFFSET_UPPER
     - 4:0
     - OFFSET
     - RW
     - 0
     - read offset of the upper band in samples
   * - 0x010
     - ACCUM_LENGTH
     - 8:0
     - K
     - RW
     - 16
     - valid pairs per accumulation period, 16 to 256
   * - 0x014
     - POWER_THRESHOLD
     - 31:0
     - THRESHOLD
     - RW
     - 0
     - a fit needs P\ :sub:`j` >> 9 above this for every j
   * - 0x018
     - CROSS_THRESHOLD
     - 31:0
     - THRESHOLD
     - RW
     - 0
     - a fit needs M\ :sub:`j` >> 9 above this for every j
   * - 0x020
     - STATUS
     - 0
     - TAPS_VALID
     - RO
     - 0
     - the correction uses taps from an accepted fit
   * -
     -
     - 1
     - FIT_REJECTED
     - RO
     - 0
     - the last completed fit was rejected
   * -
     -
     - 2
     - RECORD_PENDING
     - RO
     - 0
     - a record start has been written and is not finished
   * -
     -
     - 3
     - LATENCY_VALID
     - RO
     - 0
     - LATENCY holds the measured constant
   * - 0x024
     - FIT_COUNT
     - 15:0
     - ACCEPTED
     - RO
     - 0
     - accepted fits since core reset, modulo 2\ :sup:`16`
   * -
     -
     - 31:16
     - REJECTED
     - RO
     - 0
     - rejected fits since core reset, modulo 2\ :sup:`16`
   * - 0x028
     - LATENCY
     - 15:0
     - CYCLES
     - RO
     - 0
     - latency in advancing cycles
   * - 0x02C
     - PAIR_COUNT
     - 31:0
     - COUNT
     - RO
     - 0
     - valid pairs since core reset, modulo 2\ :sup:`32`
   * - 0x030
     - BUBBLE_COUNT
     - 31:0
     - COUNT
     - RO
     - 0
     - bubble pairs since core reset, modulo 2\ :sup:`32`
   * - 0x034
     - ACTIVE_CONFIG
     - 4:0
     - OFFSET_LOWER
     - RO
     - 0
     - lower offset applied by the core
   * -
     -
     - 12:8
     - OFFSET_UPPER
     - RO
     - 0
     - upper offset applied by the core
   * -
     -
     - 24:16
     - K
     - RO
     - 0
     - K applied by the core
   * -
     -
     - 28
     - FIT_ENABLE
     - RO
     - 0
     - FIT_ENABLE applied by the core
   * - 0x040
     - FIT_PHASE_INTERCEPT
     - 31:0
     - ALPHA
     - RO
     - 0
     - alpha of the last accepted fit
   * - 0x044
     - FIT_PHASE_SLOPE
     - 31:0
     - BETA
     - RO
     - 0
     - beta of the last accepted fit
   * - 0x048
     - FIT_GAIN_INTERCEPT
     - 31:0
     - GA
     - RO
     - 0
     - ga of the last accepted fit
   * - 0x04C
     - FIT_GAIN_SLOPE
     - 31:0
     - GB
     - RO
     - 0
     - gb of the last accepted fit

Unlisted bits read 0. RW registers read back the value written, and
ACTIVE_CONFIG shows what the core applies. The four fit registers hold signed
32-bit values. alpha is the tap phase at upper centered bin 0 and beta the
phase step per bin, both with 2\ :sup:`28` to a turn. ga is the gain quotient
at bin 0 times 2\ :sup:`8` and gb its step per bin, and a gain of 1.0 from the
upper to the lower band reads as about 1.6468 x 2\ :sup:`22` in ga. A fit
abandoned by a restart is counted in neither field of FIT_COUNT.

Configuration timing
--------------------

A write updates its register at the end of the access, and a read that follows
returns the new value. The value reaches the core with the next configuration
transfer that starts after the write. A handshake round takes about 8 pclk and
8 clk_core cycles, so the value arrives within about 100 ns. The core applies
it at the next slot start, at most 128 advancing cycles later, and
ACTIVE_CONFIG shows it after the next status transfer. These times are
estimates from the handshake structure, and only their order is guaranteed.

A pair that started before the write completed uses the old value, and a pair
that starts after ACTIVE_CONFIG shows the new value uses the new one. For a
pair in between the order is free. A pair never sees two configurations. A
value written and overwritten within one handshake round may never reach the
core. Writes to different registers can reach the core in different transfers
and apply to different pairs, so settings that must change together are
written while no pair can start, for example while the source is idle with no
complete window buffered, and confirmed in ACTIVE_CONFIG. Writing the value
that the core already applies changes nothing.

The thresholds are not shown in ACTIVE_CONFIG. The fit of a period that ends
at valid pair e uses the thresholds in effect at some moment between the slot
start of pair e and the slot start of pair e + 17, and which moment is free. A
threshold applied before the slot start of pair e is therefore used, and one
applied after the slot start of pair e + 17 is not.

Status timing
-------------

The core publishes its status without pause, and each transfer updates all
status registers together. One read returns values from one transfer, but two
reads can fall on either side of a transfer, so FIT_PHASE_INTERCEPT and
FIT_PHASE_SLOPE, for example, can come from different fits. FIT_COUNT read
before and after a group of reads shows whether a fit was accepted in between.
While both domains run, a status value is at most about 200 ns old (two
handshake rounds, an estimate).

RECORD_PENDING is the exception. It is set in the pclk domain by the write of
RECORD_START, so a read after the write returns 1, and it is cleared only by a
status transfer that shows the record start finished.


Record start
============

Software writes RECORD_START after the last beat of a record has been
accepted, and the source offers no beat until RECORD_PENDING reads 0. Beats
offered earlier could still be accepted into the old record. When the core
takes the request, ``s_axis_tready`` goes low. Pairs that the buffered samples
still complete are issued and their blocks are output as usual. At the first
slot start at which no valid pair can start, both buffers are emptied, the
record's sample numbers restart at 0, accumulation restarts and
``s_axis_tready`` can rise again. Taps, configuration, PAIR_COUNT and the tap
timing count are kept. The first pair of the new record reads zeros for the
samples before index 0.

A RECORD_START written while RECORD_PENDING is 1 joins the request in
progress. A record start and a configuration change applied at the same slot
start cause one restart.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - APB write and the pairs that use the setting
     - Applied at a slot start, for whole pairs (see Configuration timing).
   * - Accepted fit and the block-pair boundary
     - Taps are used from valid pair e + 17, where e is the last pair of the
       period. The bank changes between two pairs, never inside one.
       TAPS_VALID is 1 from the first such swap after core reset.
   * - Restart (offset, K, FIT_ENABLE or record start) and a fit
     - A swap still pending is cancelled and a running fit is abandoned. A
       fit that finished before the restart is counted in FIT_COUNT even when
       its swap is cancelled. Whether a fit near the restart finishes before
       it or is abandoned is free.
   * - Threshold write and a fit
     - See Configuration timing.
   * - Beat and a full overlap buffer
     - ``s_axis_tready`` is low while either buffer has fewer than two free
       entries besides the beat in flight. The beat waits. No beat is lost or
       overwrites a sample still needed.
   * - Beat and output backpressure
     - ``s_axis_tready`` is low in every cycle in which the datapath does not
       advance.
   * - Lead of one band over the other
     - Allowed up to 31 samples. Beyond that the stream can stop for good.
   * - ``m_axis_tready`` low and a block leaving the inverse FFT
     - The FIFO takes the samples and ``advance`` stops the datapath before it
       overflows. Nothing is lost.
   * - RECORD_START and beats
     - See Record start.
   * - APB write and a configuration transfer starting in the same cycle
     - The transfer carries either value, and the next transfer carries the
       new one.
   * - APB read and a status transfer
     - The register returns the value before or after the transfer, never a
       mix.
   * - APB access and ``presetn``
     - ``apb_pready`` stays low while the pclk domain is in reset, so no
       access completes during it.
   * - s_axis beat and ``core_rst_n``
     - ``s_axis_tready`` is low while the core domain is in reset.


Resets
======

Each reset pin passes through a two-flop synchronizer, so the domain enters
and leaves reset two to three cycles of its own clock after the pin changes.
Each reset must be held low for at least two cycles of its own clock with that
clock running. A reset clears its own domain only, and no port accepts a
transfer while the logic behind it is in reset.

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Seen at
     - Outcome
   * - s_axis
     - ``s_axis_tready`` goes low when the domain enters reset and stays low
       until the core has left reset and received a configuration transfer,
       about 100 ns later. Beats accepted in the cycles before the domain
       entered reset are lost with the buffers. A beat offered in the first
       cycle after ``core_rst_n`` ends waits with ``s_axis_tvalid`` high for
       ``s_axis_tready`` and is then taken as sample 0 of its band in a new
       record.
   * - m_axis
     - ``m_axis_tvalid`` goes low when the domain enters reset, and the FIFO
       and every block in the pipeline are discarded. The beats taken before
       the reset are a prefix of the record's output, and the last block can
       end without ``m_axis_tlast``. The new record's blocks follow with the
       same latency.
   * - APB and RW registers
     - Accesses complete normally during and after the reset, and the RW
       registers keep their values. The core receives them again without
       software action.
   * - Status registers
     - They keep the values from before the reset until the first status
       transfer after it, which starts at least 64 clk_core cycles after the
       domain leaves reset. That transfer shows STATUS, FIT_COUNT, LATENCY,
       PAIR_COUNT, BUBBLE_COUNT and the fit registers at 0, and ACTIVE_CONFIG
       at 0 until the core has applied its first configuration. A record start
       in progress is finished by the reset, and RECORD_PENDING reads 0 once
       that transfer has arrived. LATENCY_VALID returns to 1 after the first
       kept sample of the new record.
   * - Taps and fits
     - The correction returns to unity taps, and sums, snapshot, a running fit
       and a pending swap are cleared. Valid pairs are counted from 0 again.

Register reset alone
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Seen at
     - Outcome
   * - s_axis and m_axis
     - Undisturbed. The core streams on with the configuration it holds.
   * - APB
     - ``apb_pready`` is low from when the domain enters reset until it
       leaves. An access started in the first pclk cycle after ``presetn``
       ends is held until the register file has left reset and then completes
       normally after at most two wait states. A write in it takes effect like
       any other.
   * - RW registers and the core
     - The register file returns to its reset values. The first configuration
       transfer after the reset starts at least 16 pclk cycles after the
       domain leaves reset and carries the register file as it is then, so
       writes completed before it are the only values the core sees. A
       register not rewritten by then takes its reset value in the core at the
       next slot start, and a changed offset, K or FIT_ENABLE restarts
       accumulation. A record start that had not reached the core is dropped.
   * - Status registers
     - They read 0 (ID excepted) from the reset until the next status
       transfer, which refills them from the core within about 100 ns. A
       record start that the core had already taken shows in RECORD_PENDING
       from then on until it finishes.

When both resets are asserted together, each domain behaves as above, and the
core waits for the configuration that the pclk side sends after its own
16-cycle hold.
