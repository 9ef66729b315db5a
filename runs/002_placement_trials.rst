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
bit-exact. The third run's result is in the runs table.
