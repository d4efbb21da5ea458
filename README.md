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

![mbf_top after placement](runs/images/mbf_top_place_small.png)

*`mbf_top` after placement, 5242.56 x 1534.68 um: the four square
partitions (blue) in a row under the north port band, the beam table (red)
and the top's logic in the south strip (placed on the views of the placed
partition, flow of commit 51985d1; see runs/partition_full_pass.rst). The
routed partition of that commit is in runs/images/mbf_partition_route.png.*

## Status

The design is **not signed off**. Both levels are synthesized at full size
(RTL of commit 363a5c0), floorplanned and placed; the partition has also
been through its clock tree, routing and GDS, and through one full sign-off
run, which it fails. What is open stands in `signoff/pending`, with its
figure and cause. The RTL is not frozen yet.

* Placement met setup at both levels on the first outline (commit
  213a7bd: +0.198 ns in the partition, +0.221 ns at the top). On the square
  partition that gives the block its 3.42:1 outline it met +0.159 ns with
  the chains stitched. Splitting the nets that crossed the SRAM column, so
  that global route converges, cost setup: -2.449 ns at placement and
  -4.508 ns after routing, because the SRAM1 fetch loop crossed the SRAM
  stack. Placement regions per subaperture (commit 370439e) bring placement
  back to -0.811 ns, with two paths into lane 3 left, and the clock tree
  then meets setup and hold (estimated); but global route on that placement
  stops with 1,285 overflows, as more nets cross SRAM0 and SRAM3
  (runs/partition_regions.rst). The routed partition of record is the first
  full pass.
* The top is placed only. Its clock trunks are built by script and meet
  every clock target on a scratch tree, as estimates.

## Targets and results

Figures name their source. "est." marks figures with parasitics estimated
from placement or resting on a timing model of the partition.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Throughput | 5.0 core cycles per coded pair | 5.0 | bench run `workload` |
| Setup, `mbf_partition`, routed | 0 ns at slow, 5% OCV, 0.22 ns | -4.508 ns, 340 endpoints | sign-off, commit 51985d1 |
| Hold, `mbf_partition`, routed | 0 ns at every corner, 50 ps | -0.305 ns at fast | sign-off, commit 51985d1 |
| Setup at placement, `mbf_partition` | -0.375 ns for the trial step | -0.811 ns, TNS -1.1 ns (est.) | runs/partition_regions.rst |
| Setup at placement, `mbf_top` | -0.375 ns for the trial step | +0.215 ns on the top's own paths (est.) | runs/partition_full_pass.rst |
| Insertion delay | 5.1 ns | 4.82 ns slow, 2.53 ns fast (est.) | runs/top_clock_trunk.rst |
| Skew in a partition / across the block | 0.6 / 0.8 ns | 0.33 / 0.55 ns slow (est.) | runs/top_clock_trunk.rst |
| Partition clock pins / `adc_clk_out` spread | 0.25 / 0.4 ns | 0.006 / 0.006 ns (est.) | runs/top_clock_trunk.rst |
| `adc_clk_out` after the leaf edge | 0 to 2.5 ns | 1.44 ns slow, 0.43 ns fast (est.) | runs/top_clock_trunk.rst |
| Flops behind regional gates | at least 90% | 98.8% | runs/top_clock_trunk.rst |
| Static IR drop, partition | 1.5% | 0.30% | sign-off, commit 51985d1 |
| Static IR drop, top | 1.5% | not measured | |
| Routing, antennas, LVS, partition | no violation | 0, 0, pass | sign-off, commit 51985d1 |
| DRC, partition | no marker | no marker, main and extra rules (density not checked) | sign-off drc run on the routed partition of commit 51985d1 |
| Outline | about 3.5:1, 52% utilization | 5242.56 x 1534.68 um (3.42:1), partition 52.2% | runs/partition_full_pass.rst |
| Partition size | 16,000 cells planned | about 31,000 logic cells, 7,833 flops (LANES 7) | runs/sizing.rst |
| Top size | 12,000 cells planned | about 7,900 cells, 1,670 flops | runs/top_timing.rst |
| Delay quantization | under 1/8 carrier period | 2.3 ns step error; worst total 37.7 ns against 41.7 ns at 3 MHz | doc/model.rst |
| Mutants caught, top / partition | 26 of 30, 14 of 20 control | 28 and 16 / 26 and 19 | doc/verification.rst |
| Coverage | 90% lines and branches | pass | sign-off, commit 51985d1 |

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off: only `SIGNOFF PASS` from it signs a level off. The flow uses Yosys
(with `read_slang`), OpenROAD, Verilator, KLayout, Python 3 with pytest, GNU
make and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Commands

| Command | Work |
| --- | --- |
| `make ci` | the test command, run by `.ci/run`: model tests, the LANES test, sign-off's lock, design, bench and mutant checks at both levels, the partition through placement, the floorplan check and its self-test, and `signoff run --early` on both levels |
| `make all` | both levels to GDS and the partition's views (the top has not been run past placement yet) |
| `make signoff` | `make all`, sign-off at both levels and the project's own checks (scan shift, four-state reset, clock targets and arrival table); not yet run end to end |
| `make place LEVEL=mbf_partition` | one level up to one stage (`synth`, `floorplan`, `place`) |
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
| `scripts/` | CI script, floorplan check, scan stitching, scan shift simulation, four-state reset check, clock target and arrival-table scripts |
