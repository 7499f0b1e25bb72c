#!/usr/bin/env python3
# ============================================================================
# hold_movement.py: hold slack from the tree stage to sign-off
# ============================================================================
"""Compares the endpoint hold slack that the tree stage's repair saw with
the slack at sign-off (the least over the sign-off files given), for the
endpoints that the repair left near its margin."""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"FAIL {path}:{number}: unparsed line: {line.rstrip()}")
            if fields[1] == "none":
                continue
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: unparsed slack: {line.rstrip()}")
    if not slacks:
        sys.exit(f"FAIL {path}: no endpoint with a hold check")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--margin", type=float, required=True, help="the repair's margin, ps")
    parser.add_argument("--window", type=float, default=10.0,
                        help="endpoints up to this far above the margin are counted, ps")
    parser.add_argument("tree")
    parser.add_argument("signoff", nargs="+")
    args = parser.parse_args()

    tree = read_slacks(args.tree)
    signoff = {}
    for path in args.signoff:
        for pin, slack in read_slacks(path).items():
            signoff[pin] = min(slack, signoff.get(pin, slack))

    near = [pin for pin, slack in tree.items()
            if slack < args.margin + args.window and pin in signoff]
    if not near:
        sys.exit(f"FAIL {args.label}: no endpoint near the margin is found at sign-off")
    moves = [signoff[pin] - tree[pin] for pin in near]
    worst = min(near, key=lambda pin: signoff[pin] - tree[pin])
    print(f"{args.label}: {len(near)} endpoints below {args.margin + args.window:.0f} ps at the tree stage "
          f"(of {len(tree)}, {len(signoff)} at sign-off)")
    print(f"{args.label}: move to sign-off, ps: least {min(moves):+.1f}, 1% {percentile(moves, 0.01):+.1f}, "
          f"10% {percentile(moves, 0.10):+.1f}, median {percentile(moves, 0.5):+.1f}, "
          f"90% {percentile(moves, 0.9):+.1f}")
    print(f"{args.label}: least at {worst}: {tree[worst]:+.1f} ps at the tree stage, "
          f"{signoff[worst]:+.1f} ps at sign-off")
    print(f"{args.label}: sign-off hold, least {min(signoff.values()):+.1f} ps; of these endpoints "
          f"{sum(1 for pin in near if signoff[pin] < 0)} below 0 and "
          f"{sum(1 for pin in near if signoff[pin] < 5)} below 5 ps")


if __name__ == "__main__":
    main()
