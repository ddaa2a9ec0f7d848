#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bus_plan_table.py - bus plan and port budget tables from flat timing
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

RUNS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]

# Figures shown: setup at the slow corner and hold at the fast corner
COLUMNS = [("func", "slow", "setup"), ("func", "fast", "hold"),
           ("shift", "slow", "setup"), ("shift", "fast", "hold")]

# ============================================================================
# Bus data of the plan
# ============================================================================
BUSES = [
    ("broadcast", "Broadcast", "53 shared, 8 selects",
     "launch register (west strip), hub station (hub) for columns 2 and 3",
     "M2, M4, M6 along the spine", "none"),
    ("status", "Status return", "3 a slice, 24 in all",
     "slice status register, near station for columns 0 and 1 (hub), hub station (hub), queue (west strip)",
     "M2, M4, M6 along the spine", "none"),
    ("drain", "Drain links", "67 a slice",
     "drain port station (slice), receive buffer (hub)",
     "M4 across the channels into the hub",
     "feedthrough station of columns 1 and 2 for columns 0 and 3"),
    ("report", "Report stream", "155",
     "hub station, channel station (report channel), west station (port register)",
     "M2, M4, M6 in the report channel", "none"),
    ("control", "Control", "36 shared, 8 selects, read 32 and active 1 a slice",
     "control bus register and read and active return registers, all in the hub",
     "M2, M4, M6 along the spine", "none"),
    ("reset", "Slice resets", "2 a slice",
     "core reset pair, one register pair beside each slice, drain merge copies (hub, report channel)",
     "M2, M4, M6 along the spine", "none"),
    ("scan", "Scan", "4 chains through the slices, chain 4 in the top",
     "slice chains in the order 0, 1, 2, 3, 7, 6, 5, 4",
     "M2, M4, M6 along the spine", "none"),
    ("clock", "Clock", "1",
     "top tree to the slice clk pins on the spine edge, the slice's own tree inside",
     "M4 to M7", "none"),
]

# Only these buses are timed in shift alone
SHIFT_ONLY = {"scan"}
SHIFT_ONLY_GROUPS = {"scan_in", "scan_out"}

# Segment of this table for each row of the placement report
PLACEMENT = [
    (r"^launch to hub_broadcast$", lambda m: ("broadcast", "launch to hub station")),
    (r"^near_status to hub_status$", lambda m: ("status", "near_status to hub_status")),
    (r"^hub_status to queue$", lambda m: ("status", "hub_status to queue")),
    (r"^broadcast (u_slice_\d)$", lambda m: ("broadcast", m.group(1))),
    (r"^status (u_slice_\d)$", lambda m: ("status", m.group(1))),
    (r"^(?:rst_n|cfg_rst_n) (u_slice_\d) register$", lambda m: ("reset", "register to " + m.group(1))),
]


class InputError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_table(path, kind):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    header = {}
    rows = []
    names = None
    end = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("# end "):
                end = int(line.split()[2])
                continue
            if line.startswith("# "):
                key, _, value = line[2:].partition("\t")
                header[key] = value
                continue
            fields = line.split("\t")
            if names is None:
                names = fields
                continue
            if end is not None:
                raise InputError(f"{path} has rows after its end line")
            if len(fields) != len(names):
                raise InputError(f"{path}: row {len(rows) + 1} has {len(fields)} fields, not {len(names)}")
            rows.append(dict(zip(names, fields)))
    if end is None:
        raise InputError(f"{path} is cut short: no end line")
    if end != len(rows):
        raise InputError(f"{path} is cut short: {len(rows)} {kind}, the end line counts {end}")
    return header, rows


def read_runs(folder):
    runs = {}
    for mode, corner in RUNS:
        name = f"{mode}_{corner}"
        segments = read_table(os.path.join(folder, f"{name}.segments.tsv"), "segments")
        budgets = read_table(os.path.join(folder, f"{name}.budgets.tsv"), "groups")
        runs[(mode, corner)] = {"header": segments[0], "segments": segments[1],
                                "period": budgets[0].get("period_ps"), "budgets": budgets[1]}

    # Every run must time the same pair of netlists
    for key in ("top netlist", "slice netlist"):
        found = {run["header"].get(key) for run in runs.values()}
        if len(found) != 1 or None in found:
            raise InputError(f"the runs differ in their {key}: {', '.join(sorted(str(name) for name in found))}")
    return runs


def parasitics_problems(runs):
    problems = []
    for (mode, corner), run in runs.items():
        for key in ("top SPEF", "slice SPEF"):
            if run["header"].get(key, "not read") == "not read":
                problems.append((f"run {mode} {corner}", f"{key} not read", f"{mode} {corner}"))
    return problems


