#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from chains import read_chains  # noqa: E402
from top_chains import Netlist, check_list, check_order, fail, trace_forward, write_models  # noqa: E402

SLICE = "ssc_slice"
CHAINS = 4
STATE_WIDTH = 8192
DATA_MACROS = ["g_data[%d].u_sram" % word for word in range(8)]
MASK_MACRO = "u_mask_sram"


# LOADS
# Every flop that a load does not name holds 0. The slice leaves reset
# when reset_n_q holds 1.
def bus(name, width, value):
    return {"%s[%d]" % (name, bit): (value >> bit) & 1 for bit in range(width)}


def byte_mask(enables):
    return sum(0xff << (8 * byte) for byte in range(8) if (enables >> byte) & 1)


def write_event(macro, address, data, mask):
    return "wclk %s wen 1 waddr %02x wdata %016x wmask %016x" % (macro, address, data, mask)


def read_event(macro, address):
    return "rclk %s ren 1 raddr %02x" % (macro, address)


def loads():
    result = []

    result.append(("idle", {"reset_n_q": 1}, []))

    # Data macros 3 and 6 write one line.
    line, data, enables = 0x2d, 0xc3a50f965a3ce187, 0x5a
    flops = {"reset_n_q": 1, "u_merge.data_write_enable[3]": 1, "u_merge.data_write_enable[6]": 1}
    flops.update(bus("u_merge.stage6_line", 6, line))
    flops.update(bus("u_merge.stage6_data", 64, data))
    flops.update(bus("u_merge.stage6_be", 8, enables))
    events = [write_event(DATA_MACROS[word], line, data, byte_mask(enables)) for word in (3, 6)]
    result.append(("data write", flops, events))

    # A taken slot with nothing held reads all nine macros.
    line = 0x16
    flops = {"reset_n_q": 1, "u_drain.slot_valid": 1}
    flops.update(bus("u_drain.slot_line", 6, line))
    events = [read_event(macro, line) for macro in DATA_MACROS + [MASK_MACRO]]
    result.append(("drain read", flops, events))

    # An open line marked for recheck reads the mask macro alone, while an
    # allocating element writes the whole mask word of another line.
    recheck_line, line, bytes_written = 37, 0x09, 0x84210000f00f1248
    flops = {"reset_n_q": 1, "u_cam.g_line[%d].open" % recheck_line: 1, "u_cam.g_line[%d].recheck" % recheck_line: 1,
             "u_merge.stage6_valid": 1, "u_merge.stage6_alloc": 1}
    flops.update(bus("u_merge.stage6_line", 6, line))
    flops.update(bus("u_merge.stage6_bytes", 64, bytes_written))
    events = [read_event(MASK_MACRO, recheck_line), write_event(MASK_MACRO, line, bytes_written, (1 << 64) - 1)]
    result.append(("recheck read, mask write", flops, events))

    # In reset both reads are held off, but a write enable that is already
    # registered still writes.
    line, data = 0x30, 0x0123456789abcdef
    flops = {"reset_n_q": 0, "u_drain.slot_valid": 1, "u_cam.g_line[37].open": 1, "u_cam.g_line[37].recheck": 1,
             "u_merge.data_write_enable[5]": 1}
    flops.update(bus("u_drain.slot_line", 6, 0x16))
    flops.update(bus("u_merge.stage6_line", 6, line))
    flops.update(bus("u_merge.stage6_data", 64, data))
    flops.update(bus("u_merge.stage6_be", 8, 0xff))
    events = [write_event(DATA_MACROS[5], line, data, (1 << 64) - 1)]
    result.append(("reset", flops, events))

    return result


