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
the top's logic in the south strip. The ninth pass's top and partition
(run record of the ninth pass, commit d928660); the picture is made by
`scripts/block_image.py`.*

## Status

**Not signed off at sign-off's release bars.** `make signoff` judges both
levels with `signoff run --release`, where the mutant check counts the
main bench alone. In the last `make signoff` (release 1.0.1, commit
d137cf0, runs/release_1_0_1.rst) that bench caught 24 of the partition's
30 mutants against 26, so the partition failed that check and the top's
`levels` check failed with it. Every other check of both levels and every
project check passed. The main bench now also runs the `scan_en` lines
(Verification notes, Scan enable), and a release run of the partition
alone, on a clean rebuild of release 1.0.1's layout, gave SIGNOFF PASS
with 26 of 30. No `make signoff` has run since, so no release is signed
off at the release bars yet. The figures below are the ninth pass's
unless named.

* **RTL.** Frozen at commit 604dba0 and changed since for one stated
  requirement: the grant loop closes in one cycle again (commit 031b405,
  Specification, Fetch and grant), with port B's address registered after
  the grant. A review given only the requirements and that section raised
  nine items, none of which needs an RTL change (Design review, F1 to F9).
  Commit fb73dae arms the partition's own assertions once their unit has
  been in reset; synthesis removes them, so the netlist is unchanged.
* **Partition: SIGNOFF PASS at the release bars** in a run of its own
  (30 checks, mutants 26 of 30 and 19 of 20 by the main bench alone,
  setup +0.219 ns, hold +0.086 ns, gate simulation 24 of 24), on the
  partition of a clean rebuild of release 1.0.1's scripts; not yet in a
  `make signoff`. In release 1.0.1's `make signoff` it failed on mutants
  (24 of 30).
