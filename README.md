# Sorong-BST

Sorong-BST is the overlap-save band stitcher of a four-channel oscilloscope ASIC. It joins the
two overlapping bands of one channel into one wideband stream: 64-point windows of each band go
through a forward FFT at 50% overlap, the upper band is aligned to the lower one bin by bin with
taps that the block measures itself from eight shared crossover bins, both land in one 128-bin
spectrum, and a 128-point inverse FFT returns the middle half of each block at twice the input
rate. It is hardened flat on ASAP7 at 1.125 GHz (889 ps) with eight register files, and sustains
one 64-sample output block per 128 cycles.

![Routed design](doc/images/layout.png)

The picture is the routed database of release 1.1 (run 022, commit 3edb97f, `make picture`): the eight
register files in four facing pairs along the north edge, s_axis pins on the west edge, m_axis
on the east edge, APB and scan on the south edge. Release 1.2 is the same layout with the
ECO's 105 cells in the lower left corner (`doc/images/layout_eco.png`, `make eco-picture`).

## Status

Release 1.2 is release 1.1 with STATUS bit 4, STOPPED, added as a functional ECO on release
1.1's routed database (run 023, `runs/023_release_1_2.rst`, commit 348f22d). The bit reads 1
while the stream is stopped by a lead beyond the source rule. The RTL change is `eco/rtl.patch`,
and `make eco` applies it to a copy, resynthesizes it, copies the changed registers' cones into
release 1.1's final database, places the 105 new cells among locked cells, stitches the four
new flip-flops into the chains of their clock groups and routes 192 nets again. `rtl/`, `tb/`
and `tests/cases/` stay release 1.1's, so `make signoff` still builds release 1.1, and run 023
rebuilt it from committed files with the command's figures equal to run 022's.

`make eco-signoff` gives **SIGNOFF OPEN** on release 1.2, so the design is **not signed off**:
27 of the command's checks pass (frozen included; record is not applicable in the run that
writes the figures), its two comparisons of the final netlist stay open on `tool:` rows with
the own check `make check-folded` standing in for both, and `--release` on the same database
passes 28 (record included, 17 of 17 figures) and fails on those two rows only (SIGNOFF FAIL on the release bars). Release 1.1's verdict, with the same two rows open, is unchanged
(`runs/022_release_1_1.rst`). `runs/history.rst` keeps the earlier status.

Open items:

