#!/usr/bin/env python3
# ============================================================================
# spare_islands.py  spare island centres covering a level's rows
# ============================================================================

import argparse
import sys

import numpy as np


def reach_matrix(cells, islands, reach):
    distance = np.abs(cells[:, None, 0] - islands[None, :, 0]) + np.abs(cells[:, None, 1] - islands[None, :, 1])
    return distance <= reach


def nearest(points, sites):
    distance = np.abs(points[:, None, 0] - sites[None, :, 0]) + np.abs(points[:, None, 1] - sites[None, :, 1])
    return sites[np.argmin(distance, axis=1)]


def prune(cells, islands, reach):
    # Drop islands whose cells all have another island, the least needed first.
    while len(islands) > 1:
        reached = reach_matrix(cells, islands, reach)
        count = reached.sum(axis=1)
        alone = (reached & (count == 1)[:, None]).sum(axis=0)
        spare = np.where(alone == 0)[0]
        if len(spare) == 0:
            break
        weakest = spare[np.argmin(reached[:, spare].sum(axis=0))]
        islands = np.delete(islands, weakest, axis=0)
    return islands


def patch(cells, sites, islands, reach):
    # Each cell left over gets the site near it that reaches most others left over.
    while True:
        reached = reach_matrix(cells, islands, reach).any(axis=1) if len(islands) else np.zeros(len(cells), bool)
        left = cells[~reached]
        if len(left) == 0:
            return islands, 0
        cell = left[0]
        near = sites[np.abs(sites[:, 0] - cell[0]) + np.abs(sites[:, 1] - cell[1]) <= reach]
        if len(near) == 0:
            return islands, len(left)
        gain = reach_matrix(left, near, reach).sum(axis=0)
        islands = np.vstack([islands, near[np.argmax(gain)]]) if len(islands) else near[[np.argmax(gain)]]


def lattice(cells, reach, phase_x, phase_y, pitch_y, margin):
    # Rows pitch_y apart with points pitch_x apart, every other row offset
    # by half a pitch. A point halfway between two rows then lies within
    # the reach of one of them when pitch_x is four times the reach less
    # twice pitch_y. The margin leaves room for the move of each point onto
    # a site.
    pitch_x = 4 * (reach - margin) - 2 * pitch_y
    low = cells.min(axis=0)
    high = cells.max(axis=0)
    points = []
    for row, y in enumerate(np.arange(low[1] + phase_y, high[1] + pitch_y, pitch_y)):
        offset = (row % 2) * pitch_x / 2
        for x in np.arange(low[0] + phase_x + offset - pitch_x, high[0] + pitch_x, pitch_x):
            points.append((x, y))
    return np.array(points)


def greedy(cells, sites, reach, step):
    # Set cover over sites thinned to one per step: each round takes the
    # site that reaches the most cells not yet reached.
    keys = np.unique(np.floor(sites / step).astype(np.int64), axis=0, return_index=True)[1]
    candidates = sites[np.sort(keys)]
    reached = reach_matrix(cells, candidates, reach)
    left = np.ones(len(cells), bool)
    islands = []
    while left.any():
        gain = reached[left].sum(axis=0)
        best = int(np.argmax(gain))
        if gain[best] == 0:
            break
        islands.append(candidates[best])
        left &= ~reached[:, best]
    return np.array(islands), int(left.sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points", help="lines of x y site (site 1 where an island may stand)")
    parser.add_argument("reach", type=float, help="x plus y distance, in the file's units")
    parser.add_argument("--phases", type=int, default=8)
    args = parser.parse_args()

    data = np.loadtxt(args.points, ndmin=2)
    cells = data[:, :2]
    sites = cells[data[:, 2] > 0]
    reach = args.reach
    if len(sites) == 0:
        sys.exit("spare islands: no site outside the keep-out")

    # Lattices of several row pitches are tried at several phases: rows one
    # reach apart, and rows spread evenly from the lowest to the highest
    # point.
    # The one that needs the fewest islands after pruning and patching is
    # kept.
    height = cells[:, 1].max() - cells[:, 1].min()
    spans = range(max(1, int(np.ceil(height / (2 * reach)))), int(np.ceil(height / reach)) + 2)
    best = None
    pitches = [(reach, 0)] + [(height / span, margin * reach) for span in spans
                              for margin in (0.02, 0.05) if height / span < 2 * (reach - margin * reach)]
    for pitch_y, margin in pitches:
        pitch_x = 4 * (reach - margin) - 2 * pitch_y
        for phase_x in np.arange(args.phases) * pitch_x / args.phases:
            for phase_y in np.arange(args.phases // 2) * pitch_y / (args.phases // 2):
                if pitch_y != reach and phase_y > 0:
                    continue
                points = lattice(cells, reach, phase_x, phase_y, pitch_y, margin)
                used = reach_matrix(cells, points, reach).any(axis=0)
                islands = np.unique(nearest(points[used], sites), axis=0)
                islands = prune(cells, islands, reach)
                islands, unreached = patch(cells, sites, islands, reach)
                islands = prune(cells, islands, reach)
                key = (unreached, len(islands))
                if best is None or key < best[0]:
                    best = (key, islands, f"{pitch_y:.0f}", f"{phase_x:.0f} {phase_y:.0f}, margin {margin:.0f}")

    islands, unreached = greedy(cells, sites, reach, reach / 8)
    islands, unreached = patch(cells, sites, islands, reach)
    islands = prune(cells, islands, reach)
    key = (unreached, len(islands))
    if key < best[0]:
        best = (key, islands, "greedy", "cover")

    (unreached, count), islands, phase_x, phase_y = best
    for x, y in islands:
        print(f"{int(round(x))} {int(round(y))}")
    print(f"spare islands: {count}, row pitch {phase_x}, phase {phase_y}, {unreached} cells beyond every site",
          file=sys.stderr)


if __name__ == "__main__":
    main()
