#!/usr/bin/env python3
# Strict antenna check

import argparse
import math
import os
import re
import signal
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIOS = {}
for metal, name in METALS.items():
    RATIOS[f"Ant.b_{metal}"] = name
    RATIOS[f"Ant.e_{metal}"] = name
for via, name in VIAS.items():
    RATIOS[f"Ant.d_{via}"] = name
    RATIOS[f"Ant.f_{via}"] = name
CATEGORIES = set(RATIOS) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
GEOMETRY = ("polygon:", "box:", "edge-pair:", "edge:", "path:", "text:")
STRICT_MARKERS = ("put('has_diode', 0)", '"d" => diode', "area(d) > 0.16 ? 0 : area(")
SHOWN = 20
PROGRESS = re.compile(r"Loading database|Total no\. of polygons|Evaluating|Executing")


class ReportError(Exception):
    pass


def read_report(path, top=None):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read report {path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a marker database (root <{root.tag}>)")
    if top is not None and root.findtext("top-cell") != top:
        raise ReportError(f"{path} is for top cell {root.findtext('top-cell')}, not {top}")

    # Categories
    if root.find("categories") is None:
        raise ReportError(f"no category list in {path}")
    categories = []
    for category in root.find("categories").findall("category"):
        name = (category.findtext("name") or "").strip()
        if name not in CATEGORIES:
            raise ReportError(f"unknown category '{name}' in {path}")
        if category.find("categories") is not None and len(category.find("categories")):
            raise ReportError(f"category {name} has subcategories")
        categories.append(name)
    if not categories:
        raise ReportError(f"no categories in {path}, so the deck wrote no rule")
    missing = sorted(CATEGORIES - set(categories))
    if missing:
        raise ReportError(f"categories missing from {path}: {' '.join(missing)}")

    # Items
    if root.find("items") is None:
        raise ReportError(f"no item list in {path}")
    items = []
    for number, item in enumerate(root.find("items").findall("item"), 1):
        category = (item.findtext("category") or "").strip().strip("'")
        if category not in CATEGORIES:
            raise ReportError(f"item {number} has unknown category '{category}'")
        values = [(value.text or "").strip() for value in item.iter("value")]
        items.append(read_item(number, category, values))
    return categories, items


def read_item(number, category, values):
    rule, _, layer = category.partition("_")

    # Locate the item by the centre of its shape
    shapes = [value for value in values if value.startswith(GEOMETRY)]
    if not shapes:
        raise ReportError(f"item {number} ({category}) has no shape")
    points = re.findall(r"(-?[\d.]+(?:e[-+]?\d+)?),(-?[\d.]+(?:e[-+]?\d+)?)", shapes[0])
    if not points:
        raise ReportError(f"item {number} ({category}) has a shape without points: {shapes[0]}")
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    location = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)

    # Read the cumulative ratio of the category's layer
    ratio = None
    if category in RATIOS:
        name = RATIOS[category]
        found = [value for value in values if value.startswith(f"[#{name}] ")]
        if not found:
            raise ReportError(f"item {number} ({category}) has no value {name}")
        match = re.fullmatch(r"\[#\w+\] float: (\S+)", found[0])
        try:
            ratio = float(match.group(1)) if match else math.nan
        except ValueError:
            ratio = math.nan
        if not math.isfinite(ratio):
            raise ReportError(f"item {number} ({category}) has an unreadable ratio: {found[0]}")
    return {"rule": rule, "layer": layer or "-", "ratio": ratio, "location": location}


def judge(items, limit):
    # Fail every item of a rule other than Ant.b, because the deck writes one only where the kit's bar is reached.
    for item in items:
        item["over"] = item["rule"] != "Ant.b" or item["ratio"] > limit
    return [item for item in items if item["over"]]


