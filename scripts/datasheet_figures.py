#!/usr/bin/env python3
# ==============================================================================
# datasheet_figures.py    Figures of the integration notes from the views
# ==============================================================================
"""Print the tables of the integration notes that come from one layout.

Usage: datasheet_figures.py HANDOFF_DIR READBACK_DIR SIGNOFF_DIR

HANDOFF_DIR holds the views (senna_spm_slow.lib, senna_spm_fast.lib and
the models of mode shift, senna_spm_shift_slow.lib and
senna_spm_shift_fast.lib), READBACK_DIR the read-back's model tables
(model_slow.txt, model_fast.txt, model_shift_slow.txt, model_shift_fast.txt)
and SIGNOFF_DIR the sign-off run's folder of the block (timing/func/CORNER/
sta.tsv). Every figure that the notes take from a run is printed: the pin
loads and limits of the ss model, the clock tree arcs of the models of both
modes, the arrival of each clock at its register pins, and the port times
of the models of both modes by port group. A missing file or an unparsed
line stops the script with exit status 1.
"""

import os
import re
import sys

CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
NAME = "senna_spm"

# Port groups of the notes, in their order
INPUT_GROUPS = [("ptK_in_*", r"pt\d_in_"), ("cand_in_*", r"cand_in_"),
                ("scan_in", r"scan_in\["), ("scan_en", r"scan_en$"),
                ("ring_in_data", r"ring_in_data\[")]
OUTPUT_GROUPS = [("ptK_out_*", r"pt\d_out_"), ("cand_out_*", r"cand_out_"),
                 ("scan_out", r"scan_out\["), ("ring_out_data", r"ring_out_data\[")]
# Mode shift times the resets on clk as well
SHIFT_INPUT_GROUPS = INPUT_GROUPS + [("rst_n", r"rst_n$"), ("ring_rst_n", r"ring_rst_n$")]
LOAD_GROUPS = [("ptK_in_*", r"pt\d_in_"), ("cand_in_*", r"cand_in_"),
               ("scan_*, rst_n", r"(scan_(in\[|en$|mode$)|rst_n$)"),
               ("ring_in_data", r"ring_in_data\["), ("ring_rst_n", r"ring_rst_n$")]


def fail(message):
    print(f"FAIL datasheet-figures: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def liberty_pins(text):
    """Pins of the block's cell with direction, capacitance, limits and the
    first value of each clock tree table."""
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = match.group(1), match.group(2)
        pin = {"direction": re.search(r"direction : (\w+);", body).group(1)}
        for key in ("capacitance", "max_transition", "max_capacitance"):
            found = re.search(rf"\n      {key} : ([-\d.eE]+);", body)
            if found:
                pin[key] = float(found.group(1))
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arc = re.search(rf"timing_type : {kind};(.*?)\n      \}}", body, re.S)
            if arc:
                firsts = [float(v.split(",")[0]) for v in
                          re.findall(r'values\("([^"]+)"\)', arc.group(1))]
                if not firsts:
                    fail(f"unparsed {kind} arc of {name}")
                pin[kind] = firsts
        pins[name] = pin
    if not pins:
        fail("no pins in the Liberty model")
    return pins


def model_times(path):
    times = {"none": {}}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("setup", "hold", "early", "late"):
            fail(f"unparsed line {number} of {path}: {line}")
        # A port with no arc of that kind, such as a reset's hold or the scan
        # enable's setup, reads none.
        if fields[3] == "none":
            times["none"].setdefault(fields[1], set()).add(fields[0])
            continue
        try:
            times.setdefault(fields[1], {})[fields[0]] = float(fields[3])
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line}")
    return times


def sinks(path):
    arrivals = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                fail(f"unparsed sink line of {path}: {line}")
            arrivals.setdefault(fields[1], []).append(float(fields[3]))
    if not arrivals:
        fail(f"no sink lines in {path}")
    return arrivals


def group_range(values, pattern, names):
    chosen = [values[n] for n in names if re.match(pattern, n)]
    if not chosen:
        fail(f"no port matches {pattern}")
    return min(chosen), max(chosen)


def group_text(times, kind, pattern):
    """The range of a port group, or none where every port of it has no arc."""
    values = times.get(kind, {})
    if not any(re.match(pattern, n) for n in values):
        if any(re.match(pattern, n) for n in times["none"].get(kind, ())):
            return "none"
    return span(*group_range(values, pattern, values))


