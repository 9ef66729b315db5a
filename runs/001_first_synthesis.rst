First synthesis and the choice of N
===================================

Run on the full RTL at N = 64 (the tree of commit 823f844), flat Yosys synthesis through the
flow's ``flow-synth`` target with clock gating, at the slow corner.

Lines from the synthesis statistics::

    73630 1.17E+04 cells
    12013  3.5E+03   DFFHQNx1_ASAP7_75t_L
      109   28.606   ICGx1_ASAP7_75t_R
        3  825.564   fakeregfile_128x64
        3  687.972   fakeregfile_64x64
        2  164.826   fakeregfile_32x46

The plan estimated 50,000 cells at N = 64. The count is 47% above it. The forward and
inverse FFTs hold about 40,000 cells between them, the cross-spectrum's two banks of 41-bit sums
and the fit about 16,000 each, so the excess is in the arithmetic that the specification fixes,
not in control.

N may be 32, 64 or 128. N = 32 is excluded by DR-5 (only four overlap bins), and N = 128 doubles
both transforms, every memory and the sums, which would put the block near 140,000 cells.
N = 64 is therefore the nearest to 50,000 and stays. The memories, counters and the latency bound
of 448 cycles follow from it unchanged.

Later syntheses of the same design moved little: 74,857 cells in all (69,577 without buffers,
ties and macros) on the tree of commit 59774ac, with 10,132 um2 of standard cells and
1,749 um2 of register files.
