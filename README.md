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

**Signed off at sign-off's release bars: releases 1.0.2 and 1.1 (commit
13a0f82).** One `make signoff` of a clean checkout (runs/release_1_1.rst)
gave SIGNOFF PASS with `signoff run --release` for `mbf_partition`,
`mbf_top` and ECO 1's top (`mbf_top-eco1`), and all 21 steps of
`scripts/signoff.sh` passed. Figures below name their run; "release run"
is that `make signoff`.

* **RTL.** Frozen at commit 604dba0 and changed since for one stated
  requirement: the grant loop closes in one cycle again (commit 031b405,
  Specification, Fetch and grant), with port B's address registered after
  the grant. A review given only the requirements and that section raised
  nine items, none of which needs an RTL change (Design review, F1 to F9).
  Commit fb73dae arms the partition's own assertions once their unit has
  been in reset; synthesis removes them, so the netlist is unchanged.
  ECO 1's RTL change is a patch in `eco/`, applied to a copy.
* **Partition: SIGNOFF PASS at the release bars** (29 checks passed;
  mutants 26 of 30 and 19 of 20 by the main bench alone, setup +0.219 ns,
  hold +0.086 ns, gate simulation 24 of 24).
* **Top (release 1.0.2): SIGNOFF PASS at the release bars** (30 checks;
  setup +0.230 ns at the port budget `s_axi_awvalid` to `s_axi_arready`,
  hold +0.089 ns, mutants 29 of 30 and 18 of 20, LVS, gate simulation 24
  of 24).
* **ECO 1 top (release 1.1): SIGNOFF PASS at the release bars** (31
  checks; setup +0.255 ns, hold +0.059 ns, frozen with every exception
  listed, equivalence with the patched RTL, goals: 857 cells added, 734
  removed, none moved or resized, 2,224 nets rerouted). Every AXI4-Lite
  output now comes from a register; the AXI4-Lite path check finds no
  combinational path from an `s_axi_*` input to an output.
* **Project checks: all pass** on both tops: scan shift, four-state
  reset, clock targets and arrival table, flat timing in every mode and
  corner with the flat clock figures, the two self-tests, the stricter
  antenna deck (no marker) and the hand-off views.
* **Open.** The partition's mutant bar of 26 is met with no margin, and
  survivors stand on arguments from the RTL, not proofs (Verification
  notes). ECO 1's flat hold margin at fast is +0.015 ns in `shift` and
  +0.016 ns in `func`. Density is not checked at either level, and at a
  release of over 10,000 cells sign-off leaves out the kit's extra DRC
  rules. Figures that rest on the partition's timing view are marked
  "est." or named below.

## Releases

The repository carries branch `main`; a release is named by its commit.

| Release | Commit | What changed | Signed off by |
| --- | --- | --- | --- |
| 1.0 | e164a58 | the ninth pass's design and flow (commit d928660) with its records | `make signoff` of a clean checkout of e164a58, without `--release`: SIGNOFF PASS at both levels (runs/release.rst); at the release bars the partition fails its mutant check (24 of 30) |
| 1.0.1 | d137cf0 | sign-off at the release bars, flat clock skew, release 1.0's survivors and the main bench's limits written down; RTL, constraints and flow unchanged | `make signoff` of a clean checkout of d137cf0 (runs/release_1_0_1.rst): SIGNOFF FAIL at the release bars on the partition's mutants (24 of 30 by the main bench) and the top's `levels` with it; every other check and every project check pass, and the databases are the ninth pass's |
| 1.0.2 | 13a0f82 | release 1.0.1's RTL, constraints, flow and layout, judged with the main bench's shift probe at the end of `core_reset` (commit d36a7cc) | `make signoff` of a clean checkout (runs/release_1_1.rst; its `make all` ran on f02ac97, whose build inputs are the same): SIGNOFF PASS at the release bars at both levels |
| 1.1 | 13a0f82 | ECO 1: AXI4-Lite outputs from registers, table read word kept through a core reset, as an ECO on release 1.0.2's routed top (`make eco`) | the same `make signoff`: SIGNOFF PASS at the release bars for ECO 1's top, every project check passes |

## Targets and results

