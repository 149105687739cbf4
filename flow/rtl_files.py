#!/usr/bin/env python3
import re
import sys

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
WORD = re.compile(r"\b(\w+)\b")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: rtl_files.py TOP FILE...")
    top = sys.argv[1]

    # Each file's declarations and the words of its text
    declared = {}
    words = {}
    for path in sys.argv[2:]:
        text = COMMENT.sub(" ", open(path).read())
        for kind, name in MODULE.findall(text):
            if name in declared:
                sys.exit("rtl_files.py: %s is declared in %s and %s" % (name, declared[name], path))
            declared[name] = path
        words[path] = set(WORD.findall(text))
    if top not in declared:
        sys.exit("rtl_files.py: no file declares " + top)

    # Files reached from the top's file through the names they use
    needed = [declared[top]]
    for path in needed:
        for name in sorted(words[path] & declared.keys()):
            if declared[name] not in needed:
                needed.append(declared[name])
    print(" ".join(sorted(needed)))


if __name__ == "__main__":
    main()