- **Equivalence with the synthesized netlist** (equiv, `tool:`). On release 1.2, 1 of the clone
  step's 619 register copies gets no partner and 50 of 12,527 registers differ (release 1.1: 2
  copies and 104 of 12,522); `make check-folded` on the ECO's database (in `make
  eco-own-checks`) proves all of them with the copies folded.
  Copies declared in the RTL did not land after three attempts.
- **Equivalence with the RTL** (rtl, `tool:`). No copy is paired and 11,209 of 12,121 registers
  differ on release 1.2 (11,171 of 12,079 on release 1.1); `make check-folded` proves all.
- **Pipeline balance** (DR-10). 417.8 ps spread against 120 ps after three attempts; the x1
  Booth-digit flip-flops and placement noise limit it (`runs/007_release.rst`). The ECO carries
  it unchanged: 417.8 ps on release 1.2's final database (row check-stages-eco).
- **Mutant survivors** 17, 24 and 99 stay in the command's count (28 of 30, 19 of 20);
  `make formal-mutants` proves each to change no output (`runs/020_mutant_survivors.rst`). The
  command's draw has no mutant in the new logic of release 1.2; four planted faults of it
  stand in (`eco/faults`).
- **Register-file power.** The register files draw 73.5 of 106.3 mW; gating their clocks
  while idle is an RTL change, not made (`runs/022_release_1_1.rst`).

Closed in release 1.2: a stream stopped by a lead beyond the source rule is reported by
STOPPED (interface document, Lead beyond the rule; integration notes, Stopped stream).

## Releases

Release 1.2 is commit 348f22d, recorded in `runs/023_release_1_2.rst`. Its base is release
1.1, whose final database `make signoff` rebuilds and `make eco` starts from. SIGNOFF OPEN
with setup +12.0 ps at SS and hold +7.7 ps at FF, and SIGNOFF FAIL on the release bars (28 passed, equiv and rtl failed on their pending rows). Its hand-off views
are those of `make eco-views`, read back by `make views-check` on them within `make
eco-signoff`.

Release 1.1 is commit 3edb97f, recorded in `runs/022_release_1_1.rst`: SIGNOFF OPEN with setup
+12.0 ps at SS and hold +8.2 ps at FF, and SIGNOFF FAIL on the release bars (27 passed,
equiv and rtl failed on their pending rows). Its hand-off views are those of `make views` at
that commit, read back by `make views-check`.

Release 1.0 is commit 12dceb8, recorded in `runs/013_four_state_remedy_run.rst`: SIGNOFF OPEN
with setup +13.6 ps at SS and hold +9.8 ps at FF, and SIGNOFF FAIL on the release bars (27
passed, equiv and rtl failed on their pending rows). Its hand-off views are those of `make
views` at that commit, read back by `make views-check`. The latency constant is 386 cycles in
every bench run and gate-level run since `runs/007_release.rst`. The die of 200.448 x 126.630 um
is a locked goal and the core of 198.288 x 123.930 um a goal in `signoff/sorong_bst.toml`.

## Targets

| Target | Limit | Measured (release 1.2) | Run, commit |
|---|---|---|---|
| Cycles per block (`FIGURE cycles_per_block`) | at most 128 | 128 | `make eco-signoff`, 348f22d |
| Latency (`FIGURE latency_cycles`, LATENCY register) | at most 448 | 386, the same in every run and after each reset, RTL and final netlist | `make eco-signoff`, 348f22d (bench and gatesim) |
| Bench, twelve runs, on the patched RTL | all pass | 16 of 16 items, the locked bench unchanged | `make eco-signoff`, 348f22d |
| ECO bench (STOPPED), four runs | all pass | lead_beyond, lead_no_stop, lead_offset and lead_apb_reset pass as extra bench runs in coverage and mutants | `make eco-signoff`, 348f22d |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 items (random and all-ones starts) | `make eco-signoff`, 348f22d |
| Interface cases C-1 to C-13, release 1.1 RTL | all pass | 13 of 13 | `.ci/run` (`make bench-interface`), 9515d64 |
| Interface cases C-1 to C-16 with the ECO bench, patched RTL | all pass, STOPPED checked at every STATUS read | 16 of 16 | `.ci/run` (`make eco-bench-ci`), 9515d64 |
| Bench from random start states | all pass | 108 of 108 on release 1.1's RTL; 108 of 108 with the ECO bench on the patched RTL | `.ci/run`, 9515d64; `make eco-bench-random-start`, 348f22d |
| Coverage, lines and branches | 90% | 99.2% and 99.0% | `make eco-signoff`, 348f22d |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 with the scan hold bench (27 of 30 by the design's bench alone, which binds at a release); 17, 24 and 99 proved equivalent by `make formal-mutants`; no mutant of the draw lands in the new logic | `make eco-signoff`, 348f22d; `runs/020_mutant_survivors.rst` |
| Planted faults | each caught | 7 of 7 (4 in the new logic) | `make eco-signoff`, 348f22d |
| Cells after synthesis | nearest 50,000 by N | 74,820 (81,387 placed) | `make eco-signoff`, 348f22d |
| ECO: cells added, moved; nets rerouted | at most 300, none, at most 2% (1,618) | 105, 0; 238 (0.29%); 11 dead gates removed, none resized | `make eco-signoff`, 348f22d, frozen check |
| ECO: `[frozen]` against release 1.1's final database | ports, pins, pin order, outline, placement, clock tree kept | pass, with the four new flip-flops and the eleven removed gates excepted | `make eco-signoff`, 348f22d |
| ECO stage time at 8 threads | aim under 30 minutes | about 14 minutes from the routed database to the final one (patch and incremental route 9 min 44 s, extraction, repair and final report about 4 min), about 17 minutes to its GDS | `make eco`, 206ed0b and 348f22d (`runs/023_release_1_2.rst`) |
| Setup, func, SS / TT / FF | no violation | +12.0 / +181.6 / +262.4 ps | `make eco-signoff`, 348f22d |
| Hold, func, SS / TT / FF | no violation | +20.4 / +14.5 / +7.7 ps | `make eco-signoff`, 348f22d |
| Setup, shift, SS / TT / FF | no violation | +653.6 / +732.0 / +775.1 ps | `make eco-signoff`, 348f22d |
| Hold, shift, SS / TT / FF | no violation | +20.4 / +14.5 / +7.7 ps | `make eco-signoff`, 348f22d |
| clk_core insertion delay at SS | at most 350 ps | 304.6 ps | `make eco-signoff`, 348f22d, own check |
| clk_core skew at SS | at most 80 ps | 40.9 ps (36.7 ps by the command) | `make eco-signoff`, 348f22d, own check |
| Port registers from the mean clk_core arrival | within 44.5 ps | 12.3 ps at SS | `make eco-signoff`, 348f22d |
| Static IR drop | 3% per rail | 2.20% VDD (15.4 mV), 2.17% VSS (15.2 mV) | `make eco-signoff`, 348f22d |
| Electrical (slew, capacitance) | no violation | pass, worst slew 287.3 ps at SS | `make eco-signoff`, 348f22d |
| Power at TT, workload run | none | 106.3 mW (106.30) | `make eco-signoff`, 348f22d |
| DRC, LVS | no class beyond a stock block's | pass | `make eco-signoff`, 348f22d |
| Router rules | no violation | no marker | `make eco-signoff`, 348f22d |
| Equivalence with synthesis | proved | 50 of 12,527 registers differ behind 1 unpaired register copy (`tool:`, open); all proved with the copies folded | `make eco-signoff`, 348f22d, and own check `check-folded` on its final database |
| Equivalence with the RTL | proved | 11,209 of 12,121 registers differ on the final netlist (`tool:`, open); all proved with the copies folded | `make eco-signoff`, 348f22d, and own check `check-folded` on its final database |
| Utilization at floorplan | 53% | 52.6% (release 1.1's floorplan; 57.3% on the final database) | `make eco-signoff`, 348f22d, own check |
| SLVT share | at most 32% | 8.2% | `make eco-signoff`, 348f22d, own check |
| Stage slack spread (DR-10) | within 120 ps | 417.8 ps over ranks, open | `make eco-signoff`, 348f22d, own check |
| Control fan-out (DR-11) | at most 24 loads | release 1.1: 24 leaf loads after placement; the 33 flops whose loads the ECO changed or added: at most 23 | `make signoff`, 3edb97f; `make eco-signoff`, 348f22d, own check `check-fanout --against` |
| Scan shift through every chain | all eight chains | pass: 24 of 24 items, seven clk_core chains of 1,708 to 1,711 flip-flops in clock-group order and one pclk chain of 548 shift, and no register file is enabled in 1,807 shift cycles | `make eco-signoff`, 348f22d, final netlist |
| Four-state run after reset | no control output or data beat unknown | pass: 20 of 20 items, RTL and final netlist | `make eco-signoff`, 348f22d, final netlist |
| Scan order by clock group | neighbours in one clock group; clk_core chains within 5% | pass: 12,190 of 12,500 neighbours in one group, 11,213 on one leaf net; 1,708 to 1,711 registers | `make eco-signoff`, 348f22d, own check `check-scan-order` |
| Hold buffers | at most 3,474 (half of run 018's) | 2,586 in release 1.1 (7,222 in run 018), 188.5 um2; the ECO adds none | `make signoff`, 3edb97f, `runs/probes/hold/hold_census.py` |
| Cell area and power against run 018 | below 12,537.5 um2 and 106.37 mW | 12,217.0 um2 and 106.30 mW | `make eco-signoff`, 348f22d |

The runs behind every figure are in `runs/`, with the table in `runs/runs.rst`;
`runs/signoff.csv` holds the figures that the release 1.1 run and the release 1.2 run recorded (`SIGNOFF_RECORD=1`, rows `sorong_bst` and `sorong_bst_eco`). Release 1.1's figures are in `runs/022_release_1_1.rst` and release 1.0's
in `runs/013_four_state_remedy_run.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's models of the register files; `rtl/gen/` the twiddle table generator |
| `model/` | bit-exact Python model, its checks and the generator of the bench's cases |
| `tb/` | self-checking top-level bench: the twelve sign-off runs and the thirteen interface-case runs; the scan hold bench |
| `tests/` | `cases/` (generated by `model/generate_cases.py`), `units/` (handshake unit bench), `sim/` (four-state and scan shift simulations), `formal/` (proofs of mutant survivors), `faults/` |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | synthesis, floorplan, grid, pins, scan, clock and ECO scripts on OpenROAD-flow-scripts |
| `scripts/` | the project's own checks of targets that `signoff` does not measure |
| `eco/` | release 1.2's functional ECO: the RTL patch (`rtl.patch`), the bench patch (`tb.patch`) with its cases and their generator, the planted faults of the new logic, the ECO stage's scripts (`cone_diff.py`, `eco_patch.tcl`, extraction and timing) and its make targets |
| `signoff/` | sign-off configurations, release 1.1's (`sorong_bst.toml`) and the ECO's (`sorong_bst_eco.toml`); the limits file is locked |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | runs table and a record of each run that decided something |

