#!/usr/bin/env python3
"""Spare group sites over a placed level."""

import argparse
import math
import sys


def read_cells(path):
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected 'x y kind', got {line.strip()!r}")
            cells.append((float(fields[0]), float(fields[1]), fields[2]))
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def nearest(point, sites):
    best = None
    best_distance = math.inf
    for index, (x, y) in enumerate(sites):
        distance = (point[0] - x) ** 2 + (point[1] - y) ** 2
        if distance < best_distance:
            best, best_distance = index, distance
    return best, math.sqrt(best_distance)


def assign(cells, sites):
    owners = []
    worst = 0.0
    for x, y, _ in cells:
        owner, distance = nearest((x, y), sites)
        owners.append(owner)
        worst = max(worst, distance)
    return owners, worst


# Snap a point to the nearest logic cell, so that it lies in the rows and not over a macro
def snap(cells, points):
    snapped = []
    for point in points:
        best = min(cells, key=lambda cell: (cell[0] - point[0]) ** 2 + (cell[1] - point[1]) ** 2)
        snapped.append((best[0], best[1]))
    return snapped


# Seed one site in each occupied bin, at the mean of its cells
def seed_sites(cells, pitch):
    bins = {}
    for x, y, _ in cells:
        bins.setdefault((int(x // pitch), int(y // pitch)), []).append((x, y))
    return [(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
            for members in bins.values()]


# Move each site to the mean of the cells that it serves, then add a site at the worst cell while any cell is
# farther than the reach
def refine(cells, sites, reach, rounds):
    for _ in range(rounds):
        owners, worst = assign(cells, sites)
        sums = [[0.0, 0.0, 0] for _ in sites]
        for (x, y, _), owner in zip(cells, owners):
            sums[owner][0] += x
            sums[owner][1] += y
            sums[owner][2] += 1
        sites = [(sx / count, sy / count) for sx, sy, count in sums if count]
    for _ in range(1000):
        distances = [nearest((x, y), sites)[1] for x, y, _ in cells]
        far = max(range(len(cells)), key=distances.__getitem__)
        if distances[far] <= reach:
            return sites
        sites.append(cells[far][:2])
    raise RuntimeError("no site layout within the reach after 1000 additions")


# Drop a site whose cells all lie within the reach of another site
def prune(cells, sites, reach):
    changed = True
    while changed:
        changed = False
        owners, _ = assign(cells, sites)
        counts = [0] * len(sites)
        for owner in owners:
            counts[owner] += 1
        for index in sorted(range(len(sites)), key=lambda index: counts[index]):
            others = sites[:index] + sites[index + 1:]
            served = [cells[position][:2] for position, owner in enumerate(owners) if owner == index]
            if others and all(nearest(point, others)[1] <= reach for point in served):
                sites = others
                changed = True
                break
    return sites


# Candidate sites: the mean of the cells in each small bin, which lies among cells and so in the rows
def candidates(cells, size):
    bins = {}
    for x, y, _ in cells:
        bins.setdefault((int(x // size), int(y // size)), []).append((x, y))
    return [(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
            for members in bins.values()]


# Cover every cell by the reach of a site, taking at each step the candidate that covers the most cells left
def cover(cells, sites, reach):
    size = reach
    grid = {}
    for index, (x, y, _) in enumerate(cells):
        grid.setdefault((int(x // size), int(y // size)), []).append(index)
    covers = []
    covered_by = [[] for _ in cells]
    for site_index, (sx, sy) in enumerate(sites):
        members = []
        column, row = int(sx // size), int(sy // size)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in grid.get((column + dx, row + dy), []):
                    x, y, _ = cells[index]
                    if (x - sx) ** 2 + (y - sy) ** 2 <= reach * reach:
                        members.append(index)
                        covered_by[index].append(site_index)
        covers.append(members)
    left = [len(members) for members in covers]
    done = [False] * len(cells)
    if not all(covered_by):
        raise RuntimeError("a cell lies beyond the reach of every candidate")
    chosen = []
    remaining = len(cells)
    while remaining:
        best = max(range(len(sites)), key=lambda index: (left[index], -index))
        chosen.append(sites[best])
        for index in covers[best]:
            if not done[index]:
                done[index] = True
                remaining -= 1
                for other in covered_by[index]:
                    left[other] -= 1
    return chosen


# Split a domain's groups into compact sets of at most size groups, halving along the longer side
def gate_groups(members, size):
    if len(members) <= size:
        return [members] if members else []
    xs = [item[1] for item in members]
    ys = [item[2] for item in members]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    members = sorted(members, key=lambda item: item[axis])
    parts = -(-len(members) // size)
    cut = len(members) * (parts // 2) // parts
    return gate_groups(members[:cut], size) + gate_groups(members[cut:], size)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="file of 'x y kind' lines, kind logic or flop:CLOCK")
    parser.add_argument("--pitch", type=float, required=True, help="row pitch of the group numbering in um")
    parser.add_argument("--bin", type=float, default=20.0, help="bin of the candidate sites in um")
    parser.add_argument("--reach", type=float, required=True, help="largest distance of a cell to its site")
    parser.add_argument("--flops", type=int, default=2, help="spare flops of each domain in a group")
    parser.add_argument("--domain-floor", type=int, default=8,
                        help="flops of a domain that a group's cells must hold to get that domain's spares")
    parser.add_argument("--gate-size", type=int, default=16, help="spare flops behind one spare clock gate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = read_cells(args.cells)
    except (OSError, ValueError) as error:
        print(f"spare_sites: FAIL, {error}")
        return 2
    print(f"spare_sites: {len(cells)} cells, pitch {args.pitch} um, reach {args.reach} um", flush=True)

    # Take the smaller of two layouts: a refined grid, and a greedy cover of candidate sites
    grid = refine(cells, seed_sites(cells, args.pitch), args.reach, 8)
    grid = prune(cells, snap(cells, grid), args.reach)
    grid = refine(cells, grid, args.reach, 0)
    greedy = cover(cells, candidates(cells, args.bin), args.reach)
    print(f"spare_sites: {len(grid)} groups from the grid of {args.pitch} um, {len(greedy)} from the greedy "
          f"cover", flush=True)
    sites = grid if len(grid) <= len(greedy) else greedy
    sites.sort(key=lambda site: (round(site[1] / args.pitch), site[0]))
    owners, worst = assign(cells, sites)

    # Give each group the domains of the flops that it serves
    domains = [dict() for _ in sites]
    for (x, y, kind), owner in zip(cells, owners):
        if kind.startswith("flop:"):
            clock = kind.split(":", 1)[1]
            domains[owner][clock] = domains[owner].get(clock, 0) + 1
    group_domains = []
    for index, counts in enumerate(domains):
        chosen = sorted(clock for clock, count in counts.items() if count >= args.domain_floor)
        if not chosen:
            if counts:
                chosen = [max(counts, key=counts.get)]
            else:
                chosen = [sorted({kind.split(":", 1)[1] for _, _, kind in cells if kind.startswith("flop:")})[0]]
        group_domains.append(chosen)

    # Put the flops of each domain behind gates
    gate_of = {}
    gates = []
    for clock in sorted({clock for chosen in group_domains for clock in chosen}):
        members = [(index, sites[index][0], sites[index][1]) for index, chosen in enumerate(group_domains)
                   if clock in chosen]
        per_gate = max(1, args.gate_size // args.flops)
        for number, chunk in enumerate(gate_groups(members, per_gate)):
            x = sum(item[1] for item in chunk) / len(chunk)
            y = sum(item[2] for item in chunk) / len(chunk)
            x, y = snap(cells, [(x, y)])[0]
            gates.append((clock, number, x, y))
            for item in chunk:
                gate_of[(item[0], clock)] = number

    distances = sorted(nearest((x, y), sites)[1] for x, y, _ in cells)
    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/spare_sites.py from {args.cells}\n")
        handle.write(f"# cells {len(cells)} groups {len(sites)} worst {worst:.1f} "
                     f"p99 {distances[int(0.99 * (len(distances) - 1))]:.1f} "
                     f"median {distances[len(distances) // 2]:.1f}\n")
        for clock, number, x, y in gates:
            handle.write(f"gate {clock} {number} {x:.3f} {y:.3f}\n")
        for index, (x, y) in enumerate(sites):
            entries = " ".join(f"{clock}:{gate_of[(index, clock)]}" for clock in group_domains[index])
            handle.write(f"group {index} {x:.3f} {y:.3f} {entries}\n")
    print(f"spare_sites: {len(sites)} groups, {len(gates)} gates, every cell within {worst:.1f} um of a group "
          f"(99% within {distances[int(0.99 * (len(distances) - 1))]:.1f} um, median "
          f"{distances[len(distances) // 2]:.1f} um)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
