#!/usr/bin/env python3
import argparse
import collections
import re
import sys

BLOCKS = {"ssc_slice"}
MACROS = {"fakeregfile_64x64"}
PHYSICAL = ("taps and end caps", "fill and decap")

# KINDS
# First match wins. Masters decide the physical-only cells, the blocks and
# the tie copies, names decide the rest.
NAME_KINDS = [
    ("clock tree", r"(clkbuf_|clkload|clock_trunk|clock_tap_|clock_delay_|trunk_sink_)"),
    ("hold cells", r"hold\d+$"),
    ("port buffers", r"(input\d+|input_branch\d+|output\d+|l2_buffer_\d+)$"),
    ("scan enable buffers", r"scan_enable_l\d+_\d+$"),
    ("scan repeaters", r"scan_repeater_\d+$"),
    ("long-wire repeaters", r"max_length\d+$"),
    ("timing-repair buffers", r"(rebuffer|split|load_slew)\d+$"),
    ("logic remapped by repair", r"remap\d+$"),
    ("ECO split cells", r".+_eco$"),
    ("logic from synthesis", r"(_\d+_$|.*[.$])"),
]
NAME_KINDS = [(kind, re.compile(pattern)) for kind, pattern in NAME_KINDS]
KINDS = [*PHYSICAL, "hardened blocks", "macros", "logic from synthesis", "logic remapped by repair",
         "ECO split cells", "tie copies", "clock tree", "port buffers", "scan enable buffers", "scan repeaters",
         "long-wire repeaters", "timing-repair buffers", "hold cells", "other"]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


class ParseError(Exception):
    pass


def kind_of(name, master):
    if master.startswith("TAPCELL"):
        return "taps and end caps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if master in BLOCKS:
        return "hardened blocks"
    if master in MACROS:
        return "macros"
    if master.startswith(("TIEHI", "TIELO")) and not re.match(r"_\d+_$", name):
        return "tie copies"
    for kind, pattern in NAME_KINDS:
        if pattern.match(name):
            return kind
    return "other"


# DEF
def statements(source, path, section):
    """Statements of one DEF section, as word lists, and the declared count."""
    for line in source:
        match = re.match(rf"^{section}\s+(\d+)\s*;", line)
        if match:
            declared = int(match.group(1))
            break
    else:
        raise ParseError(f"{path}: no {section} section")
    words = []
    for line in source:
        if line.startswith(f"END {section}"):
            if words:
                raise ParseError(f"{path}: {section} ends inside a statement")
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            if words[0] != "-":
                raise ParseError(f"{path}: {section} statement not understood: {' '.join(words[:8])}")
            yield declared, words
            words = []
    raise ParseError(f"{path}: no END {section}")


def read_components(source, path):
    components = {}
    declared = None
    for declared, words in statements(source, path, "COMPONENTS"):
        if len(words) < 4 or words[2] in ("+", ";"):
            raise ParseError(f"{path}: component not understood: {' '.join(words)}")
        components[words[1]] = words[2]
    if declared is None or len(components) != declared:
        raise ParseError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def read_pins(source, path):
    directions = {}
    declared = None
    count = 0
    for declared, words in statements(source, path, "PINS"):
        count += 1
        if "DIRECTION" in words:
            directions[words[1]] = words[words.index("DIRECTION") + 1]
    if declared is None or count != declared:
        raise ParseError(f"{path}: {count} pins read, {declared} declared")
    return directions


def read_nets(source, path):
    """Pins of every signal net, as (instance, pin) with PIN for a port."""
    nets = {}
    declared = None
    for declared, words in statements(source, path, "NETS"):
        pins = []
        at = 2
        while at + 3 < len(words) and words[at] == "(" and words[at + 3] == ")":
            pins.append((words[at + 1], words[at + 2]))
            at += 4
        nets[words[1]] = pins
    if declared is None or len(nets) != declared:
        raise ParseError(f"{path}: {len(nets)} nets read, {declared} declared")
    return nets


def read_def(path, with_nets):
    with open(path) as source:
        components = read_components(source, path)
        if not with_nets:
            return components, None, None
        ports = read_pins(source, path)
        nets = read_nets(source, path)
    return components, ports, nets


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    if not directions:
        raise ParseError(f"no pin direction in {' '.join(paths)}")
    return directions


# SYNTHESIS
def read_synth_counts(path):
    counts = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 2:
                counts[words[0]] = words[1]
    if "cells" not in counts or "macros_and_blocks" not in counts:
        raise ParseError(f"{path}: no cells or macros_and_blocks line")
    return int(counts["cells"]), int(counts["macros_and_blocks"])


