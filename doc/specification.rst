========================
Sorong-BST specification
========================

Sorong-BST stitches the two overlapping bands of one oscilloscope channel into
one wideband stream. Each band arrives as 12-bit complex samples at rate Fs.
Windows of 64 samples of each band are transformed at 50% overlap, the upper
band is aligned to the lower band bin by bin, both bands are placed into one
128-bin spectrum, and a 128-point inverse FFT returns to the time domain at
rate 2Fs. The first and last quarters of every inverse block are discarded, so
each pair of windows gives the 64 middle output samples. The block measures the
alignment itself from the eight crossover bins that both bands see.

The filtering is overlap-save with one complex tap per bin, which is a DFT
filter bank with a trivial prototype filter ("Delayed single-tap
frequency-domain chromatic-dispersion compensation", IEEE Photonics Technology
Letters, Section III). As in Section IV of that letter, a delay is split into a
coarse part and a residual phase ramp across the bins. Here the coarse part is
the read offset of a band's overlap buffer and the ramp is carried by the taps.

The chip has four instances, one per channel, working on records in
acquisition memory. The block is hardened flat on ASAP7 as the level
``sorong_bst``, runs at 1.125 GHz and sustains one 64-sample output block per
128 cycles (0.5 complex samples per cycle). Ports, registers and the outcome of
requests that meet are given in the Sorong-BST interface document.


Parameters
==========

The forward FFT length N is 64 or 128, chosen after the first synthesis to come
nearest 50,000 cells. N = 32 is excluded because its overlap holds only four
bins. Every memory, counter and address follows from N, and every figure in
this document is for N = 64.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Parameter
     - N = 64
     - Rule
   * - Inverse FFT length
     - 128
     - 2N
   * - Hop per band
     - 32 samples
     - N/2
   * - Block-pair period
     - 128 cycles
     - 2N
   * - Band spacing
     - 56 bins (7Fs/8)
     - 7N/8 bins, fixed by the front end
   * - Overlap of the bands
     - 8 bins
     - N/8
   * - Crossover bins
     - 8
     - every (N/64)th overlap bin
   * - Zero bins at each end of the combined spectrum
     - 4
     - N/16
   * - Kept inverse outputs
     - 32 to 95
     - N/2 to 3N/2 - 1
   * - Overlap buffer per band
     - 128 samples
     - 2N
   * - Read offset per band
     - 0 to 31 samples
     - 0 to N/2 - 1
   * - Largest lead of one band over the other at the source
     - 31 samples
     - N/2 - 1
   * - Accumulation length K
     - 16 to 256 valid pairs
     - set over APB
   * - Output gain restore
     - shift left by 7
     - log2(2N)
   * - Output FIFO
     - 36 entries
     - N/2 + 4
   * - Tap table
     - 2 banks of 64 taps
     - 2 banks of N taps
   * - Latency bound
     - 448 cycles
     - 7N


Data flow
=========

Data moves from west to east through the units below. Every stream between two
units carries the data, a pair-valid flag and a flag that marks position 0 of a
128-position pair, and moves only in advancing cycles (see Sequencing and
stall). Each unit keeps its own copy of the position counter, restarted by the
position-0 flag, so no counter crosses the die.

.. list-table::
   :header-rows: 1
   :widths: 16 24 44 16

   * - Unit
     - Module
     - Function
     - Memory
   * - Input
     - ``sbst_axis_input``
     - pin registers, band demultiplexer, buffer writes, ``s_axis_tready``
     -
   * - Overlap buffers
     - ``sbst_overlap_buffer`` (two)
     - 128 samples per band, retention, window read with the band's offset,
       zero before sample 0
     - 64x64 each
   * - Control
     - ``sbst_control``
     - slot sequencer, bubbles, record start, ``advance``, latency counter,
       pair counts, stop flag, configuration applied at slot start
     -
   * - Forward FFT
     - ``sbst_forward_fft``
     - 64 points, radix-2\ :sup:`2` single-delay feedback, lower and upper
       windows alternating
     - 32x46 (32-sample delay)
   * - Cross-spectrum
     - ``sbst_cross_spectrum``
     - crossover products on one multiplier, sums over K valid pairs,
       snapshot
     -
   * - Fit
     - ``sbst_fit``, ``sbst_cordic``, ``sbst_divider``
     - phase and magnitude per crossover bin, least-squares lines, tap
       generation
     -
   * - Tap table
     - ``sbst_tap_table``
     - two banks of taps, swapped at a block-pair boundary
     - 128x64
   * - Assembly
     - ``sbst_assembly``
     - ping-pong spectrum buffers, the only reorder point, zero edge bins
     - 128x64 (two)
   * - Correction
     - ``sbst_correction``
     - one complex multiply per upper bin, saturation
     -
   * - Inverse FFT
     - ``sbst_inverse_fft``
     - 128 points, radix-2\ :sup:`2` single-delay feedback
     - 64x64 and 32x46 (64- and 32-sample delays)
   * - Output
     - ``sbst_axis_output``
     - discard of the outer quarters, gain restore, saturation, 36-entry FIFO,
       ``m_axis_tlast``
     -
   * - Registers
     - ``sbst_apb_registers``, ``sbst_config_sync``, ``sbst_status_sync``
     - APB register file in the pclk domain, four-phase handshakes both ways
     -
   * - Wrappers
     - ``sbst_sram_1r1w``, ``sbst_clock_gate``, ``sbst_synchronizer``,
       ``sbst_reset_sync``, ``sbst_complex_multiplier``, ``sbst_adder``
     - macros, clock gates, two-flop synchronizers, three-stage complex
       multiplier, the cross-spectrum and CORDIC adders (mapped by synthesis
       as modules of their own)
     -


