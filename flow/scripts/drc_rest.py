# ------------------------------------------------------------------------------
# drc_rest.py   Kit DRC deck on the windows no draw judged
# ------------------------------------------------------------------------------

# Usage: $PYTHON_EXE drc_rest.py --gds GDS --deck DECK --out FOLDER
#            [--jobs N] [--tile C,R]... DRC_RUN_FOLDER...

import argparse
import collections
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import threading
import time

import klayout.db as db
import klayout.rdb as rdb

from drc_windows import COLUMNS, DIE_X, DIE_Y, ROWS, TILE_X, TILE_Y, window_tiles

HALO_UM = 2.0
WINDOW_SECONDS = 1800

# The latch-up rule looks 30 um for a tap, far beyond the halo, so in a window
# it marks every device whose tap lies outside. Its markers are counted apart
# and never judged here; sign-off's placement check holds every cell within
# 30 um of a tap along both wells.
BEYOND_HALO = {"ACTIVE.LUP.1"}


def fail(message):
    print(f"FAIL drc_rest: {message}", flush=True)
    sys.exit(1)


# ==============================================================================
# Sign-off drc runs
# ==============================================================================

def drc_passed(folder):
    report_file = os.path.join(folder, "report.json")
    if not os.path.isfile(report_file):
        fail(f"no report.json in {folder}")
    with open(report_file) as stream:
        checks = json.load(stream).get("checks", {})
    return checks.get("drc", {}).get("status") == "pass"


# The stock rules are read from sign-off's own passed reports, never written
# by the project. A run whose drc check passed accepted every rule in its
# violations as one that stock blocks break too.
def stock_rules(folder):
    violation_file = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(violation_file):
        fail(f"no drc/violations.txt in {folder}")
    rules = set()
    with open(violation_file) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 5:
                    raise ValueError
                [float(value) for value in fields[1:]]
            except ValueError:
                fail(f"unparsed line {number} of {violation_file}: {line.strip()}")
            rules.add(fields[0])
    return rules


# ==============================================================================
# Windows
# ==============================================================================

def tile_box(column, row):
    return db.DBox(column * TILE_X, row * TILE_Y, (column + 1) * TILE_X, (row + 1) * TILE_Y)


