#!/usr/bin/env python3
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DESIGN = os.environ.get("DESIGN", "build/shift_eco/designs/ssc_top.json")
OUT = os.environ.get("OUT", "build/idle/mutants")
JOBS = min(int(os.environ.get("JOBS", "2")), 4)
WRAPPER = "ssc_sram_64x64.sv"
RELEASE_WRAPPER = "rtl/ssc_sram_64x64.sv"

READ_GATE = "  ssc_cg u_read_cg (\n    .clk       (clk),\n"
WRITE_GATE = "  ssc_cg u_write_cg (\n    .clk       (clk),\n"
LATE_SCAN = ("  assign read_gated", "  logic scan_late;\n\n  always_ff @(posedge clk)\n    scan_late <= scan_en;\n\n"
             "  assign read_gated")

# MUTANTS
# Each edit replaces text that occurs exactly once in the patched wrapper.
MUTANTS = [
    ("read gate enable ungated",
     [(READ_GATE + "    .enable    (read_gated),", READ_GATE + "    .enable    (read_enable),")]),
    ("write gate enable ungated",
     [(WRITE_GATE + "    .enable    (write_gated),", WRITE_GATE + "    .enable    (write_enable),")]),
    ("ren_in ungated", [(".ren_in    (read_gated)", ".ren_in    (read_enable)")]),
    ("wen_in ungated", [(".wen_in    (write_gated)", ".wen_in    (write_enable)")]),
    ("read: ~scan_en replaced by scan_en", [("read_enable & ~scan_en", "read_enable & scan_en")]),
    ("write: ~scan_en replaced by scan_en", [("write_enable & ~scan_en", "write_enable & scan_en")]),
    ("read: ~scan_en replaced by 1", [("read_enable & ~scan_en", "read_enable & 1'b1")]),
    ("write: ~scan_en replaced by 1", [("write_enable & ~scan_en", "write_enable & 1'b1")]),
    ("read: ~scan_en replaced by 0", [("read_enable & ~scan_en", "read_enable & 1'b0")]),
    ("write: ~scan_en replaced by 0", [("write_enable & ~scan_en", "write_enable & 1'b0")]),
    ("read gate SE left on scan_en",
     [(READ_GATE + "    .enable    (read_gated),\n    .scan_en   (1'b0),",
       READ_GATE + "    .enable    (read_gated),\n    .scan_en   (scan_en),")]),
    ("write gate SE left on scan_en",
     [(WRITE_GATE + "    .enable    (write_gated),\n    .scan_en   (1'b0),",
       WRITE_GATE + "    .enable    (write_gated),\n    .scan_en   (scan_en),")]),
    ("gate enables swapped",
     [(READ_GATE + "    .enable    (read_gated),", READ_GATE + "    .enable    (write_gated),"),
      (WRITE_GATE + "    .enable    (write_gated),", WRITE_GATE + "    .enable    (read_gated),")]),
    ("macro enables swapped",
     [(".ren_in    (read_gated)", ".ren_in    (write_gated)"),
      (".wen_in    (write_gated)", ".wen_in    (read_gated)")]),
    ("read: AND replaced by OR", [("read_enable & ~scan_en", "read_enable | ~scan_en")]),
    ("write: AND replaced by OR", [("write_enable & ~scan_en", "write_enable | ~scan_en")]),
    ("scan_en taken one cycle late",
     [LATE_SCAN, ("read_enable & ~scan_en", "read_enable & ~scan_late"),
      ("write_enable & ~scan_en", "write_enable & ~scan_late")]),
    ("gates held one cycle past the fall",
     [LATE_SCAN, ("read_enable & ~scan_en", "read_enable & ~(scan_en | scan_late)"),
      ("write_enable & ~scan_en", "write_enable & ~(scan_en | scan_late)")]),
    ("release 1.1 wrapper", None),
]


def mutate(text, edits):
    for old, new in edits:
        if text.count(old) != 1:
            raise ValueError("%r occurs %d times in the wrapper" % (old, text.count(old)))
        text = text.replace(old, new)
    return text


def run(name, folder):
    out = os.path.join(OUT, folder)
    environment = dict(os.environ, DESIGN=DESIGN, OUT=out, SIM_THREADS="1")
    if folder != "baseline":
        environment["RTL_DIR"] = os.path.join(out, "rtl")
    result = subprocess.run(["bash", "tests/idle/run.sh"], cwd=ROOT, env=environment, capture_output=True,
                            text=True)
    failures = re.findall(r"^(read|write): (\d+) edges with a wrong macro clock, (\d+) with a wrong macro enable$",
                          result.stdout, re.M)
    summary = ", ".join("%s %s clock %s enable" % found for found in failures)
    return name, result.returncode, summary, os.path.join(out, "idle.log")


def main():
    os.chdir(ROOT)
    try:
        design = json.load(open(DESIGN))
    except (OSError, ValueError) as error:
        print("FAIL idle mutants: %s can't be read (%s)" % (DESIGN, error))
        return 1
    source = next((name for name in design["files"] if os.path.basename(name) == WRAPPER), None)
    if source is None:
        print("FAIL idle mutants: %s names no %s" % (DESIGN, WRAPPER))
        return 1
    rtl_dir = os.path.dirname(source)
    wrapper = open(source).read()

    # SCRATCH COPIES
    jobs = []
    for number, (name, edits) in enumerate(MUTANTS, 1):
        folder = "m%02d" % number
        copy = os.path.join(OUT, folder, "rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(rtl_dir, copy, ignore=shutil.ignore_patterns("*.sig", "patched"))
        try:
            text = open(RELEASE_WRAPPER).read() if edits is None else mutate(wrapper, edits)
        except ValueError as error:
            print("FAIL idle mutants: %s: %s" % (name, error))
            return 1
        if text == wrapper:
            print("FAIL idle mutants: %s leaves the wrapper as it is" % name)
            return 1
        with open(os.path.join(copy, WRAPPER), "w") as sink:
            sink.write(text)
        jobs.append((name, folder))

    # BASELINE
    name, code, summary, log = run("patched wrapper", "baseline")
    if code != 0:
        print("FAIL idle mutants: the bench does not pass on the patched RTL (exit %d, log %s)" % (code, log))
        return 1
    print("passed   %-36s %s" % (name, summary))

    # RUNS
    killed = survived = broken = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        for name, code, summary, log in pool.map(lambda job: run(*job), jobs):
            if code == 1:
                killed += 1
                verdict = "killed"
            elif code == 0:
                survived += 1
                verdict = "SURVIVED"
            else:
                broken += 1
                verdict = "ERROR"
                summary = "no verdict, log " + log
            print("%-8s %-36s %s" % (verdict, name, summary))

    print("%d killed, %d survived, %d without a verdict, of %d" % (killed, survived, broken, len(jobs)))
    if survived or broken:
        print("FAIL idle mutants")
        return 1
    print("PASS idle mutants: every mutant is killed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
