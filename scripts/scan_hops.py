#!/usr/bin/env python3
import argparse
import csv
import json
import statistics
import sys
from collections import Counter

EARLY = 0.95
LATE = 1.05
FIELDS = ("launch_clock", "capture_clock", "crpr", "skew", "derate", "clock_to_output",
          "hop_delay", "hold_time", "uncertainty", "slack")


def picoseconds(seconds):
    return seconds * 1e12


def read_hops(path):
    with open(path) as file:
        return {row["flop"]: row for row in csv.DictReader(file, delimiter="\t")}


# The hold slack of a scan hop splits as
#   slack = clock_to_output + hop_delay - skew - derate - uncertainty - hold_time
# where skew and derate count only the clock branches below the deepest pin that launch and
# capture share, since pessimism removal takes back the rest. The early (0.95) and late (1.05)
# derates are divided out of each branch to give the nominal skew.
def decompose(check):
    launch_path = check["source_clock_path"]
    capture_path = check["target_clock_path"]
    data = check["source_path"]
    if not launch_path or not capture_path or len(data) < 2:
        return None
    launch_clock = picoseconds(launch_path[-1]["arrival"])
    capture_clock = picoseconds(capture_path[-1]["arrival"])
    output = picoseconds(data[0]["arrival"])
    common = None
    early = late = 0.0
    depth = 0
    for launch, capture in zip(launch_path, capture_path):
        if launch["pin"] != capture["pin"]:
            break
        common = launch["pin"]
        early = picoseconds(launch["arrival"])
        late = picoseconds(capture["arrival"])
        depth += 1
    launch_branch = launch_clock - early
    capture_branch = capture_clock - late
    skew = capture_branch / LATE - launch_branch / EARLY
    crpr = picoseconds(check["crpr"])
    hold_time = -picoseconds(check["margin"])
    return {
        "common_point": common,
        "common_depth": depth,
        "common_spread": late - early,
        "launch_clock": launch_clock,
        "capture_clock": capture_clock,
        "crpr": crpr,
        "skew": skew,
        "derate": capture_branch - launch_branch - skew,
        "clock_to_output": output - launch_clock,
        "hop_delay": picoseconds(check["data_arrival_time"]) - output,
        "hold_time": hold_time,
        "uncertainty": picoseconds(check["required_time"]) - capture_clock - crpr - hold_time,
        "slack": picoseconds(check["slack"]),
    }


def bin_labels(width, low, high):
    starts = [low + width * index for index in range(int((high - low) / width))]
    return [f"below {low:g}"] + [f"{start:g} to {start + width:g}" for start in starts] + [f"{high:g} and above"]