* **Top: SIGNOFF FAIL at the release bars** in release 1.0.1's `make
  signoff`, on `levels` alone (the partition's verdict); 30 checks passed:
  setup +0.230 ns (port budget; +0.260 ns inside), hold +0.089 ns, LVS,
  gate simulation 24 of 24. Not judged again since.
* **Project checks: all pass.** Scan shift at both levels, the four-state
  reset, the clock targets at both corners, the clock arrival table, flat
  timing in every mode and corner, the two self-tests and the stricter
  antenna deck on the top's GDS (no marker). Flat timing now also
  measures the insertion delay and both skew targets on every flop of both
  levels: 5.023 ns, 0.295 ns within a partition and 0.402 ns across the
  block at slow, where the partition's view gave 4.969, 0.333 and 0.519 ns.
* **ECO 1 (AXI4-Lite outputs from registers) is in development, not
  signed off.** `make eco` copies the changed cones into the released
  routed top (`eco/rtl.patch`, Implementation flow, Functional ECO). Run 8
  (runs/eco1_development.rst) routes clean, and its sign-off at the
  release bars passes setup (+0.280 ns), hold (+0.064 ns), frozen,
  equivalence, gate simulation, DRC, mutants (29 of 30 by the main bench
  alone) and its goals (857 cells added, 734 removed, none moved or
  resized, 2,248 nets rerouted). It failed on a released reset buffer
  that the new flops took to ten loads (limit 8), on LVS, which found the
  partition's verdict in another folder than `make signoff` uses, and on
  its missing `runs/signoff.csv` row. Run 10 mends the fanout, and a
  partial sign-off of it passes electrical, slack (setup +0.255 ns, hold
  +0.059 ns), frozen, equivalence and the ECO's goals. No whole sign-off
  has judged run 10, and no release 1.1 is made.
* **Open.** A `make signoff` with the new bench and the ECO, ECO 1's
  record row and its project checks. Density is not
  checked at either level, and at a release of over 10,000 cells sign-off
  leaves out the kit's extra DRC rules at both levels. Mutant survivors
  stand on arguments from the RTL, not proofs (Verification notes).
  Figures that rest on the partition's timing view are marked "est." or
  named below.

## Releases

The repository carries branch `main`; a release is named by its commit.

| Release | Commit | What changed | Signed off by |
| --- | --- | --- | --- |
| 1.0 | e164a58 | the ninth pass's design and flow (commit d928660) with its records | `make signoff` of a clean checkout of e164a58, without `--release`: SIGNOFF PASS at both levels (runs/release.rst); at the release bars the partition fails its mutant check (24 of 30) |
| 1.0.1 | d137cf0 | sign-off at the release bars, flat clock skew, release 1.0's survivors and the main bench's limits written down; RTL, constraints and flow unchanged | `make signoff` of a clean checkout of d137cf0 (runs/release_1_0_1.rst): SIGNOFF FAIL at the release bars on the partition's mutants (24 of 30 by the main bench) and the top's `levels` with it; every other check and every project check pass, and the databases are the ninth pass's |
| 1.1 | not made | ECO 1: AXI4-Lite outputs from registers, table read word kept through a core reset, as an ECO on release 1.0.1's routed top | not signed off: run 8 fails fanout, LVS (folder) and record at the release bars (runs/eco1_development.rst) |

## Targets and results

Figures name their run and commit. "est." marks parasitics estimated by
the flow or timing that rests on the partition's timing model. "Ninth
pass" is one `make signoff` of a clean checkout of commit d928660 (RTL
031b405 with the checks armed of fb73dae; runs/ninth_pass.rst).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off, `mbf_partition` / `mbf_top`, release bars | SIGNOFF PASS | **FAIL** on the partition's mutants (24 of 30 by the main bench) and the top's `levels` with it; every other check passes | `make signoff` of release 1.0.1 (runs/release_1_0_1.rst) |
| Sign-off without `--release` | SIGNOFF PASS | PASS (30 and 31 checks passed) | `make signoff`, ninth pass |
| Throughput | 5.0 core cycles per coded pair | 5.0 | bench run `workload`, sign-off, ninth pass |
| Grant loop | one cycle | one cycle; met routed | sign-off, ninth pass |
| Setup, `mbf_partition`, routed | 0 ns at slow, 5% OCV, 0.22 ns | +0.219 ns (a recovery path; setup +0.225 ns), every corner and mode met; the flow's own extraction +0.048 ns | sign-off, ninth pass |
| Hold, `mbf_partition`, routed | 0 ns at every corner | +0.086 ns at fast; the flow's own extraction +0.051 ns | sign-off, ninth pass |
| Slew, capacitance, fanout, `mbf_partition` | Liberty's limits | met (sign-off counts diodes as capacitance, not as fanout) | sign-off, ninth pass |
| Setup / hold, `mbf_top`, routed | 0 ns at every corner | +0.230 ns (port budget `s_axi_awvalid` to `s_axi_arready`; +0.260 ns inside) / +0.089 ns, func and shift, every corner | sign-off, ninth pass |
| Flat timing, every mode and corner | 0 ns | func slow setup +0.048, hold +0.113 ns; func fast hold +0.043 ns; shift typ hold +0.029 ns; every mode and corner met | `scripts/flat_timing.tcl`, ninth pass |
| Insertion delay, slow | 5.1 ns | flat on every flop: 5.023 ns; fast 2.140 ns. From the partition's view (est.): 4.969 ns; fast 2.109 ns | `scripts/flat_timing.tcl` and clock targets, release 1.0.1 run |
| Skew within a partition / across the block, slow | 0.6 / 0.8 ns | flat on every flop: 0.295 / 0.402 ns; fast 0.183 / 0.296 ns. From the partition's view (est.): 0.333 / 0.519 ns; fast 0.215 / 0.265 ns | `scripts/flat_timing.tcl` and clock targets, release 1.0.1 run |
| Partition clock pin spread | 0.25 ns | 0.106 ns slow, 0.045 ns fast | clock targets, ninth pass |
| `adc_clk_out` after the leaf edge | 0 to 2.5 ns at both corners | 1.277 to 1.352 ns slow, 0.263 to 0.300 ns fast; spread 0.043 / 0.025 ns (0.4) | clock targets, ninth pass |
| Flops behind regional gates | 90% | 98.82% | clock targets, ninth pass |
| Static IR drop, partition / top | 1.5% each | 0.17% (VDD) / 0.13% (VSS; an estimate: the partitions' power at the top is what their views state) | sign-off, ninth pass |
| Power at the sustained workload, top | none stated | 505.5 mW (partition 120.9 mW, its clock 42.9 mW) | sign-off, ninth pass |
| Routing, antennas, LVS, DRC | no violation | pass at both levels (DRC: density not checked; the top without the kit's extra rules, which the partition's run checks) | sign-off, ninth pass |
| Gate simulation, both levels | every run passes | 24 of 24 at each level | sign-off, ninth pass |
| Stricter antenna deck, top GDS | no marker (ratio 200) | **no marker** in 31 rules (eighth pass: 8 markers at one place, worst 200.1; seventh: worst 201.4) | `scripts/antenna_strict.sh`, ninth pass |
| Outline | about 3.5:1, 52% utilization | 5549.76 x 1576.26 um (3.52:1); partition 1362.24 x 1304.10 um, fixed, 50.3% at the floorplan for RTL 031b405 | doc/plan.rst (Outline at 52% utilization) |
| Delay quantization | under 1/8 carrier period | 2.3 ns step error; worst total 37.7 ns against 41.7 ns at 3 MHz | doc/model.rst |
| Mutants caught, partition | 26 of 30, 14 of 20 control; at a release by the main bench alone | 26 of 30 and 19 of 20 by the main bench alone (24 and 18 in release 1.0.1's run) | sign-off's release run of the partition alone (Verification notes, Mutants) |
| Mutants caught, top | 26 of 30, 14 of 20 control; at a release by the main bench alone | 29 of 30 by the main bench alone (1 proved equivalent) and 18 of 20 | `signoff run signoff/mbf_top.toml --only design,bench,mutants` with the new bench (Verification notes, Mutants) |
| Coverage, main bench | 90% lines and branches | partition 100% / 100%, top 99.5% / 99.1% | sign-off, ninth pass |

## Project checks

`make signoff` runs these beside sign-off. They are the project's own, and
a miss among them is listed here and in the run record. Their last results
come from the ninth pass's `make signoff` (commit d928660).

| Check | Last result |
| --- | --- |
| Scan shift simulation, partition (2 chains) and top (10 chains), routed netlists | pass, every chain 256 bits (110 s and 821 s) |
| Four-state reset check (`scripts/reset_x_check.sh`) | pass (16 s) |
| Clock targets (`scripts/clock_targets.tcl`), slow and fast | pass at both corners: insertion 4.969 ns (5.1), skew 0.333 ns within a partition (0.6) and 0.519 ns across the block (0.8) at slow from the partition's view (est.), and beside them the flat figures 5.023, 0.295 and 0.402 ns |
| Clock arrival table (`scripts/clock_table.tcl`) | pass at both corners, 64 points; `build/mbf_top/reports/clock_table.csv` |
| Flat timing (`scripts/flat_timing.tcl`), every mode and corner | pass (451 s); it also measures insertion delay and both skews on every flop at slow and fast and fails on a miss |
| Stricter antenna deck on the top's GDS (`scripts/antenna_strict.sh`) | pass: 31 rules, no marker (1,081 s) |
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
| `make ci` | the test command, run by `.ci/run`: model tests, the LANES test, sign-off's lock, design, bench, mutant and coverage checks at both levels and of ECO 1's patched RTL, the AXI4-Lite path check on the released and ECO 1's synthesized top, the partition through placement, the floorplan check and its self-test, the stricter antenna check's self-test (`make antenna-selftest`), the congestion map's bad-input case, and `signoff run --early` on both levels |
| `make all` | both levels to GDS, the partition's views and the release's hand-off views (1 h 31 min on this machine in the ninth pass, most of it the partition's detailed route and ECO stage; `make signoff` then took 45 min more) |
| `make eco` | ECO 1 on the routed top in `build/eco1` (Implementation flow, Functional ECO); fails when the frozen check's exceptions differ from `signoff/mbf_top_eco1_frozen.toml` |
| `make views-eco1` | ECO 1's top hand-off views in `build/views/mbf_top_eco1`; `make views` writes them beside the release's |
| `make axi-paths` | `scripts/axi_paths.py` on the released top, which must fail, and on ECO 1's synthesized top |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode and corner, pin tables), with the hand-off SDC timed against the committed one; `make views-selftest` shows that check failing on a changed budget (integration notes, Hand-off views) |
| `make signoff` | `make all`, then `scripts/signoff.sh`: `make eco`, sign-off of the partition, the top and ECO 1's top at the release bars (`signoff run --release`), and meanwhile the project's own checks (scan shift of every chain on the routed netlists, four-state reset, clock targets, clock arrival table, flat timing of the whole block with the flat clock figures and its bad-input test, the stricter antenna deck on the top's GDS; the same on ECO 1's top, with the AXI4-Lite path check) |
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
