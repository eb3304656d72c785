#!/usr/bin/env python3
# ==============================================================================
# cell_breakdown.py    Cell and area growth from synthesis to layout
# ==============================================================================

import argparse
import os
import re
import sys

# ------------------------------------------------------------------------------
# Stages and kinds
# ------------------------------------------------------------------------------

STAGES = [
    ("2_1_floorplan", "floorplan"),
    ("2_floorplan", "taps"),
    ("3_3_place_gp", "global placement"),
    ("3_4_place_resized", "placement repair"),
    ("3_place", "detailed placement"),
    ("4_cts", "clock tree"),
    ("5_1_grt", "global routing"),
    ("5_route", "detailed routing"),
    ("eco", "routed ECO"),
    ("final", "finish"),
]

KINDS = [
    "scan flop swap",
    "design repair",
    "timing repair",
    "hold buffers",
    "clock tree",
    "scan enable and stitch",
    "SRAM channel buffers",
    "antenna diodes",
    "antenna buffers",
    "tie cells",
    "port buffers",
    "static-net drivers",
    "resizing",
    "resizing of added cells",
    "removed synthesis cells",
    "removed added cells",
    "unclassified",
]

APART = ("taps", "fill")

MASTER_KINDS = [
    (r"__tapvpwrvgnd_", "taps"),
    (r"__(fill|decap)_", "fill"),
    (r"__diode_", "antenna diodes"),
    (r"__conb_", "tie cells"),
]

NAME_KINDS = [
    (r"(input|output)\d+|port_buffer_\w+", "port buffers"),
    (r"scan_in_buffer_\d+|scan_enable_\d+(_\d+){0,2}", "scan enable and stitch"),
    (r"clkbuf_\w+|clkload\d+|clock_\w+", "clock tree"),
    (r"channel_buffer\d*", "SRAM channel buffers"),
    (r"hold\d+", "hold buffers"),
    (r"(load_slew|max_cap|fanout|max_length|wire)\d+", "design repair"),
    (r"(rebuffer|split|clone|remap)\d+", "timing repair"),
    (r"(antbuf|antload)\d+", "antenna buffers"),
]

# Timing-driven global placement runs repair_design, whose buffers take the
# names of timing repair.
STAGE_KINDS = {("timing repair", "global placement"): "design repair"}

# Resizing keeps the function, and buffers and inverters may change between
# their clock and plain forms.
FAMILY_CLASS = {
    "clkbuf": "buf",
    "bufbuf": "buf",
    "clkinv": "inv",
    "clkinvlp": "inv",
    "bufinv": "inv",
}

DRIVE = re.compile(r"^(.*__)([a-z0-9]+)_(\d+)$")
PLAIN_FLOP = re.compile(r"^e?df[a-z]+$")
REPEATER = re.compile(r"__(clk)?(buf|inv)_\d+$")
MACRO_AREA = 1000.0


def family(master):
    match = DRIVE.match(master)
    if not match:
        return master
    name = match.group(2)
    return match.group(1) + FAMILY_CLASS.get(name, name)


def kind_by_master(master):
    for pattern, kind in MASTER_KINDS:
        if re.search(pattern, master):
            return kind
    return None


def kind_of(name, master, stage):
    kind = kind_by_master(master)
    if kind:
        return kind
    for pattern, kind in NAME_KINDS:
        if re.fullmatch(pattern, name):
            return STAGE_KINDS.get((kind, stage), kind)
    return "unclassified"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return areas


def read_netlist(path, areas):
    cells = {}
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) in areas:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def read_def(path, static_ports):
    # Components
    cells = {}
    start = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                break
        for line in layout:
            if line.startswith("END COMPONENTS"):
                break
            match = start.match(line)
            if match:
                cells[unescape(match.group(1))] = match.group(2)
        if not static_ports:
            return cells, set()

        # Nets: repeater inputs on each net and the net of each repeater output
        inputs = {}
        outputs = {}
        port_nets = {}
        for line in layout:
            if line.startswith("NETS"):
                break
        net = None
        collecting = False
        for line in layout:
            if line.startswith("END NETS"):
                break
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match:
                net = unescape(match.group(1))
                collecting = True
                line = line[match.end():]
            if not collecting:
                continue
            if "+" in line or ";" in line:
                line = re.split(r"[+;]", line)[0]
                collecting = False
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                inst = unescape(inst)
                if inst == "PIN":
                    port_nets[unescape(pin)] = net
                elif REPEATER.search(cells.get(inst, "")):
                    if pin == "A":
                        inputs.setdefault(net, []).append(inst)
                    elif pin in ("X", "Y"):
                        outputs[inst] = net

    absent = [port for port in static_ports if port not in port_nets]
    if absent:
        sys.exit(f"cell_breakdown: {path} has no net on port {', '.join(absent)}")
    static = set()
    pending = [port_nets[port] for port in static_ports]
    while pending:
        for inst in inputs.get(pending.pop(), []):
            if inst not in static:
                static.add(inst)
                if inst in outputs:
                    pending.append(outputs[inst])
    return cells, static


