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
the top's logic in the south strip. The seventh pass's top and partition
(run record of the seventh pass, commit 9765a1f); the picture is made by
`scripts/block_image.py`.*

## Status

**Both levels are signed off (SIGNOFF PASS) from one `make signoff` of a
clean checkout**, commit 3bc6ee0, in the eighth pass (runs/eighth_pass.rst):
a fresh clone, an empty build folder, 4 h 36 min on this machine;
partition setup +0.219 ns, hold +0.086 ns, top setup +0.230 ns, hold
+0.089 ns, power 505.5 mW, clock targets met at both corners (insertion
4.948 ns, skew across the block 0.518 ns). Of the project's own checks, 8
pass and one misses: the stricter antenna deck, at one place in the top's
own logic (200.1 against 200; the partition's place of the seventh pass is
cleared by the ECO stage's margin diodes). Release 1.0 is not tagged. The
figures below are those of the seventh pass (commit 9765a1f) unless they
name the eighth.

* **RTL.** Frozen at commit 604dba0 and changed since for one stated
  requirement: the grant loop closes in one cycle again (commit 031b405,
  Specification, Fetch and grant), with port B's address registered after
  the grant. A review given only the requirements and that section raised
  nine items, none of which needs an RTL change (Design review, F1 to F9).
  Commit fb73dae arms the partition's own assertions once their unit has
  been in reset; synthesis removes them, so the netlist is unchanged.
* **Partition: SIGNOFF PASS**, 30 checks passed with an empty pending
  list: setup +0.205 ns, hold +0.085 ns, DRC with the kit's extra rules
  (density not checked), LVS, gate simulation 24 of 24, mutants 26 of 30.
* **Top: SIGNOFF PASS**, 31 checks passed: setup +0.217 ns (port budget;
  +0.254 ns inside), hold +0.092 ns, DRC without the kit's extra rules,
  LVS, gate simulation 24 of 24, levels.
* **Project checks: 8 pass, 1 misses** (`scripts/signoff.sh`, which
  counts the two sign-off runs too: 10 passed, 1 failed). Scan shift at
  both levels, the four-state reset, the clock targets at both corners
  (insertion 4.949 ns against 5.1, skew across the block 0.505 ns against
  0.8), the clock arrival table, flat timing in every mode and corner and
  the two self-tests pass. The sixth
  pass's clock miss came from the top's own registers, balanced to the
  partition's latest leaf; they are now balanced to the middle of its
  leaves, and the partition's west clock trunk runs through a spine of
  cells beside the SRAM column. The stricter antenna deck marks one place
  (worst ratio 201.4 against 200, a gate in the partition's logic column
  whose Metal4 wire the router reads under its limit); the SRAM address
  inputs, the sixth pass's place, now have diodes. Diodes at every pin
  that the router reads above 80% of a limit, added in the ECO stage's
  first round, are committed after the run and not in it: in a scratch
  session on this run's routed partition the deck then found no marker,
  and sign-off's timing checks of that partition passed (setup +0.219 ns,
  hold +0.086 ns; run record of the seventh pass).
* **Open.** The stricter antenna deck, and release 1.0 after a clean run
  in which every check passes.

## Targets and results

