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

clk_core runs at up to 1.125 GHz and pclk at up to 100 MHz, the rates at which
the block is timed. The handshakes between the two domains work while pclk runs
faster than 1/16 of clk_core and slower than four times clk_core (see the
specification, Configuration and status transfer), so with clk_core at 1.125
GHz pclk must run above 70.3 MHz. Either clock may stop while the other runs,
provided that it stops and starts again without a short pulse. The core then
streams on with the configuration that it holds, the register file keeps its
values, and the transfers resume when the clock restarts. Neither reset may be
asserted while the other domain's clock is stopped, because the hold that
follows it would then outlast no synchronizer delay.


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
more can stop the stream (see Lead beyond the rule). To sustain the output rate
the source delivers 32 samples of each band in every 128 cycles on average.
When it falls behind, bubble pairs are issued, no output is produced for them,
and nothing else changes. A source that offers a beat in every cycle fills
every slot when it alternates strictly between the bands or sends fixed bursts
of 1 to 31 samples of each band. An irregular interleave at that rate, such as
a random choice of band or bursts of random length within the rule, can leave
some slots as bubbles. A full buffer of one band stops the other band too, and
the lagging window can then complete within the two edges before a slot start,
too late for that slot's window check (see Lead beyond the rule). The pair
starts at the next slot start instead, so such a source loses output rate but
no samples.

A record of L\ :sub:`b` samples per band, read with offsets off\ :sub:`b`
that stay constant, gives P valid pairs and 64 P output samples, with
P = floor((S - 64)/32) + 1 where S is the smaller of L\ :sub:`lower` + off\
:sub:`lower` and L\ :sub:`upper` + off\ :sub:`upper`, and P = 0 when S is
below 64. Samples after the last complete window are dropped at the record
start.

Lead beyond the rule
--------------------

While pair n of a record waits, each buffer holds its band's samples from
32n - 31 on, or from sample 0 while pair 0 waits. When the beat that brings a
band to 127 held samples is accepted, ``s_axis_tready`` stays high until the
next edge, which can still accept one beat of either band, and is low from then
on until the read of a pair frees entries. If one band then holds 127 or 128
samples and the other band still lacks a sample of the window of pair n, no
pair can start and no entry is freed, so the stream stops.

The leading band then holds at least its samples 32n - 31 to 32n + 95, so it
has sent at least 32n + 96 samples. The lagging band lacks sample
32n - off + 63, where off is its offset, so it has sent at most 32n - off + 63.
A stop therefore takes a lead of at least 33 + off samples while pair 1 or a
later pair waits, and 64 + off samples while pair 0 waits (samples 0 to 126
against sample 63 - off). A source whose lead stays within 32 samples does
not stop the stream, and the rule above keeps one sample in hand. A larger lead
stops it only when the lagging band's window is still short as the
leading buffer fills, so the same source can pass or stop depending on its
timing.

Once the stream has stopped, it shows as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Seen at
     - Outcome
   * - s_axis
     - ``s_axis_tready`` stays low, and a beat offered waits with
       ``s_axis_tvalid`` high. The beats already accepted stay in the
       buffers.
   * - m_axis
     - The blocks of the pairs started before the stop leave as usual, 64
       samples for each pair, and ``m_axis_tvalid`` then stays low.
   * - STOPPED
     - Reads 1 within the delay given below, until the stop ends.
   * - PAIR_COUNT
     - Holds the number of valid pairs started.
   * - BUBBLE_COUNT
     - Rises by one at every slot start, which is every 128 advancing
       cycles.
   * - Other STATUS bits, FIT_COUNT, LATENCY, ACTIVE_CONFIG and the fit
       registers
     - Change only as they would during any run of bubble pairs. A fit
       already running completes and is counted, and a pending swap waits for
       its pair. LATENCY_VALID stays 0 if no valid pair has started since the
       core reset.