# CHAINS
# A flop stores the value at its SI pin, and the next flop's SI sees its
# QN through buffers and inverters. The parity of each flop is that of the
# path from scan_in to its SI pin.
def trace_flops(netlist, index):
    label = "slice chain %d" % index
    flops = []
    visited = set()
    parity = 0
    net = "scan_in[%d]" % index
    while True:
        kind, item, hops = trace_forward(netlist, net, label)
        parity ^= hops
        if kind == "port":
            if item != "scan_out[%d]" % index:
                fail("%s ends at %s" % (label, item))
            return flops, parity
        if kind != "flop":
            fail("%s enters %s" % (label, item))
        if item in visited:
            fail("%s passes %s twice" % (label, item))
        visited.add(item)
        flops.append((item, parity))
        net = netlist.output_net(item, "QN")
        if net:
            parity ^= 1
        else:
            net = netlist.output_net(item, "Q")
        if not net:
            fail("%s: scan flop %s has no output connected" % (label, item))


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: load.py CHAINS NETLIST MODELS CLOCK_GATES OUT")
    chains_path, netlist_path, models_path, gates_path, out = sys.argv[1:]
    netlist = Netlist(netlist_path)
    if netlist.name != SLICE:
        fail("%s defines %s, %s expected" % (netlist_path, netlist.name, SLICE))
    write_models(models_path, gates_path, [netlist])
    listed = check_list(read_chains(chains_path), netlist, range(CHAINS), "slice")

    chains = []
    for index in range(CHAINS):
        flops, parity = trace_flops(netlist, index)
        check_order(listed[index], [flop for flop, _ in flops], "slice chain %d" % index)
        chains.append(flops)
        print("chain %d: %d flops, %d loaded with the complement of scan_in, %s" % (
            index, len(flops), sum(stored for _, stored in flops), "inverted" if parity else "not inverted"),
            file=sys.stderr)
    longest = max(len(flops) for flops in chains)
    order = [flop for flops in chains for flop, _ in flops]
    if len(order) > STATE_WIDTH:
        fail("%d scan flops, the bench holds %d" % (len(order), STATE_WIDTH))

    # Register names without the synthesis suffix, as the RTL spells them
    by_register = {}
    for flop in order:
        by_register.setdefault(flop.split("$")[0], []).append(flop)
    duplicated = sorted(name for name, flops in by_register.items() if len(flops) > 1)
    if duplicated:
        fail("%d registers stand for more than one flop, first %s" % (len(duplicated), duplicated[0]))

    # PATTERNS
    cases = loads()
    patterns = []
    state = []
    expected = []
    for number, (label, values, events) in enumerate(cases):
        unknown = sorted(name for name in values if name not in by_register)
        if unknown:
            fail("load %d (%s) sets %s, which is no scan flop of %s" % (number, label, unknown[0], netlist_path))
        value_of = {by_register[name][0]: value for name, value in values.items()}
        shifts = [[0] * CHAINS for _ in range(longest)]
        for index, flops in enumerate(chains):
            for position, (flop, parity) in enumerate(flops):
                shifts[longest - 1 - position][index] = value_of.get(flop, 0) ^ parity
        patterns += ["".join(str(bits[index]) for index in reversed(range(CHAINS))) for bits in shifts]
        state += [str(1 - value_of.get(flop, 0)) for flop in order]
        expected += ["%d %s" % (number, event) for event in events]
        print("load %d (%s): %d flops at 1, %d macro edges expected" % (
            number, label, sum(values.values()), len(events)), file=sys.stderr)

    with open(os.path.join(out, "patterns.mem"), "w") as file:
        file.write("\n".join(patterns) + "\n")
    with open(os.path.join(out, "state.mem"), "w") as file:
        file.write("\n".join(state) + "\n")
    with open(os.path.join(out, "expected.txt"), "w") as file:
        file.write("\n".join(expected) + "\n")
    with open(os.path.join(out, "loads.txt"), "w") as file:
        file.write("\n".join(label for label, _, _ in cases) + "\n")
    with open(os.path.join(out, "flops.txt"), "w") as file:
        file.write("\n".join(order) + "\n")

    # STATE PROBE
    # The bench reads every flop's QN after each load through this module.
    with open(os.path.join(out, "state.sv"), "w") as file:
        file.write("// Generated by tests/capture/load.py from %s\n" % netlist_path)
        file.write("module ssc_capture_state (output logic [%d:0] qn);\n" % (STATE_WIDTH - 1))
        for index, flop in enumerate(order):
            file.write("  assign qn[%d] = ssc_capture_tb.dut.\\%s .QN;\n" % (index, flop))
        if len(order) < STATE_WIDTH:
            file.write("  assign qn[%d:%d] = '0;\n" % (STATE_WIDTH - 1, len(order)))
        file.write("endmodule\n")

    print("+loads=%d +flops=%d +longest=%d" % (len(cases), len(order), longest))


if __name__ == "__main__":
    main()
