#!/usr/bin/env python3
import re
import sys

GROUPS = ["sequential", "combinational", "clock", "macro", "pad", "total"]
CLOCK_PINS = ("rclk", "wclk")
EARLIER_ESTIMATE_MW = 38.7
LIMIT_PCT = 10.0


def fail(message):
    print("FAIL shift power: " + message)
    sys.exit(1)


# LIBERTY
def blocks(text, keyword):
    # Every group KEYWORD(NAME) { ... } at any depth, with its body
    for match in re.finditer(r"\b%s\s*\(\s*([^)]*?)\s*\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        yield match.group(1), text[match.end():position - 1]


def read_macro_lib(path):
    try:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    except OSError:
        fail("no macro Liberty %s" % path)
    ports = {}
    for kind in ("pin", "bus"):
        for name, body in blocks(text, kind):
            entries = []
            for _, power in blocks(body, "internal_power"):
                when = re.search(r'when\s*:\s*"([^"]*)"', power)
                tables = []
                for edge in ("rise_power", "fall_power"):
                    for _, table in blocks(power, edge):
                        values = re.search(r'values\s*\(\s*"([^"]*)"', table)
                        tables.append([float(value) for value in values.group(1).split(",")])
                entries.append((when.group(1) if when else None, tables))
            if entries:
                ports[name] = (kind, entries)
    leakage = re.search(r"\bcell_leakage_power\s*:\s*([\d.]+)", text)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    conditions = re.findall(r"operating_conditions\s*\(\s*([^)]*)\)", text)
    if not ports or not leakage:
        fail("%s has no internal or leakage power" % path)
    return ports, float(leakage.group(1)), voltage.group(1) if voltage else "?", conditions


def energy(name, entries):
    # Energy a transition in pJ, the mean of rise and fall as the timer
    # takes it. Tables that depend on slew, and conditions other than one
    # condition and its complement at the same energy, are not handled.
    means = set()
    for _, tables in entries:
        if len(tables) != 2 or any(len(set(table)) != 1 for table in tables):
            fail("the internal power of %s depends on slew" % name)
        means.add((tables[0][0] + tables[1][0]) / 2)
    conditions = [re.sub(r"[\s()]", "", when) for when, _ in entries if when]
    plain = len(entries) == 1 and not conditions
    pair = len(conditions) == 2 == len(entries) and ("!" + conditions[0] == conditions[1] or
                                                     "!" + conditions[1] == conditions[0])
    if len(means) != 1 or not (plain or pair):
        fail("the internal power conditions of %s are not handled" % name)
    return means.pop()


# SUMMARIES
def read_summary(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail("no summary %s" % path)
    values = {}
    densities = {}
    for line in lines:
        words = line.split()
        if words and words[0] == "density":
            densities[words[1]] = float(words[2])
        elif words:
            values[words[0]] = words[1:]
    if values.get("verdict") != ["PASS"]:
        fail("%s ends without its verdict" % path)
    for key in GROUPS + ["macro_clock_pins", "macros", "macro_clock_pin_count", "slice"]:
        if key not in values:
            fail("%s has no %s line" % (path, key))
    return values, densities


def macro_inputs(name, values, densities, ports):
    # Power in mW of the macro inputs from their transitions and the
    # Liberty, by clock pins, other pins and bus pins. The timer's own
    # share of the clock pins and of the other pins must agree with it.
    missing = sorted(set(ports) - set(densities))
    if missing:
        fail("%s: no activity for the macro inputs %s" % (name, ", ".join(missing)))
    split = {"clock": 0.0, "pin": 0.0, "bus": 0.0}
    for port, (kind, entries) in ports.items():
        share = 1e3 * densities[port] * energy(port, entries) * 1e-12
        split["clock" if port in CLOCK_PINS else kind] += share
    timer_clock = 1e3 * float(values["macro_clock_pins"][0])
    timer_pins = 1e3 * float(values["macro"][0]) - timer_clock
    for label, mine, timer in (("clock pins", split["clock"], timer_clock), ("other pins", split["pin"], timer_pins)):
        if abs(mine - timer) > max(0.001, 0.01 * abs(timer)):
            fail("%s: the timer gives the macro %s %.4f mW, their transitions and the Liberty %.4f mW" % (
                name, label, timer, mine))
    return split


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: summary.py MACRO_LIB PERIOD_NS BEFORE_SUMMARY AFTER_SUMMARY EDGES")
    lib, period_ns, before_path, after_path, edges_text = sys.argv[1:]
    period = float(period_ns) * 1e-9
    ports, leakage_uw, voltage, conditions = read_macro_lib(lib)
    before, before_densities = read_summary(before_path)
    after, after_densities = read_summary(after_path)

    print("Staging macro Liberty %s, typical view only (%s, %s V), internal power a transition:" % (
        lib, ", ".join(conditions) or "no operating conditions", voltage))
    for port, (kind, entries) in ports.items():
        whens = [when for when, _ in entries if when]
        print("  %-4s %-10s %.3f pJ, %s" % (kind, port, energy(port, entries),
                                            "when " + " or ".join(whens) if whens else "no when condition"))
    print("  leakage %g uW a macro, no condition" % leakage_uw)

    # TABLE
    # Dynamic power by group, and the leakage of all groups in one row, so
    # that the rows add up to the timer's total. The bus pins of the macro
    # are added below it.
    def mw(values, group, column):
        return 1e3 * float(values[group][column])

    def dynamic(values, group):
        return mw(values, group, 0) + mw(values, group, 1)

    def rows(name, values, densities):
        split = macro_inputs(name, values, densities, ports)
        total = mw(values, "total", 3)
        return [
            ("clock", dynamic(values, "clock")),
            ("sequential", dynamic(values, "sequential")),
            ("combinational", dynamic(values, "combinational")),
            ("macro", dynamic(values, "macro")),
            ("  clock pins, internal", split["clock"]),
            ("  other pins, internal", split["pin"]),
            ("  outputs, switching", mw(values, "macro", 1)),
            ("leakage", sum(mw(values, group, 2) for group in GROUPS[:-1])),
            ("  of the macros", mw(values, "macro", 2)),
            ("total", total),
            ("macro bus pins, internal", split["bus"]),
            ("total with the bus pins", total + split["bus"]),
        ]

    before_rows = rows("before", before, before_densities)
    after_rows = rows("after", after, after_densities)
    if dynamic(before, "pad") or dynamic(after, "pad"):
        fail("the pad group is not empty, and the table leaves it out")
    print("\nShift power at TT and %s ns in mW, an estimate because the macro has a typical view only" % period_ns)
    print("%-26s %10s %10s %10s" % ("group", "before", "after", "saving"))
    for (name, old), (_, new) in zip(before_rows, after_rows):
        print("%-26s %10.3f %10.3f %10.3f" % (name, old, new, old - new))
    print("The timer leaves out the internal power that the Liberty gives the macro's buses, so the\n"
          "bus pins are priced here from their transitions and stand below the timer's total.")

    # MACRO CLOCK PINS
    # The earlier estimate took every macro clock pin toggling at every
    # cycle at the Liberty's energy.
    edges = dict(word.split("=") for word in edges_text.split())
    pin_count = int(after["macro_clock_pin_count"][0])
    clock_energy = sum(energy(port, ports[port][1]) for port in CLOCK_PINS) / len(CLOCK_PINS)
    estimate_mw = 1e3 * pin_count * 2 * clock_energy * 1e-12 / period
    saving = before_rows[9][1] - after_rows[9][1]
    after_clock_pins = after_rows[4][1]
    print("\nmacro clock pins: %d, rising edges in the window before %s, after %s" % (
        pin_count, edges["before"], edges["after"]))
    print("every macro clock pin at every cycle: %.3f mW (earlier estimate %.1f mW)" % (estimate_mw, EARLIER_ESTIMATE_MW))
    difference = 100.0 * (saving - EARLIER_ESTIMATE_MW) / EARLIER_ESTIMATE_MW
    print("measured saving %.3f mW, %+.1f%% against the earlier estimate%s" % (
        saving, difference, "" if abs(difference) <= LIMIT_PCT else ", more than %g%% off" % LIMIT_PCT))

    if int(edges["after"]) != 0 or after_clock_pins != 0.0 or float(after["macro_clock_pins"][0]) != 0.0:
        fail("after the change the macro clock pins still toggle (%s edges, %.6f mW)" % (edges["after"], after_clock_pins))
    print("FIGURE shift_power_before_mW %.3f" % before_rows[9][1])
    print("FIGURE shift_power_after_mW %.3f" % after_rows[9][1])
    print("FIGURE shift_power_saving_mW %.3f" % saving)

    # ONE SLICE
    # u_slice0's own cells, macros included, in the timer's figures
    slice_before = 1e3 * float(before["slice"][5])
    slice_after = 1e3 * float(after["slice"][5])
    print("\none slice (%s, %s cells after): before %.3f mW, after %.3f mW, saving %.3f mW" % (
        after["slice"][0], after["slice"][1], slice_before, slice_after, slice_before - slice_after))
    print("FIGURE shift_power_slice_before_mW %.3f" % slice_before)
    print("FIGURE shift_power_slice_after_mW %.3f" % slice_after)


if __name__ == "__main__":
    main()