## Building and testing

The project needs the `signoff` command (the sign-off checker installed on this machine, 1.6d),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is

    make -j2 ci

It runs the model checks, the check that the committed cases equal their generator's output,
the handshake unit bench, the proofs of mutants 17, 24 and 99 with their self-test, `signoff run signoff/sorong_bst.toml --only
lock,design,bench,coverage,mutants`, the twelve bench runs from random start states, the
interface-case runs (`make bench-interface`), the flow
through global placement with its constraint, macro and supply checks, the floorplan and scan
check with its self-test, `signoff run --early` on the globally placed database, and the ECO's
RTL bench (`make eco-bench-ci`: the ECO case generator's check and the sixteen interface cases
with the ECO bench on the patched RTL; the locked bench's twelve runs on the patched RTL are in
`make eco-bench` and the ECO's sign-off). `.ci/run` installs make, Python 3 and NumPy when they
are missing. A clean clone of commit 9515d64 passed `.ci/run` with an empty `HOME` in
17 minutes (998 s), within the 20-minute aim, with nothing else running; a clean clone of
dd9b8a8, which also ran the locked bench on the patched RTL, took 1,207 s. The flow through global placement and the mutants check are most of it.
The ECO's layout does not run in CI.

Other targets: `make` or `make views` (the flow to GDS and the hand-off views in `build/views`:
GDS, abstract LEF, final netlist, SPEF, SDC, and a Liberty model for each of SS, TT and FF,
each written in a session with only its corner loaded), `make signoff` (the flow, the views,
`signoff run signoff/sorong_bst.toml` with every check, then the own checks and simulations on
the final database, and the command's comparisons with the RTL and with the synthesized
netlist on the final database with the register copies folded (`make check-folded`, with its
self-test); `SIGNOFF_RECORD=1` records the figures
in `runs/signoff.csv`),
`make flow-place` and the other `flow-` stages (each runs again only when the content of its
inputs changes; `flow-eco` swaps cell flavours on the routed database for the last setup and
hold misses, on parasitics extracted in a session of its own), `make flow-timing` (worst placed
paths at SS), `make own-checks` (with `make check-scan-order`, the chains' order by clock
group on the final database, which `flow/scan_restitch.tcl` stitches after the clock tree), `make picture` and `make ir-picture` (the drop map of the last
sign-off run). Release 1.2: `make eco` (the patched RTL under `build/eco`, its synthesis,
the ECO stage on release 1.1's final database, which it builds first when missing, then
extraction, the flow's repair, fill and GDS), `make eco-signoff` (the ECO's views,
`signoff run signoff/sorong_bst_eco.toml` and `make eco-own-checks`, the project's own checks
and simulations on the ECO's database; `SIGNOFF_RECORD=1` records its figures),
`make eco-bench` (the ECO bench: the locked bench's twelve runs on the patched RTL, the
interface cases and the random starts with STOPPED checked) and `make eco-picture`. A full
`make signoff` at 8 threads took 108 minutes in `runs/023_release_1_2.rst`, and `make
eco-signoff` 55 minutes after it, the ECO's final stage included. A full `make signoff` at 8 threads took 103 minutes in `runs/022_release_1_1.rst` (55 to the
final database), with other runs beside it for part of the time, and 98 minutes in
`runs/018_high_sum_run.rst` with nothing beside it; the earlier run times are in the run records.
