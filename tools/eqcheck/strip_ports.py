#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: strip_ports.py PORTS SOURCE COPY")
    ports = sys.argv[1].split(",")
    text = open(sys.argv[2]).read()

    header = re.search(r"\bmodule\s+\\?[\w$]+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("strip_ports.py: no module header in " + sys.argv[2])
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit("strip_ports.py: no port %s in the module header" % port)
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit("strip_ports.py: no output declaration of " + port)

    open(sys.argv[3], "w").write(text)


if __name__ == "__main__":
    main()