def write_summary(path, level, source, categories, items, failures, limit):
    lines = [f"# strict antenna deck on {source} (top cell {level}), cumulative metal limit {limit:g}",
             f"categories {len(categories)}",
             f"items {len(items)}",
             f"over_limit {len(failures)}",
             "# rule layer ratio x_um y_um verdict"]
    order = sorted(items, key=lambda item: (not item["over"], -math.inf if item["ratio"] is None else -item["ratio"]))
    for item in order:
        ratio = "-" if item["ratio"] is None else f"{item['ratio']:.3f}"
        x, y = item["location"]
        verdict = "over_limit" if item["over"] else "within_limit"
        lines.append(f"{item['rule']} {item['layer']} {ratio} {x:.3f} {y:.3f} {verdict}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def check_report(report, summary, level, source, limit, top=None):
    try:
        categories, items = read_report(report, top)
    except ReportError as error:
        print(f"strict_antenna: FAIL {level}: {error}")
        return 2
    failures = judge(items, limit)
    lines = write_summary(summary, level, source, categories, items, failures, limit)
    for line in lines[5:5 + SHOWN]:
        print(f"strict_antenna: {level} {line}")
    if len(items) > SHOWN:
        print(f"strict_antenna: {level} {len(items) - SHOWN} more in {summary}")
    print(f"strict_antenna: {level} categories {len(categories)}, items {len(items)}, summary {summary}")
    if failures:
        worst = lines[5].split()
        print(f"strict_antenna: FAIL {level}: {len(failures)} of {len(items)} over the limit "
              f"(worst {worst[0]} {worst[1]} {worst[2]} at {worst[3]} {worst[4]})")
        return 1
    print(f"strict_antenna: PASS {level}: none over {limit:g}, {len(items)} listed")
    return 0


def run_deck(options):
    out = Path(os.path.abspath(options.out))
    report = out / "antenna.lyrdb"
    log = out / "klayout.log"

    # Refuse a missing layout or a deck that is not the strict copy
    gds = Path(os.path.abspath(options.gds))
    if not gds.is_file() or gds.stat().st_size == 0:
        print(f"strict_antenna: FAIL {options.level}: no GDS at {gds}")
        return 2
    try:
        deck = Path(options.deck).read_text()
    except OSError as error:
        print(f"strict_antenna: FAIL {options.level}: cannot read deck {options.deck}: {error}")
        return 2
    absent = [marker for marker in STRICT_MARKERS if marker not in deck]
    if absent:
        print(f"strict_antenna: FAIL {options.level}: {options.deck} lacks the strict edits ({'; '.join(absent)})")
        return 2

    # Run the deck, echoing its steps
    out.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    (out / "strict_antenna.txt").unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", os.path.abspath(options.deck), "-rd", f"input={gds}",
               "-rd", f"topcell={options.level}", "-rd", f"report={report}", "-rd", f"threads={options.threads}"]
    print(f"strict_antenna: {options.level} running {' '.join(command)} (time-out {options.timeout} s, log {log})")
    start = time.monotonic()
    with open(log, "w") as log_file:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
        except OSError as error:
            print(f"strict_antenna: FAIL {options.level}: cannot start klayout: {error}")
            return 2

        def echo():
            for line in process.stdout:
                log_file.write(line)
                log_file.flush()
                if PROGRESS.search(line):
                    minutes = (time.monotonic() - start) / 60
                    print(f"strict_antenna: {options.level} {minutes:5.1f} min {line.split(' : ', 1)[-1].strip()}",
                          flush=True)

        reader = threading.Thread(target=echo, daemon=True)
        reader.start()
        beat = start
        while process.poll() is None:
            now = time.monotonic()
            if now - start > options.timeout:
                # Stop the whole session that was started for klayout, then give up on the level.
                os.killpg(process.pid, signal.SIGTERM)
                try:
                    process.wait(timeout=30)
                except subprocess.TimeoutExpired:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                reader.join(timeout=10)
                print(f"strict_antenna: FAIL {options.level}: klayout stopped after the time-out of {options.timeout} s")
                return 2
            if now - beat >= 300:
                print(f"strict_antenna: {options.level} still running, {(now - start) / 60:.0f} min", flush=True)
                beat = now
            time.sleep(1)
        reader.join(timeout=10)

    # Judge the report of a clean run only
    minutes = (time.monotonic() - start) / 60
    if process.returncode != 0:
        tail = log.read_text().splitlines()[-5:]
        print(f"strict_antenna: FAIL {options.level}: klayout exited with {process.returncode} after {minutes:.1f} min")
        for line in tail:
            print(f"strict_antenna: {options.level} | {line}")
        return 2

    # Catch errors that klayout logs but does not return, such as a report it could not write
    errors = [line for line in log.read_text().splitlines() if line.startswith("ERROR")]
    if errors:
        print(f"strict_antenna: FAIL {options.level}: klayout logged {len(errors)} errors after {minutes:.1f} min")
        for line in errors[:5]:
            print(f"strict_antenna: {options.level} | {line}")
        return 2
    print(f"strict_antenna: {options.level} deck finished in {minutes:.1f} min")
    if not report.is_file():
        print(f"strict_antenna: FAIL {options.level}: klayout wrote no report {report}")
        return 2
    return check_report(report, out / "strict_antenna.txt", options.level, gds, options.limit, options.level)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["run", "judge"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--deck")
    parser.add_argument("--gds")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report")
    parser.add_argument("--summary")
    options = parser.parse_args()
    if options.mode == "run":
        if not (options.deck and options.gds and options.out):
            parser.error("run needs --deck, --gds and --out")
        return run_deck(options)
    if not (options.report and options.summary):
        parser.error("judge needs --report and --summary")
    return check_report(options.report, options.summary, options.level, options.report, options.limit)


if __name__ == "__main__":
    sys.exit(main())
