Mutant survivors 17, 22, 24 and 99
==================================

Run 018 left four survivors of the command's mutant draw, each within the bars. One was a
weakness of the bench and three were said to be unobservable from reading the RTL. Now 22 is
caught by a bench of its own and 17, 24 and 99 are proved to change no output. No RTL changed
and no mutant left the draw.

Mutant 22: scan hold bench
--------------------------

Mutant 22 drops the ``scan_en`` hold-off of the spectrum bank A write enable
(``rtl/sbst_sram_1r1w.sv``). In the RTL, ``scan_en`` acts only on the register-file enables,
since synthesis adds the clock gates with their test pin tied low. ``tb/sorong_bst_scan_hold_tb.sv``
feeds zero up to pair N and a constant upper band from then on, so pair N has exactly one
nonzero bin, and raises ``scan_en`` in func mode over pair N's write into the assembly. With the
hold-off working, the bank keeps the zero spectrum of pair N-2 and block N comes out all zero.
Banks alternate per pair, so run ``+pair=6`` covers bank B and ``+pair=7`` bank A. The window is
placed from the first output beat by the specification's latency figures (bin 0 written 76
cycles after the first read, first kept sample at 386). In sweeps the design passes and the
bank-A variant fails for a rise from 108 cycles before to 60 after the write start and a fall
from 128 to 154 after it, so the chosen window has about 40 cycles of margin either way.

It is an ``[[extra_bench]]`` in ``signoff/sorong_bst.toml``, which the gate-level runs and the
release bars do not take, because on a netlist ``scan_en`` also shifts the chains. With a hand
copy of the mutant, run ``pair=7`` fails (64 of 64 samples nonzero) and a bank B copy fails run
``pair=6``. The command's mutants check on commit 1366010, with four jobs::

   PASS  mutants  2 of 2 items passed, 469 s
   all: 93.333 % (at least 85), 28 of 30 caught (5 others proved equivalent)
   note: all: 90.0% by the design's own bench alone, which is what binds at a release
   22,all,caught,sorong_bst_scan_hold_tb.pair=7,...

Mutants 17, 24 and 99: proofs
-----------------------------

``make formal-mutants`` runs five proofs in ``tests/formal/`` (SymbiYosys and ABC, from a
start of zeros, about 40 s). Each proof joins a fact about the surrounding design with an
equivalence that assumes it.

- 17 keeps ``aligned`` in the assembly through a core reset. ``first_flag`` proves on the
  control and the forward FFT, with every input free, that after every core reset the first
  flag reaches the assembly by the 80th advancing edge (ABC dprove; with a limit of 79 it fails
  at frame 80). ``assembly_reset`` then proves the assembly and the mutant equal on
  ``out_first``, ``out_valid``, ``next_first`` and ``next_valid`` when the flag arrives within
  100 edges (ABC pdr), and a cone check finds that ``aligned`` reaches neither ``out_data`` nor
  a register file. With 130 edges allowed the proof fails, so the unit's ports alone can see
  the mutant.
- 24 and 99 change the divider's step count. ``divider_read`` proves on the fit, with the
  CORDIC outputs free, that every load of the gain registers comes exactly 20 enabled edges
  after a division starts, with no start in between (ABC pdr). ``divider_pair`` proves that the
  divider and each mutant give the same quotient at that point (k-induction of depth 21 with
  yices, with helper assertions on the stepping registers).

``make formal-selftest`` runs each proof on an input that must fail and fails unless it does:
a first flag limit of 79, mutants 93 and 91 (both caught by the bench), the mutant with 130
edges allowed, the cone check on a widened cone, and a fit that reads one cycle early. A proof
that times out or ends undecided fails the target. Both targets are part of ``make function``,
so CI runs them.

Not done
--------

The command still lists 17, 24 and 99 as survivors, since it takes no outside proof. The
proofs start from all-zero registers; a start from any equal state was not tried.
That the quotient feeds only the gain registers was checked once by a Yosys selection and is
not part of the target. The mutants check was not run again after the proof commits, which
change no bench or RTL.
