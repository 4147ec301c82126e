#!/usr/bin/env python3
# ============================================================================
# crossing_doc.py  Crossing report document from the timer's reports
# ============================================================================
import argparse
import fnmatch
import os
import re
import sys
import tomllib

DOMAINS = ["clk_rx", "clk_div2", "clk_div4"]
DIRECTIONS = [("clk_rx", "clk_div2"), ("clk_div2", "clk_rx"),
              ("clk_rx", "clk_div4"), ("clk_div4", "clk_rx"),
              ("clk_div2", "clk_div4"), ("clk_div4", "clk_div2")]
PAIRS = [("clk_rx", "clk_div2"), ("clk_rx", "clk_div4"), ("clk_div2", "clk_div4")]
CORNERS = {"slow": "SS", "fast": "FF"}
SKEW_LIMIT_PS = 80

NUMBER = r"[-+]?\d+(?:\.\d+)?|none|nan"


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# One corner's report
# ----------------------------------------------------------------------------
def read_report(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")

    report = {"path": path, "header": {}, "results": [], "details": [],
              "directions": {}, "skew": {}, "bounded": [], "count": None}
    errors = []
    section = None
    direction = None
    flop_list = False
    for number, line in enumerate(lines, 1):
        # The flop list is left to the report, apart from its closing count.
        if line.startswith("Crossing flops by group"):
            flop_list = True
        if flop_list and not line.startswith("crossing_report: "):
            continue
        where = f"{path} line {number}"
        if line == "" or line == "Crossing report of rxdsp":
            continue
        match = re.fullmatch(r"(Design|Corner|Constraints|Parasitics) +(.+)", line)
        if match:
            report["header"][match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r"(PASS|FAIL|NOTE) (\w+): (.*)", line)
        if match:
            report["results"].append(match.groups())
            continue
        if line.startswith("    ") and report["results"] and report["results"][-1][0] == "FAIL":
            report["details"].append(line.strip())
            continue
        match = re.fullmatch(r"(clk_\w+) to (clk_\w+)", line)
        if match and match.groups() in DIRECTIONS:
            direction = {"groups": {}, "every": None, "relation": None}
            report["directions"][match.groups()] = direction
            section = "direction"
            continue
        match = re.fullmatch(r"crossing_report: (\d+) passed, (\d+) failed", line)
        if match:
            report["count"] = (int(match.group(1)), int(match.group(2)))
            section = None
            continue
        if line.startswith("Crossing-flop skew per clock pair"):
            section = "skew"
            continue
        if line.startswith("Paths bounded by set_max_delay"):
            section = "bounded"
            continue

        if section == "direction":
            if re.fullmatch(r"  group +capture +launch +setup \(ps\) +hold \(ps\) +skew min +skew max", line):
                continue
            match = re.fullmatch(rf"  every path +- +- +({NUMBER}) +({NUMBER})", line)
            if match:
                direction["every"] = (value(match.group(1)), value(match.group(2)))
                continue
            match = re.fullmatch(r"  setup relation (\S+) ps, one (clk_\w+) cycle", line)
            if match:
                direction["relation"] = float(match.group(1))
                continue
            match = re.fullmatch(rf"  (\S.*?) +(\d+) +(\d+) +({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER})", line)
            if match:
                label = match.group(1)
                direction["groups"][label] = {
                    "capture": int(match.group(2)), "launch": int(match.group(3)),
                    "setup": value(match.group(4)), "hold": value(match.group(5)),
                    "skew": (value(match.group(6)), value(match.group(7)))}
                continue
        elif section == "skew":
            if re.fullmatch(r"  pair +flops +min +max", line):
                continue
            match = re.fullmatch(rf"  (clk_\w+) and (clk_\w+) +(\d+) +({NUMBER}) +({NUMBER})", line)
            if match and match.group(1, 2) in PAIRS:
                report["skew"][match.group(1, 2)] = (int(match.group(3)), value(match.group(4)),
                                                     value(match.group(5)))
                continue
        elif section == "bounded":
            match = re.fullmatch(rf"  +({NUMBER}) +(\S+) +(\S+) +(\S+) +(\S+) +(\d+) +({NUMBER})", line)
            if match:
                bound, start, start_clock, end, end_clock, paths, slack = match.groups()
                report["bounded"].append({"bound": float(bound), "from": start, "from_clock": start_clock,
                                          "to": end, "to_clock": end_clock, "paths": int(paths),
                                          "slack": value(slack)})
                continue
        errors.append(f"{where}: unparsed line '{line.strip()[:100]}'")

    # Sections that must be there
    header = report["header"]
    for field in ("Design", "Corner", "Constraints", "Parasitics"):
        if field not in header:
            errors.append(f"{path}: no {field} line")
    if header.get("Corner") not in (None, corner):
        errors.append(f"{path}: corner {header.get('Corner')}, wanted {corner}")
    if not header.get("Parasitics", "read from").startswith(("read from", "extracted")):
        errors.append(f"{path}: parasitics {header['Parasitics']}, not from the routed wires")
    for kind, item, message in report["results"]:
        if kind == "NOTE":
            errors.append(f"{path}: report carries a note ({item}: {message}), so it is no routed result")
    for item in ("exceptions", "timed", "groups", "bounded"):
        if not any(result[1] == item for result in report["results"]):
            errors.append(f"{path}: no '{item}' result")
    for launch, capture in DIRECTIONS:
        found = report["directions"].get((launch, capture))
        if found is None:
            errors.append(f"{path}: no section '{launch} to {capture}'")
            continue
        if "all" not in found["groups"]:
            errors.append(f"{path}: '{launch} to {capture}' has no 'all' row")
        if found["every"] is None:
            errors.append(f"{path}: '{launch} to {capture}' has no 'every path' row")
        if found["relation"] is None:
            errors.append(f"{path}: '{launch} to {capture}' has no setup relation")
    for pair in PAIRS:
        if pair not in report["skew"]:
            errors.append(f"{path}: no crossing-flop skew for {pair[0]} and {pair[1]}")
    if not report["bounded"]:
        errors.append(f"{path}: no path bounded by set_max_delay")
    if report["count"] is None:
        errors.append(f"{path}: no closing count, so the session did not finish")
    if errors:
        raise ReadError("\n".join(errors))
    return report


def value(text):
    return None if text in ("none", "nan") else float(text)


def result(report, item):
    return [entry for entry in report["results"] if entry[1] == item]


# ----------------------------------------------------------------------------
# Constraints and sign-off configuration
# ----------------------------------------------------------------------------
def read_bounds(path):
    """Each set_max_delay of the SDC as {bound, from kind, from names, to names}."""
    try:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    bounds = []
    for line in text.split("\n"):
        line = line.strip()
        if not line.startswith("set_max_delay"):
            continue
        match = re.match(r"set_max_delay\s+([\d.]+)\s+(.*)$", line)
        source = re.search(r"-from\s+\[get_(clocks|ports)\s+\{?([^\]\}]*)\}?\]", line)
        target = re.search(r"-to\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]", line)
        if not match or not source:
            raise ReadError(f"{path}: set_max_delay not understood: {line[:100]}")
        bounds.append({"bound": float(match.group(1)), "kind": source.group(1),
                       "from": source.group(2).split(), "to": target.group(1).split() if target else None})
    if not bounds:
        raise ReadError(f"{path}: no set_max_delay")
    return bounds


def sdc_bound(bounds, row):
    for entry in bounds:
        if entry["kind"] == "ports":
            if row["from_clock"] != "port" or row["from"] not in entry["from"]:
                continue
        elif row["from_clock"] not in entry["from"]:
            continue
        if entry["to"] is not None and row["to_clock"] not in entry["to"]:
            continue
        return entry["bound"]
    return None


def read_crossings(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadError(f"{path}: {error}")
    crossings = config.get("crossing", [])
    if not crossings:
        raise ReadError(f"{path}: no [[crossing]] entry")
    for entry in crossings:
        if not entry.get("from") or not entry.get("scheme"):
            raise ReadError(f"{path}: a [[crossing]] entry has no from or no scheme")
    return crossings


def crossing_entry(crossings, name):
    for entry in crossings:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["from"]):
            return entry
    return None


def synchronizer(entry, row):
    if entry is None:
        return "none"
    if entry["scheme"] == "synchroniser":
        return re.sub(r"\.stage1_q$", "", row["to"])
    named = re.findall(r"u_[\w.]*_sync\b", entry.get("reason", ""))
    return ", ".join(named) if named else "none"


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def figure(number, signed=True):
    if number is None:
        return "none"
    return f"{number:+.1f}" if signed else f"{number:.1f}"


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def relative(path, root):
    path = re.sub(r"^read from ", "", path)
    return os.path.relpath(path, root) if os.path.isabs(path) else path


def write_document(reports, bounds, crossings, run, commit, root):
    slow, fast = reports["slow"], reports["fast"]
    source = f"run {run}" if run else "an unnumbered run"
    database = relative(slow["header"]["Design"], root)
    lines = []
    add = lines.append

    add(f".. Generated by scripts/crossing_doc.py (make crossing-doc) from {source}, commit {commit}.")
    add("")
    add("===============================")
    add("Chaffinch-RXDSP Crossing Report")
    add("===============================")
    add("")
    add(f"This report is generated by ``make crossing-doc`` (scripts/crossing_doc.py)")
    add(f"from the crossing reports of {source}, whose routed database was built from")
    add(f"commit {commit}. It is regenerated with each routed run and is not edited.")
    add("")

    add("1 Design")
    add("========")
    add("")
    add("clk_rx (803.755 ps) and its divided clocks clk_div2 and clk_div4 are timed as")
    add("synchronous clocks, and every crossing between them is a single-cycle path of")
    add("the faster clock. pclk is asynchronous to all three. Its crossings and the two")
    add("reset inputs are bounded by set_max_delay, and each is taken by a")
    add("synchronizer or is held stable while a synchronizer shows it. The figures")
    add("below are from the timer in func mode at SS and at FF.")
    add("")
    add("Table 1 lists the inputs of this report.")
    add("")
    add(table([
        ["Item", "Value"],
        ["Run", run if run else "unnumbered"],
        ["Commit", commit],
        ["Routed database", database],
        ["Constraints", relative(slow["header"]["Constraints"], root)],
        ["Parasitics", relative(slow["header"]["Parasitics"], root)],
    ]))
    add("")

    # Constraints as the timer reads them
    add("2 Synchronous timing")
    add("====================")
    add("")
    statements = []
    for corner, report in reports.items():
        exceptions = result(report, "exceptions")[0]
        timed = result(report, "timed")[0]
        total = re.search(r"of (\d+) exceptions", exceptions[2])
        reaching = re.match(r"(\d+) of", exceptions[2])
        untimed = re.match(r"(\d+) of (\d+) crossing pins", timed[2])
        if not (total and reaching and untimed):
            raise ReadError(f"{report['path']}: exceptions or timed result not understood")
        statements.append((corner, int(reaching.group(1)), int(total.group(1)),
                           int(untimed.group(1)), int(untimed.group(2))))
    reaching_any = sum(entry[1] for entry in statements)
    untimed_any = sum(entry[3] for entry in statements)
    total = statements[0][2]
    pins = statements[0][4]
    relations = all(
        abs(report["directions"][direction]["relation"] - min(period(direction[0]), period(direction[1]))) <= 0.01
        for report in reports.values() for direction in DIRECTIONS)
    if reaching_any == 0:
        add(f"The constraints were written back from the timer and read again at both")
        add(f"corners. Of the {total} path exceptions and clock groups that the timer holds,")
        add("none reaches a path between clk_rx, clk_div2 and clk_div4, so no path among")
        add("them is cut, grouped as asynchronous or given more than one cycle.")
    else:
        add(f"The constraints were written back from the timer and read again at both")
        add(f"corners. Of the {total} path exceptions and clock groups that the timer holds,")
        add(f"{max(entry[1] for entry in statements)} reach a path between clk_rx, clk_div2 and clk_div4:")
        add("")
        for detail in sorted(set(slow["details"] + fast["details"])):
            if detail.startswith("set_"):
                add(f"- ``{detail}``")
    add("")
    if untimed_any == 0:
        add(f"Every one of the {pins} crossing data pins ends in a setup and a hold check")
        add("from its launch clock, with no path delay in their place.")
    else:
        add(f"Of the {pins} crossing data pins, {max(entry[3] for entry in statements)} have no setup and hold")
        add("check from their launch clock.")
    if relations:
        add("In each direction the setup relation is one cycle of the faster clock.")
    else:
        add("In at least one direction the setup relation is not one cycle of the")
        add("faster clock (Table 2).")
    add("")

    add("Table 2 gives the worst slack over every path from one clock to the other.")
    add("")
    rows = [["From", "To", "Setup relation (ps)", "Setup SS (ps)", "Hold SS (ps)", "Setup FF (ps)", "Hold FF (ps)"]]
    for direction in DIRECTIONS:
        every = {corner: reports[corner]["directions"][direction]["every"] for corner in reports}
        rows.append([direction[0], direction[1], f"{slow['directions'][direction]['relation']:.3f}",
                     figure(every["slow"][0]), figure(every["slow"][1]),
                     figure(every["fast"][0]), figure(every["fast"][1])])
    add(table(rows))
    add("")

    # Skew
    add("3 Crossing-flop skew")
    add("====================")
    add("")
    add("The skew of a crossing flop pair is counted as the second clock's latency minus")
    add("the first clock's, in both directions of the pair, from the late clock")
    add(f"arrivals. The limit is {SKEW_LIMIT_PS} ps between clk_rx and each divided clock.")
    add("Table 3 gives the range over every launch and capture flop pair, with the")
    add("number of flops that take part.")
    add("")
    rows = [["Pair", "Flops", "SS (ps)", "FF (ps)", "Largest (ps)"]]
    for pair in PAIRS:
        flops_slow, low_slow, high_slow = slow["skew"][pair]
        flops_fast, low_fast, high_fast = fast["skew"][pair]
        if flops_slow != flops_fast:
            raise ReadError(f"{pair[0]} and {pair[1]}: {flops_slow} crossing flops at SS, {flops_fast} at FF")
        largest = max(abs(number) for number in (low_slow, high_slow, low_fast, high_fast))
        rows.append([f"{pair[0]} and {pair[1]}", f"{flops_slow:,}", f"{figure(low_slow)} to {figure(high_slow)}",
                     f"{figure(low_fast)} to {figure(high_fast)}", figure(largest, signed=False)])
    add(table(rows))
    add("")

    # Groups
    add("4 Crossing groups")
    add("=================")
    add("")
    add("Table 4 gives each crossing group with its capture flops, its worst setup")
    add("slack at SS and its worst hold slack at both corners.")
    add("")
    rows = [["Group", "From", "To", "Capture flops", "Setup SS (ps)", "Hold SS (ps)", "Hold FF (ps)"]]
    for direction in DIRECTIONS:
        for label, group in slow["directions"][direction]["groups"].items():
            if label == "all":
                continue
            other = fast["directions"][direction]["groups"].get(label)
            if other is None:
                raise ReadError(f"group '{label}' from {direction[0]} to {direction[1]} is missing at FF")
            rows.append([label, direction[0], direction[1], group["capture"], figure(group["setup"]),
                         figure(group["hold"]), figure(other["hold"])])
    add(table(rows))
    add("")

    # Asynchronous crossings
    add("5 Asynchronous crossings")
    add("========================")
    add("")
    add("Table 5 lists every register or port pair that a set_max_delay bounds, with")
    add("its scheme from the sign-off configuration, the synchronizer that takes it or")
    add("that qualifies it, the bound from the func constraints and the worst slack")
    add("against the bound.")
    add("")
    rows = [["From", "Clock", "To", "Clock", "Paths", "Scheme", "Synchronizer", "Bound (ps)", "Slack SS (ps)",
             "Slack FF (ps)"]]
    fast_rows = {(row["from"], row["to"]): row for row in fast["bounded"]}
    unlisted = []
    for row in slow["bounded"]:
        other = fast_rows.get((row["from"], row["to"]))
        if other is None:
            raise ReadError(f"bounded pair {row['from']} to {row['to']} is missing at FF")
        bound = sdc_bound(bounds, row)
        if bound is None or abs(bound - row["bound"]) > 0.01:
            raise ReadError(f"bounded pair {row['from']} to {row['to']}: the timer holds {row['bound']} ps, "
                            f"the func constraints give {bound}")
        entry = crossing_entry(crossings, row["from"])
        if entry is None:
            unlisted.append(row["from"])
        rows.append([row["from"], "input" if row["from_clock"] == "port" else row["from_clock"], row["to"],
                     row["to_clock"], row["paths"],
                     entry["scheme"] if entry else "not listed", synchronizer(entry, row), f"{bound:.3f}",
                     figure(row["slack"]), figure(other["slack"])])
    add(table(rows))
    add("")
    if unlisted:
        add(f"No [[crossing]] entry of the sign-off configuration names {', '.join(sorted(set(unlisted)))}.")
        add("")

    # Failures
    failed = {corner: [entry for entry in report["results"] if entry[0] == "FAIL"] for corner, report in reports.items()}
    add("6 Results")
    add("=========")
    add("")
    counts = {corner: report["count"] for corner, report in reports.items()}
    if not any(failed.values()):
        add(f"Every item of the crossing report passed, {counts['slow'][0]} at SS and {counts['fast'][0]} at FF.")
    else:
        add("The crossing report failed the items below.")
        add("")
        for corner, entries in failed.items():
            for kind, item, message in entries:
                add(f"- {CORNERS[corner]}, {item}: {message}")
    add("")
    return "\n".join(lines)


def period(clock):
    return {"clk_rx": 803.755, "clk_div2": 1607.51, "clk_div4": 3215.02}[clock]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    root = os.getcwd()

    errors = []
    reports = {}
    for corner in ("slow", "fast"):
        try:
            reports[corner] = read_report(getattr(arguments, corner), corner)
        except ReadError as error:
            errors.append(str(error))
    try:
        bounds = read_bounds(arguments.sdc)
        crossings = read_crossings(arguments.config)
    except ReadError as error:
        errors.append(str(error))
    if not errors:
        designs = {report["header"]["Design"] for report in reports.values()}
        if len(designs) != 1:
            errors.append(f"the two reports are from different databases: {', '.join(sorted(designs))}")
        database = reports["slow"]["header"]["Design"]
        for report in reports.values():
            if os.path.exists(database) and os.path.getmtime(report["path"]) < os.path.getmtime(database):
                errors.append(f"{report['path']} is older than {database}")
    if not arguments.commit:
        errors.append("no commit given")
    if errors:
        for error in "\n".join(errors).split("\n"):
            print(f"crossing_doc: {error}")
        print("crossing_doc: FAIL, no document written")
        return 1

    try:
        text = write_document(reports, bounds, crossings, arguments.run, arguments.commit, root)
    except ReadError as error:
        print(f"crossing_doc: {error}")
        print("crossing_doc: FAIL, no document written")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"crossing_doc: wrote {arguments.out} from {reports['slow']['path']} and {reports['fast']['path']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
