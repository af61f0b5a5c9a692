#!/usr/bin/env python3
import argparse
import heapq
import random
import sys
from concurrent.futures import ProcessPoolExecutor

import gen_vectors
import ufd_model as model

HOP_CYCLES = 5
IN_FLIGHT = 8
BARRIER = 12
CLEAR_CYCLES = 224
LOAD_EXTRA = 34
LANES = 4
DISPATCH_CYCLES = 3 * HOP_CYCLES
TARGET = 15300
ENGINE_COUNTS = (1, 2, 4, 8)
WORKLOADS = ("uncorrelated", "phenomenological")


# workloads

def stream(workload, slides, seed):
    generator = random.Random(seed)
    rounds = model.WINDOW + model.COMMIT * slides
    decoder = model.Decoder(profile=True)
    if workload == "uncorrelated":
        measurement = 0
        for index in range(rounds):
            measurement ^= gen_vectors.random_events(generator, gen_vectors.EVENT_RATE)
            decoder.push(index % 256, measurement)
    else:
        rate = gen_vectors.phenomenological_rate()
        data_errors = 0
        for index in range(rounds):
            data_errors ^= gen_vectors.random_bits(generator, model.QUBITS, rate)
            measurement_errors = gen_vectors.random_bits(generator, model.CHECKS, rate)
            decoder.push(index % 256, model.syndrome_of(data_errors) ^ measurement_errors)
    return decoder.slides[1:]


# phase cycles

def bounds(counts, engines, sweeps=True):
    handouts = counts.entries
    appends = counts.appends
    accesses = counts.accesses
    writes = list(counts.vertex_writes)
    # a sweep hands out every vertex and writes each one (POP and BMSET, or BMTAKE)
    if sweeps and counts.sweep:
        handouts = model.VERTICES
        if counts.kind == "check":
            appends = 0
        accesses += model.VERTICES
        writes = [count + model.VERTICES / model.VERTEX_BANKS for count in writes]
    return {
        "latency": max(HOP_CYCLES * accesses / (engines * IN_FLIGHT), HOP_CYCLES * counts.chain),
        "vertex banks": max(reads + 2 * count for reads, count in zip(counts.vertex_reads, writes)),
        "edge banks": (counts.edge_reads + 2 * counts.edge_writes) / model.EDGE_BANKS,
        "frontier": max(handouts, appends),
    }


def pass_cycles(counts, engines, sweeps=True):
    return max(bounds(counts, engines, sweeps).values()) + BARRIER


def tree_cycles(tree):
    search = max(tree.visits + tree.edge_reads, 2 * HOP_CYCLES * (tree.depth + 1))
    back = max(tree.records + tree.toggles, 2 * HOP_CYCLES * (tree.depth + 1))
    return search + back + HOP_CYCLES * tree.path


def peel_cycles(slide):
    lanes = [0] * LANES
    vertex_reads = [slide.defects / model.VERTEX_BANKS] * model.VERTEX_BANKS
    vertex_writes = [0] * model.VERTEX_BANKS
    edge_reads = 0
    for tree in slide.trees:
        ready = tree.candidate + DISPATCH_CYCLES
        duration = tree_cycles(tree)
        if tree.records > model.LANE_RECORDS:
            start = max(max(lanes), ready)
            lanes = [start + duration] * LANES
        else:
            start = max(heapq.heappop(lanes), ready)
            heapq.heappush(lanes, start + duration)
        for bank in range(model.VERTEX_BANKS):
            vertex_reads[bank] += tree.vertex_reads[bank]
            vertex_writes[bank] += tree.vertex_writes[bank]
        edge_reads += tree.edge_reads
    vertex_banks = max(reads + 2 * writes for reads, writes in zip(vertex_reads, vertex_writes))
    edge_banks = edge_reads / model.EDGE_BANKS
    return max(max(lanes), vertex_banks, edge_banks, slide.defects) + BARRIER


def phases(slide, engines, sweeps=True):
    load = CLEAR_CYCLES + slide.defects + LOAD_EXTRA
    growth = sum(pass_cycles(counts, engines, sweeps) for counts in slide.passes)
    peel = peel_cycles(slide) + BARRIER
    return load, growth, peel, load + growth + peel


def growth_bounds(slide, engines):
    share = {"latency": 0, "vertex banks": 0, "edge banks": 0, "frontier": 0}
    for counts in slide.passes:
        candidates = bounds(counts, engines)
        bound = max(candidates, key=candidates.get)
        share[bound] += candidates[bound]
    return share


# report

