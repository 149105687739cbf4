import argparse
import csv
import fnmatch
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("SS", "FF", "TT")
SPEF_CORNERS = ("SS", "TT", "FF")
# The scan enable and the value that each mode holds it at
MODES = {"func": "0", "shift": "1"}
SCAN_ENABLE = "scan_en"
MACRO_GATE = re.compile(r".*_sram\.u_(read|write)_cg\.u_icg/SE$")
PIN_HEADER = "port,direction,layer,edge,x_um,y_um"
# Pin centres lie within this distance of their edge
EDGE_REACH_UM = 1.0
# Cells that the netlist leaves out and the DEF holds
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
# Hardened blocks of a level, timed on their own views of the same set
BLOCKS = {"ssc_top": ["ssc_slice"]}
SDC_READER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_sdc.tcl")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SDC_READ_SECONDS = 600


class CheckError(Exception):
    pass


def expected_files(level, spares=False):
    names = [f"{level}.{kind}" for kind in ("gds", "v", "def", "lef")]
    if spares:
        names.append(f"{level}_spares.txt")
    names += [f"{level}_pins.csv", "MANIFEST.txt"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in SPEF_CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return sorted(names)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) > int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


# NETLIST
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def read_netlist(path, level):
    """Ports by bit with their direction, and the instance names, of the level's module."""
    ports = {}
    instances = set()
    inside = False
    found = False
    with open(path) as source:
        for line in source:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == level
                found = found or inside
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                for bit in bits(name, msb, lsb):
                    ports[bit] = direction
                continue
            if re.match(r"^\s*(input|output|inout)\b", line):
                raise CheckError(f"{path}: port declaration not understood: {line.strip()}")
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                name = match.group(2)
                instances.add(name[1:] if name.startswith("\\") else name)
    if not found:
        raise CheckError(f"{path}: no module {level}")
    if not ports:
        raise CheckError(f"{path}: module {level} has no ports")
    return ports, instances


# LEF
def read_lef(path, level):
    """Signal pins of the level's macro with direction and layers, and its size."""
    pins = {}
    size = None
    macro = None
    pin = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != level:
                continue
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: SIZE not understood")
                size = (float(words[1]), float(words[3].rstrip(";")))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set()}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                pin["layers"].add(words[1])
            elif pin is not None and words == ["END", pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] is None or not pin["layers"]:
                        raise CheckError(f"{path}: pin {pin['name']} has no direction or no shape")
                    pins[pin["name"]] = pin
                pin = None
    if size is None:
        raise CheckError(f"{path}: no MACRO {level} with a SIZE")
    if pin is not None:
        raise CheckError(f"{path}: pin {pin['name']} does not end")
    return pins, size


# PIN ORDER
def read_pin_order(path):
    rows = []
    with open(path, newline="") as source:
        first = source.readline()
        if not first.startswith("# Generated by flow/handoff.tcl"):
            raise CheckError(f"{path}: first line does not name its generator")
        if source.readline().strip() != PIN_HEADER:
            raise CheckError(f"{path}: second line is not '{PIN_HEADER}'")
        for number, fields in enumerate(csv.reader(source), 3):
            if len(fields) != 6:
                raise CheckError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            name, direction, layer, edge, x, y = fields
            if direction not in ("input", "output", "inout") or edge not in ("N", "E", "S", "W"):
                raise CheckError(f"{path}:{number}: direction or edge not understood: {','.join(fields)}")
            try:
                rows.append((name, direction, layer, edge, float(x), float(y)))
            except ValueError:
                raise CheckError(f"{path}:{number}: coordinates not understood: {x}, {y}")
    if not rows:
        raise CheckError(f"{path}: no pins")
    return rows


def check_pin_order(rows, lef_pins, size, path):
    faults = []
    width, height = size
    last = {}
    for name, direction, layer, edge, x, y in rows:
        pin = lef_pins.get(name)
        if pin is not None and layer not in pin["layers"]:
            faults.append(f"{path}: {name} on {layer}, the abstract has it on {sorted(pin['layers'])}")
        reach = {"N": abs(height - y), "S": abs(y), "W": abs(x), "E": abs(width - x)}[edge]
        if reach > EDGE_REACH_UM:
            faults.append(f"{path}: {name} at ({x}, {y}) is {reach:.3f} um from the {edge} edge")
        along = x if edge in ("N", "S") else y
        if along < last.get(edge, float("-inf")):
            faults.append(f"{path}: {name} out of order along the {edge} edge")
        last[edge] = along
    return faults