def read_netlist(path):
    masters = {}
    with open(path) as source:
        for line in source:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    if not masters:
        raise ParseError(f"{path}: no instance")
    return masters


def compare_synthesis(components, synthesized):
    routed = {name.replace("\\", ""): master for name, master in components.items()}
    fates = collections.Counter()
    for name, master in synthesized.items():
        if master in BLOCKS | MACROS:
            continue
        now = routed.get(name)
        if now is None:
            fates["removed or remapped"] += 1
        elif now == master:
            fates["kept as synthesized"] += 1
        elif master.startswith("DFF") and now.startswith("SDF"):
            fates["scan-swapped flops"] += 1
        else:
            fates["resized or Vt-swapped"] += 1
    return fates


# HOLD PATHS
PASSING = ("BUF", "HB")
SEQUENTIAL = ("SDF", "DFF", "ICG")
CONE_DEPTH = 16


def bus(pin):
    return re.sub(r"\[.*", "", pin)


def hold_paths(components, ports, nets, directions):
    """Hold cells grouped by the pins that start and end the paths through them."""
    drivers = {}
    loads = collections.defaultdict(list)
    pins = collections.defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                output = ports.get(pin) == "INPUT"
            else:
                master = components.get(instance)
                direction = directions.get((master, pin))
                if direction is None:
                    raise ParseError(f"no direction for pin {pin} of {master} ({instance})")
                output = direction == "OUTPUT"
                pins[instance][pin] = (net, output)
            if output:
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def master(instance):
        return "" if instance == "PIN" else components[instance]

    def is_hold(instance):
        return instance != "PIN" and kind_of(instance, components[instance]) == "hold cells"

    def is_end(instance):
        return instance == "PIN" or master(instance) in BLOCKS | MACROS or master(instance).startswith(SEQUENTIAL)

    def net_of(instance, output):
        return next((net for net, is_output in pins[instance].values() if is_output == output), None)

    def label(instance, pin):
        if instance == "PIN":
            return f"port {bus(pin)}"
        if master(instance) in BLOCKS:
            return f"u_slice*/{bus(pin)}"
        if master(instance) in MACROS:
            return f"macro {bus(pin)}"
        module = instance.split(".")[0] if "." in instance else "top"
        return f"{module} {'clock gate' if master(instance).startswith('ICG') else 'flop'} {pin}"

    # Clock gate ahead of a register, through the buffers and inverters of
    # its tree; None for a register on an ungated branch
    def clock_gate(instance):
        net = pins[instance].get("CLK", (None,))[0]
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return None
            if master(driver[0]).startswith("ICG"):
                return driver[0]
            if "A" not in pins[driver[0]]:
                return None
            net = pins[driver[0]]["A"][0]
        return None

    def relation(source, sink):
        source_gate, sink_gate = clock_gate(source), clock_gate(sink)
        if source_gate is None and sink_gate is None:
            return "ungated"
        if source_gate == sink_gate:
            return "one clock gate"
        if source_gate and sink_gate:
            return "across clock gates"
        return "gated to ungated" if source_gate else "ungated to gated"

    # Start and end pins of the logic around a net, a bounded number of
    # cells deep
    def cone(net, backward):
        found = set()
        seen = set()
        frontier = [net]
        for _ in range(CONE_DEPTH):
            following = []
            for current in frontier:
                if backward:
                    connected = [drivers[current]] if current in drivers else []
                else:
                    connected = loads.get(current, [])
                for instance, pin in connected:
                    if is_end(instance):
                        found.add((instance, pin))
                    elif instance not in seen:
                        seen.add(instance)
                        following += [net for net, output in pins[instance].values() if output != backward]
            frontier = following
        if frontier:
            found.add(("deep logic", ""))
        return found

    def describe(ends, source=None):
        names = set()
        for instance, pin in ends:
            if instance == "deep logic":
                names.add(instance)
            elif source and master(instance).startswith(("SDF", "DFF")):
                names.add(f"{label(instance, pin)}, {relation(source, instance)}")
            else:
                names.add(label(instance, pin))
        return " + ".join(sorted(names))

    # Hold cells and other buffers are looked through to the cell that
    # drives the chain and the cells that it drives.
    def head_and_root(instance):
        head = instance
        while True:
            driver = drivers.get(net_of(instance, False))
            if driver is None:
                return head, None
            if driver[0] == "PIN" or not master(driver[0]).startswith(PASSING):
                return head, driver
            instance = driver[0]
            if is_hold(instance):
                head = instance

    def loads_through(net):
        ends = set()
        for instance, pin in loads.get(net, []):
            if instance != "PIN" and master(instance).startswith(PASSING):
                ends |= loads_through(net_of(instance, True))
            else:
                ends.add((instance, pin))
        return ends

    keys = {}
    groups = collections.Counter()
    chains = collections.Counter()
    for instance in components:
        if not is_hold(instance):
            continue
        head, root = head_and_root(instance)
        if head not in keys:
            if root is None:
                starts = {("undriven", "")}
            elif is_end(root[0]):
                starts = {root}
            else:
                starts = cone(net_of(root[0], False), True)
            ends = set()
            for load in loads_through(net_of(head, True)):
                ends |= {load} if is_end(load[0]) else cone(net_of(load[0], True), False)
            source = root[0] if root and len(starts) == 1 and root[0] != "PIN" else None
            keys[head] = (describe(starts), describe(ends, source))
            chains[keys[head]] += 1
        groups[keys[head]] += 1
    return groups, chains