def tile_at(point):
    column = min(max(int(point.x // TILE_X), 0), COLUMNS - 1)
    row = min(max(int(point.y // TILE_Y), 0), ROWS - 1)
    return column, row


def window_name(tile):
    return f"tile_{tile[0]:02d}_{tile[1]:02d}"


def clip_windows(gds_file, tiles, folder):
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    die = top.dbbox()
    if abs(die.width() - DIE_X) > 0.01 or abs(die.height() - DIE_Y) > 0.01:
        fail(f"{gds_file} spans {die.width():.3f} x {die.height():.3f} um, not the die's {DIE_X} x {DIE_Y} um")

    # Each window is flattened and written alone, then its clip cell is
    # deleted, so the layout in memory does not grow with the window count.
    files = {}
    for tile in tiles:
        box = tile_box(*tile).enlarged(HALO_UM, HALO_UM)
        clip = layout.clip(top.cell_index(), box)
        layout.cell(clip).flatten(True)
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        files[tile] = os.path.join(folder, window_name(tile) + ".gds")
        layout.write(files[tile], options)
        layout.delete_cell(clip)
    return files


# The kit deck sets threads(8) itself and reads no thread variable. In deep
# mode on a window it keeps about one core busy, and the CPU share of every
# window is logged to show it.
def run_deck(deck, gds_file):
    stem = os.path.splitext(gds_file)[0]
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds_file}", "-rd", f"report_file={stem}.lyrdb"]
    start = time.time()
    with open(stem + ".log", "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=os.path.dirname(gds_file))
        except OSError as error:
            return f"klayout did not start ({error})", 0.0, 0.0
        timed_out = threading.Event()
        timer = threading.Timer(WINDOW_SECONDS, lambda: (timed_out.set(), process.kill()))
        timer.start()
        _, wait_status, usage = os.wait4(process.pid, 0)
        timer.cancel()
    seconds = time.time() - start
    cpu_share = (usage.ru_utime + usage.ru_stime) / max(seconds, 0.001)
    code = os.waitstatus_to_exitcode(wait_status)
    status = None
    if timed_out.is_set():
        status = f"time-out after {WINDOW_SECONDS} s"
    elif code:
        status = f"exit code {code}"
    with open(stem + ".status", "w") as stream:
        stream.write((status or "ok") + "\n")
    if status:
        return status, seconds, cpu_share
    return None, seconds, cpu_share


# ==============================================================================
# Reports
# ==============================================================================

# The kit deck writes M1.S.2 under a blank category name, so a blank name is
# replaced by the rule that leads its description, as sign-off names it.
# Two LIG rules come under a name that holds the rule twice and then its
# description (LIG.SDT.S.8LIG.SDT.S.8 : ...), so such a name is cut back to
# the rule.
def rule_of(category):
    name = category.name().strip()
    if not name:
        return category.description.split(" : ")[0].strip()
    if " : " in name:
        name = name.split(" : ")[0].strip()
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    return name


def marker_box(item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_box():
            box += value.box()
        elif value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_path():
            box += value.path().bbox()
        else:
            return None
    return None if box.empty() else box


def read_report(report_file, tile):
    if not os.path.isfile(report_file):
        return None, f"no report {report_file}"
    with open(report_file) as stream:
        items_in_text = stream.read().count("<item>")
    database = rdb.ReportDatabase("")
    try:
        database.load(report_file)
    except RuntimeError as error:
        return None, f"{report_file} does not load ({error})"
    if database.num_items() != items_in_text:
        return None, f"{report_file} holds {items_in_text} items but {database.num_items()} were read"

    # Markers of the halo are dropped, since clipping cuts shapes there
    markers = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        rule = rule_of(category) if category else None
        box = marker_box(item)
        if not rule or box is None:
            return None, f"unparsed item in {report_file} (category {item.category_id()})"
        if tile_at(box.center()) == tile:
            markers.append((rule, box))
    return markers, None


# ==============================================================================
# Main
# ==============================================================================

def parse_tile(text):
    try:
        column, row = (int(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"tile {text} is not COLUMN,ROW")
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        raise argparse.ArgumentTypeError(f"tile {text} lies outside the {COLUMNS} x {ROWS} grid")
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--tile", dest="tiles", type=parse_tile, action="append")
    parser.add_argument("--reuse", action="store_true")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    for path in (arguments.gds, arguments.deck):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if shutil.which("klayout") is None:
        fail("klayout is not on the path")

    # Sign-off runs
    judged = set()
    stock = set()
    run_lines = []
    for folder in arguments.runs:
        if not drc_passed(folder):
            fail(f"the drc check of {folder} did not pass, so its rules are not stock")
        tiles = window_tiles(folder)
        judged |= tiles
        stock |= stock_rules(folder)
        run_lines.append(f"  {folder:48s} {len(tiles):4d} windows")

    every_tile = [(column, row) for row in range(ROWS) for column in range(COLUMNS)]
    asked = arguments.tiles if arguments.tiles else every_tile
    tiles = sorted(set(asked) - judged, key=lambda tile: (tile[1], tile[0]))
    if not tiles:
        fail("every asked window was judged by sign-off, so none is left to run")

    # Clip
    window_folder = os.path.join(arguments.out, "windows")
    summary_file = os.path.join(arguments.out, "summary.txt")
    if os.path.exists(summary_file):
        os.remove(summary_file)

    # With --reuse, a window whose deck run ended well in an earlier run of
    # the same GDS keeps its report, and only the rest are clipped and run.
    files = {tile: os.path.join(window_folder, window_name(tile) + ".gds") for tile in tiles}
    reused = set()
    if arguments.reuse:
        for tile in tiles:
            stem = os.path.splitext(files[tile])[0]
            if os.path.isfile(stem + ".lyrdb") and os.path.isfile(stem + ".status"):
                with open(stem + ".status") as stream:
                    if stream.read().strip() == "ok":
                        reused.add(tile)
    else:
        shutil.rmtree(window_folder, ignore_errors=True)
    os.makedirs(window_folder, exist_ok=True)
    to_run = [tile for tile in tiles if tile not in reused]
    print(f"drc_rest: {len(judged)} windows judged by sign-off, {len(tiles)} to judge here, "
          f"{len(reused)} of them from an earlier run", flush=True)
    if to_run:
        clip_windows(arguments.gds, to_run, window_folder)

    # Kit deck, one window per job
    errors = []
    done = 0
    busiest = 0.0
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_deck, arguments.deck, files[tile]): tile for tile in to_run}
        for future in concurrent.futures.as_completed(futures):
            tile = futures[future]
            status, seconds, cpu_share = future.result()
            done += 1
            busiest = max(busiest, cpu_share)
            print(f"  {window_name(tile)}  {seconds:6.1f} s  {cpu_share:4.2f} cores  {status or 'ok'}  ({done}/{len(to_run)})",
                  flush=True)
            if status:
                errors.append(f"{window_name(tile)}: {status}")

    # Markers inside each tile
    stock_count = collections.Counter()
    beyond_count = collections.Counter()
    findings = []
    for tile in tiles:
        markers, error = read_report(os.path.splitext(files[tile])[0] + ".lyrdb", tile)
        if error:
            errors.append(f"{window_name(tile)}: {error}")
            continue
        for rule, box in markers:
            if rule in BEYOND_HALO:
                beyond_count[rule] += 1
            elif rule in stock:
                stock_count[rule] += 1
            else:
                findings.append((rule, tile, box))

    # Summary
    lines = ["# Generated by flow/scripts/drc_rest.py, the flow's DRC of the windows that no sign-off draw judged"]
    lines.append(f"GDS    {arguments.gds}")
    lines.append(f"deck   {arguments.deck}")
    lines.append(f"window tile of {TILE_X:.3f} x {TILE_Y:.3f} um grown by {HALO_UM} um, markers kept by their centre")
    lines.append("")
    lines.append("Sign-off drc runs:")
    lines.extend(run_lines)
    lines.append(f"judged by sign-off {len(judged):4d} of {len(every_tile)} windows")
    lines.append(f"judged here        {len(tiles):4d} windows" + ("" if not arguments.tiles else f" (only the {len(asked)} asked)")
                 + (f", {len(reused)} reports from an earlier run" if reused else ""))
    lines.append(f"left unjudged      {len(every_tile) - len(judged) - len(tiles):4d} windows")
    lines.append(f"run time           {(time.time() - started) / 60:6.1f} min at {arguments.jobs} jobs, "
                 f"at most {busiest:.2f} cores in one window")
    lines.append("")
    lines.append("Map, north up: # sign-off, o here, . neither")
    for row in reversed(range(ROWS)):
        lines.append("  " + "".join("#" if (column, row) in judged else "o" if (column, row) in files else "."
                                    for column in range(COLUMNS)))
    lines.append("")
    lines.append("Markers by rule:")
    finding_count = collections.Counter(rule for rule, _, _ in findings)
    for rule in sorted(set(stock_count) | set(beyond_count) | set(finding_count)):
        if rule in finding_count:
            kind, count = "finding", finding_count[rule]
        elif rule in beyond_count:
            kind, count = "beyond halo, not judged", beyond_count[rule]
        else:
            kind, count = "stock", stock_count[rule]
        lines.append(f"  {rule:24s} {count:7d}  {kind}")
    lines.append(f"stock markers {sum(stock_count.values())}, beyond the halo {sum(beyond_count.values())}, findings {len(findings)}")
    lines.append("")
    lines.append("Findings:")
    for rule, tile, box in sorted(findings, key=lambda finding: (finding[0], finding[2].left, finding[2].bottom)):
        lines.append(f"  {rule:24s} {window_name(tile)}  {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    if not findings:
        lines.append("  none")
    if errors:
        lines.append("")
        lines.append("Windows that could not be judged:")
        lines.extend(f"  {error}" for error in errors)

    with open(summary_file, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[4:]), flush=True)

    if errors:
        fail(f"{len(tiles)} windows, {len(errors)} of them not judged (see summary)")
    if findings:
        fail(f"{len(tiles)} windows, findings {len(findings)} beyond the stock rules "
             f"({', '.join(f'{rule} {count}' for rule, count in sorted(finding_count.items()))})")
    beyond = sum(beyond_count.values())
    note = f" ({beyond} {', '.join(sorted(beyond_count))} markers beyond the halo, not judged)" if beyond else ""
    print(f"PASS drc_rest: {len(tiles)} windows, {sum(stock_count.values())} stock markers, 0 findings{note}", flush=True)


if __name__ == "__main__":
    main()