Number formats and arithmetic
=============================

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Format
   * - Input sample
     - 12-bit two's complement I and Q
   * - Internal sample and bin
     - 16-bit two's complement I and Q
   * - Twiddle and tap
     - 14-bit two's complement I and Q, 1.0 = 4096
   * - Cross-spectrum sums
     - 41-bit two's complement
   * - Vectoring CORDIC
     - 43-bit x and y, 20-bit angle with 2\ :sup:`20` = one turn
   * - Gain quotient
     - 18-bit unsigned
   * - Output sample
     - 16-bit two's complement I and Q

The rules below use ``rhe(v, s)``, the integer v divided by 2\ :sup:`s` and
rounded half to even. With ``q = v >> s`` (floor), ``r = v - (q << s)`` and
``h = 1 << (s - 1)``, the result is q + 1 when r > h, or when r = h and q is
odd, and q otherwise. ``sat(v, lo, hi)`` clamps v to [lo, hi].
``wrap20(v)`` keeps the low 20 bits of v as a signed value. ``bitrevK(x)``
reverses the K low bits of x. Every other operation is exact integer
arithmetic, shifts of negative values are arithmetic, and every intermediate
must be wide enough for this to hold. The Python model (``model/``) follows the
same rules and every output of the block is bit-exact to it.

Scaling and range
-----------------

An input component enters at bits 14 to 3 of the internal word, ``x16 = x12 <<
3``, which gives the range -16,384 to 16,376. A corner value (M, M) has the
magnitude sqrt(2) M, and a twiddle can turn it onto one axis, so one bit of
headroom is kept. With components within 2\ :sup:`14` every sample has a
magnitude of at most sqrt(2) x 2\ :sup:`14` (23,170). A radix-2 stage
forms (a + c)/2 and (a - c)/2, whose magnitudes never exceed the larger magnitude
of a and c, and a rounded twiddle has a magnitude of at most 1.0001, so apart
from rounding the bound holds through both FFTs and no component leaves the
16-bit range.

The correction is the only step that can raise a magnitude (a tap can have a
gain of up to about 2.8). Each component of a corrected upper bin is saturated
to plus or minus 2\ :sup:`14`, which restores the bound. Lower bins are forward
FFT outputs that already obey it, so they pass unchanged. Saturating them would
clip legal values, for example the lower centered bin 40 of (19,766, 0) that a
repeated eight-sample rotation through the input corners produces. The upper
bins keep their saturation, so such a bin in the upper band is clipped even
under a unity tap. A complex tone at full scale gives at most 16,376 per
component and is never clipped.

Every radix-2 stage halves, so the forward FFT scales by 1/64 and the inverse
FFT by 1/128. A tone keeps its amplitude through the forward FFT (one bin
holds it) and loses a factor of 128 in the inverse FFT. The output restores
unity gain in the internal scale with a fixed left shift of 7, so an output
sample is eight times the 12-bit input value for a signal in the pass band.

Forward FFT
-----------

The forward FFT is a 64-point radix-2\ :sup:`2` single-delay-feedback pipeline,
decimation in frequency, natural order in and bit-reversed order out. The lower
window takes pair positions 0 to 63 and the upper window positions 64 to 127,
and t = 0 to 63 is the position within a window. Stages s = 1 to 6 have the
delays D = 32, 16, 8, 4, 2, 1. A stage pairs the positions t and t + D that
differ only in bit b = log2(D), with a the value at t (bit b is 0, the earlier
sample) and c the value at t + D. A value keeps its position through the
pipeline.

* Stages 1, 3 and 5 (BF2I) put ``rhe(a + c, 1)`` at t and ``rhe(a - c, 1)`` at
  t + D, per component.
* Stages 2, 4 and 6 (BF2II) first multiply c by -j, (cr, ci) to (ci, -cr), when
  bit b + 1 of t is 1, and then act as BF2I.
* After stage 2 the value at t is multiplied by W64\ :sup:`e` with
  ``e = (t & 15) * bitrev2((t >> 4) & 3)``.
* After stage 4 it is multiplied by W64\ :sup:`4e` with
  ``e = (t & 3) * bitrev2((t >> 2) & 3)``.

The output at position t is X[bitrev6(t)] with X[k] = (1/64) sum over n of
x[n] exp(-j 2 pi k n / 64), up to rounding. The twiddle W64\ :sup:`e` is
(round(4096 cos(2 pi e/64)), round(-4096 sin(2 pi e/64))), with Python's
rounding (half to even). A twiddle product is

    yr = rhe(xr wr - xi wi, 12), yi = rhe(xr wi + xi wr, 12).

Bin mapping and crossover
-------------------------

Centered bin m (0 to 63) of a forward FFT is natural bin (m + 32) mod 64 and
lies m - 32 bins from the band's center. The bands are 56 bins apart, so lower
centered bin 56 + j and upper centered bin j are the same frequency for j = 0
to 7. These are the crossover bins (lower natural bins 24 to 31, upper natural
bins 32 to 39). The lower ones leave the FFT at window positions 6, 14, ..., 62
and the upper ones at positions 1, 9, ..., 57, eight cycles apart.

The combined spectrum has centered bins c = 0 to 127, and combined centered bin
c is natural inverse FFT index (c + 64) mod 128.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Combined bin c
     - Content
   * - 0 to 3, 124 to 127
     - zero
   * - 4 to 63
     - lower centered bin c - 4
   * - 64 to 123
     - upper centered bin c - 60, corrected

