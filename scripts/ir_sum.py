#!/usr/bin/env python3
# ============================================================================
# ir_sum.py  Static drop of both levels added per rail
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# Item text of the ir check, e.g. "2.65 % (at most 2.25), 18.6 mV at ..."
ITEM_FIGURE = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)\s*%")
ITEM_VOLTS = re.compile(r",\s*([0-9]+(?:\.[0-9]+)?)\s*mV\b")

# Solver summary in ir/NET.log
LOG_FIGURE = re.compile(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", re.M)
LOG_VOLTS = re.compile(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V", re.M)


class SumError(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise SumError(f"{what}: unread figure '{text}'")


# ----------------------------------------------------------------------------
# One level's drops
# ----------------------------------------------------------------------------

# A sign-off output folder or its report.json. The ir check's items come
# first. A report without the ir check falls back on the solver logs in the
# folder's ir/, which the same run wrote.
def level_drops(path, rails, expected_name):
    path = Path(path)
    folder = path.parent if path.is_file() else path
    report_file = path if path.is_file() else path / "report.json"
    if not report_file.is_file():
        raise SumError(f"missing report {report_file}")
    try:
        report = json.loads(report_file.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise SumError(f"{report_file}: unreadable report ({error})")

    name = report.get("name")
    if expected_name and name != expected_name:
        raise SumError(f"{report_file}: report of {name}, not of {expected_name}")

    check = (report.get("checks") or {}).get("ir")
    drops = {}
    if check is not None:
        items = {item.get("name"): item for item in check.get("items", [])}
        for rail in rails:
            item = items.get(f"drop/{rail}")
            if item is None:
                raise SumError(f"{report_file}: ir check has no item drop/{rail}")
            text = item.get("text", "")
            figure = ITEM_FIGURE.match(text)
            if not figure:
                raise SumError(f"{report_file}: drop/{rail}: unread figure in '{text}'")
            volts = ITEM_VOLTS.search(text)
            drops[rail] = (number(figure.group(1), f"drop/{rail}"),
                           number(volts.group(1), f"drop/{rail}") if volts else None)
        return name, report_file, drops

    for rail in rails:
        log_file = folder / "ir" / f"{rail}.log"
        if not log_file.is_file():
            raise SumError(f"{report_file}: no ir check, and missing log {log_file}")
        text = log_file.read_text(errors="replace")
        if "SCRIPT FINISHED" not in text:
            raise SumError(f"{log_file}: the solver did not finish")
        figures = LOG_FIGURE.findall(text)
        volts = LOG_VOLTS.findall(text)
        if len(figures) != 1 or len(volts) != 1:
            raise SumError(f"{log_file}: unread figure ({len(figures)} drop lines)")
        drops[rail] = (number(figures[0], log_file), number(volts[0], log_file) * 1e3)
    return name, folder / "ir", drops


def millivolts(value):
    return "-" if value is None else f"{value:.2f}"


# ----------------------------------------------------------------------------
# Sum against the limit
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="partition's sign-off folder or report.json")
    parser.add_argument("--top", required=True, help="top's sign-off folder or report.json")
    parser.add_argument("--block-name", default="")
    parser.add_argument("--top-name", default="")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail")
    args = parser.parse_args()

    try:
        block_name, block_source, block = level_drops(args.block, args.rails, args.block_name)
        top_name, top_source, top = level_drops(args.top, args.rails, args.top_name)
    except SumError as error:
        print(f"ir_sum FAIL: {error}")
        return 1

    print(f"ir_sum: {block_name} from {block_source}")
    print(f"ir_sum: {top_name} from {top_source}")
    print(f"{'rail':<6} {'block %':>8} {'block mV':>9} {'top %':>8} {'top mV':>8} {'sum %':>8} {'limit %':>8}  verdict")
    failed = []
    for rail in args.rails:
        total = block[rail][0] + top[rail][0]
        # Sign-off prints two to four decimals, so the sum is judged as printed
        verdict = "ok" if round(total, 4) <= args.limit else "over"
        if verdict == "over":
            failed.append(rail)
        print(f"{rail:<6} {block[rail][0]:>8.4f} {millivolts(block[rail][1]):>9} {top[rail][0]:>8.4f} "
              f"{millivolts(top[rail][1]):>8} {total:>8.4f} {args.limit:>8.2f}  {verdict}")

    if failed:
        print(f"ir_sum FAIL: {', '.join(failed)} over {args.limit:g}% of the supply")
        return 1
    print("ir_sum PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
