# Patchouli-MBF

Patchouli-MBF is the receive micro-beamformer and coded channel multiplexer
of one die of a matrix-probe ASIC, in IHP SG13G2 at 133.33 MHz. Every 37.5 ns
it takes 128 12-bit element samples from the ADC array to its north, delays
each element by a dynamically focused fractional amount read from history
SRAMs, sums the elements into eight 16-element subapertures, and folds the
eight sums onto two 22-bit cable channels with per-subaperture sign codes.
The block `mbf_top` holds four hardened partitions `mbf_partition` (four
two-port SRAMs each), a single-port beam table, the beam engine, the receive
sequencer, the code generators and an AXI4-Lite port, around a gated clock
trunk.

![mbf_top, routed, with the partitions drawn](runs/images/mbf_top_block.png)

*`mbf_top`, 5549.76 x 1576.26 um (3.52:1), drawn from its merged GDS
(Metal2 to TopMetal1): the four partitions in a row under the north port
band, each with its SRAM column on the west side, and the beam table and
the top's logic in the south strip. The fourth pass's top and partition
(run record of the fourth pass); the picture is made by
`scripts/block_image.py`.*

## Status

The design is **not signed off**. Neither level has been through
`make signoff` from a clean checkout, and neither has SIGNOFF PASS.

* **RTL.** Frozen at commit 604dba0 and changed since for one stated
  requirement: the grant loop closes in one cycle again (commit 031b405,
  Specification, Fetch and grant), with port B's address registered after
  the grant. A review given only the requirements and that section raised
  nine items, none of which needs an RTL change (Design review, F1 to F9).
  Sign-off's bench, coverage, mutant and gate-simulation checks pass on it
  at the partition, and so do the window checks (17 runs) and the LANES
  test.
* **Partition (fourth pass).** SRAM3 now faces the north band and the bands
  were sized again, judged by a global-route probe (runs/fourth_pass.rst):
  global route left 15 gcells over capacity, detailed route ended
  clean, and the ECO stage now repairs setup by sizing only. Sign-off on
  the routed partition: setup (+0.153 ns), hold (+0.071 ns), slew,
  capacitance, clock slew, DRC (0 markers), LVS, IR drop (0.28%),
  bench, gate simulation, mutants and equivalence pass; **electrical
  fails on fanout**: five pins over Liberty's limit of 8, the worst the
  planned tree's first buffers below a tap with 16 loads
  (`signoff/pending`).
* **Top.** Built on the partition's earlier views and judged with the
  final ones (`--only`, no DRC): setup +0.155 ns, hold +0.080 ns, clocks,
  electrical, IR and LVS pass; the three capacitance pins of the third
  pass are gone (delay cells ahead of tap buffers, drivers upsized in the
  ECO stage). The levels check fails while the partition's run fails; the
  top's DRC was not run on this GDS.

## Targets and results