The seam therefore lies in the middle of the overlap, with lower centered bins
56 to 59 and upper centered bins 4 to 7 used.

Correction
----------

An upper bin x with upper centered bin m = c - 60 is multiplied by the tap T\
:sub:`m` of the active bank,

    yr = rhe(xr tr - xi ti, 12), yi = rhe(xr ti + xi tr, 12),

and each component is then saturated to [-16,384, 16,384]. Lower bins pass
unchanged and zero bins are 0. From a core reset until the first accepted fit
is in use, every tap is (4096, 0) and the table is not read.

Inverse FFT
-----------

The inverse FFT is a 128-point radix-2\ :sup:`2` single-delay-feedback
pipeline, decimation in time, bit-reversed order in and natural order out.
Input position q = 0 to 127 holds Xc[bitrev7(q)], where Xc is the corrected
combined spectrum in natural order. The stages have the delays D = 1, 2, 4, 8,
16, 32, 64 and pair positions as in the forward FFT, with b = log2(D).

* Stages D = 1, 4, 16 and 64 are BF2I.
* Stages D = 2, 8 and 32 first multiply c by +j, (cr, ci) to (-ci, cr), when
  bit b - 1 of q is 1, and then act as BF2I.
* After stage D = 2 the value at q is multiplied by W128\ :sup:`-e` with
  ``e = bitrev5(q >> 2) * (q & 3)``.
* After stage D = 8 it is multiplied by W128\ :sup:`-4e` with
  ``e = bitrev3((q >> 4) & 7) * ((q >> 2) & 3)``.
* After stage D = 32 it is multiplied by W128\ :sup:`-16e` with
  ``e = ((q >> 6) & 1) * ((q >> 4) & 3)``.

W128\ :sup:`-e` is (round(4096 cos(2 pi e/128)), round(4096 sin(2 pi e/128))),
and the product is rounded as in the forward FFT. The output at position q is
y[q] = (1/128) sum over k of Xc[k] exp(+j 2 pi k q / 128), up to rounding. With
every rounding removed, both decompositions equal these DFTs exactly.

Output
------

Inverse outputs 32 to 95 of every valid block are kept and the rest are
discarded. Each kept component becomes ``sat(y << 7, -32768, 32767)``.
``m_axis_tlast`` marks the 64th kept sample of each block, and bubble pairs
produce no output.

The correction is not causal, since lower bins pass at unity and the upper taps
are a small fractional delay, so the wrap-around error of the circular
interpolation sits at both ends of an inverse block. Block j of a record covers
the input times 32j + 16 to 32j + 47.5 (in lower-band samples, offsets aside),
so the kept halves tile the hop exactly.

Noise floor
-----------

The halving in the inverse FFT sets the noise floor, and the shift by 7 does
not bring the lost bits back. Halving drops one bit. When a + c is odd the
result is half an LSB off, up or down with equal likelihood, and when it is
even the result is exact. For a busy signal both cases are equally likely, so
each halving adds an error of variance 1/8 LSB\ :sup:`2` per component (more
than the 1/12 of a quantizer that drops many bits). A later stage halves the
variance of the error it receives, since each output takes half of two
independent inputs, and a twiddle keeps it. The error added in inverse stage s
(s = 1 to 7) reaches the output with the variance (1/8) 2\ :sup:`-(7-s)`, and
the seven stages leave

    (1/8) (1 + 1/2 + ... + 1/64) = (1/8) (127/64) = 0.248 LSB\ :sup:`2`

per component. The shift by 7 multiplies this by 2\ :sup:`14`, which gives
about 4,060 LSB\ :sup:`2`, or 64 LSB rms, per output component. The three
twiddle products of the inverse FFT add at most (1/12) (1/32 + 1/8 + 1/2) 2\
:sup:`14` = 900 LSB\ :sup:`2`, because the stages after them reduce their
error, and the roundings of the forward FFT, spread over the 120 used bins by
the inverse FFT, add about 30 LSB\ :sup:`2`.

The floor is therefore about 64 to 71 output LSB rms per component, white
across the output band. This is about 8 LSB of the 12-bit input, so the
halving costs about three of the input's bits. Against a full-scale complex
tone (16,376 per component, 1.34e8 LSB\ :sup:`2` per component) the
signal-to-noise ratio is 44 to 45 dB. These figures are estimates from the
rounding statistics and are to be checked against the bit-exact model.

Cross-spectrum
--------------

For every valid pair and each crossover bin j, with L the lower bin 56 + j and
U the upper bin j, three sums are formed with full-precision products:

    cr += Lr Ur + Li Ui, ci += Li Ur - Lr Ui, p += Ur Ur + Ui Ui.

So (cr, ci) is L conj(U) and p is the power of U. The lower values are held in
registers until their upper partners leave the FFT, and one time-shared
multiplier forms both products of a bin within the eight cycles between two
upper crossover bins. No sum overflows its 41 bits, since each term is below
2\ :sup:`29` in magnitude and K is at most 2\ :sup:`8`. After K valid pairs
the sums move to the snapshot, C\ :sub:`j` = (cr\ :sub:`j`, ci\ :sub:`j`) and
P\ :sub:`j`, and restart from zero.

Fit
---

The fit works on one snapshot with one iterative CORDIC and one divider. The
CORDIC angles are A\ :sub:`i` = round(2\ :sup:`20` atan(2\ :sup:`-i`) / 2 pi)
for i = 0 to 15::

    131072 77376 40884 20753 10417 5213 2607 1304 652 326 163 81 41 20 10 5

The CORDIC gain G = 1.64676 appears in the scale factors below.