def coarse(key):
    source, sink = key
    if all(" SI, " in end for end in sink.split(" + ")):
        return f"scan shift hops, {sink.split(', ')[-1]}" if sink.count(", ") == 1 else "scan shift hops"
    if "port " in source:
        return "from input ports"
    if "port " in sink:
        return "to output ports"
    if "u_slice*" in source:
        return "out of slices"
    if "u_slice*" in sink:
        return "into slices"
    return "register to register"


# REPORT
def report(path, components, synth_counts, synthesized):
    kinds = collections.Counter()
    others = []
    delay_cells = collections.Counter()
    for name, master in components.items():
        kind = kind_of(name, master)
        kinds[kind] += 1
        if kind == "other":
            others.append((name, master))
        if master.startswith("HB") and kind != "hold cells":
            delay_cells[kind] += 1

    total = sum(kinds.values())
    physical = sum(kinds[kind] for kind in PHYSICAL)
    cells = total - physical
    print(f"cells in {path}")
    print(f"{'kind':<28} {'cells':>8} {'share':>7}")
    for kind in KINDS:
        if kind in kinds or kind in ("other", "logic from synthesis"):
            share = "" if kind in PHYSICAL else f"{100.0 * kinds[kind] / cells:6.1f}%"
            print(f"{kind:<28} {kinds[kind]:>8} {share:>7}")
    print(f"{'total':<28} {total:>8}")
    print(f"{'without physical-only':<28} {cells:>8}")
    standard = cells - kinds["hardened blocks"] - kinds["macros"]
    print(f"{'  and without blocks, macros':<28} {standard:>8}")
    if delay_cells:
        listed = ", ".join(f"{kind} {count}" for kind, count in sorted(delay_cells.items()))
        print(f"HB delay cells outside hold cells: {listed}")
    for name, master in sorted(others):
        print(f"other: {name} {master}")

    if synth_counts:
        synth_cells, synth_blocks = synth_counts
        added = standard - kinds["logic from synthesis"]
        print(f"synthesis: {synth_cells - synth_blocks} cells and {synth_blocks} macros or blocks, "
              f"{kinds['logic from synthesis']} of the cells left in the layout, {added} cells added by the flow")
    if synthesized:
        fates = compare_synthesis(components, synthesized)
        for fate in ("kept as synthesized", "resized or Vt-swapped", "scan-swapped flops", "removed or remapped"):
            print(f"synthesized cells {fate}: {fates[fate]}")
    print(f"FIGURE cells {cells}")
    print(f"FIGURE standard_cells {standard}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--synth-counts")
    parser.add_argument("--synth-netlist")
    parser.add_argument("--hold-paths", action="store_true")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    try:
        components, ports, nets = read_def(arguments.def_path, arguments.hold_paths)
        synth_counts = read_synth_counts(arguments.synth_counts) if arguments.synth_counts else None
        synthesized = read_netlist(arguments.synth_netlist) if arguments.synth_netlist else None
        if arguments.hold_paths:
            groups, chains = hold_paths(components, ports, nets, read_lef_directions(arguments.lef))
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"FAIL cell kinds: {error}")
        return 1

    report(arguments.def_path, components, synth_counts, synthesized)
    if arguments.hold_paths:
        total = sum(groups.values())
        summary = collections.Counter()
        for key, count in groups.items():
            summary[coarse(key)] += count
        print(f"hold cells by path, {total} in {sum(chains.values())} chains")
        for group, count in summary.most_common():
            print(f"  {count:>6} {group}")
        print(f"{'cells':>8} {'chains':>7}  from -> to")
        for key, count in groups.most_common():
            print(f"{count:>8} {chains[key]:>7}  {key[0]} -> {key[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
