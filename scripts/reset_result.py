#!/usr/bin/env python3
# ============================================================================
# reset_result.py  Reset result document from the reset-phase runs
# ============================================================================
import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# One simulation log
# ----------------------------------------------------------------------------
def read_log(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    core = []
    apb = []
    closing = None
    release = None
    for number, line in enumerate(lines, 1):
        if line.startswith("record|rst_n|"):
            fields = line.split("|")[2:]
            if len(fields) != 11:
                raise ReadError(f"{path} line {number}: unparsed record '{line}'")
            name, *numbers, result, starts = fields
            try:
                low, first, high, hold, held, rise2, rise4, checked = (int(value) for value in numbers)
            except ValueError:
                raise ReadError(f"{path} line {number}: unparsed record '{line}'")
            core.append(dict(name=name, low=low, first=first, high=high, hold=hold, held=held,
                             rise2=rise2, rise4=rise4, checked=checked, result=result, starts=starts))
        elif line.startswith("record|presetn|"):
            fields = line.split("|")[2:]
            if len(fields) != 4:
                raise ReadError(f"{path} line {number}: unparsed record '{line}'")
            apb.append(dict(name=fields[0], first=int(fields[1]), last=int(fields[2]), result=fields[3]))
        elif re.match(r"reset_phase: (PASS|FAIL), ", line):
            closing = line
        elif line.startswith("reset_phase: first rise expected "):
            match = re.match(r"reset_phase: first rise expected (\d+) edges after", line)
            if not match:
                raise ReadError(f"{path} line {number}: unparsed line '{line}'")
            release = int(match.group(1))
    if closing is None:
        raise ReadError(f"{path}: no closing PASS or FAIL line, so the run did not finish")
    if not core:
        raise ReadError(f"{path}: no rst_n records")
    if release is None:
        raise ReadError(f"{path}: no expected release edge")
    return dict(path=path, core=core, apb=apb, closing=closing, release=release,
                passed=closing.startswith("reset_phase: PASS"))


# ----------------------------------------------------------------------------
# Kinds of reset
# ----------------------------------------------------------------------------
# The requirement lists each kind that must release both clocks at one edge.
KINDS = [
    ("power-on, unknown start", lambda row: row["name"] == "power-on"),
    ("rst_n alone", lambda row: row["name"].startswith("rst_n")),
    ("both together", lambda row: row["name"].startswith("both")),
    ("minimum length", lambda row: row["low"] == 3),
    ("mid-traffic", lambda row: "traffic" in row["name"] or "APB cycle" in row["name"]),
]


def passed(row):
    return row["result"] in ("pass", "cut short by the next reset")


def released(row):
    return row["result"] == "pass"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def simple_table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def shown(value):
    return "-" if value < 0 else str(value)


def core_rows(log):
    rows = []
    for row in log["core"]:
        relative = row["rise2"] - row["high"] if row["rise2"] > 0 else -1
        rows.append([row["name"], row["low"], row["first"], row["high"], shown(row["hold"]),
                     shown(row["rise2"]), shown(row["rise4"]), shown(relative), row["checked"], row["result"]])
    return rows


CORE_HEADERS = ["Reset", "Low", "Low at", "High at", "HOLD", "clk_div2", "clk_div4", "High to rise",
                "Checked", "Result"]


def same_edges(one, other):
    keys = ("name", "low", "first", "high", "hold", "held", "rise2", "rise4", "checked", "result")
    return [[row[key] for key in keys] for row in one["core"]] == [[row[key] for key in keys] for row in other["core"]]


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def uncommitted(root):
    try:
        output = subprocess.run(["git", "-C", root, "status", "--porcelain", "--", "rtl", "design.json"],
                                capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        raise ReadError("git status of rtl/ failed, so the design revision is unknown")
    return sorted(line[3:] for line in output.splitlines() if line.strip())


def simulator():
    try:
        output = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    except OSError:
        raise ReadError("iverilog is not installed")
    return output.split("\n")[0].strip()


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def write(arguments):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    runs = os.path.join(arguments.build, "reset_phase")
    stem = os.path.splitext(os.path.basename(arguments.netlist))[0]
    if not os.path.isfile(arguments.netlist):
        raise ReadError(f"{arguments.netlist}: netlist not found")
    rtl = read_log(os.path.join(runs, "rtl", "sim.log"))
    seeds = sorted(glob.glob(os.path.join(runs, "rtl_random_*", "sim.log")))
    if not seeds:
        raise ReadError(f"{runs}: no RTL run from a random start")
    rtl_random = [read_log(path) for path in seeds]
    netlist = read_log(os.path.join(runs, stem, "sim.log"))
    netlist_random = read_log(os.path.join(runs, stem + "_random", "sim.log"))
    full = [("RTL", rtl), ("netlist", netlist), ("netlist, random start", netlist_random)]
    for label, log in full[1:]:
        if [row["name"] for row in log["core"]] != [row["name"] for row in rtl["core"]]:
            raise ReadError(f"{log['path']}: not the same resets as {rtl['path']}")
    changed = uncommitted(root)
    commit = arguments.commit + (f", with uncommitted changes to {', '.join(changed)}" if changed else "")

    out = []
    title = "Chaffinch-RXDSP Reset Result"
    out += [f".. Generated by scripts/reset_result.py from the reset-phase simulations in {runs}.", ""]
    out += ["=" * len(title), title, "=" * len(title), ""]

    # Design and check
    release = rtl["release"]
    out += ["1 Design", "========", ""]
    out += [
        "Both divided clocks come from one two-flop divider on clk_rx. At every release of",
        "rst_n the divider is stepped into state D, and HOLD then holds it there for one edge,",
        "so clk_div2 and clk_div4 rise for the first time at the same edge, edge 0 of the",
        "release table in section 3.1 of the Chaffinch-RXDSP Specification. Edge 0 comes",
        f"{release} edges after rst_n is sampled high when the APB slave is already blocked and",
        "the crossing idle, and otherwise two edges after HOLD, which waits for the first C",
        "to D edge after the slave reports.",
        "",
        "The reset-phase simulation (scripts/reset_phase.sh) records both divided clocks",
        "after every clk_rx edge, together with the three APB inputs of DRAIN. For every",
        "rst_n pulse it derives the HOLD edge from those inputs, finds the first rise of",
        "each clock after the held state, and requires both at HOLD plus 2. It also checks",
        "the 4-edge pattern on every edge from the step into D up to the next release,",
        "with D repeated only at the held edge. A presetn pulse alone must fall inside such",
        "a run, so that it is shown not to disturb the divider. Edge numbers below count",
        "clk_rx rising edges from time zero.",
        "",
    ]

    # Sources
    out += ["2 Sources", "=========", ""]
    out += ["The runs below were read for this document.", ""]
    sources = [
        ["RTL", f"commit {commit}"],
        ["Netlist", os.path.relpath(os.path.abspath(arguments.netlist), root)],
        ["Netlist run", arguments.run],
        ["Netlist SHA-256", file_digest(arguments.netlist) + " (first 16 digits)"],
        ["Simulator", simulator()],
        ["RTL runs", f"{os.path.relpath(rtl['path'], root)} and {len(rtl_random)} random starts"],
        ["Netlist runs", f"{os.path.relpath(netlist['path'], root)} and "
                         f"{os.path.relpath(netlist_random['path'], root)}"],
    ]
    out += simple_table(["Item", "Value"], sources) + [""]

    # Summary
    out += ["3 Result", "========", ""]
    verdicts = [(label, log["passed"]) for label, log in full] + \
               [(f"RTL, random start {index + 1}", log["passed"]) for index, log in enumerate(rtl_random)]
    failing = [label for label, ok in verdicts if not ok]
    if failing:
        out += [f"The check failed on {', '.join(failing)}. The rows marked FAIL below give the edges.", ""]
    else:
        out += [f"Every rst_n pulse that ran to its end released clk_div2 and clk_div4 at the same edge, "
                f"on the RTL and on the netlist, and every presetn pulse alone left the divider running "
                f"undisturbed.", ""]
    out += ["The table below counts the rst_n pulses of each kind whose two clocks rose first at one "
            "edge, at the expected edge and on the 4-edge pattern, against the pulses of that kind.", ""]
    summary = []
    for kind, select in KINDS:
        cells = [kind]
        for label, log in full:
            rows = [row for row in log["core"] if select(row) and row["result"] != "cut short by the next reset"]
            cells.append(f"{sum(released(row) for row in rows)} of {len(rows)}")
        summary.append(cells)
    presetn_cells = ["presetn alone"]
    for label, log in full:
        alone = [row for row in log["apb"] if row["result"] != "with rst_n"]
        presetn_cells.append(f"{sum(row['result'] == 'pass' for row in alone)} of {len(alone)}")
    summary.append(presetn_cells)
    random_cells = ["random start"]
    random_cells.append(f"{sum(released(log['core'][0]) for log in rtl_random)} of {len(rtl_random)}")
    random_cells.append("")
    random_cells.append(f"{sum(released(row) for row in netlist_random['core'])} of "
                        f"{sum(row['result'] != 'cut short by the next reset' for row in netlist_random['core'])}")
    summary.append(random_cells)
    out += simple_table(["Kind", "RTL", "Netlist", "Netlist, random start"], summary) + [""]
    out += [
        "A random start on the RTL forces every register of the clock and reset unit to a",
        "random value at time zero, and the power-on row of each such run is counted. On",
        "the netlist every flop starts at a random value, and the whole sequence is run.",
        "",
    ]

    # Release edges
    out += ["4 Release edges", "===============", ""]
    out += [
        "In the tables below, Low is the pulse length in clk_rx cycles (for power-on the",
        "cycles from time zero), Low at and High at are the first edges that sample rst_n",
        "low and high, HOLD is the expected HOLD edge, clk_div2 and clk_div4 are the first",
        "rise of each clock after it, and Checked counts the edges held to the pattern. A",
        "pulse that the next one cuts short on purpose has no release of its own.",
        "",
    ]
    sections = [("4.1", "RTL", "RTL", rtl), ("4.2", "Netlist", "netlist", netlist),
                 ("4.3", "Netlist, random start", "netlist run from a random start", netlist_random)]
    for number, heading_text, label, log in sections:
        heading = f"{number} {heading_text}"
        out += [heading, "-" * len(heading), ""]
        if log is netlist_random and same_edges(log, netlist):
            out += [f"The {label} ({log['closing'].split(', ', 1)[1]}) gave the same edges as the netlist "
                    f"run of section 4.2 on every row, from the start state shown in section 4.4.", ""]
            continue
        out += [f"The {label} run gave the edges below ({log['closing'].split(', ', 1)[1]}).", ""]
        out += simple_table(CORE_HEADERS, core_rows(log)) + [""]

    heading = "4.4 Start states"
    out += [heading, "-" * len(heading), ""]
    out += ["The power-on rows of every run are given below. Start gives clk_div4 and clk_div2 at the "
            "first four edges, before the reset has acted, with x for an unknown value.", ""]
    starts = [("RTL, unknown", rtl)] + [(f"RTL, random {index + 1}", log) for index, log in enumerate(rtl_random)]
    starts += [("netlist, unknown", netlist), ("netlist, random", netlist_random)]
    start_rows = []
    for label, log in starts:
        row = log["core"][0]
        start_rows.append([label, row["starts"], row["high"], shown(row["hold"]), shown(row["rise2"]),
                           shown(row["rise4"]), shown(row["rise2"] - row["high"]), row["result"]])
    out += simple_table(["Run", "Start", "High at", "HOLD", "clk_div2", "clk_div4", "High to rise", "Result"],
                        start_rows) + [""]

    heading = "4.5 presetn"
    out += [heading, "-" * len(heading), ""]
    out += ["The presetn pulses are listed below with the edges at which presetn was low. A pulse "
            "with rst_n is judged by its rst_n row above.", ""]
    apb_rows = []
    for index, row in enumerate(rtl["apb"]):
        other = netlist["apb"][index] if index < len(netlist["apb"]) else None
        apb_rows.append([row["name"], row["first"], row["last"], row["result"],
                         other["result"] if other else "missing"])
    out += simple_table(["Pulse", "Low from", "Low to", "RTL", "Netlist"], apb_rows) + [""]

    # Limits
    out += ["5 Not covered", "=============", ""]
    out += [
        "The RTL random start covers the clock and reset unit only, because the other RTL",
        "registers cannot be given random values in Icarus, so they start unknown. The",
        "netlist runs use the kit's cell models at zero delay with 10 ps on every flop",
        "output, so they show the logic of the netlist and not its clock-tree timing.",
        "",
    ]

    text = "\n".join(out)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    failed_rows = sum(not passed(row) for _, log in full for row in log["core"]) + \
        sum(not passed(log["core"][0]) for log in rtl_random)
    print(f"reset_result: {arguments.out} written, {failed_rows} failing rows")
    return 0 if not failing and failed_rows == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder holding reset_phase/ of the runs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True, help="the flow run that wrote the netlist")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.run or not arguments.commit:
        print("reset_result: FAIL, --run and --commit must name the netlist's run and commit")
        return 1
    try:
        return write(arguments)
    except ReadError as error:
        print(f"reset_result: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