Figures name their run and commit. "est." marks parasitics estimated by
the flow or timing that rests on the partition's timing model. "Seventh
pass" is one `make signoff` of a clean checkout of commit 9765a1f (RTL
031b405 with the checks armed of fb73dae; runs/seventh_pass.rst); "sixth
pass" one of commit fb73dae (runs/sixth_pass.rst).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off, `mbf_partition` / `mbf_top` | SIGNOFF PASS | **PASS** (30 and 31 checks passed, pending list empty) | `make signoff`, seventh pass |
| Throughput | 5.0 core cycles per coded pair | 5.0 | bench run `workload`, sign-off, seventh pass |
| Grant loop | one cycle | one cycle; met routed | sign-off, seventh pass |
| Setup, `mbf_partition`, routed | 0 ns at slow, 5% OCV, 0.22 ns | +0.205 ns, every corner and mode met; the flow's own extraction +0.060 ns | sign-off, seventh pass |
| Hold, `mbf_partition`, routed | 0 ns at every corner | +0.085 ns at fast; the flow's own extraction +0.049 ns | sign-off, seventh pass |
| Slew, capacitance, fanout, `mbf_partition` | Liberty's limits | met (sign-off counts diodes as capacitance, not as fanout) | sign-off, seventh pass |
| Setup / hold, `mbf_top`, routed | 0 ns at every corner | +0.217 ns (port budget `s_axi_awvalid` to `s_axi_arready`; +0.254 ns inside) / +0.092 ns, func and shift, every corner | sign-off, seventh pass |
| Flat timing, every mode and corner | 0 ns | func slow setup +0.060, hold +0.144 ns; func fast hold +0.032 ns; shift fast hold +0.030 ns; every mode and corner met | `scripts/flat_timing.tcl`, seventh pass |
| Insertion delay, slow | 5.1 ns | 4.949 ns (sixth pass 5.201 ns); fast 2.132 ns | clock targets, seventh pass |
| Skew within a partition / across the block, slow | 0.6 / 0.8 ns | 0.338 / 0.505 ns (sixth pass 0.481 / 0.855); fast 0.213 / 0.304 ns; the partition's leaves from its view's clock tree path (1.831 to 2.169 ns at slow), an estimate | clock targets, seventh pass |
| Partition clock pin spread | 0.25 ns | 0.167 ns slow, 0.091 ns fast | clock targets, seventh pass |
| `adc_clk_out` after the leaf edge | 0 to 2.5 ns at both corners | 1.151 to 1.225 ns slow, 0.239 to 0.296 ns fast | clock targets, seventh pass |
| Flops behind regional gates | 90% | 98.82% | clock targets, seventh pass |
| Static IR drop, partition / top | 1.5% each | 0.17% (VDD) / 0.14% (an estimate: the partitions' power at the top is what their views state) | sign-off, seventh pass |
| Power at the sustained workload, top | none stated | 505.6 mW (partition 120.9 mW, its clock 42.9 mW) | sign-off, seventh pass |
| Routing, antennas, LVS, DRC | no violation | pass at both levels (DRC: density not checked; the top without the kit's extra rules, which the partition's run checks) | sign-off, seventh pass |
| Gate simulation, both levels | every run passes | 24 of 24 at each level | sign-off, seventh pass |
| Stricter antenna deck, top GDS | no marker (ratio 200) | **8 markers at one place, worst 201.4**, a gate in the partition's logic column (sixth pass: 10 markers, worst 240.3, inside SRAM2) | `scripts/antenna_strict.sh`, seventh pass |
| Outline | about 3.5:1, 52% utilization | 5549.76 x 1576.26 um (3.52:1); partition 1362.24 x 1304.10 um, fixed, 50.3% at the floorplan for RTL 031b405 | doc/plan.rst (Outline at 52% utilization) |
| Delay quantization | under 1/8 carrier period | 2.3 ns step error; worst total 37.7 ns against 41.7 ns at 3 MHz | doc/model.rst |
| Mutants caught, partition | 26 of 30, 14 of 20 control | 26 (24 by the main bench alone) and 19 | sign-off's mutant check, seventh pass |
| Mutants caught, top | 26 of 30, 14 of 20 control | 29 (28 by the main bench alone) and 18 (17) | sign-off's mutant check, seventh pass |
| Coverage, main bench | 90% lines and branches | partition 100% / 100%, top 99.5% / 99.1% | sign-off, seventh pass |

## Project checks

`make signoff` runs these beside sign-off. They are the project's own, and
a miss among them is listed here and in the run record. Their last results
come from the seventh pass's `make signoff` (commit 9765a1f).

| Check | Last result |
| --- | --- |
| Scan shift simulation, partition (2 chains) and top (10 chains), routed netlists | pass, every chain 256 bits (209 s and 1,185 s) |
| Four-state reset check (`scripts/reset_x_check.sh`) | pass (34 s) |
| Clock targets (`scripts/clock_targets.tcl`), slow and fast | pass at both corners: insertion 4.949 ns (5.1), skew 0.338 ns within a partition (0.6) and 0.505 ns across the block (0.8) at slow |
| Clock arrival table (`scripts/clock_table.tcl`) | pass at both corners, 64 points; `build/mbf_top/reports/clock_table.csv` |
| Flat timing (`scripts/flat_timing.tcl`), every mode and corner | pass (849 s) |
| Stricter antenna deck on the top's GDS (`scripts/antenna_strict.sh`) | **miss**: 8 markers in 4 rules (Ant.b on Metal4 to TopMetal2), worst ratio 201.4 against 200, one place in the partition's cell, a gate in the logic column (1283.1, 624.2 um) on a net whose Metal4 wire reads 192.4 before the driver joins; the top's own nets pass. 2,090 s |
| Window checks (`scripts/window_check.sh`) | pass on RTL 031b405, 17 runs; the strict run stops as it must (not run again on this pass) |
| Bad-input cases of flat timing, the chain tracer, the stricter antenna check, the hand-off SDC comparison and the congestion map | flat timing and the chain tracer pass on this pass (each bad input failed); the others in CI |
| Hand-off views (`make views`) | written for both levels; each hand-off SDC times its level as the committed one does (1 ps tolerance) |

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