# LIBERTY
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path):
    """Library and cell names, pins with direction, and the clock pins' tree arcs."""
    library = None
    cells = []
    pins = {}
    clock_pins = {}
    stack = []
    with open(path) as source:
        for line in source:
            match = GROUP.match(line)
            if line.count("{") != (1 if match else 0):
                raise CheckError(f"{path}: line not understood: {line.strip()}")
            if match:
                kind, name = match.groups()
                stack.append((kind, name))
                if kind == "library":
                    library = name
                elif kind == "cell" and len(stack) == 2:
                    cells.append(name)
                elif kind == "pin" and len(stack) >= 3 and stack[1][0] == "cell":
                    pins[name] = None
                continue
            match = ATTRIBUTE.match(line)
            if match and stack:
                key, value = match.groups()
                kind, name = stack[-1]
                if kind == "pin" and key == "direction":
                    pins[name] = value
                elif kind == "pin" and key == "clock" and value == "true":
                    clock_pins.setdefault(name, set())
                elif kind == "timing" and key == "timing_type" and len(stack) >= 2 and stack[-2][0] == "pin":
                    if stack[-2][1] in clock_pins:
                        clock_pins[stack[-2][1]].add(value)
            # group ends
            for character in line.strip():
                if character == "}":
                    if not stack:
                        raise CheckError(f"{path}: unbalanced braces")
                    stack.pop()
    if stack:
        raise CheckError(f"{path}: group {stack[-1]} does not end")
    return library, cells, pins, clock_pins


# SDC
PORT_REFERENCE = re.compile(r"\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]")
PIN_REFERENCE = re.compile(r"\[get_pins\s+(\{[^}]*\}|[^\s\]]+)\]")
CASE = re.compile(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]\s]+)\}?\]")
PIN_CASE = re.compile(r"^set_case_analysis\s+(\S+)\s+\[get_pins\s+\{?([^}\]\s]+)\}?\]")


def names_in(reference):
    return reference.strip("{}").split()


def check_sdc(path, level, ports, instances, held):
    """held is the scan enable port's value, or "pins" where every scan
    enable pin but the staging macro gates' is held at 1 in its place."""
    faults = []
    unknown = {}
    cases = {}
    pin_cases = {}
    design = None
    port_count = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("current_design"):
                design = line.split()[1]
            references = PORT_REFERENCE.findall(line)
            if line.count("get_ports") != len(references) or line.count("get_pins") != len(PIN_REFERENCE.findall(line)):
                raise CheckError(f"{path}:{number}: object reference not understood: {line.strip()}")
            for reference in references:
                for name in names_in(reference):
                    port_count += 1
                    if name not in ports and not fnmatch.filter(ports, name.replace("[", "[[]")):
                        unknown.setdefault(("port", name), []).append(number)
            for reference in PIN_REFERENCE.findall(line):
                for name in names_in(reference):
                    if "/" not in name or name.rsplit("/", 1)[0] not in instances:
                        unknown.setdefault(("pin", name), []).append(number)
            match = CASE.match(line)
            if match:
                cases[match.group(2)] = match.group(1)
            match = PIN_CASE.match(line)
            if match:
                pin_cases[match.group(2)] = match.group(1)
    for (kind, name), numbers in sorted(unknown.items()):
        where = f"line {numbers[0]}" if len(numbers) == 1 else f"{len(numbers)} lines from line {numbers[0]}"
        owner = "a port" if kind == "port" else "on an instance"
        faults.append(f"{path}: {kind} {name} ({where}) is not {owner} of {level}")
    if design != level:
        faults.append(f"{path}: current_design is {design}, expected {level}")
    if port_count == 0:
        faults.append(f"{path}: names no port")
    if held == "pins":
        enables = {name: value for name, value in pin_cases.items() if name.endswith("/SE")}
        if SCAN_ENABLE in cases:
            faults.append(f"{path}: {SCAN_ENABLE} is held at {cases[SCAN_ENABLE]}, expected free")
        if not enables or set(enables.values()) != {"1"}:
            faults.append(f"{path}: {len(enables)} scan enable pins held, with values {sorted(set(enables.values()))}, expected 1")
        macro_gates = [name for name in enables if MACRO_GATE.match(name)]
        if macro_gates:
            faults.append(f"{path}: staging macro gate test pins held: {' '.join(macro_gates[:4])}")
    elif cases.get(SCAN_ENABLE) != held:
        faults.append(f"{path}: {SCAN_ENABLE} is held at {cases.get(SCAN_ENABLE)}, expected {held}")
    return faults