# ------------------------------------------------------------------------------
# Accounting
# ------------------------------------------------------------------------------

class Ledger:
    def __init__(self):
        self.rows = {}

    # Each row holds the change in cell count, the change in area and the
    # number of cells that the step touched.
    def add(self, kind, stage, cells, area, touched=None):
        row = self.rows.setdefault((kind, stage), [0, 0.0, 0])
        row[0] += cells
        row[1] += area
        row[2] += cells if touched is None else touched


def is_macro(master, areas):
    return areas.get(master, 0.0) > MACRO_AREA


def removed_kind(origin):
    return "removed synthesis cells" if origin == "synthesis" else "removed added cells"


def compare(previous, current, static, stage, origin, ledger, apart, areas):
    for name, master in current.items():
        if is_macro(master, areas):
            continue
        old = previous.get(name)

        # Scan twin, or a name freed and taken again by a cell of another function
        if old is not None and family(old) != family(master):
            old_flop = DRIVE.match(old)
            new_flop = DRIVE.match(master)
            if (old_flop and new_flop and PLAIN_FLOP.match(old_flop.group(2))
                    and new_flop.group(2) == "s" + old_flop.group(2)):
                plain = old_flop.group(1) + old_flop.group(2) + "_" + new_flop.group(3)
                base = areas.get(plain, areas[old])
                ledger.add("scan flop swap", stage, 0, areas[master] - base, 1)
                if base != areas[old]:
                    ledger.add("resizing", stage, 0, base - areas[old], 1)
                continue
            ledger.add(removed_kind(origin[name]), stage, -1, -areas[old])
            old = None

        if old is None:
            kind = kind_of(name, master, stage)
            origin[name] = kind
            if kind in APART:
                apart.add(kind, stage, 1, areas[master])
            else:
                ledger.add(kind, stage, 1, areas[master])
        elif old != master:
            if name in static:
                kind = "static-net drivers"
            elif origin[name] == "synthesis":
                kind = "resizing"
            else:
                kind = "resizing of added cells"
            ledger.add(kind, stage, 0, areas[master] - areas[old], 1)

    for name, master in previous.items():
        if name in current or is_macro(master, areas):
            continue
        kind = origin[name]
        if kind in APART:
            apart.add(kind, stage, -1, -areas[master])
        else:
            ledger.add(removed_kind(kind), stage, -1, -areas[master])