Figures name their run and commit. "est." marks parasitics estimated by
the flow or timing that rests on the partition's timing model.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Throughput | 5.0 core cycles per coded pair | 5.0 | bench run `workload`, RTL 031b405 |
| Grant loop | one cycle | one cycle; met routed | sign-off, runs/fourth_pass.rst |
| Setup, `mbf_partition`, routed | 0 ns at slow, 5% OCV, 0.22 ns | +0.153 ns (RTL 031b405); the flow's own extraction read -0.080 ns | sign-off, runs/fourth_pass.rst, cb19771 |
| Hold, `mbf_partition`, routed | 0 ns at every corner | met; +0.071 ns in shift at fast | sign-off, runs/fourth_pass.rst |
| Slew, capacitance, fanout, `mbf_partition` | Liberty's limits | slew and capacitance met; **fanout: 5 pins over, worst clock buffers with 16 loads (8)** | sign-off, runs/fourth_pass.rst, `signoff/pending` |
| Setup / hold, `mbf_top`, routed | 0 ns at every corner | +0.155 ns / +0.080 ns in func and shift, top built on the partition's earlier views | sign-off `--only`, runs/fourth_pass.rst |
| Insertion delay, slow | 5.1 ns | 4.678 ns (third pass 5.269 ns) | clock targets, runs/fourth_pass.rst |
| Skew within a partition / across the block, slow | 0.6 / 0.8 ns | **0.675 / 0.869 ns**, from the partition view's clock tree path (an estimate); fast 0.440 / 0.528 ns | clock targets, runs/fourth_pass.rst |
| `adc_clk_out` after the leaf edge | 0 to 2.5 ns at both corners | 0.945 to 0.998 ns slow, 0.079 to 0.111 ns fast | clock targets, runs/fourth_pass.rst |
| Static IR drop, partition / top | 1.5% each | 0.28% (VDD) / 0.12% (an estimate: the partitions' power at the top is what their views state), with the partition's Metal5 straps | sign-off, runs/fourth_pass.rst |
| Routing, antennas, LVS, DRC | no violation | partition: routing, antenna, LVS and DRC pass (0 markers; density not checked); top: routing, antenna and LVS pass, DRC not run on this GDS | sign-off, runs/fourth_pass.rst |
| Outline | about 3.5:1, 52% utilization | 5549.76 x 1576.26 um (3.52:1); partition 1362.24 x 1304.10 um, fixed, 50.3% at the floorplan for RTL 031b405 | doc/plan.rst (Outline at 52% utilization) |
| Delay quantization | under 1/8 carrier period | 2.3 ns step error; worst total 37.7 ns against 41.7 ns at 3 MHz | doc/model.rst |
| Mutants caught, partition | 26 of 30, 14 of 20 control | 26 (24 by the main bench alone) and 19, RTL 031b405 | sign-off's mutant check, runs/fourth_pass.rst |
| Mutants caught, top | 26 of 30, 14 of 20 control | 29 and 18, RTL 604dba0 | sign-off, runs/second_pass.rst |
| Coverage, main bench | 90% lines and branches | partition pass (RTL 031b405), top 99.5% / 99.0% (RTL 604dba0) | sign-off, doc/verification.rst |

## Project checks

`make signoff` runs these beside sign-off. They are the project's own, and
a miss among them is listed here and in the run record. Their last results
come from the fourth pass's databases (flow of commit cb19771, RTL
031b405; the top built on the partition's earlier views), run by hand with
the commands of `scripts/signoff.sh`, except where the row says otherwise.

| Check | Last result |
| --- | --- |
| Scan shift simulation, partition (2 chains) and top (10 chains), routed netlists | pass, every chain 256 bits |
| Four-state reset check (`scripts/reset_x_check.sh`) | pass (second pass; not run again) |
| Clock targets (`scripts/clock_targets.tcl`), slow and fast | **miss** at slow: skew within a partition 0.675 ns (0.6) and across the block 0.869 ns (0.8), from the partition view's clock tree path (an estimate); insertion 4.678 ns (5.1), pins 0.190 ns, `adc_clk_out` 0.945 to 0.998 ns after the leaf edge, 98.82% gated. Fast passes every target |
| Clock arrival table (`scripts/clock_table.tcl`) | not run on this pass |
| Flat timing (`scripts/flat_timing.tcl`), every mode and corner | **miss** in func at slow, -0.081 ns (TNS -1.3) on the flow's extraction of the partition, which sign-off's own extraction passes; shift passes at every corner, func at typ and fast |
| Stricter antenna deck on the top's GDS (`scripts/antenna_strict.sh`) | **miss**: 52 markers in 5 rules (Ant.b on Metal3 to TopMetal2), worst ratio 251.3 against 200, all inside the partition's cell (near the SRAM column at x 300 um and in the logic column at x 1200 um); the top's own nets pass. 1,726 s |
| Window checks (`scripts/window_check.sh`) | pass on RTL 031b405, 17 runs; the strict run stops as it must |
| Bad-input cases of flat timing, the chain tracer, the stricter antenna check, the hand-off SDC comparison and the congestion map | pass (each bad input failed) |

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off: only `SIGNOFF PASS` from it signs a level off. The flow uses Yosys
(with `read_slang`), OpenROAD and its OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, GNU make and the IHP SG13G2 PDK under
`$PDK_ROOT`. `scripts/record_images.sh` uses ImageMagick's `convert` to
shrink the layout pictures for `runs/images/`.

## Commands

| Command | Work |
| --- | --- |
| `make ci` | the test command, run by `.ci/run`: model tests, the LANES test, sign-off's lock, design, bench, mutant and coverage checks at both levels, the partition through placement, the floorplan check and its self-test, the stricter antenna check's self-test (`make antenna-selftest`), the congestion map's bad-input case, and `signoff run --early` on both levels |
| `make all` | both levels to GDS, the partition's views and the hand-off views (about 2 h 40 min on this machine in the second pass with the views, most of it the partition's global route, detailed route and ECO stage) |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode and corner, pin tables), with the hand-off SDC timed against the committed one; `make views-selftest` shows that check failing on a changed budget (integration notes, Hand-off views) |
| `make signoff` | `make all`, then `scripts/signoff.sh`: sign-off of the partition and then of the top, and meanwhile the project's own checks (scan shift of every chain on the routed netlists, four-state reset, clock targets, clock arrival table, flat timing of the whole block and its bad-input test, the stricter antenna deck on the top's GDS) |
| `make place LEVEL=mbf_partition` | one level up to one stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `drt`, `eco`, `final`) |
| `$PYTHON_EXE scripts/block_image.py GDS LYP PNG` | a small picture of a level from its merged GDS, hardened blocks drawn (the picture above) |
| `DB=build/mbf_partition/3_place.odb ITERS=10 OUT=DIR THREADS=4 openroad -no_init -exit scripts/grt_probe.tcl` | a global-route probe of a placed database, with the grt stage's layers and adjustments; `scripts/congestion_map.py DIR/probe_congestion.rpt` sums its report by 100 um tile (run record of the fourth pass) |
| `scripts/fit_wire_rc.py DEF SPEF` | fits per-layer wire RC to an extraction (run record "Wire RC fitted to extraction") |
| `python3 model/make_cases.py` | regenerates the bench's cases in `tests/cases/` |
| `python3 model/accuracy.py` | the delay accuracy check |
| `tests/lanes/run.sh` | the partition at LANES 7 to 10 |

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `partition/`, `top/`, and `common/` wrappers of SRAMs, clock cells and synchronizers |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, case generator and accuracy check |
| `tests/` | generated cases, the LANES test, the bad inputs of the project's checks |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | the Tcl flow library and each level's setup, floorplan, grid and clock files |
| `signoff/`, `designs/` | sign-off configurations and the locked limits |
| `doc/` | specification (`plan.rst`), interface, design review, constraints, flow, model and verification notes |
| `runs/` | run table and run records |
| `scripts/` | CI and sign-off scripts, floorplan check, scan stitching, scan shift simulation, four-state reset check, clock target and arrival-table scripts, flat timing, stricter antenna check, block picture |