Figures name their run and commit. "est." marks parasitics estimated by
the flow or timing that rests on the partition's timing model. "Ninth
pass" is one `make signoff` of a clean checkout of commit d928660 (RTL
031b405 with the checks armed of fb73dae; runs/ninth_pass.rst). "Release
run" is the `make signoff` of commit 13a0f82 (runs/release_1_1.rst), whose
power, setup and hold figures at both levels equal those of release
1.0.1's run; rows that name the ninth pass keep that run's figures.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off, `mbf_partition` / `mbf_top` / ECO 1 top, release bars | SIGNOFF PASS | **PASS** at all three (29, 30 and 31 checks passed) | release run (runs/release_1_1.rst) |
| Sign-off without `--release` | SIGNOFF PASS | PASS (30 and 31 checks passed) | `make signoff`, ninth pass |
| Throughput | 5.0 core cycles per coded pair | 5.0 | bench run `workload`, sign-off, ninth pass |
| Grant loop | one cycle | one cycle; met routed | sign-off, ninth pass |
| Setup, `mbf_partition`, routed | 0 ns at slow, 5% OCV, 0.22 ns | +0.219 ns (a recovery path; setup +0.225 ns), every corner and mode met; the flow's own extraction +0.048 ns | sign-off, ninth pass |
| Hold, `mbf_partition`, routed | 0 ns at every corner | +0.086 ns at fast; the flow's own extraction +0.051 ns | sign-off, ninth pass |
| Slew, capacitance, fanout, `mbf_partition` | Liberty's limits | met (sign-off counts diodes as capacitance, not as fanout) | sign-off, ninth pass |
| Setup / hold, `mbf_top`, routed | 0 ns at every corner | +0.230 ns (port budget `s_axi_awvalid` to `s_axi_arready`; +0.260 ns inside) / +0.089 ns, func and shift, every corner | sign-off, ninth pass |
| Flat timing, every mode and corner | 0 ns | release top: func slow setup +0.048, hold +0.113 ns; func fast hold +0.043 ns; shift typ hold +0.029 ns. ECO 1 top: func slow setup +0.048 ns, func fast hold +0.016 ns, shift fast hold +0.015 ns; every mode and corner met at both | `scripts/flat_timing.tcl`, release run |
| Insertion delay, slow | 5.1 ns | flat on every flop: 5.023 ns (ECO 1 top 5.020); fast 2.140 ns. From the partition's view (est.): 4.969 ns; fast 2.109 ns | `scripts/flat_timing.tcl` in the release run; view figures from clock targets, release 1.0.1 run |
| Skew within a partition / across the block, slow | 0.6 / 0.8 ns | flat on every flop: 0.295 / 0.402 ns at both tops; fast 0.183 / 0.296 ns (ECO 1 top 0.183 / 0.330). From the partition's view (est.): 0.333 / 0.519 ns; fast 0.215 / 0.265 ns | `scripts/flat_timing.tcl` in the release run; view figures from clock targets, release 1.0.1 run |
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
| Mutants caught, partition | 26 of 30, 14 of 20 control; at a release by the main bench alone | 26 of 30 and 19 of 20 by the main bench alone (24 and 18 in release 1.0.1's run) | release run |
| Mutants caught, top and ECO 1 top | 26 of 30, 14 of 20 control; at a release by the main bench alone | 29 of 30 (1 proved equivalent) and 18 of 20 at each | release run |
| Coverage, main bench | 90% lines and branches | partition 100% / 100%, top 99.5% / 99.1% | sign-off, ninth pass |
| ECO 1: cells added / removed | 950 / 950, set before the first layout run | 857 / 734 | ECO 1's sign-off goals, release run |
| ECO 1: cells moved / resized | 0 / 0 | 0 / 0; frozen ports, pins, pin order, outline, placement and clock tree with every exception listed | ECO 1's sign-off, release run |
| ECO 1: nets rerouted | 3,040 | 2,224 | ECO 1's sign-off goals, release run |
| ECO 1 top: setup / hold, routed | 0 ns at every corner | +0.255 ns / +0.059 ns | ECO 1's sign-off, release run |
| AXI4-Lite readies, setup slack at slow | 0 ns against 6.0 ns budgets | release top +0.208 ns (`s_axi_awvalid` to `s_axi_arready`, flat); ECO 1 top +7.526 ns or more; tightest ECO 1 AXI4-Lite budget +1.093 ns (`s_axi_wstrb` input) | `scripts/flat_timing.tcl` (`axi_ports_slow.txt`), release run; integration notes, Port budgets |
| Combinational path from `s_axi_*` input to output | none | none in ECO 1's routed netlist (65 input, 41 output bits) | `scripts/axi_paths.py`, release run; the release top's netlist, its bad input, fails it in CI (`make axi-paths`) |

## Project checks

`make signoff` runs these beside sign-off. They are the project's own, and
a miss among them is listed here and in the run record. Their last results
come from the release run (`make signoff` of commit 13a0f82,
runs/release_1_1.rst); "both tops" means release 1.0.2's top and ECO 1's.

| Check | Last result |
| --- | --- |
| Scan shift simulation, partition (2 chains) and both tops (10 chains), routed netlists | pass, every chain 256 bits; ECO 1's chain 8 holds 837 flops, two more than the release's (238 s, 1,022 s and 1,123 s) |
| Four-state reset check (`scripts/reset_x_check.sh`), both tops | pass (40 s and 34 s) |
| AXI4-Lite path check (`scripts/axi_paths.py`), ECO 1's routed netlist | pass, no combinational path from an `s_axi_*` input to an output (16 s) |
| Clock targets (`scripts/clock_targets.tcl`), slow and fast, both tops | pass at both corners; at slow the flat figures 5.023 (ECO 1: 5.020), 0.295 and 0.402 ns, and beside them the view's (est.) 4.969, 0.333 and 0.519 ns (ECO 1: 4.887, 0.333 and 0.439 ns) |
| Clock arrival table (`scripts/clock_table.tcl`), both tops | pass at both corners, 64 points; `build/mbf_top/reports/clock_table.csv`, `build/eco1/reports/clock_table.csv` |
| Flat timing (`scripts/flat_timing.tcl`), every mode and corner, both tops | pass (1,061 s and 956 s); it also measures insertion delay and both skews on every flop at slow and fast, fails on a miss, and writes the AXI4-Lite port budgets |
| Stricter antenna deck (`scripts/antenna_strict.sh`), both tops' GDS | pass: 31 rules, no marker (2,086 s and 2,078 s) |
| Window checks (`scripts/window_check.sh`) | pass on RTL 031b405, 17 runs; the strict run stops as it must (not run in the release run) |
| Bad-input cases of flat timing, the chain tracer, the stricter antenna check, the hand-off SDC comparison, the AXI4-Lite path check and the congestion map | flat timing and the chain tracer pass in the release run (each bad input failed); the others in CI |
| Hand-off views (`make views`, `make views-eco1`) | written for both levels and ECO 1's top; each hand-off SDC times its level as the committed one does (1 ps tolerance) |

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
| `make ci` | the test command, run by `.ci/run`: model tests, the LANES test, sign-off's lock, design, bench, mutant and coverage checks at both levels, the AXI4-Lite path check and the control reset path check on the synthesized top with their bad inputs, the partition through placement, the floorplan check and its self-test, the stricter antenna check's self-test (`make antenna-selftest`), the congestion map's bad-input case, and `signoff run --early` on both levels |
| `make all` | both levels to GDS, the partition's views and the hand-off views (1 h 25 min on this machine in the release run of 1.2, most of it the partition's detailed route and ECO stage) |
| `make axi-paths` | `scripts/axi_paths.py` on the synthesized top, and on the top synthesized with combinational readies (`tests/cases/axi_comb_ready.patch`), which must fail |
| `make ctl-reset-paths` | `scripts/ctl_reset_paths.py` on the synthesized top, and on the top synthesized with the control registers cleared at once (`tests/cases/ctl_reset_async.patch`), which must fail |
| `make views` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode and corner, pin tables), with the hand-off SDC timed against the committed one; `make views-selftest` shows that check failing on a changed budget (integration notes, Hand-off views) |
| `make signoff` | `make all`, then `scripts/signoff.sh`: sign-off of the partition and the top at the release bars (`signoff run --release`), and meanwhile the project's own checks (AXI4-Lite and control reset path checks, scan shift of every chain on the routed netlists, four-state reset, clock targets, clock arrival table, flat timing of the whole block with the flat clock figures and its bad-input test, the stricter antenna deck on the top's GDS) |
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