1. Vectoring, for each j, on 43-bit x and y and a 20-bit angle z that wraps::

       x = cr_j; y = ci_j; z = 0
       if x < 0: x = -x; y = -y; z = 2^19
       for i in 0..15:
           if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A_i
           else:      x, y, z = x - (y >> i), y + (x >> i), z - A_i

   M\ :sub:`j` = x, about G times the magnitude of C\ :sub:`j`, and theta\ :sub:`j` = z as a signed
   20-bit angle.

2. Acceptance. The fit is accepted only when, for every j, (P\ :sub:`j` >> 9)
   is greater than POWER_THRESHOLD and (M\ :sub:`j` >> 9) is greater than
   CROSS_THRESHOLD, as unsigned numbers. A rejected fit changes only the
   status.

3. Gain quotient. q\ :sub:`j` = 2\ :sup:`18` - 1 when M\ :sub:`j` >= 16 P\
   :sub:`j`, and floor(M\ :sub:`j` 2\ :sup:`14` / P\ :sub:`j`) otherwise, so
   q\ :sub:`j` is about G x 2\ :sup:`14` times the gain from U to L.

4. Unwrap. u\ :sub:`0` = theta\ :sub:`0` and u\ :sub:`j` = u\ :sub:`j-1` +
   wrap20(theta\ :sub:`j` - theta\ :sub:`j-1`).

5. Least squares with fixed weights. With s\ :sub:`j` = 2j - 7 (sum of s\
   :sub:`j`\ :sup:`2` = 168) and WB = round(2\ :sup:`24`/84) = 199,729::

       Su  = sum u_j        Ssu = sum s_j u_j
       Sq  = sum q_j        Ssq = sum s_j q_j
       beta  = rhe(Ssu * WB, 16);   alpha = Su * 32 - rhe(7 * beta, 1)
       gb    = rhe(Ssq * WB, 16);   ga    = Sq * 32 - rhe(7 * gb, 1)

   beta is the phase step per bin and alpha the phase at upper centered bin 0,
   both in angle units times 2\ :sup:`8`. gb and ga are the same for the gain
   quotient.

6. Tap generation, for m = 0 to 63::

       phi = alpha + m * beta
       g   = ga + m * gb
       x0  = sat(rhe(g * 24167, 22), 0, 2^17 - 1)
       z   = wrap20(rhe(phi, 8))
       x = x0; y = 0
       if z > 2^18 or z < -2^18: x = -x0; z = wrap20(z - 2^19)
       for i in 0..15:
           if z >= 0: x, y, z = x - (y >> i), y + (x >> i), z - A_i
           else:      x, y, z = x + (y >> i), y - (x >> i), z + A_i
       T_m = (sat(rhe(x, 4), -8192, 8191), sat(rhe(y, 4), -8192, 8191))

   24167 = round(2\ :sup:`16` / G\ :sup:`2`) removes the gain of both CORDIC
   passes, so a gain quotient of G x 2\ :sup:`14` gives a tap of magnitude
   4096. The rotation needs at least 20 bits for x and y. Taps are written to
   the idle bank at address {bank, m}.

alpha, beta, ga and gb of the last accepted fit are readable over APB. Their
magnitudes stay below 2\ :sup:`31`, because the least-squares line at bin 0
weighs the u\ :sub:`j` with weights whose magnitudes sum to 1.5.

Tap timing
----------

Valid pairs are numbered from core reset. An accumulation period is K
consecutive valid pairs, and a period that ends at valid pair e gives a fit.
When the fit is accepted, its taps are used by the correction from valid pair
e + 17 on, and every earlier pair uses the previous taps. The bank swap
happens when pair e + 17 reaches the correction, never inside a pair, and
depends only on the count of valid pairs, not on bubbles or stalls.

The snapshot of the next period is not fitted before the taps of the previous
accepted fit are in use, so at most one swap is pending. With K = 16 that
period ends at pair e + 16 and waits about one slot. A rejected fit frees the
fit unit at once.

A restart begins a new period at a pair boundary. It clears the sums, cancels
the swap of a running fit, which is still counted, and cancels a pending swap.
A restart that cancels a pending swap frees the snapshot waiting behind it,
which is then fitted at once. A change of either offset, of K or of
FIT_ENABLE, and a record start, cause a restart at the pair of the slot where
they are applied, valid or bubble. While FIT_ENABLE is 0 no period is
accumulated and the taps in use stay. The fit of a period that ended before
the change still runs and is counted.


Sequencing and stall
====================

Slots and bubbles
-----------------

The pipeline advances in slots of 128 advancing cycles. At each slot start
the control first applies the configuration that it staged eight advancing
cycles before, and then issues a valid pair if both bands hold the pair's whole
window, or a bubble pair otherwise. A bubble flows through the pipeline with
valid low, writes nothing to the tap or output path, produces no output and is
not counted as a valid pair. The pipeline therefore never waits on the input
and drains on its own at the end of a record.

Windows and retention
---------------------

Samples of each band are numbered from 0 at the start of a record, and the
record's pairs from n = 0. Pair n reads the samples 32n - off\ :sub:`b` + i, i =
0 to 63, of band b with offset off\ :sub:`b`. A sample with a negative index
reads as zero. The lower window is read in pair positions 0 to 63 and the upper
window in positions 64 to 127, one sample per cycle, two samples to a 64-bit
word, with each sample written alone through the write mask. Pair n is valid
when both bands have received their samples up to 32n - off\ :sub:`b` + 63.

