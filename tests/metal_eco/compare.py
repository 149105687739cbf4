#!/usr/bin/env python3
"""Endpoint slack of the base against the metal-only ECO.

usage: compare.py BASE ECO --limit PS --out FILE

Each file has lines "endpoint slack reached"; reached is 1 where a changed
net's pins reach the endpoint in either layout. Every other endpoint must
keep its slack within the limit, and every endpoint must keep a slack of
at least 0. The changed endpoints are listed with both slacks."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--limit", type=float, required=True, help="ps")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read(path):
    table = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 3:
            sys.exit(f"FAIL endpoints: {path}:{number}: unread line")
        table[words[0]] = (float(words[1]), words[2] == "1")
    if not table:
        sys.exit(f"FAIL endpoints: {path} has no endpoint")
    return table


base = read(args.base)
eco = read(args.eco)
# An endpoint timed in one layout only, such as a spare flip-flop's tied
# input that the edit connects, must be one that the edit reaches.
failures = []
alone = sorted(name for name in set(base) ^ set(eco) if not (base.get(name) or eco.get(name))[1])
if alone:
    failures.append(f"{len(alone)} endpoints in one layout only, such as {alone[0]}")
unchanged = 0
worst = (0.0, "")
with open(args.out, "w") as sink:
    sink.write("# endpoint base_ps eco_ps\n")
    for name in sorted(set(base) | set(eco)):
        before, reached_before = base.get(name, (float("nan"), True))
        after, reached_after = eco.get(name, (float("nan"), True))
        if after < 0 and name in eco:
            failures.append(f"{name} has {after:.2f} ps")
        if reached_before or reached_after:
            sink.write(f"{name} {before:.2f} {after:.2f}\n")
            continue
        unchanged += 1
        if abs(after - before) > abs(worst[0]):
            worst = (after - before, name)
        if abs(after - before) > args.limit:
            failures.append(f"{name} moved {after - before:+.2f} ps through no changed net")
print(f"endpoints: {unchanged} through no changed net, largest move {worst[0]:+.2f} ps ({worst[1] or 'none'}), "
      f"limit {args.limit:.1f} ps; {len(set(base) | set(eco)) - unchanged} reached by the edit, in {args.out}")
if failures:
    for failure in failures[:10]:
        print(f"FAIL endpoints: {failure}")
    sys.exit(1)
print("PASS endpoints")
