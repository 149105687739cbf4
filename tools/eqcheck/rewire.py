#!/usr/bin/env python3
import re
import sys


def instance_block(text, name):
    written = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name
    pattern = re.compile(r"^\s*[A-Za-z_][\w$]*\s+%s\s*\((.*?)\);" % re.escape(written), re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit("rewire.py: %d instances named %s" % (len(matches), name))
    return matches[0]


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: rewire.py INSTANCE PIN FROM_INSTANCE FROM_PIN SOURCE COPY")
    instance, pin, from_instance, from_pin, source, copy = sys.argv[1:]
    text = open(source).read()

    def connection(block, name):
        return re.compile(r"\.%s\s*\(([^()]*)\)" % re.escape(name)).search(block.group(0))

    giver = connection(instance_block(text, from_instance), from_pin)
    if not giver:
        sys.exit("rewire.py: %s has no pin %s" % (from_instance, from_pin))
    net = giver.group(1).strip()

    block = instance_block(text, instance)
    taker = connection(block, pin)
    if not taker:
        sys.exit("rewire.py: %s has no pin %s" % (instance, pin))
    if taker.group(1).strip() == net:
        sys.exit("rewire.py: %s/%s is on %s already" % (instance, pin, net))

    start = block.start() + taker.start(1)
    end = block.start() + taker.end(1)
    open(copy, "w").write(text[:start] + net + text[end:])
    print("fault: %s/%s moved from %s to %s" % (instance, pin, taker.group(1).strip(), net))


if __name__ == "__main__":
    main()
