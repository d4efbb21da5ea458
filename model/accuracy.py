#!/usr/bin/env python3
import argparse
import sys

from line_design import SAMPLE_DEPTH, SAMPLE_RATE, arrival, design_line, direction, line_depths
from mbf_model import FRACTION_BITS, LATENCY, element_position, load_state, pointer_trace

CARRIER = 3.0e6                                # Hz
LIMIT = 1.0 / (8 * CARRIER)                    # an eighth of a carrier period, s
ANGLES = [(0, 0), (10, 0), (20, 0), (-20, 0), (10, 10)]
DEPTHS = [(10e-3, 20e-3), (20e-3, 40e-3), (40e-3, 80e-3)]


class Spread:
    def __init__(self):
        self.low = float("inf")
        self.high = float("-inf")

    def add(self, value):
        self.low = min(self.low, value)
        self.high = max(self.high, value)

    def worst(self):
        """Worst error after the best common constant, in samples."""
        return (self.high - self.low) / 2 if self.high >= self.low else 0.0


def line_accuracy(entry, theta_x, theta_y, depth_first, count):
    ux, uy, uz = direction(theta_x, theta_y)
    depths = line_depths(ux, uy, uz, depth_first, count)
    total = Spread()
    law = Spread()
    quantization = Spread()
    clean = Spread()
    clamped = 0
    for die_pos in range(8):
        for partition in range(4):
            for element in range(32):
                x, y = element_position(die_pos, partition, element)
                state = load_state(entry, die_pos, partition, element)
                pointers, saturated = pointer_trace(state, count - 1)
                hit = state.load_clamped or any(saturated)
                clamped += hit
                for i, pointer in enumerate(pointers):
                    reference = i - arrival(x, y, depths[i], ux, uy, uz)
                    full = LATENCY + pointer / 2**FRACTION_BITS
                    visible = LATENCY + (pointer >> 21) / 8
                    total.add(visible - reference)
                    law.add(full - reference)
                    quantization.add(visible - full)
                    if not hit:
                        clean.add(visible - reference)
    return {
        "total": total.worst(),
        "law": law.worst(),
        "quantization": quantization.worst(),
        "clean": clean.worst(),
        "clamped": clamped,
    }


def main():
    parser = argparse.ArgumentParser(description="delay accuracy of designed lines over the whole array")
    parser.parse_args()

    to_ns = 1e9 / SAMPLE_RATE
    period_ns = 1e9 / CARRIER
    limit_ns = LIMIT * 1e9
    misses = 0
    print(f"carrier {CARRIER / 1e6:.1f} MHz, limit {limit_ns:.1f} ns (1/8 period)")
    print(f"{'angle':>9} {'depth mm':>9} {'L':>5} {'k0':>4} {'k1':>4} {'k2':>3} {'clamped':>7}"
          f" {'law ns':>7} {'quant ns':>8} {'total ns':>8} {'period':>6} {'unclamped ns':>12} result")
    for depth_first, depth_last in DEPTHS:
        count = round((depth_last - depth_first) / SAMPLE_DEPTH)
        for theta_x, theta_y in ANGLES:
            entry = design_line(theta_x, theta_y, depth_first, count)
            result = line_accuracy(entry, theta_x, theta_y, depth_first, count)
            total_ns = result["total"] * to_ns
            passed = total_ns <= limit_ns
            misses += not passed
            print(f"{theta_x:>4},{theta_y:>3}  {depth_first * 1e3:>3.0f}-{depth_last * 1e3:<3.0f}  {count:>5}"
                  f" {entry.k0:>4} {entry.k1:>4} {entry.k2:>3} {result['clamped']:>7}"
                  f" {result['law'] * to_ns:>7.1f} {result['quantization'] * to_ns:>8.2f} {total_ns:>8.1f}"
                  f" {total_ns / period_ns:>6.3f} {result['clean'] * to_ns:>12.1f} {'pass' if passed else 'MISS'}")
    print(f"{misses} lines miss the limit")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
