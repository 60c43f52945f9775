#!/usr/bin/env python3
import argparse
import math
import subprocess
import sys
import textwrap
from pathlib import Path

CORNERS = ("slow", "fast")
LANES = [f"u_lane{index}" for index in range(4)]
TOP_GROUPS = (("top.core_clk", "Top, ``core_clk``"), ("top.apb_clk", "Top, ``apb_clk``"))
MACRO_PINS = 16
LANE_FIELDS = ("pin_early", "pin_late", "root_early", "root_late", "root_pins",
               "count", "min", "max", "mean", "spread", "unclocked")
GROUP_FIELDS = ("count", "min", "max", "mean", "spread")
DOMAIN_FIELDS = ("insertion", "skew", "count")
GATE_FIELDS = ("gate_late", "gate_slew", "pin_slew")
HOLD_FIELDS = ("hold_cells", "hold_area_um2", "cell_area_um2", "hold_pct")
COUNT_FIELDS = {"root_pins", "count", "unclocked", "hold_cells"}
MODE_TITLES = {"func": "Functional mode", "shift": "Scan shift mode"}


class Figures:
    def __init__(self, mode, path, errors):
        self.mode = mode
        self.errors = errors
        self.values = {}
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            errors.append(f"{path}: {error.strerror}")
            return
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or words[0] not in CORNERS + ("any",):
                errors.append(f"{path}:{number}: unparsed line: {line}")
                continue
            corner, group, field, text = words
            try:
                value = int(text) if field in COUNT_FIELDS else float(text)
                if not math.isfinite(value):
                    raise ValueError
            except ValueError:
                errors.append(f"{path}:{number}: unparsed value: {line}")
                continue
            if (corner, group, field) in self.values:
                errors.append(f"{path}:{number}: repeated figure: {corner} {group} {field}")
            self.values[corner, group, field] = value
        if not self.values:
            errors.append(f"{path}: no figures")

    def get(self, corner, group, field):
        value = self.values.get((corner, group, field))
        if value is None:
            self.errors.append(f"missing figure: {self.mode} {corner} {group} {field}")
        return value

    def macro_pins(self, corner):
        pins = sorted(group for (where, group, field) in self.values if where == corner and field == "late")
        if len(pins) != MACRO_PINS:
            self.errors.append(f"missing figure: {self.mode} {corner} has {len(pins)} SRAM clock pins, "
                               f"not {MACRO_PINS}")
        return pins

    def gate_figures(self, corner, pin):
        return [self.get(corner, pin, field) for field in GATE_FIELDS]

    def check(self):
        for corner in CORNERS:
            for lane in LANES:
                for field in LANE_FIELDS:
                    self.get(corner, lane, field)
            for group, _ in TOP_GROUPS:
                for field in GROUP_FIELDS:
                    self.get(corner, group, field)
            self.get(corner, "top", "unclocked")
            for field in DOMAIN_FIELDS:
                self.get(corner, "all", field)
            for pin in self.macro_pins(corner):
                self.gate_figures(corner, pin)
        for level in ["top"] + LANES + ["all"]:
            for field in HOLD_FIELDS:
                self.get("any", level, field)


def commit():
    root = Path(__file__).resolve().parent.parent
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "-C", str(root), "status", "--porcelain"], check=True,
                                capture_output=True, text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"clock_report: no commit from git: {error}")
    modified = any(line and not line.startswith("??") for line in status)
    return f"{head} (modified)" if modified else head


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n\n"


def paragraph(text):
    return textwrap.fill(text, 78, break_on_hyphens=False, break_long_words=False) + "\n\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n\n"


def mode_title(figures):
    return MODE_TITLES.get(figures.mode, f"{figures.mode} mode")