The stop lasts until a record start, a core reset or an offset change that
completes the lagging window. Because no valid pair can start, a record start
empties both buffers at the first slot start after the core takes it (see
Record start), the samples of the unfinished windows are dropped, and
``s_axis_tready`` returns. A beat left waiting at the port is then accepted as
sample 0 of its band in the new record, because AXI4-Stream does not let the
source withdraw it. A core reset empties the buffers as given under Core reset
alone, and the stream starts again from sample 0 of both bands with the
configuration held in the register file. An offset of the lagging band raised
by at least the number of samples that its window lacks completes the window,
and pair n then starts at the slot start that applies the offset. The offsets
of 0 that ``presetn`` sends to the core cannot end a stop, because a lower
offset moves the window to later samples.

The core keeps a stop flag, which STATUS shows as STOPPED. At a slot start
that issues a bubble pair while one buffer holds 127 or 128 samples and the
buffers are not being emptied for a record start, the core sets the flag if
the slot start before it found the same. A slot start that issues a valid pair
or empties the buffers clears the flag, and so does a core reset. The flag is
one field of the status bundle, so STOPPED changes together with PAIR_COUNT
and BUBBLE_COUNT (see Status timing).

One slot start is not enough to decide. A beat reaches the buffer's free count
one edge after it is accepted and the window check one edge later still. When
the beat that completes the lagging window is accepted one edge after the beat
that brings the leading band to 127 held samples, a slot start two or three
edges after that beat finds a full buffer and a short window, and pair n still
starts at the next slot start. By then all beats accepted up to the first slot
start have reached both checks, and since no beat is accepted through a bubble
slot while a buffer holds 127 or more, a second slot start that finds the same
condition shows a stop.

STOPPED is a level, not a sticky bit. During a stop no beat can enter and no
pair can start, so the stop lasts until software writes RECORD_START or an
offset, or the core is reset. A poll at any time after the delay below finds
the bit at 1 until the stop ends, and nothing has to be cleared afterwards.
The bit stays 0 in the cases below, which do not stop the stream.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Why STOPPED stays 0
   * - The source keeps the rule
     - A slot start with a bubble pair and a full buffer takes a lead of at
       least 33 + off samples.
   * - ``s_axis_tready`` low while a pair is read, or output backpressure
     - A full buffer within the rule holds the window of the waiting pair,
       and the other band holds its own, so the slot start issues a valid
       pair. Backpressure holds the slot counter and decides nothing.
   * - Lead of 33 or more samples that does not stop the stream
     - The lagging window is complete by the next slot start, whose valid
       pair clears the flag.
   * - Record start and the refill of the buffers
     - The slot start that empties the buffers finds no candidate. While the
       new record fills the buffers, the flag rises only for a stop, which
       needs a lead of 64 + off samples while pair 0 waits.

When a stop ends, or ``presetn`` is asserted during one, STOPPED changes as
follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Event
     - STOPPED
   * - Record start
     - 0 from the first status transfer after the slot start that empties
       the buffers. That transfer also shows the record start finished, so
       STOPPED reads 0 once RECORD_PENDING has returned to 0.
   * - Offset change that completes the window
     - 0 from the first status transfer after the slot start of pair n.
   * - Core reset
     - The flag clears with the core domain, but the status registers keep
       their values through the reset, so STOPPED reads 1 until the first
       status transfer after it and 0 from then on. That transfer updates the
       status registers at most 71 clk_core and 3 pclk cycles after
       ``core_rst_n`` rises (93.1 ns), and 72 and 4 cycles (104.0 ns) when a
       first synchronizer flop resolves late.
   * - ``presetn``, which does not end the stop
     - Reads 0 with the other status registers from the reset until the next
       status transfer, which shows 1 again.

The delays of STOPPED are counted from the clk_core edge that accepts the last
beat before the stop, and from the slot start that ends the stop. A slot start
that falls on the edge at which the free count takes the last beat still
misses it, which gives the longest wait for the first slot start that finds
the full buffer. The flag falls at the edge of the slot start that ends the
stop, so the clear has no core part.

