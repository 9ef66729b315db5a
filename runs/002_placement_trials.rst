Placement trials at the slow corner
===================================

Each run went through synthesis, floorplan, scan insertion, global placement, resizing and
detailed placement (``make flow-place``), and was timed by ``flow-timing``: slow corner, ideal
clocks, placement parasitics, scan flip-flops and clock gates in place, 5% derates and 27 ps
of setup uncertainty. The target is a worst setup slack no worse than -45 ps.

First placed run
----------------

On the RTL before the fit's select split. Worst slack by unit::

    UNIT u_cross_spectrum           142  worst -90.6
    UNIT u_tap_table                  7  worst -73.1
    UNIT u_fit                      127  worst -69.3
    UNIT u_inverse_fft               33  worst -26.0
    UNIT u_forward_fft               35  worst -21.1

The cross-spectrum's worst path started at ``pair_fresh``, which passed through five repair
buffers (200 ps) before the 41-bit accumulate. The fit's paths ended in the CORDIC's operand
registers. The datapath units were within 26 ps.

Fixes before the next run: one copy of the fit's tap operand select for the magnitude and one
for the angle, the overlap buffers' read selects split per 12-bit half (DR-11), and the
multiplier's rounding moved into its second and third stages (DR-10).

Second placed run
-----------------

On the tree of commit 59774ac. ``worst slack max -55.25``, ``tns max -1732.51``, 89 failing
endpoints, all but four in the fit::

    -55.3      u_fit.tap_select_angle$_DFF_P_/QN     u_fit.u_cordic.x_out[22]$_DFF_P_/D
    -53.1      u_fit.u_cordic.step_y_high[4]$_DFF_P_/QN   u_fit.u_cordic.z_add[19]$_DFF_P_/D

The first path runs from the angle select through the CORDIC's angle compare into its 43-bit
load negation. The second starts at a shifter step copy that synthesis had merged with the
others, so it drove the angle table too.

Fix (commit 4018536): the rotation flip is decided when the tap angle is stored, one cycle
ahead of the load, and the step copies sit in their own kept registers. The bench passes
bit-exact.

Third placed run
----------------

On commit 4018536. ``worst slack max -119.51``, ``tns max -9394.56``. The fit's select path
was gone, but the cross-spectrum came back worse than in the first run::

    UNIT u_cross_spectrum   171 worst -119.5  pair_fresh[0] -> ring[1][34]
    UNIT u_fit               70 worst  -61.8  u_cordic.step_x_low[4] -> u_cordic.z_add[19]
    UNIT u_correction        14 worst  -35.2  u_multiplier.imag_high_sum_q[0] -> out_data[25]
    UNIT u_inverse_fft       21 worst  -17.8
    UNIT u_forward_fft       21 worst  -13.8

The cross-spectrum path is the first-pair select, two repair buffers and the whole 41-bit
accumulate with the bank multiplexers on both sides, about 850 ps of logic. It had come out
at -19 ps in the second run and -119 ps here from the same RTL, so it depends on how the
adder is mapped and placed, and only a change of structure settles it. The CORDIC's angle
table had lost its own step register again: synthesis merged the plain register into a kept
copy, so the copy fed the table and both shifters.

Fix (commit cf1c7d5): the accumulate's operands are registered and the ring turns one cycle
later. Adds of one field come eight advancing cycles apart, so the head is never read again
before that turn, and an assertion in the RTL holds it in every bench run. The angle table's
step register is kept too.

Fourth placed run
-----------------

On commit cf1c7d5, the placement that the README's figures and picture come from.
``worst slack max -27.43``, ``tns max -27.94``, two failing endpoints, both in the fit::

    UNIT u_fit    2 worst -27.4  _131273_/QN -> u_fit.delta[19]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - first
     - -90.6
     - -8,764
     - 369
   * - second
     - -55.3
     - -1,733
     - 89
   * - third
     - -119.5
     - -9,395
     - about 300
   * - fourth
     - -27.4
     - -28
     - 2

The target of -45 ps is met. Synthesis gave 75,808 cells (70,402 without buffers, ties and
register files). The own checks on this database: utilization 53.1% at the floorplan and
52.6% placed, SLVT 7.4% of standard cells, the largest control or counter flop load 21
(limit 24, DR-11), and a stage-slack spread of 422 ps (limit 120 ps, DR-10), which stays open:
the coefficient registers after the twiddle tables and the tap read, the forward FFT's input
register and the multipliers' low-half add carry 160 to 420 ps more slack than the
butterflies, whose worst stage (forward stage 2, 1.4 ps) sets the bottom. Not judged here:
hold, which needs the clock tree, and anything after routing.