def totals(cells, areas):
    count = 0
    area = 0.0
    for master in cells.values():
        if is_macro(master, areas) or kind_by_master(master) in APART:
            continue
        count += 1
        area += areas[master]
    return count, area


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(header, rows, widths, text_columns):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append(rule.replace("=", "-"))
            continue
        cells = []
        for index, (text, width) in enumerate(zip(row, widths)):
            cells.append(text.ljust(width) if index < text_columns else text.rjust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cell and area growth from synthesis to layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--layout", required=True, help="folder of the stage DEFs")
    parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEFs")
    parser.add_argument("--static-ports", nargs="*", default=[],
                        help="ports held constant, whose drivers the flow resizes")
    parser.add_argument("--run", default="", help="run name for the title")
    parser.add_argument("--max-unclassified", type=float, default=0.5,
                        help="largest unclassified area, in percent of the growth")
    arguments = parser.parse_args()

    areas = read_lef_areas(arguments.lef)
    synthesis = read_netlist(arguments.netlist, areas)
    if not synthesis:
        sys.exit(f"cell_breakdown: no cell instances in {arguments.netlist}")

    # Stage DEFs
    stages = []
    missing = []
    for stem, label in STAGES:
        path = os.path.join(arguments.layout, stem + ".def")
        if os.path.exists(path):
            stages.append((path, label))
        else:
            missing.append(stem + ".def")
    if not stages:
        sys.exit(f"cell_breakdown: no stage DEF in {arguments.layout}")

    # A DEF older than the one before it is left from another run.
    for (earlier, _), (later, _) in zip(stages, stages[1:]):
        if os.path.getmtime(later) < os.path.getmtime(earlier):
            sys.exit(f"cell_breakdown: {later} is older than {earlier}, so the stages mix runs")

    ledger = Ledger()
    apart = Ledger()
    origin = {name: "synthesis" for name in synthesis}
    previous = synthesis
    for path, label in stages:
        current, static = read_def(path, arguments.static_ports)
        unknown = sorted({master for master in current.values() if master not in areas})
        if unknown:
            sys.exit(f"cell_breakdown: no LEF size for {', '.join(unknown)}")
        compare(previous, current, static, label, origin, ledger, apart, areas)
        previous = current
    final = previous

    start_count, start_area = totals(synthesis, areas)
    end_count, end_area = totals(final, areas)
    growth = end_area - start_area

    # The rows must add up to the final layout.
    row_count = sum(row[0] for row in ledger.rows.values())
    row_area = sum(row[1] for row in ledger.rows.values())
    if start_count + row_count != end_count or abs(start_area + row_area - end_area) > 0.01:
        sys.exit(f"cell_breakdown: rows give {start_count + row_count} cells and "
                 f"{start_area + row_area:.1f} um2, the layout has {end_count} and {end_area:.1f}")

    # Growth by kind and stage
    stage_order = [label for _, label in STAGES]
    rows = []
    for kind in KINDS:
        for label in stage_order:
            row = ledger.rows.get((kind, label))
            if row:
                rows.append([kind, label, f"{row[2]:,}", f"{row[1]:,.0f}", f"{100 * row[1] / growth:.1f}%"])
    rows.append(None)
    rows.append(["total", "", f"{end_count - start_count:,}", f"{growth:,.0f}", "100.0%"])

    title = "Cell growth" + (f", run {arguments.run}" if arguments.run else "")
    out = [title, "=" * len(title), ""]
    out.append(f"Synthesis gave {start_count:,} cells of {start_area:,.0f} um2 and the last stage "
               f"{end_count:,} cells of {end_area:,.0f} um2, so the area grew by {growth:,.0f} um2 "
               f"({100 * growth / start_area:.0f}%). Taps, fill and macros are left out. Areas are "
               f"the LEF outlines.")
    out.append("")
    out.append("In the table below, added cells count as positive and removed cells as negative. "
               "For a scan swap or a resizing, Cells is the number of cells changed and the area "
               "is the change, so the total gives the net change in cells.")
    if missing:
        out.append("")
        out.append(f"Not found: {', '.join(missing)}. The changes of a missing stage count under "
                   f"the next stage found.")
    out.append("")
    out += table(["Kind", "Stage", "Cells", "Area, um2", "Share"], rows, [24, 18, 8, 10, 7], 2)

    # Origin of the cells in the last stage
    kept = {}
    for name, master in final.items():
        if is_macro(master, areas) or kind_by_master(master) in APART:
            continue
        entry = kept.setdefault(origin[name], [0, 0.0])
        entry[0] += 1
        entry[1] += areas[master]
    origin_rows = []
    for kind in ["synthesis"] + KINDS:
        if kind in kept:
            count, area = kept[kind]
            origin_rows.append([kind, f"{count:,}", f"{area:,.0f}", f"{100 * area / end_area:.1f}%"])
    origin_rows.append(None)
    origin_rows.append(["total", f"{end_count:,}", f"{end_area:,.0f}", "100.0%"])
    out.append("")
    out.append("The cells of the last stage come from these steps, each at its present size:")
    out.append("")
    out += table(["Origin", "Cells", "Area, um2", "Share"], origin_rows, [24, 8, 10, 7], 1)

    # Taps and fill
    apart_rows = []
    for kind in APART:
        for label in stage_order:
            row = apart.rows.get((kind, label))
            if row:
                apart_rows.append([kind, label, f"{row[2]:,}", f"{row[1]:,.0f}"])
    out.append("")
    out.append("Taps and fill are counted apart:")
    out.append("")
    out += table(["Kind", "Stage", "Cells", "Area, um2"], apart_rows, [24, 18, 8, 10], 2)
    print("\n".join(out))

    unclassified = sum(abs(row[1]) for (kind, _), row in ledger.rows.items() if kind == "unclassified")
    share = 100 * unclassified / abs(growth) if growth else 0.0
    if share > arguments.max_unclassified:
        names = sorted(name for name, kind in origin.items() if kind == "unclassified")
        print(f"cell_breakdown: {share:.2f}% of the growth is unclassified "
              f"(limit {arguments.max_unclassified}%), such as {', '.join(names[:10])}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