The transfer part is longest when the flag changes at the edge at which the
status side loads its bundle. The change then waits for the rest of that
round and travels with the next bundle. Each crossing takes up to one cycle of
the receiving clock to the first edge that samples the new level, one to the
second synchronizer stage and one to the logic behind it, and one cycle more
when the first synchronizer flop resolves late.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - clk_core
     - pclk
   * - Last beat to the buffer's free count
     - 1
     -
   * - Free count to the first slot start that finds the full buffer
     - 128
     -
   * - Second slot start, which sets the flag
     - 128
     -
   * - Change at the edge that loads the bundle, to the request rising
     - 1
     -
   * - Request through its synchronizer, status registers updated with the
       old bundle
     -
     - 3
   * - Acknowledge through its synchronizer, request falls
     - 3
     -
   * - Request low through its synchronizer, acknowledge falls
     -
     - 3
   * - Acknowledge low through its synchronizer, load state
     - 3
     -
   * - Load state to the request rising, with the new bundle loaded
     - 2
     -
   * - Request through its synchronizer, status registers updated with the
       new bundle
     -
     - 3

With ``advance`` high throughout, these steps give the bounds below, at
clk_core 1.125 GHz and pclk 100 MHz. A read whose setup phase begins at or
after the pclk edge that updates the status registers returns the new value.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Delay
     - clk_core
     - pclk
     - Bound
     - Late resolution
   * - Last beat before the stop to STOPPED reading 1
     - 266
     - 9
     - 326.4 ns
     - 358.2 ns (268 and 12 cycles)
   * - End of the stop to STOPPED reading 0
     - 9
     - 9
     - 98.0 ns
     - 129.8 ns (11 and 12 cycles)

Slot starts come only in advancing cycles, so output backpressure adds each
cycle in which ``advance`` is low to the core part. During a stop the blocks
of the pairs started before it still leave through the output FIFO. Once they
have left, the FIFO stays empty and ``advance`` stays high whatever
``m_axis_tready`` does, but a sink that holds those blocks back holds STOPPED
at its old value.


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
Outside a reset of the pclk domain, accesses have no wait states.
``apb_pready`` is a register that is high in every access phase once the pclk
domain is out of reset. ``apb_prdata`` and ``apb_pslverr`` are registered from
the address and data of the setup phase, so they are valid in the access phase.
``apb_paddr[11:2]`` selects a register, and an access with ``apb_paddr[1:0]``
not zero is treated as unmapped.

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
   * -
     -
     - 4
     - STOPPED
     - RO
     - 0
     - the stream is stopped by a lead beyond the rule (see Lead beyond the
       rule)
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
upper to the lower band reads as about 1.6468 x 2\ :sup:`22` in ga. Every
accumulation period that ends is counted once in FIT_COUNT, also when a
restart keeps its taps from use (see Where requests meet).

Configuration timing
--------------------

A write updates its register at the end of the access, and a read that follows
returns the new value. The value reaches the core with the next configuration
transfer that starts after the write. A handshake round takes about 8 pclk and
8 clk_core cycles, and a write can just miss the load of a round, so the value
arrives within about 150 ns. The core stages it at the next staging point,
eight advancing cycles before a slot start, and applies it at that slot start,
at most 136 advancing cycles after it arrives. ACTIVE_CONFIG shows it after the
next status transfer. The handshake times are estimates from its structure,
and only their order is guaranteed.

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
Every field travels in the same bundle, so while both domains run a change of
any field at a clk_core edge reaches the status registers within 9 clk_core
and 9 pclk cycles (98.0 ns at the rated clocks), or 11 clk_core and 12 pclk
cycles (129.8 ns) when a first synchronizer flop resolves late, and a value
read is at most that old. The steps are those of the transfer part under Lead
beyond the rule.

RECORD_PENDING is the exception. It is set in the pclk domain by the write of
RECORD_START, so a read after the write returns 1. It is cleared by a status
transfer that shows the record start finished, or by ``presetn`` (see Register
reset alone).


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


Resets
======