def corner_section(figures, corner):
    get = lambda group, field: figures.get(corner, group, field)
    out = heading(f"{corner.capitalize()} corner, {mode_title(figures).lower()}", "~")
    out += paragraph(f"The largest insertion is {get('all', 'insertion'):.3f} ns and the core-domain skew is "
                     f"{get('all', 'skew'):.3f} ns over {get('all', 'count')} sinks.")

    rows = [[f"``{lane}``", f"{get(lane, 'pin_early'):.3f}", f"{get(lane, 'pin_late'):.3f}",
             f"{get(lane, 'root_early'):.3f}", f"{get(lane, 'root_late'):.3f}"] for lane in LANES]
    out += table("Lane clock pins, rising edge (ns)",
                 ["Lane", "Pin, early", "Pin, late", "Root buffer, early", "Root buffer, late"], rows)

    rows = [[f"``{lane}``", get(lane, "count"), f"{get(lane, 'min'):.3f}", f"{get(lane, 'max'):.3f}",
             f"{get(lane, 'mean'):.3f}", f"{get(lane, 'spread'):.3f}"] for lane in LANES]
    rows += [[title, get(group, "count"), f"{get(group, 'min'):.3f}", f"{get(group, 'max'):.3f}",
              f"{get(group, 'mean'):.3f}", f"{get(group, 'spread'):.3f}"] for group, title in TOP_GROUPS]
    out += table("Register clock pins, late arrival (ns)",
                 ["Registers", "Clock pins", "Minimum", "Maximum", "Mean", "Spread"], rows)
    unclocked = [(lane, get(lane, "unclocked")) for lane in LANES] + [("the top", get("top", "unclocked"))]
    missing = [f"{count} in {where}" for where, count in unclocked if count]
    if missing:
        out += paragraph(f"Register clock pins without a clock arrival: {', '.join(missing)}.")

    macros = {}
    for pin in figures.macro_pins(corner):
        instance, _, name = pin.rpartition("/")
        macros.setdefault(instance, {})[name] = get(pin, "late")
    rows = [[f"``{instance}``"] + [f"{pins[name]:.3f}" if name in pins else "missing"
                                  for name in ("clk0", "clk1")] for instance, pins in sorted(macros.items())]
    for instance, pins in macros.items():
        if set(pins) != {"clk0", "clk1"}:
            figures.errors.append(f"missing figure: {figures.mode} {corner} {instance} has pins {sorted(pins)}")
    out += table("SRAM clock pins, late arrival (ns, estimates)", ["Macro", "``clk0``", "``clk1``"], rows)

    rows = []
    for pin in figures.macro_pins(corner):
        gate_late, gate_slew, pin_slew = figures.gate_figures(corner, pin)
        if None in (gate_late, gate_slew, pin_slew):
            continue
        rows.append([f"``{pin}``", f"{gate_late:.3f}", f"{get(pin, 'late'):.3f}", f"{gate_slew:.3f}",
                     f"{pin_slew:.3f}"])
    out += table("SRAM clock gates, late arrival and slew (ns, estimates)",
                 ["Macro pin", "Gate clock", "Macro pin", "Gate output slew", "Macro pin slew"], rows)
    return out


def hold_section(figures):
    get = lambda level, field: figures.get("any", level, field)
    titles = [("top", "Top's own cells")] + [(lane, f"``{lane}``") for lane in LANES] + [("all", "Both levels")]
    rows = [[title, get(level, "hold_cells"), f"{get(level, 'hold_area_um2'):.1f}",
             f"{get(level, 'cell_area_um2'):.1f}", f"{get(level, 'hold_pct'):.2f}"] for level, title in titles]
    return heading(f"Hold buffers, {mode_title(figures).lower()}", "~") + table(
        "Hold buffers by level", ["Level", "Cells", "Area (um2)", "Cell area (um2)", "Share (%)"], rows)


def main():
    parser = argparse.ArgumentParser(description="clock report from the flat timing's clock figures")
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", default="bpa_top")
    parser.add_argument("--output", required=True)
    parser.add_argument("--figures", nargs=2, action="append", metavar=("MODE", "FILE"), required=True)
    arguments = parser.parse_args()

    errors = []
    modes = [Figures(mode, path, errors) for mode, path in arguments.figures]
    for figures in modes:
        if figures.values:
            figures.check()
    if errors:
        sys.exit("clock_report: " + "\nclock_report: ".join(errors))

    out = heading("Clock report", "=")
    out += paragraph(f"This report is written by ``make LEVEL={arguments.level} flat-timing`` through "
                     f"scripts/clock_report.py from the flat timing of run {arguments.run} at commit "
                     f"{commit()}, and is not edited by hand.")
    out += paragraph("Both levels are timed flat on their extracted parasitics with 5% on-chip variation, each lane "
            "copy through its own clock tree. An arrival is that of the rising clock edge, a register's "
            "insertion is its late arrival, and the core-domain skew is the spread of the late arrivals over "
            "every ``core_clk`` sink: the lanes' registers, the sixteen SRAM clock pins and the top's "
            "registers. Each SRAM clock pin is driven by a clock gate of its own beside the pin, and is "
            "counted at the pin, past its gate. The slow corner is ss, 1.60 V, 100 C with maximum RC, and the "
            "fast corner ff, 1.95 V, "
                     "-40 C with minimum RC. The specification allows 6.0 ns of insertion at the slow corner and "
                     "0.7 ns of skew.")
    out += paragraph("The timer gives a lane's clock pin the arrival of the top's buffer that drives it, so each lane "
            "is also given at the input of its root clock buffer, past the top's wire. The APB registers are "
            "counted with ``apb_clk``. The SRAM has only a typical timing view, so the arrivals at its clock "
            "pins are estimates.")
    out += paragraph("Hold buffers are the cells that the layout adds for hold (delay cells and hold buffers). Each "
            "share is of the standard-cell area of its level, SRAMs left out, and the specification's limit "
            "is 8% for both levels together.")
    for figures in modes:
        out += heading(mode_title(figures), "-")
        for corner in CORNERS:
            out += corner_section(figures, corner)
        out += hold_section(figures)
    if errors:
        sys.exit("clock_report: " + "\nclock_report: ".join(errors))

    output = Path(arguments.output)
    temporary = output.with_name(output.name + ".new")
    temporary.write_text(out.rstrip("\n") + "\n")
    temporary.replace(output)


if __name__ == "__main__":
    main()
