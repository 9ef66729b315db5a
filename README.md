# Sorong-BST

Sorong-BST is the overlap-save band stitcher of a four-channel oscilloscope ASIC. It joins the
two overlapping bands of one channel into one wideband stream: 64-point windows of each band go
through a forward FFT at 50% overlap, the upper band is aligned to the lower one bin by bin with
taps that the block measures itself from eight shared crossover bins, both land in one 128-bin
spectrum, and a 128-point inverse FFT returns the middle half of each block at twice the input
rate. It is hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight register files, and sustains
one 64-sample output block per 128 cycles.

![Routed design](doc/images/layout.png)

The picture is the routed database of release 1.3 (run 024: `flow/picture.tcl`, as `make
picture` runs it, on the final database of `make signoff` at 1686a4b): the eight register files in four facing pairs along the
north edge, s_axis pins on the west edge, m_axis on the east edge, APB and scan on the south
edge.

## Status

Release 1.3 is a new layout of `rtl/`, which holds STATUS bit 4 (STOPPED) and puts a restart
on the pair of the slot that applies it, bubble or valid, so that a restart cancels a pending
swap at once and the snapshot behind it is fitted. Its shift constraints hold SE at 1 on the
scan flip-flops only, so every register is clocked in the shift timing that sign-off reads and
that the views hand off (run 024, `runs/024_release_1_3.rst`).

`make signoff` gives **SIGNOFF OPEN**, so the design is **not signed off**: 27 of the
command's checks pass (record is not applicable in the run that writes the figures), and its
comparison of the final netlist with the RTL stays open on a `tool:` row with the own check
`make check-folded` standing in. The comparison with the synthesized netlist now passes. The
verdict of `--release` on the same database is SIGNOFF FAIL on that row alone.

Open items:

- **Equivalence with the RTL** (rtl, `tool:`). No register copy of the clone step is paired,
  and 10,959 of 12,145 registers and 53 of 1,082 register-file inputs differ; `make
  check-folded` proves every register, output and register-file input with the 614 copies
  folded.
- **Pipeline balance** (DR-10). 390.7 ps spread against 120 ps after three attempts; the x1
  Booth-digit flip-flops and placement noise limit it (`runs/007_release.rst`).
- **Mutant survivors** 17, 24 and 99 stay in the command's count (28 of 30, 19 of 20);
  `make formal-mutants` proves each to change no output (`runs/020_mutant_survivors.rst`).
- **Register-file power.** The register files draw 73.5 of 106.6 mW; gating their clocks
  while idle is an RTL change, not made (`runs/022_release_1_1.rst`).
- **Power against run 018.** 106.64 mW at TT, 0.27 mW above run 018's 106.37 mW; release
  1.2 was 106.30 mW. The run record compares the figures.
- **Fan-out list.** The clone step of this layout reads `scripts/control_registers.txt`,
  which does not name the stop flag's two registers; the fan-out check also reads
  `scripts/control_registers_status.txt`, which does. Each has one load.

## Releases

Release 1.3 is commit a234a89, recorded in `runs/024_release_1_3.rst`: the flow and
`signoff run` of `make signoff` at 1686a4b (no flow input changed after 58e9195), the own
checks at a234a89, and `--release` at 5620507 (a234a89 changes only the fan-out check after
it). SIGNOFF OPEN with setup +7.6 ps at SS and hold +10.8 ps at FF, and SIGNOFF FAIL on the
release bars (28 passed, record 17 of 17, rtl failed on its pending row). Its hand-off views
are those of `make views` at that commit, read back by `make views-check`.

Release 1.2 is commit 348f22d, recorded in `runs/023_release_1_2.rst`: release 1.1's routed
database with STOPPED added as a functional ECO. `eco/` holds that ECO's patch, stage scripts
and make targets (`eco/eco.mk`), and its sign-off configuration is `signoff/sorong_bst_eco.toml`.
They run at commit 348f22d (`make eco`, `make eco-signoff`), and neither the build nor CI
runs them now. Its shift figures were taken with the gated registers untimed.

Release 1.1 is commit 3edb97f (`runs/022_release_1_1.rst`) and release 1.0 is commit 12dceb8
(`runs/013_four_state_remedy_run.rst`); `runs/history.rst` keeps their status. The latency
constant is 386 cycles in every bench run and gate-level run since `runs/007_release.rst`.
The die of 200.448 x 126.630 um is a locked goal and the core of 198.288 x 123.930 um a goal
in `signoff/sorong_bst.toml`.