After pair n has been read, every sample with an index of 32n or less is free,
and during the read such a sample is freed as soon as it has been read. Samples
above 32n stay whatever the offset, because the next pair can need sample 32(n
+ 1) - 31 = 32n + 1 when the offset is raised to 31. A band then needs at most
its window (64), the largest offset (31) and one hop written ahead (32), which
is 127 of its 128 entries.

Input flow and the source rule
------------------------------

``s_axis_tready`` is registered, needs two free entries in both buffers and
never depends on the beat offered (its full rule is in the interface document,
section Stream input). A band that fills its buffer therefore stops the other
band as well.

Such a stall ends only when the next pair can start and free entries. After
pair n a full band holds 127 samples, 32n + 1 to 32n + 127. The next pair
needs the other band up to sample 32n + 95 when that band's offset is 0, so the
stall clears as long as the other band trails by no more than 32 samples. The
source must therefore keep the counts of samples sent on the two bands within
31 of each other at every moment. That figure is the largest read offset and
lies one sample inside the limit. A source that breaks the rule can stop the
stream until a record start, a core reset or an offset change that completes
the short window.

The control reports such a stop in a flag, which STATUS shows as STOPPED (bit
4). A slot start that issues a bubble pair while one buffer holds 127 or 128
samples, and does not empty the buffers for a record start, is a candidate,
and the flag is set at the second candidate in a row. A slot start that issues
a valid pair or empties the buffers clears it, and so does a core reset. One
candidate is not enough, because a beat reaches the buffer's free count one
cycle after it is accepted and the window check one cycle later, so a beat
accepted just before a slot start can still complete the lagging window. The
next slot start comes after every such beat has been counted, and since no
beat enters while a buffer holds 127 samples or more, a second candidate is a
stop. Within the rule no slot start is a candidate, for the reason given
above. The flag's delays and its behaviour at each reset are given in the
interface document, section Lead beyond the rule.

Record start
------------

Software requests a record start after the last beat of a record has been
accepted. From the moment the core takes the request, ``s_axis_tready`` stays
low. Pairs that can still form from the buffered samples are issued as usual,
and at the first slot start at which no valid pair can start, both buffers are
emptied, the record's sample and pair numbers return to 0 and
``s_axis_tready`` returns. Samples that never completed a window are dropped.
Taps and configuration stay, and accumulation restarts.

Stall
-----

Output backpressure is the only stall. One registered enable, ``advance``, is
computed one cycle ahead from the registered free count of the output FIFO. It
is 1 only while the FIFO has room for every sample that can enter before a 0
takes effect. While it is 0, every datapath register, every SRAM port
(overlap writes included), the position counters, the slot counter and the
snapshot interface of the fit hold their state, and ``s_axis_tready`` is low.
Latency is fixed in advancing cycles.

The latency counter counts advancing cycles from the first lower-band sample
of the first valid pair after core reset leaving its overlap buffer to the
first kept output sample entering the output FIFO, plus 1 for the FIFO. This
is the delay seen at ``m_axis`` while the FIFO is empty. The value is constant
by design and is published as LATENCY.


Configuration and status transfer
=================================

The register file lives in the pclk domain. Configuration (FIT_ENABLE, record
start request, both offsets, K and both thresholds) crosses to the core as a
held bundle qualified by a four-phase handshake. The pclk side loads its bundle
register from the register file when a transfer starts and raises its request.
The core takes the bundle on a rising synchronized request and raises its
acknowledge. The pclk side then drops the request, the core drops the
acknowledge, and the next transfer starts when the pclk side sees it low. The
pclk side repeats transfers without pause, so the core follows the register
file without software action, also after a core reset. A transfer is taken only
on a rising request, so a reset of either side, which returns its handshake
flops to idle, never causes a transfer by itself. The bundle registers are not
reset.

Status (flags, counts, latency, applied configuration, fit results) crosses the
other way in the same manner into pclk shadow registers, so APB reads never
wait on the core. The status bundle is 266 bits wide. The stop flag is its bit
265 and is loaded and taken with the other fields, without a synchronizer of
its own. After ``presetn`` ends, the configuration request is held low
for 16 pclk cycles and until the synchronized acknowledge is low. After
``core_rst_n`` ends, the status request is held low for 64 clk_core cycles and
until the synchronized acknowledge is low. A request that a reset cuts short
can still be taken up to four cycles of the receiving clock after it falls,
when a first synchronizer flop resolves late, so each hold must outlast four
cycles of the other clock. The 16 pclk cycles do so while pclk runs slower
than four times clk_core, and the 64 clk_core cycles while pclk runs faster
than 1/16 of clk_core. Within that range the other side always sees the
request low between two transfers. A receiver leaves its own reset with its acknowledge
high and takes a bundle only after it has seen the request low. A request still
high after a short reset may belong to a bundle that the sender is reloading,
so taking it would risk a bundle caught while it changes. The synchronizers are ``sbst_synchronizer`` (two
flops), and the bundles cross as qualified data without synchronizers.


Budgets
=======

Latency
-------

The table counts from the first lower-band sample of a valid pair leaving its
overlap buffer, with the assembly read starting only after the whole pair has
been written. The figures are the plan's estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Step
     - Cycles
     - Running total
   * - Forward FFT delays (32 + 16 + 8 + 4 + 2 + 1)
     - 63
     - 63
   * - Forward butterfly registers (6) and twiddle multipliers (2 x 3)
     - 12
     - 75
   * - Assembly write register
     - 1
     - 76
   * - Rest of the pair written (last upper bin)
     - 127
     - 203
   * - Assembly read
     - 2
     - 205
   * - Correction multiply with saturation in its last stage
     - 3
     - 208
   * - Inverse FFT delays (1 + 2 + ... + 64)
     - 127
     - 335
   * - Inverse butterfly registers (7) and twiddle multipliers (3 x 3)
     - 16
     - 351
   * - Discarded first quarter
     - 32
     - 383
   * - Gain restore, saturation and register
     - 2
     - 385
   * - Output FIFO, empty
     - 1
     - 386