def read_placement(path):
    if not os.path.isfile(path):
        raise InputError(f"placement report {path} is missing")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = re.split(r"\s{2,}", line.strip())
            if len(fields) < 4:
                continue
            name, source, target, length = fields[0], fields[1], fields[2], fields[3]
            for pattern, key in PLACEMENT:
                match = re.match(pattern, name) or re.match(pattern, f"{name} {source}")
                if match:
                    try:
                        value = float(length)
                    except ValueError:
                        continue
                    bus, segment = key(match)
                    lengths[(bus, segment)] = max(value, lengths.get((bus, segment), 0.0))
    if not lengths:
        raise InputError(f"placement report {path} has no segment lengths")
    return lengths


def segment_length(lengths, bus, segment):
    if (bus, segment) in lengths:
        return lengths[(bus, segment)]
    match = re.search(r"(u_slice_\d)", segment)
    if match and bus in ("broadcast", "status") and (bus, match.group(1)) in lengths:
        return lengths[(bus, match.group(1))]
    return None


# The slice's budgets are the shares of its SDC
def read_shares(path):
    if not os.path.isfile(path):
        raise InputError(f"slice SDC {path} is missing")
    text = open(path).read()
    ports = dict(re.findall(r"^set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", text, re.M))
    shares = {}
    for share, name in re.findall(r"^set_(?:input|output)_delay\s.*-max\s+\[expr\s+\{([\d.]+)\s*\*\s*\$period\}\]\s+\$(\w+)",
                                  text, re.M):
        if name in ports:
            shares[ports[name].strip()] = float(share)
    if not shares:
        raise InputError(f"slice SDC {path} sets no port budgets")
    return shares


# ============================================================================
# Tables
# ============================================================================
def simple_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def short_path(path):
    if "/build/" in path:
        return "build/" + path.rsplit("/build/", 1)[1]
    return path


def banner(name, runs, placement=None):
    lines = [".. " + "-" * 75, f".. {name} - generated by scripts/bus_plan_table.py", ".. " + "-" * 75, ".."]
    lines.append(".. Flat timing runs read:")
    for (mode, corner), run in runs.items():
        header = run["header"]
        lines.append(f"..   {mode} {corner}: top {short_path(header.get('top netlist', '?'))} with"
                     f" {short_path(header.get('top SPEF', '?'))}, slice {short_path(header.get('slice netlist', '?'))}"
                     f" with {short_path(header.get('slice SPEF', '?'))}")
    if placement:
        lines.append(f".. Placement report read: {short_path(placement)}")
    lines.append("")
    return lines


# {row, reason} with the runs that gave it, in the order found
def problem_list(sentence, problems):
    grouped = {}
    for row, reason, run in problems:
        grouped.setdefault((row, reason), []).append(run)
    if not grouped:
        return []
    lines = [sentence, ""]
    for (row, reason), found in grouped.items():
        reason = reason.replace("no station: ", "").replace("no pins: ", "").replace("*", "\\*")
        lines.append(f"- {row}: {reason} ({', '.join(found)})")
    lines.append("")
    return lines


def figure(value):
    return value if value.startswith("-") else "+" + value


def write_segments(runs, lengths, placement, path):
    order = []
    rows = {}
    for (mode, corner), run in runs.items():
        for row in run["segments"]:
            key = (row["bus"], row["segment"])
            if key not in rows:
                order.append(key)
                rows[key] = {"signals": row["signals"]}
            rows[key][(mode, corner)] = row
            if row["signals"] != "-":
                rows[key]["signals"] = row["signals"]

    known = [bus[0] for bus in BUSES]
    for bus, _ in order:
        if bus not in known:
            raise InputError(f"segment files name bus {bus}, which the bus table lacks")

    missing = []
    failed = []
    table = []
    for bus, label, *_ in BUSES:
        keys = [key for key in order if key[0] == bus]
        if not keys:
            missing.append((label, "no segment", "every run"))
            continue
        for key in keys:
            length = segment_length(lengths, *key)
            cells = [label, key[1], rows[key]["signals"], f"{length:.1f}" if length is not None else "not measured"]
            for mode, corner, side in COLUMNS:
                if mode == "func" and bus in SHIFT_ONLY:
                    cells.append("shift only")
                    continue
                row = rows[key].get((mode, corner))
                if row is None:
                    cells.append("no row")
                    missing.append((f"{label}, {key[1]}", "no row", f"{mode} {corner}"))
                    continue
                value = row[f"{side}_ps"]
                if value == "FAIL":
                    reason = row["endpoint"]
                    cells.append("no station" if reason.startswith("no station") else "no figure")
                    failed.append((f"{label}, {key[1]}", reason, f"{mode} {corner}"))
                    continue
                cells.append(figure(value))
            table.append(cells)

    lines = banner(os.path.basename(path), runs, placement)
    lines.append("The buses of the top, their stations and routes are given in the next table.")
    lines.append("")
    lines += simple_table(["Bus", "Width", "Stations", "Layers", "Feedthroughs"],
                          [[label, width, stations, layers, through]
                           for _, label, width, stations, layers, through in BUSES])
    lines.append("")
    lines.append("The next table gives the worst flat slack of every segment in ps, setup at the slow")
    lines.append("corner (SS) and hold at the fast corner (FF). The clock rows give the skew of each")
    lines.append("slice's registers against the top's port registers instead, late at SS and early")
    lines.append("at FF. Lengths are the placed distances in um where the top's placement report")
    lines.append("measures the segment.")
    lines.append("")
    lines += simple_table(["Bus", "Segment", "Signals", "Length", "func SS setup", "func FF hold",
                           "shift SS setup", "shift FF hold"], table)
    lines.append("")
    problems = missing + failed
    lines += problem_list("The following rows have no figure, so the flat timing runs failed on them:", problems)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return problems


