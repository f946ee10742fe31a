#!/usr/bin/env python3
"""Static IR drop of the top and the partition added per rail, against the specification's 3%."""

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0


def drops(path):
    """{net: drop in % of the supply} from a sign-off report, or {None: worst} when it gives no net."""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: no figure in item {item['name']}: {item.get('text')!r}")
        found[match.group(1)] = float(value.group(1))
    if found:
        return found
    figure = report.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} gives no ir_drop_pct")
    return {None: float(figure)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="report.json of the top's sign-off run")
    parser.add_argument("partition", help="report.json of the partition's sign-off run")
    arguments = parser.parse_args()

    try:
        top = drops(arguments.top)
        partition = drops(arguments.partition)
    except (OSError, ValueError, KeyError) as error:
        print(f"ir budget: ERROR {error}")
        return 2

    # A level that gives only its worst net is charged that figure on every rail.
    rails = sorted({net for net in (*top, *partition) if net is not None}) or ["all rails"]
    failures = 0
    for rail in rails:
        figures = []
        for name, level in (("top", top), ("partition", partition)):
            value = level.get(rail, level.get(None))
            if value is None:
                print(f"ir budget: ERROR no {name} figure for {rail}")
                return 2
            figures.append(value)
        total = sum(figures)
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{'IR drop ' + rail:44s} {total:10.2f} %   (at most {LIMIT_PCT:g}) {verdict}"
              f"  top {figures[0]:.2f} + partition {figures[1]:.2f}")
    print(f"ir budget: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
