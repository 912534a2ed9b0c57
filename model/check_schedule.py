#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import srr_model as model

def corner_gain(angle):
    return abs(math.cos(angle)) + abs(math.sin(angle))


def stage_worst_bins(plan):
    bins = []
    product = 1
    for radix in plan.radices:
        product *= radix
        best = None
        for divisor in range(1, product + 1):
            if product % divisor:
                continue
            count = product // divisor
            total = divisor * sum(corner_gain(2.0 * math.pi * j / count) for j in range(count))
            if best is None or total > best[0] + 1e-9:
                best = (total, divisor)
        bins.append(best[1] % plan.points)
    return bins


def aligned_points(points, bin_index, quadrature):
    return model.map_points(4, model.aligned_corner_bits(points // 12, bin_index, quadrature))


def random_points(points, rng):
    return model.map_points(4, model.random_bits(8 * points, rng))


def error_bound(plan):
    # worst-case error magnitude in LSB, propagated stage by stage
    half = 0.5 * math.sqrt(2.0)
    error = 0.0
    product = 1
    total = 0
    for radix, shift in zip(plan.radices, plan.shifts):
        constant_error = max(abs(complex(*value) - model.UNIT * complex(math.cos(2 * math.pi * e / radix), -math.sin(2 * math.pi * e / radix))) for e, value in enumerate(model.OMEGA[radix]))
        input_bound = product * model.POINT_BOUND / 2.0 ** total + error
        error = radix * error * (1.0 + constant_error / model.UNIT) / 2.0 ** shift
        error += radix * input_bound * constant_error / model.UNIT / 2.0 ** shift + half
        product *= radix
        total += shift
        stage_bound = product * model.POINT_BOUND / 2.0 ** total + error
        error += stage_bound * half / model.UNIT + half
    return error


def offset_table(num_rb, offset):
    table = model.twiddle_table([num_rb])
    for address in range(table[num_rb], table[num_rb] + 12 * num_rb // 8 + 1):
        table[address] += offset << 18
    return table


def measure(values, plan, limit, table):
    monitor = []
    fixed = model.dft_fixed(values, plan.num_rb, table=table, monitor=monitor, limit=limit)
    reference = numpy.array(model.dft_float(values)) / 2.0 ** plan.total_shift
    result = numpy.array([complex(i, q) for i, q in fixed])
    difference = result - reference
    worst = max(numpy.abs(difference.real).max(), numpy.abs(difference.imag).max())
    out_of_range = sum(stage["out_of_range"] for stage in monitor)
    peak = max(max(stage["peak_v"], stage["peak_z"]) for stage in monitor)
    signal = float(numpy.sum(numpy.abs(reference) ** 2))
    noise = float(numpy.sum(numpy.abs(difference) ** 2))
    return worst, out_of_range, peak, signal, noise, monitor


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bits-short", type=int, default=0, help="raise the schedule limit by this many bits (a schedule that is too short, to see the check fail)")
    parser.add_argument("--table-offset", type=int, default=0, help="add this to every cosine in the twiddle table (a bad table, to see the error bound fail)")
    parser.add_argument("--random-inputs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sizes", type=int, nargs="*", help="RB counts to check (all 53 by default)")
    arguments = parser.parse_args()

    limit = model.SCHEDULE_LIMIT << arguments.bits_short
    rng = random.Random(arguments.seed)
    sizes = arguments.sizes or model.rb_counts()
    failures = 0
    worst_error = 0.0
    worst_bound = 0.0
    lowest_snr = None
    highest_peak = 0

    print("%4s %5s %3s %8s %7s %9s %9s %8s  %s" % ("M", "N", "S", "peak", "margin", "error", "bound", "snr_db", "bins"))
    for num_rb in sizes:
        plan = model.schedule(num_rb, limit)
        bins = stage_worst_bins(plan) + [1, plan.points // 3 + 1, rng.randrange(plan.points), rng.randrange(plan.points)]
        if plan.points == 3240:
            bins.append(1031)
        bins = list(dict.fromkeys(bins))

        cases = [("bin %d %s" % (b, "q" if quadrature else "i"), aligned_points(plan.points, b, quadrature)) for b in bins for quadrature in (False, True)]
        cases += [("random %d" % index, random_points(plan.points, rng)) for index in range(arguments.random_inputs)]

        bound = error_bound(model.schedule(num_rb))
        table = offset_table(num_rb, arguments.table_offset)
        size_error = 0.0
        size_peak = 0
        signal = 0.0
        noise = 0.0
        for name, values in cases:
            error, out_of_range, peak, case_signal, case_noise, monitor = measure(values, plan, limit, table)
            size_error = max(size_error, error)
            size_peak = max(size_peak, peak)
            if name.startswith("random"):
                signal += case_signal
                noise += case_noise
            if out_of_range:
                failures += 1
                stages = ", ".join("stage %d peak %d" % (stage["stage"], max(stage["peak_v"], stage["peak_z"])) for stage in monitor if stage["out_of_range"])
                print("FAIL M=%d %s: %d values outside the 18-bit range before the wrap (%s)" % (num_rb, name, out_of_range, stages))
            elif error > bound:
                failures += 1
                print("FAIL M=%d %s: error %.3f LSB above the bound %.3f LSB" % (num_rb, name, error, bound))

        snr = 10.0 * math.log10(signal / noise) if noise else float("inf")
        lowest_snr = snr if lowest_snr is None else min(lowest_snr, snr)
        worst_error = max(worst_error, size_error)
        worst_bound = max(worst_bound, bound)
        highest_peak = max(highest_peak, size_peak)
        margin = model.WORK_MAX - size_peak
        print("%4d %5d %3d %8d %7d %9.3f %9.3f %8.2f  %s" % (num_rb, plan.points, plan.total_shift, size_peak, margin, size_error, bound, snr, " ".join(str(b) for b in bins)))

    print("sizes %d, highest peak %d of %d, worst error %.3f LSB (bound at most %.3f LSB), lowest snr %.2f dB on random 256-QAM" % (len(sizes), highest_peak, model.WORK_MAX, worst_error, worst_bound, lowest_snr))
    if failures:
        print("SCHEDULE CHECK FAILED: %d cases" % failures)
        return 1
    print("SCHEDULE CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
