#!/usr/bin/env python3
"""Writes the figures of the integration notes from one run's built files.

The tables and sentences between the '.. generated: NAME' and '.. end generated: NAME' comment
lines of doc/integration.rst are replaced by what this script reads from the build folder: the
hand-off views (LEF, Liberty models, chain and group files, model check logs), the final DEF and
the reports of every mode. Every region must be found and every source file must parse, or the
script stops with an error and writes nothing.

    python3 scripts/integration_tables.py --build build --run R12 [--doc doc/integration.rst]
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift", "capture")


class Missing(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{path} is missing or empty")
    return path.read_text()


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1",
             f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines


def thousands(value, digits=0):
    return f"{value:,.{digits}f}"


# Outline, from the final DEF
def outline(build, run):
    text = read(build / "flow/6_final.def")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise Missing("no ROW lines in the final DEF")
    x0 = min(int(r[0]) for r in rows)
    y0 = min(int(r[1]) for r in rows)
    x1 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows)
    y1 = max(int(r[1]) + 270 for r in rows)  # one 0.27 um row above the last origin
    die_w = (die[2] - die[0]) / units
    die_h = (die[3] - die[1]) / units
    core_w = (x1 - x0) / units
    core_h = (y1 - y0) / units
    return die_w, die_h, core_w, core_h, [
        f"The die of the routed block is {die_w:.2f} x {die_h:.2f} um ({thousands(die_w * die_h)} um2), "
        f"with a core of {core_w:.2f} x {core_h:.2f} um and the origin at the lower left corner "
        f"(run {run})."]


# Insertion delay from the clock ports, from the timing models
def liberty_tree_paths(text, pin):
    block = re.search(r'pin\("%s"\) \{(.*?)\n    \}' % re.escape(pin), text, re.S)
    if not block:
        raise Missing(f"pin {pin} not in the model")
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(r"timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\(\"([-0-9.]+)\"\)" % kind,
                          block.group(1))
        if not match:
            raise Missing(f"no {kind} rise value at {pin}")
        found[kind] = float(match.group(1))
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def insertion(build, run):
    libs = {corner: read(build / f"handoff/delano_amc_{corner}.lib") for corner in CORNERS}
    rows = []
    for clock in ("core_clk", "ring_clk", "test_clk"):
        cells = [f"``{clock}``"]
        for corner in CORNERS:
            low, high = liberty_tree_paths(libs[corner], clock)
            cells.append(f"{low:.0f} to {high:.0f} ps")
        rows.append(cells)
    return list_table(f"Insertion delay from the clock port to the registers, rising edge, fastest to "
                      f"slowest, nominal (run {run})", (16, 28, 28, 28), ["Clock", "SS", "TT", "FF"], rows)


# Chains and groups
def chains(build, run):
    groups = [l.split("\t") for l in read(build / "handoff/scan_groups.txt").splitlines()
              if l and not l.startswith("#") and not l.startswith("group")]
    chain_text = read(build / "handoff/scan_chains.txt")
    chain_rows = [l.split("\t") for l in chain_text.splitlines()
                  if re.match(r"^\d+\t", l)]
    lengths = {}
    for row in chain_rows:
        if len(row) >= 6 and row[1].startswith("scan_in"):
            lengths[int(row[0])] = (int(row[4]), int(row[5]), row[3])
    if len(lengths) != 16 or len(groups) != 4:
        raise Missing(f"expected 16 chains and 4 groups, read {len(lengths)} and {len(groups)}")
    lockups = re.findall(r"^.*lockup.*$", chain_text, re.M | re.I)
    rows = []
    for group in groups:
        number, _, clock, flops, span = group[:5]
        first, last = (int(v) for v in span.split("-"))
        own = [lengths[c][0] for c in range(first, last + 1)]
        crossing = [c for c in range(first, last + 1) if lengths[c][1] > 0]
        latch_text = "none"
        if crossing:
            names = []
            for c in crossing:
                element = [l.split("\t") for l in lockups if re.match(r"^%d\t\d+\tlockup\t" % c, l)]
                if len(element) != 1:
                    raise Missing(f"chain {c} lists {len(element)} lockup elements")
                names.append(f"chain {c} crosses into the next group through ``{element[0][3]}`` "
                             f"(element {element[0][1]})")
            latch_text = "; ".join(names)
        low, high = min(own), max(own)
        length_text = f"{low}" if low == high else f"{low} to {high}"
        rows.append([number, f"``{clock}``", f"{first} to {last}",
                     f"{thousands(int(flops))} ({length_text} a chain)", latch_text])
    return list_table(f"Chains and shift groups (run {run})", (12, 20, 20, 24, 24),
                      ["Group", "Shift clock", "Chains", "Flops", "Lockup latches"], rows)


# Pins, from the LEF abstract
INTERFACES = [
    ("Requests", "``req_valid``, ``req_ready``, ``req_data[127:0]``", r"req_"),
    ("Fences", "``fence_valid``, ``fence_ready``, ``fence_class[1:0]``, ``fence_done``", r"fence_"),
    ("Flushes", "``flush_valid``, ``flush_ready``, ``flush_data[127:0]``", r"flush_"),
    ("Register ring", "``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``, ``ring_out_data[15:0]``",
     r"ring_(in|out)_"),
    ("Clocks", "``core_clk``, ``ring_clk``, ``test_clk``", r"(core|ring|test)_clk$"),
    ("Resets", "``core_rst_n``, ``ring_rst_n``, ``test_rst_n``", r"(core|ring|test)_rst_n$"),
    ("Test", "``test_mode``, ``scan_en``, ``test_frame``, ``scan_in[15:0]``, ``scan_out[15:0]``",
     r"(test_mode|scan_en|test_frame|scan_in|scan_out)"),
]


def pins(build, run, die_w, die_h):
    text = read(build / "handoff/delano_amc.lef")
    found = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        rect = re.search(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)", body)
        if not rect:
            raise Missing(f"pin {name} has no shape")
        x0, y0, x1, y1 = (float(v) for v in rect.groups())
        found[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    rows = []
    placed = set()
    for label, ports, pattern in INTERFACES:
        names = [n for n in found if re.match(pattern, n) and n not in placed]
        if not names:
            raise Missing(f"no pins for {label}")
        placed.update(names)
        edges = set()
        for n in names:
            x, y = found[n]
            edges.add("West" if x < 1 else "East" if x > die_w - 1 else "South" if y < 1 else "North")
        if len(edges) != 1:
            raise Missing(f"{label} pins on several edges: {sorted(edges)}")
        edge = edges.pop()
        values = [found[n][1 if edge in ("West", "East") else 0] for n in names]
        axis = "y" if edge in ("West", "East") else "x"
        rows.append([label, ports, edge, str(len(names)), f"{axis} {min(values):.1f} to {max(values):.1f}"])
    if len(placed) != len(found):
        raise Missing(f"pins outside every interface: {sorted(set(found) - placed)}")
    return list_table(f"Pins by interface (run {run}; positions in um from the lower left corner)",
                      (22, 34, 10, 10, 24), ["Interface", "Ports", "Edge", "Pins", "Span"], rows)


# The flow's rule (bump_sites in flow/common.tcl): as many sites on the 50 um pitch as the die's
# width and height hold whole, centred on the die.
BUMP_PITCH = 50.0


def bumps(die_w, die_h):
    count_x, count_y = int(die_w // BUMP_PITCH), int(die_h // BUMP_PITCH)
    if count_x < 1 or count_y < 1:
        raise Missing(f"no bump site on a die of {die_w:.2f} x {die_h:.2f} um")
    x0 = (die_w - (count_x - 1) * BUMP_PITCH) / 2
    y0 = (die_h - (count_y - 1) * BUMP_PITCH) / 2
    columns = [x0 + i * BUMP_PITCH for i in range(count_x)]
    rows = [y0 + i * BUMP_PITCH for i in range(count_y)]
    return [f"On this die the block has {len(columns) * len(rows)} bump sites: columns at x "
            f"{', '.join(f'{c:.1f}' for c in columns[:-1])} and {columns[-1]:.1f} um and rows at y "
            f"{', '.join(f'{r:.1f}' for r in rows[:-1])} and {rows[-1]:.1f} um."]


# Power and drop
def power_total(path):
    text = read(path)
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    macro = re.search(r"^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    activity = re.search(r"^Activity: (.*)$", text, re.M)
    if not (total and macro and activity):
        raise Missing(f"{path}: no total, macro or activity line")
    return float(total.group(1)) * 1e3, float(macro.group(4)) * 1e3, float(macro.group(3)) * 1e3, activity.group(1)


def drop(path):
    text = read(path)
    found = {}
    for rail, points, mv, pct, pct125, mw in re.findall(
            r"^(VDD|VSS)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", text, re.M):
        found[rail] = (float(mv), float(pct), float(pct125), float(mw))
    if set(found) != {"VDD", "VSS"}:
        raise Missing(f"{path}: rails {sorted(found)}")
    return found


def drops(build, run):
    rows = []
    for label, name in (("Functional, full rate", "func_full_ss_ir.rpt"), ("Shift", "shift_ss_ir.rpt"),
                        ("Capture", "capture_ss_ir.rpt")):
        rails = drop(build / "reports" / name)
        rows.append([label, f"{rails['VDD'][3]:.2f} mW",
                     f"{rails['VDD'][1]:.2f}% ({rails['VDD'][0]:.1f} mV)",
                     f"{rails['VSS'][1]:.2f}% ({rails['VSS'][0]:.1f} mV)",
                     f"{rails['VDD'][2]:.2f}%", f"{rails['VSS'][2]:.2f}%"])
    return list_table(f"Static drop at SS, extracted, from the bump sites (run {run})", (28, 16, 14, 14, 14, 14),
                      ["Case", "Power", "VDD", "VSS", "VDD at 1.25 times", "VSS at 1.25 times"], rows)


def powers(build, run):
    cases = [("Functional, full rate", "func_full_ss_power.rpt", None),
             ("Functional, idle", "func_idle_ss_power.rpt", "leakage"),
             ("Shift", "shift_ss_power.rpt", None),
             ("Capture", "capture_ss_power.rpt", None)]
    rows = []
    for label, name, macro_kind in cases:
        total, macro, leakage, activity = power_total(build / "reports" / name)
        activity = activity.replace("build/", "``build/").replace(".vcd", ".vcd``")
        rows.append([label, activity[0].upper() + activity[1:], f"{total:.2f} mW",
                     f"{macro:.2f} mW" + (" (leakage)" if macro_kind and abs(macro - leakage) < 0.005 else "")])
    return [f"Power at SS, with the activity of each case (run {run}):", ""] + list_table(
        "", (24, 46, 14, 16), ["Case", "Activity", "Total", "Of it, macros"], rows)


def model_check(build, run):
    rows = []
    for corner in CORNERS:
        text = read(build / f"handoff/model_check_{corner}.log")
        figure = re.search(r"FIGURE model_check %s compared (\d+) worst_difference_ps ([0-9.]+)" % corner, text)
        verdict = re.search(r"^(PASS|FAIL) model_check", text, re.M)
        if not figure or not verdict:
            raise Missing(f"model check log of {corner} has no figure or verdict")
        rows.append([corner.upper(), figure.group(1), f"{float(figure.group(2)):.2f} ps ({verdict.group(1)})",
                     "4 (asynchronous inputs)" if corner == "ss" else "4"])
    return list_table(f"Model check (run {run})", (16, 28, 28, 28),
                      ["Corner", "Figures compared", "Largest difference", "Not compared"], rows)


def summary(path):
    found = []
    for line in read(path).splitlines()[1:]:
        parts = line.split()
        if len(parts) != 5:
            raise Missing(f"{path}: unread line {line!r}")
        found.append((parts[0], parts[1], float(parts[2]), int(parts[3])))
    if not found:
        raise Missing(f"{path}: no clocks")
    return found


def slack(build, run):
    rows = []
    for mode in MODES:
        for check in ("setup", "hold"):
            cells = [f"{mode} {check}"]
            for corner in CORNERS:
                items = [i for i in summary(build / f"reports/{mode}_{corner}_timing.summary") if i[1] == check]
                worst = min(items, key=lambda i: i[2])
                failing = sum(i[3] for i in items)
                text = f"{worst[2]:+,.1f} ps"
                if failing:
                    text += f" ({failing} endpoint{'s' if failing > 1 else ''}, ``{worst[0]}``)"
                cells.append(text.replace("+-", "-"))
            rows.append(cells)
    return list_table(f"Worst slack of the routed block, extracted, one corner a session (run {run})",
                      (16, 28, 28, 28), ["Mode", "SS", "TT", "FF"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--run", required=True)
    parser.add_argument("--doc", default="doc/integration.rst")
    args = parser.parse_args()
    build = Path(args.build)
    try:
        die_w, die_h, _, _, outline_lines = outline(build, args.run)
        regions = {
            "outline": outline_lines,
            "insertion": insertion(build, args.run),
            "chains": chains(build, args.run),
            "pins": pins(build, args.run, die_w, die_h),
            "bumps": bumps(die_w, die_h),
            "drop": drops(build, args.run),
            "power": powers(build, args.run),
            "model_check": model_check(build, args.run),
            "slack": slack(build, args.run),
        }
    except (Missing, AttributeError, ValueError) as error:
        sys.exit(f"integration_tables: {error}")
    text = Path(args.doc).read_text()
    for name, lines in regions.items():
        pattern = re.compile(r"(^\.\. generated: %s\n)(.*?)(^\.\. end generated: %s\n)" % (name, name), re.M | re.S)
        if not pattern.search(text):
            sys.exit(f"integration_tables: region {name} not found in {args.doc}")
        body = "\n".join(["", *lines, "", ""])
        text = pattern.sub(lambda m: m.group(1) + body + m.group(3), text)
    Path(args.doc).write_text(text)
    print(f"integration_tables: {len(regions)} regions of {args.doc} written from {build} (run {args.run})")


if __name__ == "__main__":
    main()