The plan's table had an input register in the forward FFT and a separate
saturation register in the correction, which gave 388 cycles. Saturation now
shares the multiplier's third stage, because that stage had the most slack of
all (DR-10), and the overlap buffers' read registers feed the first butterfly
directly, because the input register formed a rank with no logic. The 386
cycles leave 62 of the 448-cycle bound for pipeline registers added during
timing closure. Any register added in one stage must
still come out of that margin. More can be recovered by starting the assembly
read 75 cycles after the first forward output instead of 128. The first read
is combined bin 64 (upper centered bin 4, window position 9), which leaves the
FFT 73 cycles after the first output and is in the memory at the end of cycle
74, and no later read in bit-reversed order overtakes a write. That start
saves 53 cycles and is held in reserve.

Throughput and output FIFO
--------------------------

Both FFTs are busy in every advancing cycle. The source must deliver 64
samples (32 per band) in every 128 cycles on average, and s_axis can take one
per cycle. The sink must take 64 beats in every 128 cycles.

The inverse FFT hands over the 64 kept samples of a block in 64 consecutive
advancing cycles and then nothing for 64 cycles. A sink that takes exactly one
beat in two drains 32 of them during the burst, so 32 remain at its end and
leave during the gap. Four more entries hold the samples that are in flight
when the free count that stops the datapath is sampled, since both the count
and ``advance`` are registered. With 36 = 32 + 4 entries such a sink never
stops the datapath, and one block leaves every 128 cycles.

A restored lane is the 9-bit value shifted left by 7, 7FFF\ :sub:`16` or
8000\ :sub:`16`, so its seven low bits are always equal. The FIFO and the
output register hold each lane as its nine high bits and one low bit, 21 bits
an entry with the last flag, and the low bit is repeated seven times only at
the port. The RTL therefore holds no register that synthesis would merge with
another.

Fit time
--------

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Step
     - Passes
     - Cycles each
     - Cycles
   * - Vectoring CORDIC
     - 8
     - 18
     - 144
   * - Gain division
     - 8
     - 18
     - 144
   * - Unwrapping and least squares
     -
     -
     - about 50
   * - Rotation CORDIC for the taps
     - 64
     - 19
     - 1,216
   * - Total
     -
     -
     - about 1,550

The shortest period is 16 x 128 = 2,048 cycles, so a fit ends before the next
snapshot is taken. The last upper crossover bin of pair e is summed about 200
cycles after the pair's slot start, so the taps are ready about 1,750 cycles
after it. Pair e + 17 reaches the correction at the earliest 17 x 128 + 207,
about 2,380 cycles after that slot start, so the swap never waits for the fit.

Cycle time
----------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 889
   * - Setup uncertainty
     - 27
   * - Clock to output and setup of the flops
     - about 90
   * - On-chip variation (5%)
     - about 40
   * - Local skew
     - about 30
   * - Left for logic and wire in every stage
     - about 700

Every complex multiplier has three balanced stages. The first Booth-encodes
and compresses each output component (ac - bd and ad + bc) to carry-save form,
with half a rounding step added in the constant row. The second adds the low
16 bits and registers their carry and a tie flag, and the third adds the high
bits with that carry and clears the result's lowest bit on a tie, which gives
round half to even. Sum bits of the carry-save form that the constant
row fixes above the highest open bit are not registered in the second stage and
enter the high add as constants, because a register with a constant next state
is removed by synthesis and then has no partner in the RTL comparison. Splitting a product into partial products instead would put nearly all
the logic into the first stage. A register file read takes 240 ps (218 ps
typical with a 10% derate) and goes straight into a register. The path from
``m_axis_tready`` to the FIFO read has about 480 ps after its 355 ps input
budget.

The stages of the forward FFT, the correction and the inverse FFT are ranks of
registers. A rank is every register of one unit that is loaded at one pipeline
position, and a register stands at the position of the sample that it is
loaded with. The Booth digits of a coefficient therefore share the rank of the
data register that feeds their multiplier, and the selects and position count
of a butterfly share the rank of its input data. A delay line counts with the
butterfly that writes it, and registers loaded ahead of a unit's first rank
(the tap-read lead of the correction) count in that rank. A unit has a rank at
each position that holds one of its data or Booth-digit registers. Paths that
start at a register-file read pin are left out, and the worst setup slack of
every rank at the slow corner must lie within 120 ps of that of every other
rank.

Area and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - um\ :sup:`2`
   * - Standard cells, about 50,000 at about 0.14 um\ :sup:`2` after scan
     - 7,000
   * - Output FIFO and select copies
     - 500
   * - Register files, 3 x 234 (64x64) + 2 x 102 (32x46) + 3 x 281 (128x64)
     - 1,750
   * - Total
     - 9,250
   * - Core at 53% utilization
     - 17,500

At 1.6:1 the core is about 167 um by 104 um. The cell count is an estimate,
and the outline was recomputed from the synthesized netlist and fixed at RTL
freeze (below).

Clock and power
---------------

clk_core has an insertion delay of at most 350 ps and a skew of at most 80
ps, from the southwest corner across a die whose far corner is about 270 um
away in Manhattan distance. The registers at the s_axis and m_axis ports must
receive the clock within 5% of the period (44 ps) of the mean arrival, so the
tree is balanced across the die instead of grown from the corner. Each
register file is taken at 3 mW, 24 mW in all, and the static IR drop is at
most 3% per rail.

