#!/usr/bin/env python3
"""Static IR drop across the levels."""

import argparse
import json
import re
import sys
import tomllib

# The specification's static drop per rail, from the block's supply straps to
# any cell. The drops of the two levels add. Each level's own share (1.5%) is
# the limit that its sign-off run holds it to.
TOTAL_LIMIT = 3.0
SHARE = 1.5

PERCENT = re.compile(r"^\s*(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) %")

# how the ir check's note says each rail was fed
FED_AT_SOURCES = r"\b{rail} (at the (\d+) points of power\.sources)"
FED_AT_PINS = r"\b{rail} (over its (\d+) pin shapes on \w+)"


def rail_drops(path, level, rails):
    """{rail: (percent, status, text)} from one sign-off report, and problems."""
    problems = []
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return {}, [f"{level}: cannot read {path}: {error}"]
    if report.get("name") != level:
        problems.append(f"{path} is the report of {report.get('name')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        state = "was left out of the run" if "ir" in report.get("not_run", []) else "is not in the report"
        return {}, problems + [f"{level}: the ir check {state} ({path}, verdict {report.get('verdict')})"]
    if check.get("status") not in ("pass", "fail"):
        problems.append(f"{level}: the ir check ended with status {check.get('status')!r}")
    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            problems.append(f"{level}: no drop/{rail} in the ir check")
            continue
        match = PERCENT.match(item.get("text", ""))
        if not match or item.get("status") == "error":
            problems.append(f"{level}: drop/{rail} gives no figure: {item.get('text')!r}")
            continue
        drops[rail] = (float(match.group(1)), item.get("status"), item.get("text"))
    return drops, problems


def rail_feeds(path, level, rails):
    """{rail: (kind, count, text)} from the ir check's note, and problems."""
    try:
        with open(path) as handle:
            check = json.load(handle).get("checks", {}).get("ir")
    except (OSError, ValueError):
        return {}, []
    if check is None:
        return {}, []
    notes = " ".join(check.get("notes", []))
    feeds = {}
    problems = []
    for rail in rails:
        sources = re.search(FED_AT_SOURCES.format(rail=re.escape(rail)), notes)
        pins = re.search(FED_AT_PINS.format(rail=re.escape(rail)), notes)
        if sources:
            feeds[rail] = ("sources", int(sources.group(2)), sources.group(1))
        elif pins:
            feeds[rail] = ("pins", int(pins.group(2)), pins.group(1))
        else:
            problems.append(f"{level}: the ir check does not say where {rail} was fed: {notes!r}")
    return feeds, problems


def listed_feeds(path):
    """{rail: number of points} from the top's feed list, and problems."""
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
    except (OSError, ValueError) as error:
        return {}, [f"cannot read the feed list {path}: {error}"]
    if not sources:
        return {}, [f"the feed list {path} holds no power.sources"]
    return {rail: len(points) for rail, points in sources.items()}, []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chan-report", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--top-feed", default="signoff/olc_top.power.toml",
                        help="the top's feed points (power.sources) at the die edge")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    options = parser.parse_args()

    levels = [("olc_chan", options.chan_report), ("olc_top", options.top_report)]
    drops = {}
    feeds = {}
    problems = []
    for level, path in levels:
        print(f"ir split: reading {path}")
        drops[level], found = rail_drops(path, level, options.rails)
        problems += found
        feeds[level], found = rail_feeds(path, level, options.rails)
        problems += found

    # The top's drop counts only when it was fed at the die edge, at the
    # points of the current list. Fed over its TopMetal2 pins, which cover
    # every strap along its length, it reads several times too low.
    print(f"ir split: reading {options.top_feed}")
    listed, found = listed_feeds(options.top_feed)
    problems += found
    for level, _ in levels:
        for rail, (kind, count, text) in sorted(feeds[level].items()):
            print(f"ir split: {level} {rail} fed {text}")
    for rail, (kind, count, text) in sorted(feeds["olc_top"].items() if listed else []):
        if kind != "sources":
            problems.append(f"olc_top: {rail} was fed {text}, not at the {listed.get(rail, 0)} feed points "
                            f"of {options.top_feed}")
        elif count != listed.get(rail):
            problems.append(f"olc_top: {rail} was fed at {count} points, but {options.top_feed} holds "
                            f"{listed.get(rail, 0)}")

    # each rail: both levels and their sum
    print(f"{'rail':6} {'olc_chan':>9} {'olc_top':>9} {'sum':>7} {'limit':>6}")
    for rail in options.rails:
        values = [drops[level].get(rail, (None,))[0] for level, _ in levels]
        shown = [f"{value:8.3f}%" if value is not None else f"{'missing':>9}" for value in values]
        if None in values:
            print(f"{rail:6} {shown[0]} {shown[1]} {'':>7} {TOTAL_LIMIT:5.1f}%")
            continue
        total = sum(values)
        print(f"{rail:6} {shown[0]} {shown[1]} {total:6.3f}% {TOTAL_LIMIT:5.1f}%")
        if total > TOTAL_LIMIT:
            problems.append(f"{rail}: {total:.3f}% across both levels, over {TOTAL_LIMIT:g}%")

    # each level's share, as its own run judged it
    for level, _ in levels:
        for rail, (value, status, text) in sorted(drops[level].items()):
            if value > SHARE:
                print(f"ir split: NOTE {level} {rail} takes {value:.3f}% of its {SHARE:g}% share, and its own "
                      f"run's ir check says {status}: {text}")

    for problem in problems:
        print(f"ir split: ERROR {problem}")
    if problems:
        print(f"ir split: FAIL ({len(problems)} problems)")
        return 1
    print(f"ir split: PASS (every rail within {TOTAL_LIMIT:g}% across both levels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
