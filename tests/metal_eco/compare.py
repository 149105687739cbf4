#!/usr/bin/env python3
"""Endpoint slack of the base against the metal-only ECO.

usage: compare.py BASE ECO --own ECO_OWN --limit PS --out FILE --references FILE

Each file has lines "endpoint slack reached"; reached is 1 where a changed
net's pins reach the endpoint in either layout. ECO is timed against the
base's port budget reference registers and ECO_OWN against its own. In
ECO, every endpoint that no changed net reaches must keep its slack within
the limit, and every endpoint must keep a slack of at least 0. The changed
endpoints are listed with both slacks, and the endpoints whose slack
depends on the reference with their moves under each layout's own."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--own", required=True)
parser.add_argument("--references", required=True)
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
own = read(args.own)
if set(own) != set(eco):
    sys.exit(f"FAIL endpoints: {args.own} and {args.eco} time other endpoints")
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
# Endpoints whose slack in the ECO depends on the reference registers
shifted = 0
worst_own = (0.0, "")
with open(args.references, "w") as sink:
    sink.write("# endpoint base_ps eco_base_reference_ps eco_own_reference_ps\n")
    for name in sorted(set(base) & set(eco)):
        if abs(own[name][0] - eco[name][0]) < 0.005:
            continue
        shifted += 1
        sink.write(f"{name} {base[name][0]:.2f} {eco[name][0]:.2f} {own[name][0]:.2f}\n")
        if not (base[name][1] or eco[name][1]) and abs(own[name][0] - base[name][0]) > abs(worst_own[0]):
            worst_own = (own[name][0] - base[name][0], name)
print(f"endpoints: {shifted} depend on the reference registers; under each layout's own, largest move through no changed net "
      f"{worst_own[0]:+.2f} ps ({worst_own[1] or 'none'}), in {args.references}")
print(f"endpoints: {unchanged} through no changed net, largest move {worst[0]:+.2f} ps ({worst[1] or 'none'}), "
      f"limit {args.limit:.1f} ps; {len(set(base) | set(eco)) - unchanged} reached by the edit, in {args.out}")
if failures:
    for failure in failures[:10]:
        print(f"FAIL endpoints: {failure}")
    sys.exit(1)
print("PASS endpoints")
