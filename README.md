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
the top's logic in the south strip. Release 1.2's top (run record of
release 1.2); the picture is made by `scripts/block_image.py`.*

## Status

**Release 1.2 (commit 3c5c8b9) is signed off at sign-off's release bars.**
One `make signoff` (runs/release_1_2.rst) gave SIGNOFF PASS with `signoff
run --release` for `mbf_partition` and `mbf_top`, and all 13 steps of
`scripts/signoff.sh` passed. That `make signoff` remade no stage: its
build folder was filled by `make` at earlier commits with the same build
inputs (run record, The run). Figures below name their run; "release run"
is that `make signoff`.

* **RTL.** ECO 1's change is part of the RTL, and the top is laid out from
  it: every AXI4-Lite output comes from a register, and the table read word
  has no reset. The control registers take the control reset at the next
  `ctl_clk` edge, and a line during which `ENABLE` was 0 leaves the line
  index at 0 (commit 05cbd49). The bench's `error_clear_reset` and
  `frame_restart` fail on the RTL before these two mends and pass on it
  after (commit d2c9455).
* **Constraints.** `ctl_clk` may reach its port up to 0.15 ns before or
  after the `core_clk` edge it rises with. Paths between the two clocks
  carry that window on top of the uncertainties, and the hand-off SDC
  states it.
* **Partition: SIGNOFF PASS at the release bars** (29 checks; mutants 26
  of 30 and 19 of 20 by the main bench alone, setup +0.219 ns, hold
  +0.086 ns, gate simulation 24 of 24), built from the same inputs as
  release 1.1's partition.
* **Top: SIGNOFF PASS at the release bars** (30 checks; setup +0.083 ns on
  the beam table read, hold +0.082 ns, mutants 29 of 30 and 18 of 20, LVS,
  gate simulation 24 of 24).
* **Project checks: all pass**, among them the control reset path check
  (no flop that `ctl_rst_n` clears at once reaches the core domain), the
  AXI4-Lite path check, and flat timing in every mode and corner with no
  unconstrained endpoint.
* **ECO 1's scripts** (`eco/`, `flow/lib/functional_eco*.tcl`,
  `flow/lib/eco_cones.py`, `flow/lib/eco_nets.tcl`,
  `signoff/mbf_top_eco1*.toml`, `designs/mbf_top_eco1.json`) stay in the
  tree and run at commit 13a0f82 (`make eco`, `make views-eco1`). The
  build and CI no longer use them.
* **Open.** The top's setup slack is +0.083 ns, down from +0.230 ns in
  release 1.0.2. The partition's mutant bar of 26 is met with no margin,
  and survivors stand on arguments from the RTL, not proofs (Verification
  notes). The flat insertion delay at slow is 5.067 ns against 5.1 ns.
  Density is not checked at either level, and at a release of over 10,000
  cells sign-off leaves out the kit's extra DRC rules. Figures that rest on
  the partition's timing view are marked "est." or named below.

## Releases

The repository carries branch `main`; a release is named by its commit.

| Release | Commit | What changed | Signed off by |
| --- | --- | --- | --- |
| 1.0 | e164a58 | the ninth pass's design and flow (commit d928660) with its records | `make signoff` of a clean checkout of e164a58, without `--release`: SIGNOFF PASS at both levels (runs/release.rst); at the release bars the partition fails its mutant check (24 of 30) |
| 1.0.1 | d137cf0 | sign-off at the release bars, flat clock skew, release 1.0's survivors and the main bench's limits written down; RTL, constraints and flow unchanged | `make signoff` of a clean checkout of d137cf0 (runs/release_1_0_1.rst): SIGNOFF FAIL at the release bars on the partition's mutants (24 of 30 by the main bench) and the top's `levels` with it; every other check and every project check pass, and the databases are the ninth pass's |
| 1.0.2 | 13a0f82 | release 1.0.1's RTL, constraints, flow and layout, judged with the main bench's shift probe at the end of `core_reset` (commit d36a7cc) | `make signoff` of a clean checkout (runs/release_1_1.rst; its `make all` ran on f02ac97, whose build inputs are the same): SIGNOFF PASS at the release bars at both levels |
| 1.1 | 13a0f82 | ECO 1: AXI4-Lite outputs from registers, table read word kept through a core reset, as an ECO on release 1.0.2's routed top (`make eco`) | the same `make signoff`: SIGNOFF PASS at the release bars for ECO 1's top, every project check passes |
| 1.2 | 3c5c8b9 | ECO 1's change in the RTL and a new top layout from it; control registers reset at `ctl_clk` edges; the line index restarts at entry 0; a 0.15 ns `ctl_clk` window in the constraints; flat timing fails on unconstrained endpoints; the control reset path check | `make signoff` (runs/release_1_2.rst; its build came from `make` calls at earlier commits with the same build inputs): SIGNOFF PASS at the release bars at both levels, every project check passes |

