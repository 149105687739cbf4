#!/usr/bin/env python3
import re
import sys

from chains import MODULE, OTHER_MODELS, read_chains

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[{}\[\]:,])")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\s*\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)\s*(,|$)", re.S)
BUFFERS = re.compile(r"^(BUFx|HB\dxp)")
INVERTERS = re.compile(r"^(INVx|INVxp|CKINVDCx)")
SYNC_FIRST_STAGE = re.compile(r"sync_stage1")
SLICE = "ssc_slice"
SLICE_CHAINS = 4
TOP_CHAINS = 36
APB_CHAIN = 35


def fail(message):
    sys.exit("FAIL scan chains: " + message)


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.sinks = {}
        self.drivers = {}
        self.clock_drivers = None
        text = re.sub(r"//[^\n]*", "", open(path).read())
        modules = MODULE.findall(text)
        if len(modules) != 1:
            fail("%s holds %d modules, one expected" % (path, len(modules)))
        self.name = modules[0]
        _, _, body = text.partition(");")
        body, _, tail = body.rpartition("endmodule")
        if not body or tail.strip():
            fail("no module body in " + path)
        statements = [statement.strip() for statement in body.split(";")]
        for statement in statements:
            match = DECLARATION.match(statement)
            if match:
                self.declare(*match.groups())
        for number, statement in enumerate(statements):
            if not statement or DECLARATION.match(statement):
                continue
            match = ASSIGN.match(statement)
            if match:
                self.connect_assign(*match.groups())
                continue
            match = INSTANCE.match(statement)
            if not match:
                fail("statement %d of %s is not understood: %s" % (number + 1, path, " ".join(statement.split())[:120]))
            self.add_instance(*match.groups())
        if not self.cells:
            fail("no cell instances in " + path)

    def declare(self, kind, msb, lsb, names):
        for name in names.split(","):
            name = name.strip()
            if msb is not None:
                self.widths[name] = (int(msb), int(lsb))
            if kind in ("input", "output"):
                bits = self.expand(name)
                (self.inputs if kind == "input" else self.outputs).update(bits)

    def expand(self, expression):
        tokens = []
        position = 0
        expression = expression.rstrip()
        while position < len(expression):
            match = TOKEN.match(expression, position)
            if not match:
                fail("connection '%s' in %s is not understood" % (expression[:80], self.path))
            tokens.append(match.group(1))
            position = match.end()
        bits, rest = self.parse_items(tokens, expression)
        if rest:
            fail("connection '%s' in %s is not understood" % (expression[:80], self.path))
        return bits

    def parse_items(self, tokens, expression):
        if not tokens:
            return [], []
        token = tokens[0]
        if token == "{":
            bits = []
            rest = tokens[1:]
            while True:
                item, rest = self.parse_items(rest, expression)
                bits += item
                if rest and rest[0] == ",":
                    rest = rest[1:]
                    continue
                if rest and rest[0] == "}":
                    return bits, rest[1:]
                fail("connection '%s' in %s is not understood" % (expression[:80], self.path))
        if "'" in token:
            width = int(token.split("'")[0])
            return ["constant"] * width, tokens[1:]
        if not re.match(r"[\\A-Za-z_]", token):
            fail("connection '%s' in %s is not understood" % (expression[:80], self.path))
        name = token
        rest = tokens[1:]
        if rest[:1] == ["["]:
            if len(rest) >= 3 and rest[2] == "]":
                return ["%s[%s]" % (name, rest[1])], rest[3:]
            if len(rest) >= 5 and rest[2] == ":" and rest[4] == "]":
                msb, lsb = int(rest[1]), int(rest[3])
                return self.range_bits(name, msb, lsb), rest[5:]
            fail("connection '%s' in %s is not understood" % (expression[:80], self.path))
        if name in self.widths:
            return self.range_bits(name, *self.widths[name]), rest
        return [name], rest

    @staticmethod
    def range_bits(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]

    def connect_assign(self, left, right):
        targets = self.expand(left)
        sources = self.expand(right)
        if len(targets) != len(sources):
            fail("assignment '%s = %s' in %s has unequal widths" % (left, right, self.path))
        for target, source in zip(targets, sources):
            if source != "constant":
                self.sinks.setdefault(source, []).append(("assign", target))
                self.drivers.setdefault(target, []).append(("assign", source))

    def add_instance(self, cell, name, pin_text):
        name = name.lstrip("\\")
        if name in self.cells:
            fail("instance %s appears twice in %s" % (name, self.path))
        self.cells[name] = cell
        pins = {}
        position = 0
        while position < len(pin_text.strip()):
            match = PIN.match(pin_text, position)
            if not match:
                fail("pins of %s in %s are not understood near '%s'"
                     % (name, self.path, pin_text[position:position + 60].strip()))
            pin, expression, _ = match.groups()
            bits = self.expand(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            position = match.end()
        self.pins[name] = pins
        for pin, net in pins.items():
            if net != "constant":
                self.sinks.setdefault(net, []).append((name, pin))

    def output_net(self, name, pin):
        net = self.pins[name].get(pin)
        return None if net in (None, "constant") else net


# TRACE
def trace_forward(netlist, net, label):
    # Follow buffers and inverters from one net to the single scan element
    # that it feeds: a scan input, a slice's scan input or a scan output.
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith("scan_out["):
            found.append(("port", net, parity))
        for name, pin in netlist.sinks.get(net, []):
            if name == "assign":
                pending.append((pin, parity))
                continue
            cell = netlist.cells[name]
            if pin == "A" and (BUFFERS.match(cell) or INVERTERS.match(cell)):
                following = netlist.output_net(name, "Y")
                if following:
                    pending.append((following, parity ^ (1 if INVERTERS.match(cell) else 0)))
            elif pin == "SI" and cell.startswith("SDF"):
                found.append(("flop", name, parity))
            elif cell == SLICE and pin.startswith("scan_in["):
                found.append(("slice", (name, int(pin[8:-1])), parity))
    if not found:
        fail("%s: %s of %s reaches no scan element" % (label, net, netlist.path))
    if len(found) > 1:
        fail("%s: %s of %s reaches %d scan elements (%s)" % (
            label, net, netlist.path, len(found), ", ".join("%s %s" % (kind, item) for kind, item, _ in found[:4])))
    return found[0]


def trace_chain(netlist, start, label, slice_chains=None):
    # Each step is one flop or, at the top, one slice chain.
    elements = []
    parity = 0
    net = start
    visited = set()
    while True:
        kind, item, hops = trace_forward(netlist, net, label)
        parity ^= hops
        if kind == "port":
            return elements, item, parity
        if item in visited:
            fail("%s passes %s twice" % (label, item))
        visited.add(item)
        elements.append((kind, item))
        if kind == "flop":
            net = netlist.output_net(item, "QN")
            if net:
                parity ^= 1
            else:
                net = netlist.output_net(item, "Q")
            if not net:
                fail("%s: scan flop %s has no output connected" % (label, item))
        else:
            name, chain = item
            if slice_chains is None:
                fail("%s enters a slice in %s" % (label, netlist.path))
            parity ^= slice_chains[chain]["parity"]
            net = netlist.output_net(name, "scan_out[%d]" % chain)
            if not net:
                fail("%s: %s/scan_out[%d] is not connected" % (label, name, chain))


def trace_clock(netlist, name, label, pin="CLK"):
    # Walk back from a clock pin through buffers, inverters and clock gates
    # to an input port.
    net = netlist.pins[name].get(pin)
    for _ in range(64):
        if net is None or net == "constant":
            break
        if net in netlist.inputs:
            return net
        driver = driver_of(netlist, net)
        if driver is None:
            break
        net = driver
    fail("%s: the clock of %s does not trace to an input port of %s" % (label, name, netlist.path))


def driver_of(netlist, net):
    if netlist.clock_drivers is None:
        netlist.clock_drivers = {}
        for name, cell in netlist.cells.items():
            pins = netlist.pins[name]
            if BUFFERS.match(cell) or INVERTERS.match(cell):
                source, output = pins.get("A"), pins.get("Y")
            elif cell.startswith("ICG"):
                source, output = pins.get("CLK"), pins.get("GCLK")
            else:
                continue
            if output and output != "constant":
                netlist.clock_drivers[output] = source
    if net in netlist.drivers:
        return netlist.drivers[net][0][1]
    return netlist.clock_drivers.get(net)


# CHAIN LIST
def check_list(chains, netlist, expected, label):
    scan_flops = {name for name, cell in netlist.cells.items() if cell.startswith("SDF")}
    by_input = {}
    seen = set()
    for chain in chains:
        name = "%s scan_in[%d]" % (label, chain["in"])
        if chain["in"] != chain["out"]:
            fail("%s ends at scan_out[%d]" % (name, chain["out"]))
        if chain["in"] not in expected:
            fail("%s is not a chain of this level" % name)
        if chain["in"] in by_input:
            fail("%s is listed twice" % name)
        if len(chain["flops"]) != chain["length"]:
            fail("%s gives %d flops and lists %d" % (name, chain["length"], len(chain["flops"])))
        for flop in chain["flops"]:
            if flop not in scan_flops:
                fail("%s lists %s, which is not a scan flop of %s" % (name, flop, netlist.path))
            if flop in seen:
                fail("%s is on more than one chain" % flop)
            seen.add(flop)
        if SYNC_FIRST_STAGE.search(chain["flops"][-1]):
            fail("%s ends on a synchronizer's first stage, %s" % (name, chain["flops"][-1]))
        by_input[chain["in"]] = chain
    missing = sorted(set(expected) - set(by_input))
    if missing:
        fail("%s chain list has no chain %s" % (label, ", ".join(map(str, missing))))
    if seen != scan_flops:
        fail("%d of %d scan flops of %s are on no chain" % (len(scan_flops - seen), len(scan_flops), netlist.path))
    return by_input


def check_order(chain, flops, label):
    if flops == chain["flops"]:
        return
    for index in range(max(len(flops), len(chain["flops"]))):
        traced = flops[index] if index < len(flops) else "nothing"
        listed = chain["flops"][index] if index < len(chain["flops"]) else "nothing"
        if traced != listed:
            fail("%s: flop %d is %s in the netlist and %s in the chain list" % (label, index + 1, traced, listed))


def check_clocks(netlist, flops, clock, label):
    for flop in flops:
        source = trace_clock(netlist, flop, label)
        if source != clock:
            fail("%s is on %s and holds %s, which is clocked by %s" % (label, clock, flop, source))


# MODELS
def write_models(models_path, gates_path, netlists):
    modelled = set(MODULE.findall(open(models_path).read())) | OTHER_MODELS | {SLICE}
    cells = set()
    for netlist in netlists:
        cells |= set(netlist.cells.values())
    gates = sorted(cell for cell in cells if cell.startswith("ICG"))
    missing = sorted(cells - modelled - set(gates))
    if missing:
        fail("no model for " + ", ".join(missing))
    with open(gates_path, "w") as out:
        out.write("// Generated by tests/scan/top_chains.py from the clock gates of %s\n"
                  % " and ".join(netlist.path for netlist in netlists))
        for gate in gates:
            if gate == "ICGx1_ASAP7_75t_L":
                continue
            out.write("module %s (input ENA, input SE, input CLK, output GCLK);\n"
                      "  ICGx1_ASAP7_75t_L u_gate (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));\n"
                      "endmodule\n" % gate)


def main():
    if len(sys.argv) != 8:
        sys.exit("usage: top_chains.py TOP_CHAINS TOP_NETLIST SLICE_CHAINS SLICE_NETLIST MODELS CLOCK_GATES MAP")
    top_chains_path, top_path, slice_chains_path, slice_path, models_path, gates_path, map_path = sys.argv[1:]
    top = Netlist(top_path)
    piece = Netlist(slice_path)
    if top.name != "ssc_top" or piece.name != SLICE:
        fail("netlists define %s and %s, ssc_top and %s expected" % (top.name, piece.name, SLICE))
    write_models(models_path, gates_path, [top, piece])
    slices = sorted(name for name, cell in top.cells.items() if cell == SLICE)
    if len(slices) != 8:
        fail("%s holds %d slices, 8 expected" % (top_path, len(slices)))

    # SLICE CHAINS
    slice_list = check_list(read_chains(slice_chains_path), piece, range(SLICE_CHAINS), "slice")
    slice_chains = {}
    for index in range(SLICE_CHAINS):
        label = "slice chain %d" % index
        elements, end, parity = trace_chain(piece, "scan_in[%d]" % index, label)
        if end != "scan_out[%d]" % index:
            fail("%s ends at %s" % (label, end))
        flops = [item for _, item in elements]
        check_order(slice_list[index], flops, label)
        check_clocks(piece, flops, "clk", label)
        if slice_list[index]["clock"] != "clk":
            fail("%s is listed on %s" % (label, slice_list[index]["clock"]))
        slice_chains[index] = {"length": len(flops), "parity": parity}

    # TOP CHAINS
    top_list = check_list(read_chains(top_chains_path), top, range(32, TOP_CHAINS), "top")
    for index, chain in top_list.items():
        clock = "pclk" if index == APB_CHAIN else "clk"
        if chain["clock"] != clock:
            fail("top chain %d is listed on %s, the specification puts it on %s" % (index, chain["clock"], clock))
    for name in slices:
        if trace_clock(top, name, name, "clk") != "clk":
            fail("%s is not clocked by clk" % name)

    rows = []
    plusargs = []
    for index in range(TOP_CHAINS):
        label = "chain %d" % index
        elements, end, parity = trace_chain(top, "scan_in[%d]" % index, label, slice_chains)
        if end != "scan_out[%d]" % index:
            fail("%s ends at %s" % (label, end))
        if index in top_list:
            flops = [item for kind, item in elements if kind == "flop"]
            if len(flops) != len(elements):
                fail("%s passes a slice" % label)
            check_order(top_list[index], flops, label)
            check_clocks(top, flops, top_list[index]["clock"], label)
            length = top_list[index]["length"]
            where = "top, %s" % top_list[index]["clock"]
        else:
            if len(elements) != 1 or elements[0][0] != "slice":
                fail("%s holds %d elements, one slice chain expected" % (label, len(elements)))
            # The top's RTL gives slice k the chains 4k to 4k + 3 in order.
            name, chain = elements[0][1]
            expected = ("u_slice%d" % (index // SLICE_CHAINS), index % SLICE_CHAINS)
            if (name, chain) != expected:
                fail("%s runs through %s scan_in[%d], %s scan_in[%d] expected" % ((label, name, chain) + expected))
            length = slice_list[chain]["length"]
            if length != slice_chains[chain]["length"]:
                fail("%s: slice chain %d holds %d flops and lists %d" % (label, chain, slice_chains[chain]["length"], length))
            where = "%s scan_in[%d], clk" % (name, chain)
        plusargs.append("+length%d=%d +invert%d=%d" % (index, length, index, parity))
        rows.append("%-9s %-26s %5d  %s" % (label, where, length, "inverted" if parity else "not inverted"))

    with open(map_path, "w") as out:
        out.write("# Generated by tests/scan/top_chains.py from %s and %s\n" % (top_path, slice_path))
        out.write("\n".join(rows) + "\n")
    flops = sum(len(chain["flops"]) for chain in top_list.values())
    flops += len(slices) * sum(len(chain["flops"]) for chain in slice_list.values())
    cells = len(top.cells) - len(slices) + len(slices) * len(piece.cells)
    print("%d chains traced, %d scan flops, %d cells" % (TOP_CHAINS, flops, cells), file=sys.stderr)
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