## Targets

The figures come from `make signoff` at 1686a4b (run 024) unless a row names another run.

| Target | Limit | Measured (release 1.3) | Run, commit |
|---|---|---|---|
| Cycles per block (`FIGURE cycles_per_block`) | at most 128 | 128 | `make signoff`, 1686a4b |
| Latency (`FIGURE latency_cycles`, LATENCY register) | at most 448 | 386, the same in every run and after each reset, RTL and final netlist | `make signoff`, 1686a4b (bench and gatesim) |
| Bench, twelve runs | all pass | 16 of 16 items | `make signoff`, 1686a4b |
| Project bench (STOPPED and restart cases), eight runs | all pass | pass as extra bench runs in coverage and mutants | `make signoff`, 1686a4b |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 items (random and all-ones starts) | `make signoff`, 1686a4b |
| Interface cases C-1 to C-20 | all pass, STOPPED checked at every STATUS read | 20 of 20; C-17 to C-20 read FIT_COUNT 2 after 490 to 570 ns against 617.6 ns | `.ci/run` (`make bench-interface`), 1686a4b and 54044c6 |
| Bench from random start states | all pass | 108 of 108 | `.ci/run`, 1686a4b and 54044c6 |
| Coverage, lines and branches | 90% | 99.4% and 99.2% | `make signoff`, 1686a4b |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 with the extra benches; 17, 24 and 99 proved equivalent by `make formal-mutants` | `make signoff`, 1686a4b; `runs/020_mutant_survivors.rst` |
| Planted faults | each caught | 8 of 8 | `make signoff`, 1686a4b |
| Cells after synthesis | nearest 50,000 by N | 74,446 (81,395 placed) | `make signoff`, 1686a4b |
| Setup, func, SS / TT / FF | no violation | +7.6 / +183.8 / +264.5 ps | `make signoff`, 1686a4b |
| Hold, func, SS / TT / FF | no violation | +28.2 / +20.8 / +10.8 ps | `make signoff`, 1686a4b |
| Setup, shift, SS / TT / FF | no violation, every register clocked | +686.2 / +750.9 / +786.8 ps; 12,511 of 12,511 register clock pins clocked in the shift view (`make views-check`) | `make signoff`, 1686a4b |
| Hold, shift, SS / TT / FF | no violation, every register clocked | +28.2 / +20.8 / +10.8 ps (the same worst paths as func) | `make signoff`, 1686a4b |
| clk_core insertion delay at SS | at most 350 ps | 304.2 ps | `make signoff`, 1686a4b, own check |
| clk_core skew at SS | at most 80 ps | 39.7 ps (35.1 ps by the command) | `make signoff`, 1686a4b, own check |
| Port registers from the mean clk_core arrival | within 44.5 ps | 12.7 ps at SS | `make signoff`, 1686a4b |
| Static IR drop | 3% per rail | 2.20% (15.4 mV) | `make signoff`, 1686a4b |
| Electrical (slew, capacitance) | no violation | pass | `make signoff`, 1686a4b |
| Power at TT, workload run | none | 106.6 mW (106.64) | `make signoff`, 1686a4b |
| DRC, LVS | no class beyond a stock block's | pass | `make signoff`, 1686a4b |
| Router rules | no violation | no marker | `make signoff`, 1686a4b |
| Equivalence with synthesis | proved | pass, 6 of 6 items | `make signoff`, 1686a4b |
| Equivalence with the RTL | proved | 10,959 of 12,145 registers differ on the final netlist (`tool:`, open); all proved with the copies folded | `make signoff`, 1686a4b, and own check `check-folded` |
| Utilization at floorplan | 53% | 52.3% (57.3% on the final database by the command) | `make signoff`, 1686a4b, own check |
| SLVT share | at most 32% | 8.7% | `make signoff`, 1686a4b, own check |
| Stage slack spread (DR-10) | within 120 ps | 390.7 ps over ranks, open | `make signoff`, 1686a4b, own check |
| Control fan-out (DR-11) | at most 24 loads | 24 leaf loads after placement | `make -k own-checks`, a234a89, own check |
| Scan shift through every chain | all eight chains | pass: seven clk_core chains of 1,707 and 1,708 flip-flops in clock-group order and one pclk chain of 548 shift, and no register file is enabled in 1,804 shift cycles | `make signoff`, 1686a4b, final netlist |
| Four-state run after reset | no control output or data beat unknown | pass: 20 of 20 items, RTL and final netlist | `make signoff`, 1686a4b, final netlist |
| Scan order by clock group | neighbours in one clock group; clk_core chains within 5% | pass: 12,184 of 12,495 neighbours in one group, 11,187 on one leaf net | `make signoff`, 1686a4b, own check `check-scan-order` |
| Hold buffers | at most 3,474 (half of run 018's) | 2,627, 191.5 um2 | run 024's final database, `runs/probes/hold/hold_census.py` |
| Cell area and power against run 018 | below 12,537.5 um2 and 106.37 mW | 12,220.1 um2 and 106.64 mW: area met, power 0.27 mW over | `make signoff`, 1686a4b |

The runs behind every figure are in `runs/`, with the table in `runs/runs.rst`;
`runs/signoff.csv` holds the figures that the release runs recorded (`SIGNOFF_RECORD=1`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's models of the register files; `rtl/gen/` the twiddle table generator |
| `model/` | bit-exact Python model, its checks and the generator of the bench's cases |
| `tb/` | the locked self-checking top-level bench (the twelve sign-off runs and the interface-case runs C-1 to C-13) and the scan hold bench |
| `tests/` | `cases/` (generated by `model/generate_cases.py`), `bench/` (the project's bench, a patch on a copy of the locked bench that also judges STOPPED and the restarts at a bubble slot, with its cases C-14 to C-20 and their generator), `units/` (handshake unit bench), `sim/` (four-state and scan shift simulations, interface and random-start runners), `formal/` (proofs of mutant survivors), `faults/` |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | synthesis, floorplan, grid, pins, scan and clock scripts on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks of targets that `signoff` does not measure |
| `eco/` | release 1.2's functional ECO (patch, stage scripts, make targets), run at commit 348f22d only |
| `signoff/` | sign-off configurations (`sorong_bst.toml`, and release 1.2's `sorong_bst_eco.toml`, run at 348f22d); the limits file is locked |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | runs table and a record of each run that decided something |

## Building and testing

The project needs the `signoff` command (the sign-off checker installed on this machine, 1.6d),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is

    make -j2 ci

It runs the model checks, the check that the committed cases equal their generators' output,
the handshake unit bench, the proofs of mutants 17, 24 and 99 with their self-test, `signoff run
signoff/sorong_bst.toml --only lock,design,bench,coverage,mutants` (after `make bench-tb`
builds the project's bench), the twelve bench runs from random start states and the interface
cases C-1 to C-20 with the project's bench (`make bench-random-start`, `make
bench-interface`), the flow through global placement with its constraint checks of both
modes (which fail on an unconstrained endpoint or on a register clock pin without both clock
edges), macro and supply checks, the floorplan and scan check with its self-test, and `signoff
run --early` on the globally placed database. `.ci/run` installs make, Python 3 and NumPy when
they are missing. A clean clone of commit 54044c6 passed `.ci/run` with an empty `HOME` in
1,208 s with nothing else running, just over the 20-minute aim, and a clean clone of 1686a4b
in 991 s with the release run's sign-off beside it; run times on this machine have varied
by about a fifth between clean clones before. The flow through global placement and the mutants check
are most of it.

Other targets: `make` or `make views` (the flow to GDS and the hand-off views in `build/views`:
GDS, abstract LEF, final netlist, SPEF, SDC of both modes, and a Liberty model for each of SS,
TT and FF, each written in a session with only its corner loaded), `make signoff` (the flow,
the views, `signoff run signoff/sorong_bst.toml` with every check, then the own checks and
simulations on the final database, and the command's comparisons with the RTL and with the
synthesized netlist on the final database with the register copies folded (`make
check-folded`, with its self-test); `SIGNOFF_RECORD=1` records the figures in
`runs/signoff.csv`), `make flow-place` and the other `flow-` stages (each runs again only when
the content of its inputs changes; `flow-eco` swaps cell flavours on the routed database for
the last setup and hold misses, on parasitics extracted in a session of its own), `make
flow-timing` (worst placed paths at SS), `make own-checks` (with `make check-scan-order`, the
chains' order by clock group on the final database, which `flow/scan_restitch.tcl` stitches
after the clock tree), `make picture` and `make ir-picture` (the drop map of the last sign-off
run). In run 024 the flow took 56 minutes to the final database at 8 threads, and `make
signoff` on it 64 minutes (views, the command and the own checks); the earlier run times are
in the run records.
