#!/usr/bin/env python3
"""Steps after a stream start from which every competing path differs in four or more pairs.

A stream starts with equal path metrics, so a competitor may start in any state. The search
follows every pair of paths (sent and competitor) from different start states, adds up the
pair differences between their subsets, and keeps those below four. It prints the last step
at which such a path still has a different subset, and L, the step after it.
"""


def combination(subset, b):
    s2, s1, s0 = (subset >> 2) & 1, (subset >> 1) & 1, subset & 1
    return (b, b ^ s2, b ^ s1, b ^ s0 ^ s1 ^ s2)


def pair_difference(first, second):
    return min(sum(x != y for x, y in zip(combination(first, b), combination(second, c)))
               for b in (0, 1) for c in (0, 1))


def step(state, u1, u2):
    x2, x1, x0 = (state >> 2) & 1, (state >> 1) & 1, state & 1
    subset = (u2 << 2) | (u1 << 1) | x0
    following = (x0 << 2) | ((x2 ^ u1) << 1) | (x1 ^ u2)
    return subset, following


def main():
    inputs = [(u1, u2) for u1 in (0, 1) for u2 in (0, 1)]
    live = {(sent, other, 0) for sent in range(8) for other in range(8) if sent != other}
    last = -1
    t = 0
    while live:
        following = set()
        for sent, other, distance in live:
            for u in inputs:
                for v in inputs:
                    sent_subset, sent_next = step(sent, *u)
                    other_subset, other_next = step(other, *v)
                    total = distance + pair_difference(sent_subset, other_subset)
                    if total >= 4:
                        continue
                    if sent_subset != other_subset:
                        last = max(last, t)
                    if sent_next != other_next:
                        following.add((sent_next, other_next, total))
        live = following
        t += 1
        if t > 64:
            print("paths below four pair differences never end")
            return 1
    print(f"last step with a competitor below four pair differences: {last}")
    print(f"L = {last + 1}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