def span(low, high, digits=2):
    text_low, text_high = f"{low:.{digits}f}", f"{high:.{digits}f}"
    return text_low if text_low == text_high else f"{text_low} to {text_high}"


def print_port_times(readback, stem, input_groups):
    for corner in CORNERS:
        times = model_times(os.path.join(readback, f"model_{stem}{corner}.txt"))
        for label, pattern in input_groups:
            setup = group_text(times, "setup", pattern)
            hold = group_text(times, "hold", pattern)
            print(f"  {label:16s} {corner}  setup {setup}  hold {hold}")
        for label, pattern in OUTPUT_GROUPS:
            early = group_range(times["early"], pattern, times["early"])
            late = group_range(times["late"], pattern, times["late"])
            print(f"  {label:16s} {corner}  earliest {early[0]:.2f}  latest {late[1]:.2f}")


def print_clock_arcs(libs, clocks):
    for corner in CORNERS:
        for clock in clocks:
            pin = libs[corner][clock]
            if "min_clock_tree_path" not in pin or "max_clock_tree_path" not in pin:
                fail(f"no clock tree arcs on {clock} in the {corner} model")
            print(f"  {clock:9s} {corner}  {min(pin['min_clock_tree_path']):.2f} to "
                  f"{max(pin['max_clock_tree_path']):.2f}")


def main():
    if len(sys.argv) != 4:
        fail("usage: datasheet_figures.py HANDOFF_DIR READBACK_DIR SIGNOFF_DIR")
    handoff, readback, signoff = sys.argv[1:]

    libs = {c: liberty_pins(read(os.path.join(handoff, f"{NAME}_{c}.lib"))) for c in CORNERS}
    shift_libs = {c: liberty_pins(read(os.path.join(handoff, f"{NAME}_shift_{c}.lib"))) for c in CORNERS}
    slow = libs["slow"]

    print("Pin loads and limits, ss model")
    for label, pattern in LOAD_GROUPS:
        names = [n for n, p in slow.items() if p["direction"] == "input" and re.match(pattern, n)]
        if not names:
            fail(f"no input matches {pattern}")
        caps = [slow[n]["capacitance"] * 1000 for n in names]
        slews = [slow[n]["max_transition"] for n in names if "max_transition" in slow[n]]
        print(f"  {label:16s} {span(min(caps), max(caps), 0)} fF, "
              f"slew at most {min(slews):.2f} ns")
    for label, pattern in OUTPUT_GROUPS:
        names = [n for n, p in slow.items() if p["direction"] == "output" and re.match(pattern, n)]
        if not names:
            fail(f"no output matches {pattern}")
        caps = [slow[n]["capacitance"] * 1000 for n in names]
        room = [(slow[n]["max_capacitance"] - slow[n]["capacitance"]) * 1000 for n in names]
        print(f"  {label:16s} {span(min(caps), max(caps), 0)} fF own, "
              f"load at most {min(room):.0f} fF")

    print("Clock tree arcs of the models (sharp edge), ns")
    print_clock_arcs(libs, ("clk", "ring_clk"))
    print("Clock tree arcs of the models of mode shift (sharp edge), ns")
    print_clock_arcs(shift_libs, ("clk",))

    print("Clock arrival at the register pins, sign-off, mode func, ns")
    for corner, name in CORNERS.items():
        arrivals = sinks(os.path.join(signoff, "timing", "func", name, "sta.tsv"))
        for clock in ("clk", "ring_clk"):
            values = arrivals.get(clock)
            if not values:
                fail(f"no sinks of {clock} at {corner}")
            mean = sum(values) / len(values)
            print(f"  {clock:9s} {corner}  min {min(values):.2f} mean {mean:.2f} "
                  f"max {max(values):.2f} spread {max(values) - min(values):.2f} "
                  f"({len(values)} pins)")

    print("Port times of the models, ns")
    print_port_times(readback, "", INPUT_GROUPS)
    print("Port times of the models of mode shift, all on clk, ns")
    print_port_times(readback, "shift_", SHIFT_INPUT_GROUPS)


if __name__ == "__main__":
    main()