def bin_index(slack, width, low, high):
    if slack < low:
        return 0
    if slack >= high:
        return int((high - low) / width) + 1
    return int((slack - low) // width) + 1


def mean_row(label, rows):
    values = [f"{statistics.fmean(row[field] for row in rows):7.1f}" for field in FIELDS]
    return f"{label:<22} {len(rows):6d} " + " ".join(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--margin", type=float, default=12.0)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--bin", type=float, default=5.0)
    args = parser.parse_args()

    hops = read_hops(f"{args.folder}/hops.tsv")
    with open(f"{args.folder}/paths.json") as file:
        checks = json.load(file)["checks"]

    rows = []
    ports = 0
    for check in checks:
        endpoint = check["endpoint"]
        if not endpoint.endswith("/SI"):
            continue
        flop = endpoint[:-3]
        hop = hops.get(flop)
        if hop is None:
            raise SystemExit(f"{flop} has a path but no hop in hops.tsv")
        if hop["launch_leaf"] == "-":
            if not hop["source"].startswith("scan_in["):
                raise SystemExit(f"{flop}: its scan input comes from {hop['source']}")
            ports += 1
            continue
        row = decompose(check)
        if row is None:
            raise SystemExit(f"{flop}: the path has no clock paths")
        row.update(flop=flop, source=hop["source"], launch_leaf=hop["launch_leaf"],
                   capture_leaf=hop["capture_leaf"], same_leaf=hop["launch_leaf"] == hop["capture_leaf"],
                   hold_buffers=int(hop["hold_buffers"]), distance=float(hop["distance"]),
                   launch_cell=hop["launch_cell"])
        rows.append(row)

    flop_hops = len(hops) - sum(1 for hop in hops.values() if hop["launch_leaf"] == "-")
    if not rows or len(rows) != flop_hops:
        raise SystemExit(f"{len(rows)} hops timed of {flop_hops} from flop to flop")

    same = [row for row in rows if row["same_leaf"]]
    apart = [row for row in rows if not row["same_leaf"]]
    short = [row for row in rows if row["slack"] < args.margin]
    print(f"hops: {len(rows)} from flop to flop, {ports} from scan_in ports")
    print(f"hops on different leaves: {len(apart)} ({100.0 * len(apart) / len(rows):.1f} %)")
    print(f"hops under the {args.margin:g} ps margin: {len(short)}, "
          f"{sum(1 for row in short if not row['same_leaf'])} of them on different leaves")
    print(f"hops under 0 ps: {sum(1 for row in rows if row['slack'] < 0)}")
    functional = [float(hop["functional_slack"]) for hop in hops.values() if hop["functional_slack"] != "-"]
    if functional:
        print(f"worst hop slack in the functional mode at the fast corner: {min(functional):.1f} ps")
    cells = Counter(row["launch_cell"] for row in short)
    print("launch cells of the hops under the margin: "
          + ", ".join(f"{cell} {count}" for cell, count in cells.most_common(6)))
    print("launch cells of all hops: "
          + ", ".join(f"{cell} {count}" for cell, count in Counter(row["launch_cell"] for row in rows).most_common(6)))
    print(f"hold buffers on flop-to-flop hops: {sum(row['hold_buffers'] for row in rows)}, "
          f"{sum(row['hold_buffers'] for row in apart)} of them on different leaves")
    crpr_error = max(abs(row["crpr"] + row["common_spread"]) for row in rows)
    closure = max(abs(row["clock_to_output"] + row["hop_delay"] - row["skew"] - row["derate"]
                      - row["uncertainty"] - row["hold_time"] - row["slack"]) for row in rows)
    print(f"largest error of the split: {closure:.2f} ps (crpr check {crpr_error:.2f} ps)")

    print()
    print("slack histogram (ps)       all  same leaf  different leaves")
    low, high = -10, 40
    labels = bin_labels(args.bin, low, high)
    counts = Counter()
    for row in rows:
        counts[(bin_index(row["slack"], args.bin, low, high), row["same_leaf"])] += 1
    for index, label in enumerate(labels):
        both = counts[(index, True)] + counts[(index, False)]
        print(f"{label:<22} {both:8d} {counts[(index, True)]:10d} {counts[(index, False)]:17d}")

    print()
    print("means (ps)               hops  launch capture    crpr    skew  derate  clk-qn     hop    hold"
          "   uncer   slack")
    print(mean_row("all", rows))
    if same:
        print(mean_row("same leaf", same))
    if apart:
        print(mean_row("different leaves", apart))
    if short:
        print(mean_row(f"under {args.margin:g} ps", short))
    for depth in sorted({row["common_depth"] for row in apart}):
        group = [row for row in apart if row["common_depth"] == depth]
        print(mean_row(f"apart, {depth} pins shared", group))

    print()
    print(f"worst {args.worst} hops (ps)")
    for row in sorted(rows, key=lambda row: row["slack"])[:args.worst]:
        print(f"{row['flop']} from {row['source']}")
        print(f"  leaves {row['launch_leaf']} -> {row['capture_leaf']}, common {row['common_point']}, "
              f"{row['distance']:.1f} um")
        print("  " + ", ".join(f"{field} {row[field]:.1f}" for field in FIELDS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