Each reset pin passes through a two-flop synchronizer and then through
registers of its own clock, two for ``core_rst_n`` and one for ``presetn``.
The core domain's registers take their reset values at the fifth rising edge
of ``clk_core`` after the pin falls and work again from the fifth edge after it
rises. The pclk domain's registers do the same at the fourth edge of ``pclk``. The first of these edges is the first that samples the
new pin level, or one edge later when the first synchronizer flop resolves
late. Each reset must be held low for at least two cycles of its own clock
with that clock running. Until the first core reset has reached the registers, the
core domain's outputs hold their power-up state, so ``s_axis_tready`` can read
high. As AXI4-Stream requires, the source must hold ``s_axis_tvalid`` low while
``core_rst_n`` is low, the power-up reset included. A reset clears its own domain only, and no port
accepts a transfer while the logic behind it is in reset.

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Seen at
     - Outcome
   * - s_axis
     - ``s_axis_tready`` is low from the fifth edge after ``core_rst_n``
       falls. After the reset it stays low until the core has taken a
       configuration transfer and applied it at a slot start, within about
       300 ns (one or two handshake rounds and at most 136 advancing
       cycles from arrival to the slot start, an estimate). Beats accepted
       in the cycles before the domain entered reset are lost with the
       buffers. A beat offered in the first cycle
       after ``core_rst_n`` ends waits with ``s_axis_tvalid`` high for
       ``s_axis_tready`` and is then taken as sample 0 of its band in a new
       record.
   * - m_axis
     - ``m_axis_tvalid`` is low from the fifth edge after ``core_rst_n``
       falls, and the FIFO and every block in the pipeline are discarded,
       including a beat that was waiting for ``m_axis_tready``. The beats
       taken before the reset are a prefix of the record's output, and the
       last block can end without ``m_axis_tlast``. The new record's blocks
       follow with the same latency.
   * - APB and RW registers
     - Accesses complete normally during and after the reset, and the RW
       registers keep their values. The core receives them again without
       software action.
   * - Status registers
     - They keep the values from before the reset until the first status
       transfer after it, which starts at least 64 clk_core cycles after the
       domain leaves reset. That transfer shows STATUS, FIT_COUNT, LATENCY,
       PAIR_COUNT, BUBBLE_COUNT and the fit registers at 0, and ACTIVE_CONFIG
       at 0 until the core has applied its first configuration.
       LATENCY_VALID returns to 1 after the first kept sample of the new
       record.
   * - Record start
     - A record start in progress is finished by the reset. If the pclk side
       still requests it, the core repeats it on its empty buffers after the
       reset, which delays ``s_axis_tready`` by one or two slots, and
       RECORD_PENDING reads 0 once the status shows it finished.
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
     - ``apb_pready`` is low from the fourth pclk edge after ``presetn``
       falls until the fourth edge after it rises, so no access completes
       while the register file is in reset. An access whose setup phase is
       sampled at the first pclk edge after ``presetn`` rises completes after
       three wait states (four when the first synchronizer flop resolves late), and
       a write in it takes effect like any other.
   * - RW registers and the core
     - The register file returns to its reset values. The first configuration
       transfer after the reset starts at least 16 pclk cycles after the
       domain leaves reset and carries the register file as it is then, so
       writes completed before it are the only values the core sees. A
       register not rewritten by then takes its reset value in the core at the
       slot start after the next staging point (see Configuration timing),
       and a changed offset, K or FIT_ENABLE restarts accumulation. A value equal to the one the core applies changes
       nothing.
   * - Status registers
     - They read 0 (ID excepted) from the reset until the next status
       transfer, which refills them from the core within about 100 ns.
   * - Record start
     - RECORD_PENDING reads 0 from the reset on. A record start that had not
       reached the core is dropped. One that the core had already taken is
       still finished, and ``s_axis_tready`` stays low until it is, although
       RECORD_PENDING no longer shows it. A new RECORD_START written in that
       time waits in the register file until the status shows the earlier one
       finished.

When both resets are asserted together, each domain behaves as above, and the
core waits for the configuration that the pclk side sends after its own
16-cycle hold.


Where requests meet
===================

