#!/usr/bin/env python3
"""Port budgets of the channel partition for one mode, as a CSV table for the hand-off."""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib

DELAY = re.compile(
    r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]( -rise| -fall)?( -min| -max)?"
    r"( -add_delay)?( -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$")
CLOCK = re.compile(r"create_clock -name (\S+) -period (\S+) \[get_ports \{([^}]+)\}\]")
BIT = re.compile(r"(.+)\[(\d+)\]$")


def lef_ports(path):
    """{port: direction} of the signal pins in a LEF abstract."""
    ports = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["PIN"]:
                name = words[1]
            elif name and words[:1] == ["DIRECTION"]:
                ports[name] = words[1].lower()
            elif name and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                ports.pop(name, None)
            elif words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    if not ports:
        raise ValueError(f"{path} has no signal pins")
    return ports


def sdc_delays(path):
    """Port delays in ps ({(port, direction, bound): value}), clock ports and the period of a written SDC."""
    delays = {}
    clocks = {}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith(("set_input_delay", "set_output_delay")):
                match = DELAY.match(line)
                if not match or match.group(4):
                    raise ValueError(f"{path}: cannot read the line: {line}")
                direction, value, _, _, bound, _, _, reference, port = match.groups()
                bounds = [bound.strip()[1:]] if bound else ["min", "max"]
                for one in bounds:
                    delays[(port, direction, one)] = (float(value), reference or "")
            elif line.startswith("create_clock"):
                match = CLOCK.match(line)
                if not match:
                    raise ValueError(f"{path}: cannot read the line: {line}")
                clocks[match.group(3)] = (match.group(1), float(match.group(2)))
    return delays, clocks


def budget(entries, port, direction, mode):
    """(min, max) in ns of the first [[timing.port]] entry that gives this port a budget in the mode."""
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if mode in entry.get("modes", []) and key in entry:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
                low, high = entry[key]
                return float(low), float(high)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the partition's sign-off configuration (signoff/psr_channel.toml)")
    parser.add_argument("limits", help="its limits (signoff/psr_channel.limits.toml)")
    parser.add_argument("mode", choices=["func", "shift", "capture"])
    parser.add_argument("sdc", help="the mode's SDC as written for the hand-off")
    parser.add_argument("lef", help="the partition's LEF abstract")
    parser.add_argument("output", help="CSV to write")
    arguments = parser.parse_args()

    with open(arguments.config, "rb") as stream:
        entries = tomllib.load(stream).get("timing", {}).get("port", [])
    with open(arguments.limits, "rb") as stream:
        clocks = tomllib.load(stream).get("timing", {}).get("clock", [])
    periods = [clock["period_ns"] for clock in clocks if arguments.mode in clock.get("modes", [])]
    if len(periods) != 1:
        sys.exit(f"views_budgets: {arguments.limits} gives {len(periods)} clocks for mode {arguments.mode}")
    period_ns = float(periods[0])

    try:
        ports = lef_ports(arguments.lef)
        delays, clock_ports = sdc_delays(arguments.sdc)
    except ValueError as error:
        sys.exit(f"views_budgets: {error}")
    if len(clock_ports) != 1:
        sys.exit(f"views_budgets: {arguments.sdc} defines {len(clock_ports)} clocks, not one")
    (clock, period_sdc), = clock_ports.values()
    if abs(period_sdc - 1000.0 * period_ns) > 1e-6:
        sys.exit(f"views_budgets: {arguments.sdc} has a period of {period_sdc} ps, the limits {period_ns} ns")

    # one row a bus, in the LEF's order of first appearance
    rows = {}
    for port, direction in ports.items():
        if port in clock_ports:
            continue
        match = BIT.match(port)
        bus = match.group(1) if match else port
        given = budget(entries, port, direction, arguments.mode)
        if given is None:
            sys.exit(f"views_budgets: {port} has no {direction} budget for mode {arguments.mode} "
                     f"in {arguments.config}")
        written = []
        for bound in ("max", "min"):
            if (port, direction, bound) not in delays:
                sys.exit(f"views_budgets: {arguments.sdc} sets no {bound} {direction} delay on {port}")
            written.append(delays[(port, direction, bound)])
        values = (direction, given[1], given[0], written[0][0] / 1000.0, written[1][0] / 1000.0, written[0][1])
        if bus in rows:
            if rows[bus]["values"] != values:
                sys.exit(f"views_budgets: the bits of {bus} have different budgets")
            rows[bus]["bits"] += 1
        else:
            rows[bus] = {"values": values, "bits": 1}

    with open(arguments.output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["port", "direction", "bits", "budget_max_ns", "budget_min_ns", "sdc_max_ns",
                         "sdc_min_ns", "clock", "period_ns", "reference_pin"])
        for bus, row in rows.items():
            direction, high, low, sdc_high, sdc_low, reference = row["values"]
            writer.writerow([bus, direction, row["bits"], f"{high:g}", f"{low:g}", f"{sdc_high:g}",
                             f"{sdc_low:g}", clock, f"{period_ns:g}", reference])
    print(f"views_budgets: {len(rows)} port groups for mode {arguments.mode} in {arguments.output}")


if __name__ == "__main__":
    main()
