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

*`mbf_top` after placement: the four partitions (blue) in a row under the
north port band, the beam table (red) and the top's logic in the south strip
(run of commit 213a7bd, see runs/flow_place.rst).*

## Status

The design is **not signed off**. It stands at the trial netlist: both
levels are synthesized at full size, floorplanned and placed, and meet setup
at placement. Clock trees, routing, GDS and the full sign-off runs are the
next step. Open items are listed in `signoff/pending` once full runs exist,
and below.

## Targets and results

Figures are from the placed databases of commit 213a7bd (slow corner
1.08 V, 125 C, 5% OCV, 0.22 ns setup uncertainty, parasitics estimated from
placement) and from the bench on the RTL of the same commit.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Throughput | 5.0 core cycles per coded pair | 5.0 | bench run `workload` |
| Setup at placement, `mbf_partition` | WNS >= -0.375 ns (trial step) | +0.198 ns, TNS 0 | runs/partition_timing.rst |
| Setup at placement, `mbf_top` | WNS >= -0.375 ns (trial step) | +0.221 ns, TNS 0 (estimate: partition timing model from placement) | runs/top_timing.rst |
| Utilization at floorplan | 52% | 52.1% (partition), 17.7% (top) | runs/flow_place.rst |
| Partition size | 16,000 cells planned | about 31,000 logic cells, 7,833 flops (LANES 7) | runs/sizing.rst |
| Top size | 12,000 cells planned | about 7,900 cells, 1,670 flops | runs/top_timing.rst |
| Delay quantization | under 1/8 carrier period | 2.3 ns step error; worst total 37.7 ns against 41.7 ns at 3 MHz | doc/model.rst |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 15 of 20 | doc/verification.rst |
| Coverage | 90% lines and branches | passed (sign-off `coverage` on the RTL of commit 7b3b7a9) | sign-off run |
| Insertion delay, skew, port skew | 5.1 ns, 0.6 / 0.8 ns, 0.25 / 0.4 ns | not measured: no clock tree yet | |
| Hold, fast corner | 50 ps uncertainty | not measured | |
| Clock gating | at least 90% of flops gated | not measured on a netlist | |
| Static IR drop | 1.5% per level | not measured | |
| DRC, LVS | no violation | not run | |

## Tools

The project needs the installed sign-off command `signoff`, which is its
sign-off: only `SIGNOFF PASS` from it signs a level off. The flow uses Yosys
(with `read_slang`), OpenROAD, Verilator, KLayout, Python 3 with pytest, GNU
make and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Commands

| Command | Work |
| --- | --- |
| `make ci` | the test command, run by `.ci/run`: model tests, the LANES test, sign-off's lock, design, bench and mutant checks at both levels, the partition through placement, the floorplan check and its self-test, and `signoff run --early` on both levels |
| `make all` | both levels through placement and the partition's views |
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
| `scripts/` | CI script and the floorplan check |
