#!/usr/bin/env python3
"""Setup timing of a stage, as grade_1ghz/flow/timing_report.tcl wrote it, in the terms of the speed grade's
plan: worst and total slack, endpoints by slack bin, and the worst paths grouped by unit and class, with the
threshold voltage and drive of their cells.

    timing_summary.py --level tile|cluster --report DIR [--paths N]

A file that is missing, a path that does not read, or an endpoint or path that fits no class fails.
"""
import argparse
import collections
import pathlib
import re
import sys

BINS = [(-1e9, -100), (-100, -50), (-50, -25), (-25, 0), (0, 25), (25, 50), (50, 100), (100, 1e9)]

# (class, pattern on the startpoint or endpoint); the first that matches names the path
CLASSES = {
    "tile": [
        ("port", r"^(beat_|result_|scan_|rst$)"),
        ("normalizer", r"(^|\.)normalizer\.|^(result_|sums\[)"),
        ("multiply-accumulate", r"^(rows\[|lanes\[|product_|term)"),
    ],
    "cluster": [
        ("reset", r"^(rst_n|cfg_rst_n)$|reset_sync"),
        ("port", r"^(link_|halo_|red_|reg_|scan_)"),
        ("tile boundary", r"^u_tile\d+/"),
        ("vector-unit multiplier", r"u_vector_unit\.g_lane\[\d+\]\.u_lane\.u_multiplier\."),
        ("vector unit", r"^u_vector_unit\."),
        ("feeder", r"^u_feeder\."),
        ("sequencer", r"^u_sequencer\."),
        ("halo", r"^u_halo_(in|out)\."),
        ("link buffer", r"^u_link_buffer\."),
        ("results", r"^u_results\."),
        ("reduction port", r"^u_reduction_port\."),
        ("register port", r"^u_register_port\."),
        ("banks", r"^u_banks\."),
    ],
}

PATH_LINE = re.compile(r"^\s*(?:-?[\d.]+\s+)+[\^v]\s+(\S+)\s+\((\S+)\)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_paths(path):
    text = path.read_text()
    blocks = [block for block in text.split("Startpoint: ")[1:]]
    paths = []
    for block in blocks:
        start = block.split()[0]
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (endpoint and group and slack):
            fail(f"{path}: a path from {start} does not read")
        masters = {}
        launch = re.search(r"data arrival time", block)
        for line in block[:launch.start() if launch else len(block)].splitlines():
            match = PATH_LINE.match(line)
            if match and match.group(2) not in ("in", "out", "inout"):
                pin, master = match.groups()
                masters[pin.rsplit("/", 1)[0]] = master
        paths.append({"start": start, "end": endpoint.group(1), "group": group.group(1).strip(),
                      "slack": float(slack.group(1)), "masters": masters})
    return paths


def classify(level, group, *names):
    # the bounds between clk and cfg_clk are the path group "path delay" (set_max_delay), resets aside
    if group == "path delay" and not any(re.search(r"^(rst_n|cfg_rst_n)$|reset_sync", name) for name in names):
        return "cfg_clk crossing"
    if group == "cfg_clk":
        return "register port on cfg_clk"
    end, start = names
    if level == "cluster" and not re.search(CLASSES["cluster"][0][1] + "|" + CLASSES["cluster"][1][1], start + " " + end):
        if re.search(r"^u_sram_\w+\.u_macro$", start):
            return "SRAM read"
        if re.search(r"^u_sram_\w+\.u_macro$", end):
            return "SRAM address and write data"
    # the first class that either end matches, so that a path from or to a port is a port's
    for label, pattern in CLASSES[level]:
        for name in names:
            if re.search(pattern, name):
                # ports go by their bus: scan_out, red_sum_data and so on
                bus = re.sub(r"\[.*$", "", name)
                return f"port {bus}" if label == "port" else label
    return None


def vt_of(master):
    for suffix, flavor in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith("_ASAP7_75t" + suffix):
            return flavor
    return master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=CLASSES)
    parser.add_argument("--report", required=True)
    parser.add_argument("--paths", type=int, default=10)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.report)
    for name in ("summary.txt", "endpoints.tsv", "paths.rpt"):
        if not (folder / name).is_file():
            fail(f"{folder / name} is missing")
    summary = (folder / "summary.txt").read_text()
    for key in ("setup wns", "setup tns", "endpoints"):
        if not re.search(rf"^{key} -?[\d.]+", summary, re.M):
            fail(f"{folder / 'summary.txt'} gives no {key}")
    print(summary.strip())

    counts = collections.Counter()
    unclocked = 0
    for number, line in enumerate((folder / "endpoints.tsv").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"endpoints.tsv line {number} does not read")
        if fields[1] == "none":
            unclocked += 1
            continue
        slack = float(fields[1])
        for low, high in BINS:
            if low <= slack < high:
                counts[(low, high)] += 1
    print("\nendpoints by setup slack, ps")
    for low, high in BINS:
        label = (f"under {high}" if low < -1e8 else f"{low} and over" if high > 1e8 else f"{low} to {high}")
        print(f"  {label:>16}  {counts[(low, high)]}")
    print(f"  {'no path':>16}  {unclocked}")

    paths = read_paths(folder / "paths.rpt")
    if not paths:
        fail(f"{folder / 'paths.rpt'} holds no path")
    grouped = collections.defaultdict(list)
    for path in paths:
        label = classify(arguments.level, path["group"], path["end"], path["start"])
        if label is None:
            fail(f"a path from {path['start']} to {path['end']} fits no class")
        grouped[label].append(path)
    print(f"\nworst paths by class ({len(paths)} paths, the worst of each endpoint in each group)")
    for label, members in sorted(grouped.items(), key=lambda item: min(p["slack"] for p in item[1])):
        members.sort(key=lambda p: p["slack"])
        worst = members[0]
        flavors = collections.Counter(vt_of(m) for p in members for m in p["masters"].values())
        drives = collections.Counter(re.sub(r"^.*?x(\w+?)(f)?_ASAP7.*$", r"x\1", m)
                                     for p in members for m in p["masters"].values() if "_ASAP7" in m)
        print(f"  {label}: {len(members)} paths, worst {worst['slack']:.1f} ps ({worst['group']}), "
              f"{worst['start']} -> {worst['end']}")
        print("    cells on them: " + ", ".join(f"{flavor} {count}" for flavor, count in sorted(flavors.items())) +
              "; drives: " + ", ".join(f"{drive} {count}" for drive, count in drives.most_common(5)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
