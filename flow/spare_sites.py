#!/usr/bin/env python3
"""Spare group sites over the standard-cell rows (called by flow/spares.tcl)."""

import argparse
import sys

import numpy as np


def load_rows(path):
    rows = np.loadtxt(path, dtype=np.int64, ndmin=2)
    if rows.size == 0:
        sys.exit("spare_sites: no rows in " + path)
    return rows


def sample_points(rows, row_step, spacing):
    # every row_step-th row line, every spacing along it, row ends included
    lines = np.unique(rows[:, 1])
    keep = set(lines[::row_step].tolist()) | {int(lines[-1])}
    points = []
    for x0, y0, x1, y1 in rows:
        if int(y0) not in keep:
            continue
        y = (y0 + y1) // 2
        xs = np.arange(x0, x1, spacing)
        points.extend((x, y) for x in xs)
        points.append((x1 - 1, y))
    return np.unique(np.array(points, dtype=np.float64), axis=0)


def choose_sites(points, core, pitch, radius, reach, separation):
    r2 = float(radius) ** 2

    # grid points taken to the nearest sample within half a pitch
    sites = []
    for y in np.arange(core[1] + pitch / 2, core[3], pitch):
        for x in np.arange(core[0] + pitch / 2, core[2], pitch):
            d2 = (points[:, 0] - x) ** 2 + (points[:, 1] - y) ** 2
            nearest = int(np.argmin(d2))
            if d2[nearest] <= (pitch / 2) ** 2 and nearest not in sites:
                sites.append(nearest)
    on_grid = len(sites)

    count = np.zeros(len(points), dtype=np.int64)
    for site in sites:
        count += ((points[:, 0] - points[site, 0]) ** 2 + (points[:, 1] - points[site, 1]) ** 2) <= r2

    # more groups where points have too few in reach: among the points within
    # reach of the worst one, the site that serves most points still short
    while count.min() < reach:
        worst = int(np.argmin(count))
        near = np.nonzero(((points[:, 0] - points[worst, 0]) ** 2 + (points[:, 1] - points[worst, 1]) ** 2) <= r2)[0]
        # apart from the groups already there, so that legalization does not
        # spread stacked groups
        placed = points[sites]
        apart = np.min((points[near, 0][:, None] - placed[None, :, 0]) ** 2
                       + (points[near, 1][:, None] - placed[None, :, 1]) ** 2, axis=1) >= separation ** 2
        if apart.any():
            near = near[apart]
        short = np.nonzero(count < reach)[0]
        dx = points[near, 0][:, None] - points[short, 0][None, :]
        dy = points[near, 1][:, None] - points[short, 1][None, :]
        gain = ((dx * dx + dy * dy) <= r2) @ (reach - count[short])
        site = int(near[int(np.argmax(gain))])
        sites.append(site)
        count += ((points[:, 0] - points[site, 0]) ** 2 + (points[:, 1] - points[site, 1]) ** 2) <= r2
    return sites, on_grid, int(count.min())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", required=True, help="row boxes, one 'x0 y0 x1 y1' a line, in DBU")
    parser.add_argument("--core", required=True, type=int, nargs=4)
    parser.add_argument("--pitch", required=True, type=float)
    parser.add_argument("--radius", required=True, type=float)
    parser.add_argument("--reach", required=True, type=int)
    parser.add_argument("--separation", required=True, type=float)
    parser.add_argument("--row-step", type=int, default=5)
    parser.add_argument("--spacing", required=True, type=int)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = sample_points(load_rows(args.rows), args.row_step, args.spacing)
    sites, on_grid, least = choose_sites(points, args.core, args.pitch, args.radius, args.reach, args.separation)
    with open(args.out, "w") as out:
        for site in sites:
            out.write(f"{int(points[site, 0])} {int(points[site, 1])}\n")
    print(f"spare_sites: {len(points)} sample points, {len(sites)} sites ({on_grid} on the grid), "
          f"at least {least} in reach of every point")


if __name__ == "__main__":
    main()