Synthesis turns every enable shared by at least four flops into a clock gate,
the ``sbst_clock_gate`` wrapper, which maps onto the kit's gate. Every gate is
driven from the clock root net, so no gate stands behind another. The fit unit
stops while no fit is pending, and that condition is part of the enable of
each of its registers instead of a gate of its own, which would have put a
second gate level in front of the fit's 40 register groups.

Figures from runs
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan estimate
     - Measured
   * - Cells after synthesis
     - 50,000
     - 74,459, of which 68,807 logic cells (synthesis in the make signoff run
       of commit 12dceb8, release 1.0)
   * - Core outline
     - 167 um x 104 um
     - 198.288 um x 123.930 um (24,574 um2) in a die of 200.448 um x
       126.630 um (25,383 um2), at 52.4% (floorplan of the same run); fixed at
       RTL freeze
   * - Latency constant (LATENCY)
     - 388 cycles
     - 386 cycles (bench workload run, same run)
   * - Cycles per block, workload run
     - 128
     - 128 (bench workload run, same run)

Area by unit
------------

The table gives the standard cells, flip-flops and area of each unit beside the
plan's figure where the plan has one (see Area and outline). It is generated by
``scripts/area_by_unit.py`` from the final database of the release 1.1 run
(``6_final.odb`` of commit 3edb97f, ``runs/022_release_1_1.rst``), after the clock tree, hold
repair and the ECO stage. Areas are the cells' outlines in the kit's LEF, and the
register files are counted apart from the units that use them.

The netlist is flat, but registers and most named cells keep the prefix of
their unit (``u_forward_fft.`` and so on). Logic that synthesis left without a
name of its own is counted with the unit whose registers, register files or
ports it drives, and failing that with the unit that drives it. The reset
synchronizer of clk_core is counted with the control, and that of pclk with
the APB registers. The table is written by::

    openroad -no_init -no_splash -exit -python scripts/area_by_unit.py DATABASE --output TABLE

which reads a flat Verilog netlist instead with ``--netlist`` and ``--lef``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 16 22

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
     - Plan (um2)
   * - Input and overlap buffers
     - 1,990
     - 448
     - 302
     -
   * - Forward FFT
     - 15,183
     - 1,976
     - 2,205
     -
   * - Cross-spectrum
     - 14,581
     - 2,866
     - 2,320
     -
   * - Fit
     - 12,504
     - 2,172
     - 1,903
     -
   * - Tap table
     - 391
     - 96
     - 59
     -
   * - Assembly
     - 502
     - 104
     - 65
     -
   * - Correction
     - 3,857
     - 335
     - 580
     -
   * - Inverse FFT
     - 19,344
     - 2,332
     - 2,765
     -
   * - Output FIFO
     - 2,905
     - 895
     - 513
     - 500 with the select copies
   * - Control
     - 1,404
     - 367
     - 245
     -
   * - APB and crossings
     - 2,988
     - 913
     - 508
     -
   * - Clock and hold buffers
     - 5,134
     - 0
     - 699
     -
   * - Not attributed
     - 510
     - 0
     - 43
     -
   * - Standard cells
     - 81,293
     - 12,504
     - 12,208
     - 7,000 (about 50,000 cells)
   * - Register files
     - 8
     -
     - 1,749
     - 1,750
   * - Well taps and fill
     - 99,579
     -
     - 10,105
     -

The standard cells take 12,208 um\ :sup:`2` against the plan's 7,000 um\
:sup:`2`, because synthesis gives 50% more cells than the plan's estimate
(75,024 against 50,000) and the clock tree and hold repair add 5,134 buffers
(699 um\ :sup:`2`). The two transforms hold 42% of the cells, and the
cross-spectrum and the fit together hold 33%. The output FIFO takes 513 um\
:sup:`2` against the 500 um\ :sup:`2` that the plan gave it together with the
select copies.

The stop flag of release 1.2 adds four flip-flops to the RTL: two in the
control, one in the status bundle of the clk_core side and one in the pclk
shadow. The table is release 1.1's and does not include them.

Memories
========

All eight memories are kit register files behind ``sbst_sram_1r1w``, read and
written on clk_core. Read data changes only on a read-clock edge with the read
enable high, one cycle after the address. A read and a write of one address in
one cycle are never issued. Unused data bits have their write mask at 0 and
their data tied, and their read data is ignored. The kit ships a typical
timing view only, so every timing figure through these macros is an estimate,
and sign-off applies a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 20 20 26 22 12

   * - Instance
     - Macro
     - Role
     - Word
     - Pins face
   * - u_overlap_lower
     - fakeregfile_64x64
     - lower-band overlap buffer
     - two samples {Q12, I12} in bits 47:0
     - east
   * - u_overlap_upper
     - fakeregfile_64x64
     - upper-band overlap buffer
     - as above
     - west
   * - u_fft_delay32
     - fakeregfile_32x46
     - forward FFT 32-sample delay
     - {Q16, I16} in bits 31:0
     - east
   * - u_tap_table
     - fakeregfile_128x64
     - taps, address {bank, m}
     - {T14 Q, T14 I} in bits 27:0
     - west
   * - u_assembly_a
     - fakeregfile_128x64
     - spectrum ping
     - {Q16, I16} in bits 31:0
     - east
   * - u_assembly_b
     - fakeregfile_128x64
     - spectrum pong
     - {Q16, I16} in bits 31:0
     - west
   * - u_ifft_delay32
     - fakeregfile_32x46
     - inverse FFT 32-sample delay
     - {Q16, I16} in bits 31:0
     - east
   * - u_ifft_delay64
     - fakeregfile_64x64
     - inverse FFT 64-sample delay
     - {Q16, I16} in bits 31:0
     - west