def mean(values):
    return sum(values) / len(values)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def summary(workload, slides):
    lines = [f"{workload}: {len(slides)} slides"]
    figures = (
        ("defects", lambda s: s.defects),
        ("growth rounds", lambda s: s.growth_rounds),
        ("full edges", lambda s: s.full_edges),
        ("unions", lambda s: s.unions),
        ("cluster vertices", lambda s: s.cluster_vertices),
        ("frontier pushes", lambda s: s.pushes),
        ("largest cluster", lambda s: s.largest_cluster),
        ("queued vertices at a check pass, largest", lambda s: s.queued_max),
        ("open cluster vertices at a round start, largest", lambda s: s.open_max),
        ("kept entries in one round, largest", lambda s: max(p.kept for p in s.passes)),
        ("overflowed passes", lambda s: s.overflows),
        ("sweep passes", lambda s: sum(1 for p in s.passes if p.sweep)),
        ("grow operations", lambda s: sum(p.edge_writes for p in s.passes)),
        ("find reads", lambda s: sum(sum(p.vertex_reads) for p in s.passes)),
        ("peel trees", lambda s: len(s.trees)),
    )
    for name, value in figures:
        values = [value(slide) for slide in slides]
        lines.append(f"  {name:48s} mean {mean(values):8.1f}  p99 {percentile(values, 0.99):6d}  max {max(values):6d}")
    overflow = sum(1 for slide in slides if slide.overflow)
    lines.append(f"  slides with a frontier overflow    {overflow} of {len(slides)}")
    first_sweeps = {}
    for slide in slides:
        checks = [counts for counts in slide.passes if counts.kind == "check"]
        rounds = [number + 1 for number, counts in enumerate(checks) if counts.sweep]
        if rounds:
            first_sweeps[rounds[0]] = first_sweeps.get(rounds[0], 0) + 1
    parts = ", ".join(f"round {number}: {count}" for number, count in sorted(first_sweeps.items()))
    lines.append(f"  first sweeping round                {parts or 'none'}")

    entries = sum(counts.entries for slide in slides for counts in slide.passes if counts.kind == "check")
    settled = sum(counts.settled for slide in slides for counts in slide.passes if counts.kind == "check")
    lines.append(f"  check pass entries with contact     {100 * settled / entries:.0f}%")

    busiest = 0
    average = 0
    for slide in slides:
        for counts in slide.passes:
            loads = [reads + 2 * writes for reads, writes in zip(counts.vertex_reads, counts.vertex_writes)]
            busiest += max(loads)
            average += sum(loads) / model.VERTEX_BANKS
    lines.append(f"  busiest vertex bank over the mean   {busiest / average:.2f}")

    limits = sum(1 for slide in slides if slide.growth_limit)
    errors = sum(slide.peel_errors for slide in slides)
    lines.append(f"  growth limit {limits}, peel errors {errors}")
    return lines


def estimate(job):
    workload, slides, seed = job
    decoded = stream(workload, slides, seed)
    rows = []
    for engines in ENGINE_COUNTS:
        figures = [phases(slide, engines) for slide in decoded]
        columns = list(zip(*figures))
        bounds_seen = [growth_bounds(slide, engines) for slide in decoded]
        shares = {name: mean([bound[name] for bound in bounds_seen]) for name in bounds_seen[0]}
        unswept = mean([phases(slide, engines, sweeps=False)[1] for slide in decoded])
        rows.append((engines, [mean(column) for column in columns], percentile(columns[3], 0.99),
                     max(columns[3]), shares, unswept))
    return workload, rows, summary(workload, decoded)


def table(results):
    header = ("workload", "engines", "load and clear", "growth and union", "peel and commit",
              "total", "total p99", "total max")
    body = []
    for workload, rows, _ in results:
        for engines, means, p99, largest, _, _ in rows:
            body.append((workload, str(engines)) + tuple(f"{value:,.0f}" for value in means)
                        + (f"{p99:,.0f}", f"{largest:,.0f}"))
    widths = [max(len(row[index]) for row in body + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="RINCA-UFD phase cycle estimate")
    parser.add_argument("--slides", type=int, default=1000, help="steady-state slides a workload")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args(argv)

    jobs = [(workload, arguments.slides, arguments.seed + index) for index, workload in enumerate(WORKLOADS)]
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(estimate, jobs))

    for line in table(results):
        print(line)
    print()
    for workload, rows, lines in results:
        for line in lines:
            print(line)
        for engines, means, _, _, shares, unswept in rows:
            parts = ", ".join(f"{name} {value:,.0f}" for name, value in shares.items())
            print(f"  growth at {engines} engines by binding limit: {parts}; without sweeps {unswept:,.0f}")
        print()
    four = [means[3] for _, rows, _ in results for engines, means, _, _, _, _ in rows if engines == 4]
    print(f"mean slide at 4 engines: {', '.join(f'{value:,.0f}' for value in four)} cycles against {TARGET:,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
