#!/usr/bin/env python3
"""Largest path-metric spread of the decoder, over every input sequence.

The pair metrics, subsets, trellis and modulo compare are those of the
specification (Branch metrics, Path metrics). Path-metric differences are
bounded by a matrix D, D[a][c] >= pm[c] - pm[a], which holds at the start of a
window and which every step keeps for every branch-metric vector that samples
can give. D is found by iteration to a fixed point and then checked to be
kept by one more step. A breadth-first search over exact metric states then
finds the shortest input that reaches max(D). Exit 0 only when both meet.
"""

import itertools
import sys

import numpy as np

STATES = 8
BRANCHES = 4
ITERATION_LIMIT = 200
WITNESS_STEPS = 64
WITNESS_STATES = 2_000_000


def fail(text):
    print(f"spread_bound: FAIL {text}")
    sys.exit(1)


# branch metrics
def nearest_a(y):
    return min(80, max(-112, -112 + 64 * ((y + 144) // 64)))


def nearest_b(y):
    return min(112, max(-80, -80 + 64 * ((y + 112) // 64)))


def pair_metrics(y, divisor):
    return abs(y - nearest_a(y)) // divisor, abs(y - nearest_b(y)) // divisor


def combination(subset, b):
    s2, s1, s0 = (subset >> 2) & 1, (subset >> 1) & 1, subset & 1
    return (b, b ^ s2, b ^ s1, b ^ s0 ^ s1 ^ s2)


# trellis
def predecessor(state, branch):
    return 2 * branch + (state >> 2)


def branch_subset(state, branch):
    return ((((state ^ branch) & 1) << 2) | ((((state >> 1) ^ (branch >> 1)) & 1) << 1) | (state >> 2))


PREDECESSOR = [[predecessor(j, k) for k in range(BRANCHES)] for j in range(STATES)]
SUBSET = [[branch_subset(j, k) for k in range(BRANCHES)] for j in range(STATES)]


def branch_vectors(divisor):
    """Every branch-metric vector of one step, less its least entry, with a sample step for each.

    A combination's metric is the sum of mA over the four pairs plus mB - mA over its B pairs.
    The sum of mA is common to all eight subsets, and a common offset changes no path-metric
    difference and no decision, so each pair counts only by mB - mA. The four samples of a
    step are independent, so every tuple of four such values occurs.
    """
    sample_of = {}
    for y in range(-128, 128):
        metric_a, metric_b = pair_metrics(y, divisor)
        if not (0 <= metric_a <= 48 // divisor and 0 <= metric_b <= 48 // divisor):
            fail(f"pair metrics {metric_a}, {metric_b} at sample {y}")
        delta = metric_b - metric_a
        if delta not in sample_of or abs(y) < abs(sample_of[delta]):
            sample_of[delta] = y
    deltas = sorted(sample_of)

    grid = np.meshgrid(*[np.array(deltas, dtype=np.int16)] * 4, indexing="ij")
    tuples = np.stack([axis.ravel() for axis in grid], axis=1)
    metrics = np.empty((len(tuples), STATES), dtype=np.int16)
    for s in range(STATES):
        sums = [tuples[:, [i for i in range(4) if combination(s, b)[i]]].sum(axis=1) for b in (0, 1)]
        metrics[:, s] = np.minimum(*sums)
    metrics -= metrics.min(axis=1, keepdims=True)
    vectors, first = np.unique(metrics, axis=0, return_index=True)
    steps = [tuple(sample_of[int(d)] for d in tuples[i]) for i in first]
    return deltas, vectors, steps


def step_bound(bound, vectors):
    """Bound on pm'[j] - pm'[i] after one step, over the states within bound and every vector.

    With l the winning branch of state i, pm'[j] - pm'[i] is at most, for every branch k of j,
    bound[p(i, l)][p(j, k)] + BM[s(j, k)] - BM[s(i, l)].
    """
    reach = {}
    for origin in range(STATES):
        for j in range(STATES):
            least = None
            for k in range(BRANCHES):
                value = vectors[:, SUBSET[j][k]] + np.int16(bound[origin][PREDECESSOR[j][k]])
                least = value if least is None else np.minimum(least, value)
            reach[origin, j] = least
    result = np.zeros_like(bound)
    for i in range(STATES):
        for j in range(STATES):
            if i != j:
                result[i][j] = max(int((reach[PREDECESSOR[i][l], j] - vectors[:, SUBSET[i][l]]).max())
                                   for l in range(BRANCHES))
    return result


def candidate_bound(bound, vectors):
    """Largest difference of two candidates that one state compares."""
    widest = 0
    for j in range(STATES):
        for k, m in itertools.permutations(range(BRANCHES), 2):
            value = (vectors[:, SUBSET[j][m]] - vectors[:, SUBSET[j][k]]).max() \
                + bound[PREDECESSOR[j][k]][PREDECESSOR[j][m]]
            widest = max(widest, int(value))
    return widest


def acs(metrics, vector):
    """One exact step on metrics less their least entry; the compare is exact below 128."""
    following = [min(metrics[PREDECESSOR[j][k]] + int(vector[SUBSET[j][k]]) for k in range(BRANCHES))
                 for j in range(STATES)]
    least = min(following)
    return tuple(value - least for value in following)


def shortest_input(target, vectors, steps):
    """Breadth-first search from equal metrics for the fewest steps whose spread reaches target.

    Only noiseless steps on levels -1 and +1 are tried, which give one vector for each sent subset,
    so the answer is a stream of transmitted symbols.
    """
    ideal = [index for index, step in enumerate(steps) if all(abs(y) == 16 for y in step)]
    if sorted(int(vectors[index].argmin()) for index in ideal) != list(range(STATES)):
        fail(f"{len(ideal)} noiseless steps, not one for each subset")
    start = tuple([0] * STATES)
    parent = {start: None}
    frontier = [start]
    for depth in range(1, WITNESS_STEPS + 1):
        following = []
        for metrics in frontier:
            for index in ideal:
                state = acs(metrics, vectors[index])
                if state in parent:
                    continue
                parent[state] = (metrics, index)
                if max(state) >= target:
                    path = []
                    while parent[state] is not None:
                        state, used = parent[state]
                        path.append(used)
                    return depth, path[::-1]
                following.append(state)
                if len(parent) > WITNESS_STATES:
                    fail(f"witness search passed {WITNESS_STATES} states at depth {depth}")
        frontier = following
        if not frontier:
            return None, None
    return None, None


def main():
    # unhalved distances are the failing case of the design review, and must fail here
    divisor = 1 if "--unhalved" in sys.argv[1:] else 2
    deltas, vectors, steps = branch_vectors(divisor)
    print(f"pair metric differences mB - mA: {deltas[0]} to {deltas[-1]}, {len(deltas)} values")
    print(f"branch-metric vectors (less their least entry): {len(vectors)}, "
          f"entries 0 to {int(vectors.max())}")

    # difference bounds, from equal metrics at a window's first step
    bound = np.zeros((STATES, STATES), dtype=np.int32)
    per_step = []
    for _ in range(ITERATION_LIMIT):
        following = np.maximum(bound, step_bound(bound, vectors))
        per_step.append(int(following.max()))
        if candidate_bound(following, vectors) >= 128:
            fail(f"compared candidates may differ by 128 or more after {len(per_step)} steps, "
                 "so the modulo compare is not exact")
        if (following == bound).all():
            break
        bound = following
    else:
        fail(f"no fixed point after {ITERATION_LIMIT} steps")

    # the bound is kept by every step
    if not (step_bound(bound, vectors) <= bound).all():
        fail("the difference bounds are not kept by one more step")
    largest = int(bound.max())
    candidates = candidate_bound(bound, vectors)
    print("difference bounds pm[column] - pm[row]:")
    for row in bound:
        print("  " + " ".join(f"{int(value):3d}" for value in row))
    print(f"bound on the spread after steps 1, 2, ..: {', '.join(str(value) for value in per_step)}")
    print(f"compared candidates differ by at most {candidates}")

    depth, path = shortest_input(largest, vectors, steps)
    if depth is None:
        fail(f"no input of up to {WITNESS_STEPS} steps reaches {largest}")
    earliest = next(index for index, value in enumerate(per_step) if value >= largest) + 1
    if depth != earliest:
        fail(f"the input reaches {largest} at step {depth}, the bounds allow step {earliest}")

    metrics = tuple([0] * STATES)
    print(f"input reaching {largest} at step {depth} of a window (samples of pairs 0 to 3):")
    for number, index in enumerate(path, start=1):
        metrics = acs(metrics, vectors[index])
        print(f"  step {number}: samples {steps[index]}, branch metrics {list(map(int, vectors[index]))}, "
              f"path metrics {list(metrics)}, spread {max(metrics)}")
    if max(metrics) != largest:
        fail("the input does not reach the bound")
    print(f"largest path-metric spread: {largest}")


if __name__ == "__main__":
    main()