def write_budgets(runs, shares, path):
    groups = []
    found = {}
    for (mode, corner), run in runs.items():
        for row in run["budgets"]:
            if row["group"] not in found:
                groups.append(row["group"])
                found[row["group"]] = {"ports": row["ports"], "direction": row["direction"]}
            found[row["group"]][(mode, corner)] = row

    problems = []
    table = []
    for group in groups:
        ports = found[group]["ports"]
        if ports not in shares:
            problems.append((ports, "the slice SDC sets no budget", "every run"))
            continue
        share = shares[ports]
        names = ", ".join(f"``{name}``" for name in ports.split())
        cells = [names, found[group]["direction"], f"{100 * share:.0f}%"]
        room = "n/a"
        for mode, corner, side in COLUMNS:
            if mode == "func" and group in SHIFT_ONLY_GROUPS:
                cells += ["shift only", "shift only"]
                continue
            row = found[group].get((mode, corner))
            if row is None or row["outside_ps"] == "FAIL":
                cells += ["no figure", "no figure"]
                reason = row["worst_pin"] if row else "no row"
                problems.append((names, reason, f"{mode} {corner}"))
                continue
            if side == "setup":
                budget = share * float(runs[(mode, corner)]["period"])
                outside = budget - float(row["outside_ps"])
                inside = float(row["room_ps"]) - budget
                if (mode, corner) == ("func", "slow") or (room == "n/a" and mode == "shift"):
                    room = "inside" if inside > outside else "outside"
            else:
                outside = float(row["hold_outside_ps"])
                inside = float(row["hold_inside_ps"])
            cells += [f"{outside:+.1f}", f"{inside:+.1f}"]
        cells.append(room)
        table.append(cells)

    lines = banner(os.path.basename(path), runs)
    lines.append("The next table gives each slice port group's budget, as the slice's SDC sets it,")
    lines.append("and the flat slack of the path outside and inside the slice in ps, worst over the")
    lines.append("eight slices. Setup is given at the slow corner (SS) and hold at the fast corner")
    lines.append("(FF). The setup slack splits at the budget and the hold slack at the minimum")
    lines.append("delay of 0. Room names the side with the larger setup slack in ``func`` at SS, and")
    lines.append("for the scan ports, which are timed in ``shift`` only, in ``shift`` at SS.")
    lines.append("")
    header = ["Ports", "Dir", "Budget",
              "func SS out", "func SS in", "func FF hold out", "func FF hold in",
              "shift SS out", "shift SS in", "shift FF hold out", "shift FF hold in", "Room"]
    lines += simple_table(header, table)
    lines.append("")
    lines += problem_list("The following groups have no figure, so the flat timing runs failed on them:", problems)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return problems


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the four flat timing runs")
    parser.add_argument("--placement", required=True, help="6_place.segments.rpt of the top")
    parser.add_argument("--sdc", default="constraints/cbt_slice.sdc")
    parser.add_argument("--segments-out", default="doc/bus_plan_segments.rst")
    parser.add_argument("--budgets-out", default="doc/slice_budgets.rst")
    options = parser.parse_args()

    try:
        runs = read_runs(options.flat)
        lengths = read_placement(options.placement)
        shares = read_shares(options.sdc)
        problems = parasitics_problems(runs)
        problems += write_segments(runs, lengths, os.path.abspath(options.placement), options.segments_out)
        problems += write_budgets(runs, shares, options.budgets_out)
    except InputError as error:
        print(f"BUS PLAN FAIL {error}", file=sys.stderr)
        return 2

    for row, reason, run in problems:
        print(f"FAIL {row}, {run}: {reason}")
    if problems:
        print(f"BUS PLAN FAIL {len(problems)} rows without a figure, tables written with the rows marked")
        return 1
    print(f"BUS PLAN PASS {options.segments_out} {options.budgets_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
