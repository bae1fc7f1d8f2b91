#!/usr/bin/env python3
"""Smallest pair distance between trellis paths that start in different states.

Prints, for each step k after a stream start, the least number of pair
differences up to step k between two paths that start in different states,
never share a state and differ in their subset at step k. The first step from
which the value stays at four or more is the bound L of the specification.
"""
import sys


def next_state(state, u1, u2):
    x2 = (state >> 2) & 1
    x1 = (state >> 1) & 1
    x0 = state & 1
    return (x0 << 2) | ((x2 ^ u1) << 1) | (x1 ^ u2)


def subset(state, u1, u2):
    return (u2 << 2) | (u1 << 1) | (state & 1)


def pattern(label):
    s0 = label & 1
    s1 = (label >> 1) & 1
    s2 = (label >> 2) & 1
    return (0, s2, s1, s0 ^ s1 ^ s2)


def pair_distance(first, second):
    differing = sum(a != b for a, b in zip(pattern(first), pattern(second)))
    return min(differing, 4 - differing)


def profile(steps):
    unknown = 99
    frontier = {(p, q): 0 for p in range(8) for q in range(8) if p != q}
    result = []
    for _ in range(steps):
        least = unknown
        reached = {}
        for (p, q), distance in frontier.items():
            for u in range(4):
                for v in range(4):
                    sp = subset(p, u & 1, u >> 1)
                    sq = subset(q, v & 1, v >> 1)
                    total = distance + pair_distance(sp, sq)
                    if sp != sq:
                        least = min(least, total)
                    a = next_state(p, u & 1, u >> 1)
                    b = next_state(q, v & 1, v >> 1)
                    if a != b:
                        reached[(a, b)] = min(reached.get((a, b), unknown), total)
        frontier = reached
        result.append(least)
    return result


def main():
    steps = 40
    distances = profile(steps)
    for step, distance in enumerate(distances):
        print(f"step {step:2d} least pair distance {distance}")
    short = [step for step, distance in enumerate(distances) if distance < 4]
    if not short or short[-1] >= steps - 8:
        print("distance does not settle at four or more")
        return 1
    bound = short[-1] + 1
    print(f"L = {bound}")
    return 0 if bound == 9 else 1


if __name__ == "__main__":
    sys.exit(main())