# DEF AND SPEF
def read_def_pins(path, level):
    """Signal pins with direction, and the components that are not fill, decap or taps."""
    pins = {}
    components = set()
    design = None
    inside = False
    listed = False
    with open(path) as source:
        for line in source:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                listed = True
                for line in source:
                    if line.startswith("END COMPONENTS"):
                        break
                    words = line.split()
                    if words[:1] == ["-"]:
                        if len(words) < 3:
                            raise CheckError(f"{path}: component not understood: {line.strip()}")
                        if not words[2].startswith(PHYSICAL_ONLY):
                            name = words[1].replace("\\", "")
                            components.add(name)
                else:
                    raise CheckError(f"{path}: COMPONENTS does not end")
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                if "DIRECTION" not in words:
                    raise CheckError(f"{path}: pin without a direction: {line.strip()}")
                if use not in ("POWER", "GROUND"):
                    pins[words[1]] = words[words.index("DIRECTION") + 1].lower()
    if design != level:
        raise CheckError(f"{path}: design is {design}, expected {level}")
    if not inside:
        raise CheckError(f"{path}: no PINS section")
    if not listed:
        raise CheckError(f"{path}: no COMPONENTS section")
    return pins, components


def check_spef(path, level):
    with open(path) as source:
        head = [source.readline() for _ in range(20)]
        design = next((line.split('"')[1] for line in head if line.startswith("*DESIGN ")), None)
        if design != level:
            return [f"{path}: design is {design}, expected {level}"]
        for line in source:
            if line.startswith("*D_NET"):
                return []
    return [f"{path}: no net"]


# SESSIONS
SLACK = re.compile(r"^report: (.+) setup wns (\S+) hold wns (\S+)$")
FIGURE = re.compile(r"^-?\d+(\.\d+)?$")


def read_slack(path):
    """Setup and hold wns by the words that lead each report line, and the lines not understood."""
    found = {}
    faults = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith("report:") or " wns " not in line:
                continue
            match = SLACK.match(line.rstrip("\n"))
            if not match or not FIGURE.match(match.group(2)) or not FIGURE.match(match.group(3)):
                faults.append(f"{path}:{number}: slack line not understood: {line.strip()}")
            elif match.group(1) in found:
                faults.append(f"{path}:{number}: a second slack line for {match.group(1)}")
            else:
                found[match.group(1)] = {"setup": match.group(2), "hold": match.group(3)}
    return found, faults


def check_sessions(work):
    sessions = []
    for corner in CORNERS:
        sessions.append((f"views_{corner}.log", {corner: f"{corner} views session (func without driving cells, {SCAN_ENABLE} free)"}))
    for mode in MODES:
        wanted = {f"{mode} {corner}": f"{mode} constraints session at {corner} (with driving cells)" for corner in SPEF_CORNERS}
        sessions.append((f"constraints_{mode}.log", wanted))

    faults = []
    for name, wanted in sessions:
        path = os.path.join(work, name)
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
            continue
        found, unread = read_slack(path)
        faults += unread
        for key, session in wanted.items():
            if key not in found:
                faults.append(f"{path}: no line 'report: {key} setup wns X hold wns Y'")
                continue
            # A slack just below zero is printed as -0.0
            for check, figure in found[key].items():
                if figure.startswith("-"):
                    faults.append(f"{path}: {session} reads {check} wns {figure} ps")
        for key in sorted(set(found) - set(wanted)):
            faults.append(f"{path}: slack of {key} where {' and '.join(wanted)} was expected")
    return faults


# SDC ON THE NETLIST
def read_kit(work):
    """The updated kit that the sessions read, from their signature, or None for the installed kit."""
    path = os.path.join(work, "views.sig")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing, so the kit of the sessions is not known")
    with open(path) as source:
        kits = [line[len("kit="):].strip() for line in source if line.startswith("kit=")]
    if len(kits) != 1:
        raise CheckError(f"{path}: names {len(kits)} kits, expected one")
    # make names the kit from the top of the repository
    return os.path.join(REPOSITORY, kits[0]) if kits[0] else None


