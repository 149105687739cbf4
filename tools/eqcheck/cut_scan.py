#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: cut_scan.py CELL_PATTERN PIN SOURCE COPY")
    cells = re.compile(sys.argv[1])
    pin = sys.argv[2]
    text = open(sys.argv[3]).read()

    instance = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\()(.*?)(\);)", re.M | re.S)
    connection = re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(pin))
    counts = {"cut": 0, "missing": 0}

    def cut(match):
        if not cells.search(match.group(2)):
            return match.group(0)
        pins, found = connection.subn(".%s(1'b0)" % pin, match.group(4), count=1)
        counts["cut" if found else "missing"] += 1
        return match.group(1) + match.group(2) + match.group(3) + pins + match.group(5)

    text = instance.sub(cut, text)

    # A flip-flop without the pin would keep its scan path
    if counts["missing"]:
        sys.exit("cut_scan.py: %d instances of %s have no pin %s" % (counts["missing"], sys.argv[1], pin))
    if not counts["cut"]:
        sys.exit("cut_scan.py: no instance of %s in %s" % (sys.argv[1], sys.argv[3]))

    open(sys.argv[4], "w").write(text)
    print("scan path cut: %s tied low on %d flip-flops" % (pin, counts["cut"]))


if __name__ == "__main__":
    main()
