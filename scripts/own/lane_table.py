"""Merges the lane_capture.tcl reports of every corner and mode into one table per lane, and judges them."""

import argparse
import os
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ["func", "shift"]
LANES = [0, 1, 2, 3]
FLOPS_PER_LANE = 24

TITLE = re.compile(r"^Lane capture at the (?P<corner>slow|fast) corner \((?:SS|FF)\), mode (?P<mode>func|shift), "
                   r"database (?P<database>\S+), parasitics (?P<parasitics>.+)$")
WINDOW = re.compile(r"^Pins valid (?P<before>[\d.]+) ps before and (?P<after>[\d.]+) ps after the rising edge of rx_clkN "
                    r"\(period (?P<period>[\d.]+) ps\)$")
UNITS = "Slack with OCV derate, clock arrival at the capture flops without it (ps)"
FLOP_HEADER = re.compile(r"^lane\s+pin\s+setup\s+hold\s+capture flop$")
FLOP_ROW = re.compile(r"^(?P<lane>\d)\s+(?P<pin>rx\d_\S+)\s+(?P<setup>-?\d+\.\d)\s+(?P<hold>-?\d+\.\d)\s+(?P<flop>\S+)$")
CLOCK_HEADER = re.compile(r"^lane\s+clock\s+flops\s+min arrival\s+max arrival\s+skew$")
CLOCK_ROW = re.compile(r"^(?P<lane>\d)\s+rx_clk(?P=lane)\s+(?P<flops>\d+)\s+(?P<low>-?\d+\.\d)\s+(?P<high>-?\d+\.\d)\s+"
                       r"(?P<skew>-?\d+\.\d)$")

failures = []


def fail(message):
    print(f"FAIL  {message}")
    failures.append(message)


def lane_pins(lane):
    return {f"rx{lane}_valid", f"rx{lane}_polarity"} | {f"rx{lane}_stamp[{bit}]" for bit in range(22)}