The tables below give the outcome wherever two requests can meet on one
register, memory, port or handshake, or say that their order is free. The
bench runs are those of the top-level testbench, named as in the case folders
(``tests/cases``, and ``tests/bench/cases`` for the runs of the project's bench),
and the handshake unit bench (``tests/units``), which resets
either side of both handshakes 200 times in mid-transfer for each of its four
seeds. Besides the twelve runs of the sign-off bench, the testbench has one run
for each case that those leave open, named in the rows below and run on the RTL
by ``make bench-interface``. Where the order is free, such a run accepts the
model's output for every outcome that the pair counts it reads allow, and for no
other. Every case in the tables has a bench run.

Configuration and the pairs
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Requests
     - Outcome
     - Bench run
   * - Write of an offset, ACCUM_LENGTH or FIT_ENABLE, and the pairs in the
       pipeline
     - The core stages the new value eight advancing cycles before a slot
       start and applies it to the pair of that slot. A pair never sees two
       configurations, and both its windows are read with the offsets
       staged for it. Which pair is the first to use the value is free within
       the bounds of Configuration timing.
     - offset_stream (OFFSET_UPPER written while the source runs at full
       rate), offset_change, record, offset31, sink_half (each write falls
       while the source is idle)
   * - Offset change inside an accumulation period
     - Restart at the pair where the value applies. The sums of the earlier
       pairs are dropped, and the next period counts K valid pairs from that
       pair.
     - offset_change (OFFSET_UPPER from 0 to 1 after 9 of 16 pairs, fits at
       pairs 23 and 39)
   * - ACCUM_LENGTH or FIT_ENABLE change inside an accumulation period
     - The same restart. While FIT_ENABLE is 0 no period is accumulated and
       the taps in use stay. The fit of a period that ended before the change
       still runs and is counted.
     - length_change (K from 16 to 20 after 8 pairs, no fit at pair 15,
       fits at pairs 27 and 47), fit_pause (FIT_ENABLE low from pair 45 to
       72 with K = 24 and taps in use, FIT_COUNT held, then the restart,
       and after a core reset FIT_ENABLE low at pair 38 while the swap of
       the fit of pair 23 waits, so TAPS_VALID stays 0)
   * - A transfer that carries the values the core already applies
     - Nothing changes, and no restart.
     - apb_reset (the defaults after ``presetn`` equal the applied offsets, K
       and FIT_ENABLE, and the fit at pair 15 still comes)
   * - Writes to two registers in quick succession
     - They can reach the core in different transfers and apply to different
       pairs. The order is free.
     - offset_pair (both offsets written back to back while pairs stream,
       any split of the two values over the observed pairs)
   * - Write committed in the pclk cycle in which a configuration transfer
       loads its bundle
     - The transfer carries the old or the new value of the register, never a
       mix of bits, and the next transfer carries the new one.
     - handshake unit bench (the bundle's source changes in every pclk cycle,
       and no bundle is torn or out of order)
   * - Value written and overwritten within one handshake round
     - The first value may never reach the core. The core never takes an
       older value after a newer one.
     - handshake unit bench
   * - Threshold write and the fit of a period that ends at valid pair e
     - The fit uses the thresholds in effect at some moment between the slot
       starts of pairs e and e + 17. Which moment is free.
     - threshold_edge (POWER_THRESHOLD raised across the acceptance level
       after the slot start of pair 32 and lowered after that of pair 64,
       either outcome of the fits of pairs 31 and 63)
   * - Write to ID, STATUS, LATENCY or an unmapped address, or a value out of
       range
     - ``apb_pslverr`` is high and no register changes.
     - apb_reset (writes to ID, STATUS, LATENCY and 0x01C, and K of 15 and
       257, after ``presetn``), offset_range (32, 0x80000009 and 0x105 to the
       offsets while pairs stream, with read-back and ACTIVE_CONFIG)
   * - APB read and a status transfer in the same cycle
     - The read returns the register from before the transfer. Every status
       register comes from one bundle, so no read returns a mix of bits. Two
       reads can fall on either side of a transfer.
     - handshake unit bench (no status bundle torn)

Record start
------------

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Requests
     - Outcome
     - Bench run
   * - RECORD_START and beats on s_axis
     - ``s_axis_tready`` is low from when the core takes the request until
       both buffers are emptied. Pairs that the buffered samples still
       complete are issued and output as usual (see Record start).
     - record, offset31 (each fails when ``s_axis_tready`` stays high through
       the record start)
   * - RECORD_START written while RECORD_PENDING is 1
     - It joins the record start in progress, and the buffers are emptied
       once.
     - record_twice (two writes right after the last beat of a record,
       RECORD_PENDING read as 1 after each)
   * - Offset, ACCUM_LENGTH or FIT_ENABLE written while RECORD_PENDING is 1
     - The value is applied at a slot start like any other. Applied at the
       slot start that empties the buffers, it and the record start cause
       one restart. Whether the pairs still formed from buffered samples use
       it is free.
     - record_offset (OFFSET_LOWER written right after RECORD_START, any
       slot start from the pair count read before the write to the emptying
       one)
   * - Record start and a running fit or a pending swap
     - As for any restart, below.
     - restart_fit (a record start at e + 17 while the snapshot of pair
       e + 16 waits), bubble_record (a record start at a bubble slot while
       the snapshot of pair 31 waits)

Fit and taps
------------

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Requests
     - Outcome
     - Bench run
   * - Accepted fit and the block-pair boundary
     - The taps of a period that ends at valid pair e are used from valid
       pair e + 17. The bank changes between two pairs, never inside one.
       TAPS_VALID is 1 from the first swap after core reset.
     - workload, fit_swap, offset_change, cross_zero (two swaps)
   * - Period end while the previous swap is still pending (K = 16)
     - The new snapshot waits until the pending swap is made, and its taps
       are still used from its own pair e + 17.
     - workload, fit_swap, cross_zero (K = 16, periods ending at pairs 15 and
       31)
   * - Period end while the fit still reads the previous snapshot
     - Cannot occur. The fit has read its snapshot long before the shortest
       period (2,048 cycles) ends.
     - workload, cross_zero (fits of back-to-back periods)
   * - Rejected fit and the taps in use
     - The active bank stays, FIT_REJECTED is set and the rejected count
       rises.
     - fit_swap (constant input), cross_zero (silent lower band)
   * - Tap write by the fit and tap read by the correction on the tap table
     - The fit writes only the idle bank and the correction reads only the
       active bank, so a read and a write of one address never meet. Writes
       go on while the datapath is stalled, and the swap is made only in an
       advancing cycle at a pair boundary.
     - workload, cross_zero (the fit fills the bank that the correction has
       just left), backpressure (taps written while its slow sink stalls the
       datapath, never put into use there)
   * - Restart and the fit of a period that ended at valid pair e < p, where
       p is the first valid pair issued at or after the slot start that
       applies the restart
     - The fit is counted once in FIT_COUNT, as accepted or rejected by its
       own thresholds, and an accepted one sets the four fit registers and
       clears FIT_REJECTED, whether or not its taps are ever used. A snapshot
       that waits behind the cancelled swap is fitted from the slot start that
       applies the restart, also when no valid pair follows. For
       p <= e + 17 the swap is cancelled and the taps in use stay. For
       p > e + 20 the taps are in use from e + 17 as usual. For p between
       e + 18 and e + 20 whether the swap is made is free. A period that the
       restart cuts short gives no fit and no count.
     - restart_fit (K = 16, restarts at e + 1 to e + 7 while the fit runs, at
       e + 17, at e + 19 with either outcome and at e + 21), bubble_record,
       bubble_offset, bubble_length and bubble_enable (K = 16, valid pairs 0
       to 31 and then only bubbles, the snapshot of pair 31 waiting behind
       the swap of pair 15's fit; a record start, OFFSET_LOWER written 9, K
       written 20, or FIT_ENABLE written 0 and then 1, and FIT_COUNT must read
       2 with the fit of pair 31 within 481 clk_core and 19 pclk cycles of the
       pclk edge that completes the first write, 617.6 ns at the rated clocks)
   * - Swap at pair e + 17 and a stall
     - The swap waits for the advancing cycle in which pair e + 17 reaches the
       correction, so no pair sees two banks.
     - swap_stall (the backpressure sink for 50 valid pairs with K = 16,
       swaps at pairs 32 and 48, eight source and sink seeds). Before the
       swap at pair 32 the sink takes 28 beats of block 30 and holds, which
       stops the datapath in the slot in which pair 32 reaches the
       correction, and PAIR_COUNT read twice in the hold shows the stop. The
       swap at pair 48 gets no such hold, because no valid pair follows its
       slot to show a datapath that did not stop. No stall can fall in the
       swap cycle itself, because ``advance`` falls only while a block enters
       the output FIFO, at slot positions 3 to 68, and the swap is made at
       position 76.

Streams and stalls
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Requests
     - Outcome
     - Bench run
   * - Beat and an overlap buffer with fewer than two free entries besides
       the beat in flight
     - ``s_axis_tready`` is low and the beat waits. No beat is lost or
       overwrites a sample still needed.
     - offset31, workload (a source faster than the pipeline keeps the
       buffers full)
   * - Window read and the write of its newest samples
     - A sample whose word is not yet in the memory is read from the write
       registers, so the pair sees the same data either way.
     - every run, workload included
   * - Beat and output backpressure
     - ``s_axis_tready`` is low in every cycle in which the datapath does not
       advance.
     - backpressure
   * - ``m_axis_tready`` low while a block is assembled or leaves the inverse
       FFT
     - The FIFO takes the samples, and ``advance`` stops every register and
       memory port of the datapath, the overlap and assembly buffers
       included, before the FIFO overflows. Nothing is lost or repeated, and
       the latency in advancing cycles is unchanged.
     - backpressure (the only run that stalls, also in mid-block),
       sink_half (a sink at exactly half rate never stalls)
   * - FIFO write and ``m_axis_tready`` in the same cycle
     - Both take place, and a beat leaves the FIFO in the cycle that the sink
       takes the previous one.
     - sink_half, backpressure, core_reset, clipped, cross_zero
   * - Assembly write of one pair and read of the previous pair
     - They always use different buffers, which alternate at every pair.
     - workload (valid pairs back to back)
   * - Lead of one band over the other
     - Allowed up to 31 samples. Beyond that the stream can stop until a
       record start, a core reset or an offset change that completes the
       window, and STOPPED reports the stop, as given under Lead beyond the
       rule.
     - offset31 (31-sample bursts), lead_beyond (the upper band 35 samples
       ahead with the lower offset at 2 while pair 6 waits, ended by a record
       start, then the lower band 33 ahead while the record's pair 5 waits,
       ended by a core reset; at each stop the waiting beat is offered for
       1,000 pclk cycles, ``s_axis_tready`` must fall at the second edge after
       the last beat, and the ports, PAIR_COUNT, the rise of BUBBLE_COUNT,
       STATUS, FIT_COUNT, LATENCY, ACTIVE_CONFIG and the fit registers are
       checked, and each following record is compared with the model). The
       project's bench (``tests/bench``) also reads STOPPED: lead_beyond checks 1 at
       each stop and 0 after each end, each within the delay given under Lead
       beyond the rule; lead_no_stop leads by 34 to 36 samples without a stop,
       twice with a slot start that finds a full buffer beside a short window,
       and checks 0 throughout; lead_offset ends two stops by offset writes;
       lead_apb_reset asserts ``presetn`` during a stop and checks 0 until the
       next status transfer and 1 after it; every other case checks 0.

Resets and handshakes
---------------------

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Requests
     - Outcome
     - Bench run
   * - APB access and ``presetn``
     - ``apb_pready`` is low while the pclk domain is in reset, so no access
       completes during it. An access in the first cycle after the reset
       completes normally.
     - apb_reset
   * - s_axis beat and ``core_rst_n``
     - ``s_axis_tready`` is low while the core domain is in reset. A beat in
       the first cycle after the reset waits and becomes sample 0.
     - core_reset
   * - Beat held on m_axis and ``core_rst_n``
     - ``m_axis_tvalid`` falls and the beat is dropped.
     - core_reset (reset while blocks are in flight, with a random sink)
   * - Either reset during a configuration or status transfer
     - No transfer happens because of the reset. A bundle is taken only on a
       rising request seen after the receiver left reset, and no bundle is
       taken within a receiver period of its last change. Transfers resume on
       their own.
     - handshake unit bench, core_reset, apb_reset
   * - Both resets together
     - Each domain behaves as for its own reset. The core waits for the
       configuration that follows the pclk side's hold.
     - every run (both resets are low from the start, ``presetn`` released
       first), handshake unit bench
   * - ``presetn`` and the configuration in the core
     - The core streams on. The defaults reach it like a write.
     - apb_reset
   * - ``presetn`` while RECORD_PENDING is 1
     - See Register reset alone.
     - record_apb_reset (once before the core takes a record start, which is
       dropped, and once after it, while the record start still runs)
   * - ``core_rst_n`` while RECORD_PENDING is 1
     - See Core reset alone.
     - record_core_reset (the new record starts from sample 0 and
       RECORD_PENDING returns to 0)