def check_sdc_reads(set_folder, work, level):
    """Each mode's SDC read on the netlist, in a timer session of its own, both modes at once."""
    try:
        kit = read_kit(work)
    except (OSError, CheckError) as error:
        return [str(error)]
    environment = dict(os.environ, LEVEL=level, NETLIST=os.path.join(set_folder, level, f"{level}.v"))
    environment["BLOCK_LIBS"] = " ".join(os.path.join(set_folder, block, f"{block}_SS.lib") for block in BLOCKS.get(level, []))
    environment.pop("KIT_UPDATE", None)
    if kit:
        if not os.path.isdir(os.path.join(kit, "lib")):
            return [f"no Liberty folder {os.path.join(kit, 'lib')} of the kit that {work}/views.sig names"]
        environment["KIT_UPDATE"] = kit

    command = [os.environ.get("TIMER", "sta"), "-no_init", "-no_splash", "-exit", "-threads", "1", SDC_READER]
    sessions = {}
    try:
        for mode in MODES:
            sdc = os.path.join(set_folder, level, f"{level}_{mode}.sdc")
            sessions[sdc] = subprocess.Popen(command, env=dict(environment, SDC=sdc), text=True,
                                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    except OSError as error:
        for session in sessions.values():
            session.kill()
            session.wait()
        return [f"the timer does not start: {error}"]

    faults = []
    for sdc, session in sessions.items():
        try:
            output, _ = session.communicate(timeout=SDC_READ_SECONDS)
        except subprocess.TimeoutExpired:
            session.kill()
            session.communicate()
            faults.append(f"{sdc}: not read on the netlist within {SDC_READ_SECONDS} s")
            continue
        lines = output.splitlines()
        messages = [line for line in lines if line.startswith(("Error", "ERROR", "Warning"))]
        for message in messages[:3]:
            faults.append(f"{sdc} on the netlist: {message}")
        if len(messages) > 3:
            faults.append(f"{sdc} on the netlist: {len(messages) - 3} more messages")
        if not messages and (session.returncode != 0 or not any(line.startswith("report: ") for line in lines)):
            faults.append(f"{sdc} on the netlist: the timer ended with exit code {session.returncode} and no report")
    return faults


# MANIFEST
def check_manifest(folder, names):
    path = os.path.join(folder, "MANIFEST.txt")
    listed = {}
    sizes = {}
    commit = sources = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("# Commit "):
                commit += 1
            elif line.startswith("# Source "):
                sources += 1
            elif line.startswith("# Size "):
                match = re.match(r"^# Size (\S+) (\d+)$", line.rstrip("\n"))
                if not match or match.group(1) in sizes:
                    raise CheckError(f"{path}:{number}: size row not understood")
                sizes[match.group(1)] = int(match.group(2))
            elif line.startswith("#"):
                continue
            else:
                match = re.match(r"^([0-9a-f]{64})  (\S+)$", line.rstrip("\n"))
                if not match:
                    raise CheckError(f"{path}:{number}: line not understood")
                listed[match.group(2)] = match.group(1)
    faults = []
    if commit != 1 or sources == 0:
        faults.append(f"{path}: the commit or the source database is not named")
    wanted = set(names) - {"MANIFEST.txt"}
    if set(listed) != wanted:
        faults.append(f"{path}: lists {sorted(set(listed) - wanted)} too many, {sorted(wanted - set(listed))} missing")
    unsized = sorted(set(listed) - set(sizes))
    undigested = sorted(set(sizes) - set(listed))
    if not sizes:
        faults.append(f"{path}: gives no file sizes")
    elif unsized:
        faults.append(f"{path}: gives no size for {' '.join(unsized)}")
    if undigested:
        faults.append(f"{path}: gives the size of {' '.join(undigested)} without a digest")
    for name, digest in sorted(listed.items()):
        file = os.path.join(folder, name)
        if not os.path.exists(file):
            continue
        if name in sizes and os.path.getsize(file) != sizes[name]:
            faults.append(f"{path}: {name} is {os.path.getsize(file)} bytes, the manifest gives {sizes[name]}")
        actual = hashlib.sha256()
        with open(file, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                actual.update(block)
        if actual.hexdigest() != digest:
            faults.append(f"{path}: {name} has changed since the manifest was written")
    return faults


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def compare(left, right, left_name, right_name):
    faults = []
    missing = sorted(set(left) - set(right))
    extra = sorted(set(right) - set(left))
    if missing:
        faults.append(f"{count(len(missing), 'port')} of the {left_name} missing in the {right_name}: {' '.join(missing[:8])}")
    if extra:
        faults.append(f"{count(len(extra), 'port')} in the {right_name} not in the {left_name}: {' '.join(extra[:8])}")
    turned = sorted(name for name in set(left) & set(right) if left[name] != right[name])
    if turned:
        faults.append(f"{count(len(turned), 'port')} differ in direction between the {left_name} and the {right_name}: {' '.join(turned[:8])}")
    return faults


# SPARE LIST
# Every listed spare must stand in the DEF with its cell and location. An
# ECO's set leaves out the spares that it took, a few of the DEF's, so at
# least 95% of them must be listed.
def check_spares(path, def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise CheckError(f"{def_path}: no units or components")
    placed = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1)):
        name, master, x, y = match.groups()
        placed[name] = (master, int(x) / int(units.group(1)), int(y) / int(units.group(1)))
    faults = []
    listed = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5 or words[4] != "free":
                raise CheckError(f"{path}:{number}: line not understood")
            name, master, x, y = words[0], words[1], float(words[2]), float(words[3])
            listed.add(name)
            if name not in placed:
                faults.append(f"{path}: {name} is not in the DEF")
            elif placed[name][0] != master or abs(placed[name][1] - x) > 0.0005 or abs(placed[name][2] - y) > 0.0005:
                faults.append(f"{path}: {name} is {placed[name]} in the DEF")
    if not listed:
        faults.append(f"{path}: lists no spare")
    spares = {name for name in placed if re.fullmatch(r"spare_\d+_\w+", name)}
    unlisted = spares - listed
    if unlisted and len(unlisted) > len(spares) // 20:
        faults.append(f"{path}: {len(unlisted)} of the DEF's {len(spares)} spares are not listed")
    return faults


def check_level(set_folder, level, shift_enable="port", spares=False):
    faults = []
    folder = os.path.join(set_folder, level)
    work = os.path.join(set_folder, "work", level)
    names = expected_files(level, spares)
    if not os.path.isdir(folder):
        return [f"no folder {folder} (make handoff writes it)"]
    present = sorted(os.listdir(folder))
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path} is missing or empty")
    stray = sorted(set(present) - set(names))
    if stray:
        faults.append(f"{folder} holds files that are not views: {' '.join(stray)}")
    if faults:
        return faults

    path = lambda name: os.path.join(folder, name)
    ports, instances = read_netlist(path(f"{level}.v"), level)

    lef_pins, size = read_lef(path(f"{level}.lef"), level)
    faults += compare(ports, {name: pin["direction"] for name, pin in lef_pins.items()}, "netlist", "abstract")

    rows = read_pin_order(path(f"{level}_pins.csv"))
    order = {}
    for name, direction, *_ in rows:
        order[name] = direction
    faults += compare(ports, order, "netlist", "pin order")
    faults += check_pin_order(rows, lef_pins, size, path(f"{level}_pins.csv"))

    def_pins, components = read_def_pins(path(f"{level}.def"), level)
    faults += compare(ports, def_pins, "netlist", "DEF")
    for unmatched, where, other in ((instances - components, "netlist", "DEF"), (components - instances, "DEF", "netlist")):
        if unmatched:
            faults.append(f"{count(len(unmatched), 'instance')} of the {where} not in the {other}: {' '.join(sorted(unmatched)[:8])}")

    for corner in CORNERS:
        lib = path(f"{level}_{corner}.lib")
        library, cells, pins, clock_pins = read_liberty(lib)
        if library != f"{level}_{corner}" or cells != [level]:
            faults.append(f"{lib}: library {library} with cells {cells}, expected {level}_{corner} with {level}")
        faults += [f"{lib}: {fault}" for fault in compare(ports, pins, "netlist", "Liberty")]
        if not clock_pins:
            faults.append(f"{lib}: no clock pin")
        for name, arcs in sorted(clock_pins.items()):
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= arcs:
                faults.append(f"{lib}: clock pin {name} has no clock tree path")

    for corner in SPEF_CORNERS:
        faults += check_spef(path(f"{level}_{corner}.spef"), level)

    for mode, held in MODES.items():
        if mode == "shift" and shift_enable == "pins":
            held = "pins"
        faults += check_sdc(path(f"{level}_{mode}.sdc"), level, ports, instances, held)

    faults += check_sdc_reads(set_folder, work, level)
    if spares:
        faults += check_spares(path(f"{level}_spares.txt"), path(f"{level}.def"))
    faults += check_manifest(folder, names)
    faults += check_sessions(work)
    if not faults:
        print(f"PASS handoff {level}: {len(names)} files, {len(ports)} ports in netlist, abstract, pin order, DEF and Liberty, "
              f"{len(instances)} instances in netlist and DEF, "
              f"{' and '.join(MODES)} SDC read on the netlist, sessions with and without driving cells read no negative slack")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("set_folder")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--shift-enable", choices=["port", "pins"], default="port",
                        help="where shift holds the scan enable: on the port, or on the test pins (shift ECO)")
    parser.add_argument("--spares", action="store_true", help="the set carries each level's list of free spares")
    arguments = parser.parse_args()

    failed = False
    for level in arguments.levels:
        try:
            faults = check_level(arguments.set_folder, level, arguments.shift_enable, arguments.spares)
        except (OSError, UnicodeDecodeError, CheckError) as error:
            faults = [str(error)]
        for fault in faults:
            print(f"FAIL handoff {level}: {fault}")
        failed = failed or bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