def read_report(path, database):
    """Flop and clock rows of one report, or None when it can't be used."""
    if not os.path.isfile(path):
        fail(f"{path} not found")
        return None
    with open(path) as report:
        lines = report.read().splitlines()
    if len(lines) < 3:
        fail(f"{os.path.basename(path)}: {len(lines)} lines, without its title, window and units")
        return None

    report = {"flops": {lane: {} for lane in LANES}, "clocks": {}}
    unread = []
    for number, line in enumerate(lines, start=1):
        line = line.rstrip()
        if number == 1:
            match = TITLE.match(line)
            if match is None:
                unread.append(number)
                continue
            report.update(match.groupdict())
        elif number == 2:
            match = WINDOW.match(line)
            if match is None:
                unread.append(number)
                continue
            report["window"] = f"valid {match['before']} ps before and {match['after']} ps after (period {match['period']} ps)"
        elif number == 3:
            if line != UNITS:
                unread.append(number)
        elif not line or FLOP_HEADER.match(line) or CLOCK_HEADER.match(line):
            continue
        elif match := FLOP_ROW.match(line):
            lane = int(match["lane"])
            if lane not in LANES or match["flop"] in report["flops"][lane]:
                unread.append(number)
                continue
            report["flops"][lane][match["flop"]] = {
                "pin": match["pin"], "setup": float(match["setup"]), "hold": float(match["hold"])}
        elif match := CLOCK_ROW.match(line):
            lane = int(match["lane"])
            if lane not in LANES or lane in report["clocks"]:
                unread.append(number)
                continue
            report["clocks"][lane] = {key: float(match[key]) for key in ("flops", "low", "high", "skew")}
        else:
            unread.append(number)

    name = os.path.basename(path)
    if unread:
        fail(f"{name}: {len(unread)} lines not understood, first line {unread[0]}: {lines[unread[0] - 1]!r}")
        return None
    expected = re.match(r"^lane_capture_(slow|fast)_(func|shift)\.rpt$", name)
    if expected is None or (report.get("corner"), report.get("mode")) != expected.groups():
        fail(f"{name}: the title names corner {report.get('corner')} and mode {report.get('mode')}")
        return None
    if os.path.realpath(report["database"]) != os.path.realpath(database):
        fail(f"{name}: timed {report['database']}, not {database}")
        return None
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of lane_capture_<corner>_<mode>.rpt")
    parser.add_argument("--odb", required=True, help="database that every report must have timed")
    parser.add_argument("--output", required=True)
    parser.add_argument("--skew-target", type=float, default=20.0, help="capture-flop skew of a lane (ps)")
    parser.add_argument("--insertion-target", type=float, default=150.0, help="rx_clkN arrival at its capture flops (ps)")
    arguments = parser.parse_args()

    reports = {}
    for corner in CORNERS:
        for mode in MODES:
            report = read_report(os.path.join(arguments.reports, f"lane_capture_{corner}_{mode}.rpt"), arguments.odb)
            if report is not None:
                reports[(corner, mode)] = report
    if len(reports) != len(CORNERS) * len(MODES):
        sys.exit(f"lane_table: {len(failures)} reports missing or unreadable")

    lines = [f"Lane capture of {arguments.odb}"]
    for (corner, mode), report in reports.items():
        lines.append(f"{CORNERS[corner]} {mode}: pins {report['window']}, parasitics {report['parasitics']}")

    # Worst slack of each lane at each corner and mode
    lines += ["", "Worst slack of each lane (ps)", ""]
    lines.append(f"{'lane':<5} {'corner':<6} {'mode':<6} {'setup':>8}  {'pin':<16} {'hold':>8}  pin")
    for lane in LANES:
        for (corner, mode), report in reports.items():
            timed = report["flops"][lane].values()
            if not timed:
                continue
            setup = min(timed, key=lambda flop: flop["setup"])
            hold = min(timed, key=lambda flop: flop["hold"])
            lines.append(f"{lane:<5} {CORNERS[corner]:<6} {mode:<6} {setup['setup']:>8.1f}  {setup['pin']:<16} "
                         f"{hold['hold']:>8.1f}  {hold['pin']}")

    # Worst slack of each flop over the corners and modes
    for lane in LANES:
        flop_sets = {key: set(report["flops"][lane]) for key, report in reports.items()}
        flops = set.union(*flop_sets.values())
        for (corner, mode), found in flop_sets.items():
            if found != flops:
                fail(f"lane {lane}: {CORNERS[corner]} {mode} lacks {len(flops - found)} of the flops the others time")
        pins = sorted(report["flops"][lane][flop]["pin"] for report in reports.values() for flop in report["flops"][lane])
        if len(flops) != FLOPS_PER_LANE or set(pins) != lane_pins(lane):
            fail(f"lane {lane}: {len(flops)} capture flops for {len(set(pins))} pins, not {FLOPS_PER_LANE} for "
                 f"rx{lane}_valid, rx{lane}_polarity and rx{lane}_stamp[21:0]")

        lines += ["", f"Lane {lane}, worst slack of each capture flop over SS and FF in func and shift (ps)", ""]
        lines.append(f"{'capture flop':<56} {'pin':<16} {'setup':>8}  {'at':<9} {'hold':>8}  at")
        rows = []
        for flop in flops:
            timed = [(report["flops"][lane][flop], f"{CORNERS[corner]} {mode}")
                     for (corner, mode), report in reports.items() if flop in report["flops"][lane]]
            setup = min(timed, key=lambda item: item[0]["setup"])
            hold = min(timed, key=lambda item: item[0]["hold"])
            rows.append((setup[0]["pin"], flop, setup[0]["setup"], setup[1], hold[0]["hold"], hold[1]))
        rows.sort(key=lambda row: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", row[0])])
        for pin, flop, setup, setup_at, hold, hold_at in rows:
            lines.append(f"{flop:<56} {pin:<16} {setup:>8.1f}  {setup_at:<9} {hold:>8.1f}  {hold_at}")
            if setup < 0 or hold < 0:
                fail(f"lane {lane}: {flop} has {min(setup, hold):.1f} ps of {'setup' if setup < 0 else 'hold'} slack")

    # Clock arrival at the capture flops
    lines += ["", "Capture clocks: skew across each lane's capture flops and the latest arrival at them (ps)", ""]
    lines.append(f"{'clock':<8} {'corner':<6} {'mode':<6} {'flops':>5} {'skew':>7} {'target':>7} "
                 f"{'insertion':>10} {'target':>7}  result")
    for lane in LANES:
        for (corner, mode), report in reports.items():
            clock = report["clocks"].get(lane)
            if clock is None:
                fail(f"lane {lane}: no clock row at {CORNERS[corner]} {mode}")
                continue
            passed = (clock["skew"] <= arguments.skew_target and clock["high"] <= arguments.insertion_target
                      and clock["flops"] == FLOPS_PER_LANE)
            lines.append(f"rx_clk{lane:<2} {CORNERS[corner]:<6} {mode:<6} {clock['flops']:>5.0f} {clock['skew']:>7.1f} "
                         f"{arguments.skew_target:>7.0f} {clock['high']:>10.1f} {arguments.insertion_target:>7.0f}  "
                         f"{'pass' if passed else 'FAIL'}")
            if not passed:
                fail(f"rx_clk{lane} at {CORNERS[corner]} {mode}: {clock['flops']:.0f} flops, skew {clock['skew']:.1f} ps "
                     f"(at most {arguments.skew_target:g}), insertion {clock['high']:.1f} ps "
                     f"(at most {arguments.insertion_target:g})")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(f"lane_table: {len(failures)} checks failed")
    print("lane_table: every capture flop meets the pin window, and every capture clock its targets")


if __name__ == "__main__":
    main()