The instance names are the leaf names of the macro instances, and the flow
finds them by master and name.


Floorplan and clocking
======================

The die is a rectangle of about 1.6:1 with its long side east-west, and data
flows from west to east. Most flops sit east of the center. The eight register
files stand in one row flush with the north edge, which carries no pins. Each
macro has all its pins on M4 along one long edge (the 28 um, 16.8 um or 33.6 um
side), so the macros are set in facing pairs, each pair with its pin edges on
one shared channel where the logic that serves both sits. The row is 33.6 um
deep.

.. list-table::
   :header-rows: 1
   :widths: 8 32 22 38

   * - Pair
     - Macros, west to east
     - Width (um)
     - Logic in and under the channel
   * - A
     - u_overlap_lower, u_overlap_upper
     - 8.4 + 14 + 8.4
     - overlap writers and the FFT input select
   * - B
     - u_fft_delay32, u_tap_table
     - 6.1 + 12 + 8.4
     - forward FFT first stage, tap writes from the fit and tap reads for the
       correction
   * - C
     - u_assembly_a, u_assembly_b
     - 8.4 + 14 + 8.4
     - assembly write and read multiplexers
   * - D
     - u_ifft_delay32, u_ifft_delay64
     - 6.1 + 12 + 8.4
     - the last two inverse FFT stages

The pairs take 114 um, and with gaps of 5 to 10 um the row is about 140 um
long, starting at the west edge. Pair A sits over the input. The rest of the
forward FFT lies under and east of pair B, the cross-spectrum and fit in the
middle of the die, the correction under pairs B and C, and the inverse FFT
under and east of pair D. The output FIFO and registers sit at the east edge.

The s_axis pins are on the west edge below pair A, and the m_axis pins in the
southern two thirds of the east edge. APB, ``pclk``, ``presetn``, the register
file and the synchronizers are at the south edge, center-west, together with
the scan ports. clk_core and ``core_rst_n`` enter at the southwest corner,
where the chip's clock spine ends. A clock trunk runs from an entry buffer
at the pin to a strong buffer at the register centroid, east of center, and
from there through 4 branches to 28 taps. The registers are split into 16
regions of equal count, and each clock gate is cloned so that no copy drives
registers outside its region or more than 80 of them. The ungated registers of
a region hang on one buffer that stands in for a gate, so every register is
the same number of stages from its tap, and the tree builder grows only below
the gates and those buffers.

Every butterfly stage, twiddle ROM and multiplier keeps its own copy of the
position counter, aligned to its place in the pipeline. Otherwise the RTL holds
exactly one register for each select, ``advance``, bank select and reset level,
so that the equivalence checks can match every register by name. After global
placement the flow clones each control, counter, select or reset register whose
loads pass 24, counted through the buffers and inverters behind it, into
registers of their own names (``NAME_clone1`` and onwards). Each copy takes
the loads that post-placement timing gives it, and copies are placed at their
loads. No control, counter or reset flop may drive more than 24 loads. The core
reset has 1,017 loads, more than the 576 that one cloned level can reach from
its synchronizer, so it passes two register levels.

The register files' read and write enables are held off while ``scan_en`` is
high, so that scan data never writes a word in shift mode.

Signals route up to M7, and M8 and M9 carry power. The grid has M1 and M2
rails, M5 and M6 straps, and M8 and M9 straps. M6 and M8 both run east-west,
so every M8 strap is placed over an M6 strap and joined to it through a via
stack with an M7 landing pad. M7 carries no strap and stays free for signals.
Each register file gets its own M5 and M6 straps over its M4 supply pins.

Flops, clock buffers and most logic use LVT cells. SLVT cells are used only
where timing repair needs them, on at most 32% of the cells. The starting
utilization is 53%.


Modes and resets
================

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - func
     - shift
     - Note
   * - clk_core
     - 889 ps
     - 10 ns
     - enters at the southwest corner
   * - pclk
     - 10 ns
     - 10 ns
     - asynchronous to clk_core

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks. Setup is
closed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF. In ``shift``
``scan_en`` is 1 and both clocks run at 100 MHz. Every register is on one of
the eight scan chains, stitched after synthesis, and every clock gate has its
test enable driven by ``scan_en``. The register files are not on the chains.

``core_rst_n`` and ``presetn`` are active low and asynchronous at the pins.
Each passes through a two-flop synchronizer in its own domain and is then used
as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. A
reset clears its own domain only. The port behaviour during and after each
reset is given in the Sorong-BST interface document.

A reset of the core domain alone empties both overlap buffers, clears the slot
sequencer, the valid flags along the pipeline, the output FIFO, the sums, the
snapshot, a running fit and a pending swap, returns the correction to unity
taps and clears every count, the stop flag and the latency measurement. Delay
lines and memories keep their contents, which are ignored because every stream
carries its valid flag. Each FFT delay line delivers zero until the first block after
the reset has reached its end, so that no earlier contents and no start value
reach a butterfly, and no kept output changes. The core then waits for the
next configuration transfer before it accepts input, and its first status
transfer after the reset carries the cleared state.

A reset of the pclk domain alone returns the register file to its defaults and
the status shadows to zero. The core keeps streaming with the configuration it
holds. After the reset the defaults go to the core like any write, unless
software has rewritten the registers first, and the core's next status
transfer refills the shadows.