## Targets and results

Figures name their run. "est." marks parasitics estimated by the flow or
timing that rests on the partition's timing model. "Release run" is the
`make signoff` of release 1.2 (commit 3c5c8b9, runs/release_1_2.rst).
"Ninth pass" is one `make signoff` of a clean checkout of commit d928660
(runs/ninth_pass.rst), whose partition release 1.2 builds from the same
inputs.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off, `mbf_partition` / `mbf_top`, release bars | SIGNOFF PASS | **PASS** at both (29 and 30 checks passed, record 17 of 17 at each) | release run |
| Throughput | 5.0 core cycles per coded pair | 5.0 | bench run `workload`, release run |
| Grant loop | one cycle | one cycle; met routed | sign-off, ninth pass |
| Setup, `mbf_partition`, routed | 0 ns at slow, 5% OCV, 0.22 ns | +0.219 ns (a recovery path; setup +0.225 ns), every corner and mode met | release run |
| Hold, `mbf_partition`, routed | 0 ns at every corner | +0.086 ns at fast | release run |
| Slew, capacitance, fanout, both levels | Liberty's limits | met (sign-off counts diodes as capacitance, not as fanout) | release run |
| Setup / hold, `mbf_top`, routed | 0 ns at every corner | +0.083 ns (beam table `A_DOUT[52]` to `u_table_port.read_half[20]`, slow) / +0.082 ns (fast, a scan data pin in the beam engine), func and shift, every corner | release run |
| `ctl_clk` window at the ports | 0.15 ns before or after its `core_clk` edge, timed both ways with positive slack | flat, with the window: `ctl_clk` to `core_clk` setup +2.515 ns at slow, hold +0.060 ns at fast; `core_clk` to `ctl_clk` setup +0.237 ns at slow (the input `scan_in[8]` to a scan data pin), hold +0.221 ns at fast | `scripts/flat_timing.tcl` (`clock_window_CORNER.txt`), release run |
| Flat timing, every mode and corner | 0 ns, no unconstrained endpoint | func slow setup +0.048 ns, func fast hold +0.048 ns, shift fast hold +0.051 ns; 0 unconstrained endpoints in every mode and corner | `scripts/flat_timing.tcl`, release run |
| Insertion delay, slow | 5.1 ns | flat on every flop: 5.067 ns; fast 2.151 ns. From the partition's view (est.): 5.013 ns; fast 2.120 ns | `scripts/flat_timing.tcl` and clock targets, release run |
| Skew within a partition / across the block, slow | 0.6 / 0.8 ns | flat on every flop: 0.295 / 0.427 ns; fast 0.183 / 0.305 ns. From the partition's view (est.): 0.333 / 0.544 ns; fast 0.215 / 0.275 ns | `scripts/flat_timing.tcl` and clock targets, release run |
| Partition clock pin spread | 0.25 ns | 0.132 ns slow, 0.046 ns fast | clock targets, release run |
| `adc_clk_out` after the leaf edge | 0 to 2.5 ns at both corners | 0.925 to 1.269 ns slow, 0.142 to 0.291 ns fast; spread 0.227 / 0.117 ns (0.4) | clock targets, release run |
| Flops behind regional gates | 90% | 98.815% | clock targets, release run |
| Static IR drop, partition / top | 1.5% each | 0.17% / 0.11% (VDD; the top's is an estimate, since the partitions' power at the top is what their views state) | release run |
| Power at the sustained workload, top | none stated | 500.9 mW (partition 120.0 mW) | release run |
| Routing, antennas, LVS, DRC | no violation | pass at both levels (DRC: density not checked; the top without the kit's extra rules, which the partition's run checks) | release run |
| Gate simulation, both levels | every run passes | 24 of 24 at each level | release run |
| Stricter antenna deck, top GDS | no marker (ratio 200) | **no marker** in 31 rules | `scripts/antenna_strict.sh`, release run |
| Outline | about 3.5:1, 52% utilization | 5549.76 x 1576.26 um (3.52:1); partition 1362.24 x 1304.10 um, fixed, 50.3% at the floorplan for RTL 031b405 | doc/plan.rst (Outline at 52% utilization) |
| Delay quantization | under 1/8 carrier period | 2.3 ns step error; worst total 37.7 ns against 41.7 ns at 3 MHz | doc/model.rst |
| Mutants caught, partition | 26 of 30, 14 of 20 control; at a release by the main bench alone | 26 of 30 and 19 of 20 | release run |
| Mutants caught, top | 26 of 30, 14 of 20 control; at a release by the main bench alone | 29 of 30 (1 proved equivalent) and 18 of 20 | release run |
| Coverage, main bench | 90% lines and branches | partition 100% / 100%, top 99.6% / 99.1% | release run |
| AXI4-Lite port budgets | 0 ns against 6.0 ns budgets | setup at slow: inputs +1.093 ns or more (`s_axi_araddr`), outputs +6.252 ns or more (`s_axi_awready`); hold at fast +0.148 ns or more (`s_axi_rresp`) | `scripts/flat_timing.tcl` (`axi_ports_CORNER.txt`), release run |
| Combinational path from `s_axi_*` input to output | none | none in the routed netlist | `scripts/axi_paths.py`, release run; its bad input fails in CI (`make axi-paths`) |
| Flop cleared by `ctl_rst_n` at once that feeds the core domain | none, but through a listed synchronizer | none: 86 such flops, 6,588 core loads, one listed crossing (`request` into the table port's synchronizer) | `scripts/ctl_reset_paths.py` on the routed netlist, release run; its bad input fails in CI (`make ctl-reset-paths`) |

## Project checks

`make signoff` runs these beside sign-off. They are the project's own, and
a miss among them is listed here and in the run record. Their last results
come from the release run (runs/release_1_2.rst).

| Check | Last result |
| --- | --- |
| AXI4-Lite path check (`scripts/axi_paths.py`), routed top | pass, no combinational path from an `s_axi_*` input to an output (15 s) |
| Control reset path check (`scripts/ctl_reset_paths.py`), routed top | pass, no path from a flop that `ctl_rst_n` clears at once into the core domain but the listed synchronizer (14 s) |
| Scan shift simulation, partition (2 chains) and top (10 chains), routed netlists | pass, every chain 256 bits; the top's chains 8 and 9 hold 836 and 837 flops (163 s and 990 s) |
| Four-state reset check (`scripts/reset_x_check.sh`) | pass, control outputs known for 200 core cycles after reset (21 s) |
| Clock targets (`scripts/clock_targets.tcl`), slow and fast | pass at both corners; at slow the flat figures 5.067, 0.295 and 0.427 ns, and beside them the view's (est.) 5.013, 0.333 and 0.544 ns |
| Clock arrival table (`scripts/clock_table.tcl`) | pass at both corners, 65 points in `build/mbf_top/reports/clock_table.csv` |
| Flat timing (`scripts/flat_timing.tcl`), every mode and corner | pass (700 s); it fails on negative slack, on an unconstrained endpoint that its exempt table does not list (the table is empty) and on a skew miss, measures insertion delay and both skews on every flop at slow and fast, and writes the AXI4-Lite port budgets and the `ctl_clk` window's slack |
| Stricter antenna deck (`scripts/antenna_strict.sh`), top GDS | pass: 31 rules, no marker (1,116 s) |
| Window checks (`scripts/window_check.sh`) | pass in CI on commit 3c5c8b9 (1,477 s) |
| Bad-input cases of flat timing (four), the chain tracer, the stricter antenna check, the hand-off SDC comparison, the AXI4-Lite and control reset path checks and the congestion map | flat timing and the chain tracer pass in the release run (each bad input failed); the others in CI |
| Hand-off views (`make views`) | written for both levels; each hand-off SDC times its level as the committed one does (1 ps tolerance), and the top's `func` files state the `ctl_clk` window |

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
| `make ci` | the test command, run by `.ci/run`: model tests, the LANES test, the window checks, sign-off's lock, design, bench, mutant and coverage checks at both levels, the AXI4-Lite path check and the control reset path check on the synthesized top with their bad inputs, the partition through placement, the floorplan check and its self-test, the stricter antenna check's self-test (`make antenna-selftest`), the congestion map's bad-input case, and `signoff run --early` on both levels |
| `make all` | both levels to GDS, the partition's views and the hand-off views (in the release run of 1.2 the partition took 58 min, most of it its detailed route and ECO stage, and the top with the views 15 min) |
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
| `eco/` | ECO 1's RTL and bench patches, which run at commit 13a0f82 (now part of `rtl/` and `tb/`) |
| `scripts/` | CI and sign-off scripts, floorplan check, scan stitching, scan shift simulation, four-state reset check, AXI4-Lite and control reset path checks, clock target and arrival-table scripts, flat timing, stricter antenna check, block picture |
