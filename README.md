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

![mbf_top after routing](runs/images/mbf_top_route.png)

*`mbf_top` routed, 5242.56 x 1602.72 um (3.27:1): the four partitions in a
row under the north port band, the beam table and the top's logic in the
south strip (runs/first_full_pass.rst). The routed partition is in
runs/images/mbf_partition_route.png.*

## Status

The design is **not signed off**, and the RTL is **not frozen**. Both
levels have been taken from a clean build through routing, GDS and
sign-off (issue 3, first full pass). What fails stands in
`signoff/pending`, with its figure and cause; runs/first_full_pass.rst
records the runs.

* The partition routes with no router violation and passes DRC, LVS,
  routing, antenna, grid, IR, power, equivalence, crossings and the
  benches, but misses setup by 4.24 ns at the slow corner: the fetch and
  grant loop of
  SRAM1 reaches the window state of elements that the placer put beside
  their lanes, across the SRAM stack. Placement regions per subaperture met
  timing at placement but did not route. It also misses hold (-0.18 ns,
  9 endpoints), recovery (-0.08 ns), slew and capacitance on long routed
  nets, and port skew (0.58 ns against 0.5 ns).
* The top routes with no violation on the routed partition's views, and
  its clock trunks meet every clock target of the specification at both
  corners after routing. Its own chains (8 and 9) are stitched with lockup
  latches, and all ten chains shift in simulation of the routed netlists.
  It misses setup (-0.31 ns) and hold (-0.68 ns at slow) at sign-off: the
  flow balances and repairs on estimated wires, and extraction makes its
  long clock wires up to 0.84 ns faster. Flat timing of the whole block in
  OpenSTA carries the partition's setup miss and the top's hold misses.
* `make signoff` has been run from a clean checkout (commit a7d9d43, the
  top rebuilt by it at f11eb04): the partition's verdict is SIGNOFF OPEN
  (every miss on the pending list); the top is open on slack, clocks and
  electrical, its LVS passed once the partition's verdict existed, and
  its DRC check did not finish in this session; flat timing misses
  (runs/first_full_pass.rst).

## Targets and results

Figures name their source. "est." marks figures with parasitics estimated
by the flow or resting on the partition's timing model.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Throughput | 5.0 core cycles per coded pair | 5.0 | bench run `workload` |
| Setup, `mbf_partition`, routed | 0 ns at slow, 5% OCV, 0.22 ns | -4.240 ns, 214 endpoints | sign-off, runs/first_full_pass.rst |
| Hold, `mbf_partition`, routed | 0 ns at every corner | -0.181 ns at fast, 9 endpoints | sign-off, runs/first_full_pass.rst |
| Setup / hold, `mbf_top`, routed | 0 ns at every corner | -0.310 ns (14 endpoints) / -0.679 ns at slow (79 endpoints) | sign-off, runs/first_full_pass.rst |
| Flat timing, whole block | 0 ns | func: -3.488 ns setup, -0.620 ns hold at slow; shift: -0.733 ns hold at slow | scripts/flat_timing.tcl in `make signoff`, runs/first_full_pass.rst |
| Insertion delay | 5.1 ns | 4.564 ns slow, 2.064 ns fast | scripts/clock_targets.tcl on the routed top |
| Skew in a partition / across the block | 0.6 / 0.8 ns | 0.230 / 0.509 ns slow | scripts/clock_targets.tcl |
| Partition clock pins / `adc_clk_out` spread | 0.25 / 0.4 ns | 0.042 / 0.142 ns slow | scripts/clock_targets.tcl |
| `adc_clk_out` after the leaf edge | 0 to 2.5 ns | 0.54 to 0.67 ns slow, 0.18 to 0.26 ns fast | scripts/clock_targets.tcl |
| Flops behind regional gates | at least 90% | 98.8% | scripts/clock_targets.tcl |
| Static IR drop, partition / top | 1.5% each | 0.28% / 0.12% | sign-off |
| Routing, antennas, LVS, DRC | no violation | partition 0, 0, pass, no marker (density not checked); top 0, 0, pass, DRC not finished in this session | sign-off |
| Outline | about 3.5:1, 52% utilization | 5242.56 x 1602.72 um (3.27:1), partition 1285.44 x 1330.56 um at 52.2% | doc/plan.rst |
| Partition size | 16,000 cells planned | about 31,000 logic cells, 7,833 flops (LANES 7) | runs/sizing.rst |
| Top size | 12,000 cells planned | about 7,900 cells, 1,670 flops | runs/top_timing.rst |
| Delay quantization | under 1/8 carrier period | 2.3 ns step error; worst total 37.7 ns against 41.7 ns at 3 MHz | doc/model.rst |
| Mutants caught, top / partition | 26 of 30, 14 of 20 control | 28 and 16 / 26 and 19 | doc/verification.rst |
| Coverage, main bench | 90% lines and branches | partition 100.0% / 100.0%, top 99.5% / 99.0% | sign-off, doc/verification.rst |

## Project checks

`make signoff` runs these beside sign-off. They are the project's own, and
a miss among them is listed here and in the run record.

| Check | Result at the last `make signoff` |
| --- | --- |
| Scan shift simulation, partition (2 chains) and top (10 chains), routed netlists | pass |
| Four-state reset check (`scripts/reset_x_check.sh`) | pass |
| Clock targets (`scripts/clock_targets.tcl`), slow and fast | pass |
| Clock arrival table (`scripts/clock_table.tcl`) | written, 58 points |
| Flat timing (`scripts/flat_timing.tcl`), every mode and corner | **miss**: setup in func at slow (the partition's fetch loop), hold in every mode and corner (the beam table's inputs, and the AXI outputs in shift) |
| Bad-input cases of flat timing and of the chain tracer | pass (each bad input failed) |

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
| `make ci` | the test command, run by `.ci/run`: model tests, the LANES test, sign-off's lock, design, bench, mutant and coverage checks at both levels, the partition through placement, the floorplan check and its self-test, and `signoff run --early` on both levels |
| `make all` | both levels to GDS and the partition's views (about 1 h 40 min on this machine, most of it the partition's global and detailed route) |
| `make signoff` | `make all`, then `scripts/signoff.sh`: sign-off of the partition and then of the top, and meanwhile the project's own checks (scan shift of every chain on the routed netlists, four-state reset, clock targets, clock arrival table, flat timing of the whole block and its bad-input test) |
| `make place LEVEL=mbf_partition` | one level up to one stage (`synth`, `floorplan`, `place`, `cts`, `grt`, `drt`, `final`) |
| `python3 model/make_cases.py` | regenerates the bench's cases in `tests/cases/` |
| `python3 model/accuracy.py` | the delay accuracy check |
| `tests/lanes/run.sh` | the partition at LANES 7 to 10 |

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `partition/`, `top/`, and `common/` wrappers of SRAMs, clock cells and synchronizers |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, case generator and accuracy check |
| `tests/` | generated cases, the LANES test, the floorplan check's bad input |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | the Tcl flow library and each level's setup, floorplan, grid and clock files |
| `signoff/`, `designs/` | sign-off configurations and the locked limits |
| `doc/` | specification (`plan.rst`), interface, design review, constraints, flow, model and verification notes |
| `runs/` | run table and run records |
| `scripts/` | CI and sign-off scripts, floorplan check, scan stitching, scan shift simulation, four-state reset check, clock target and arrival-table scripts, flat timing |
