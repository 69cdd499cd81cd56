import argparse
import collections
import csv
import sys


def read_trees(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows or "repeaters" not in rows[0]:
        sys.exit(f"trees: FAIL, {path} holds no trees")
    return {row["driver"]: row for row in rows}


def reason(driver, row):
    if driver == "port:scan_en":
        return "scan_en"
    broken = row["violations"].split(",") if row else []
    for kind in ("capacitance", "slew", "fanout"):
        if kind in broken:
            return kind
    return "none"


def main():
    parser = argparse.ArgumentParser(
        description="Buffers and inverters that a step added, by driver and by the limit that "
        "the driver's tree broke before it, from two files of scripts/buffer_trees.tcl "
        "(the earlier one written with TREES_CHECK=1)"
    )
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()
    before = read_trees(args.before)
    after = read_trees(args.after)

    added = collections.Counter()
    removed = collections.Counter()
    drivers = collections.Counter()
    changes = []
    for driver in before.keys() | after.keys():
        old = before.get(driver)
        new = after.get(driver)
        change = (int(new["repeaters"]) if new else 0) - (int(old["repeaters"]) if old else 0)
        if change == 0:
            continue
        kind = reason(driver, old)
        if change > 0:
            added[kind] += change
            drivers[kind] += 1
        else:
            removed[kind] -= change
        row = old or new
        changes.append((change, driver, row["master"], kind, row["loads"], row["spread"]))

    kinds = ["scan_en", "capacitance", "slew", "fanout", "none"]
    print(f"{'limit broken before':22} {'added':>7} {'drivers':>8} {'removed':>8}")
    for kind in kinds:
        print(f"{kind:22} {added[kind]:7d} {drivers[kind]:8d} {removed[kind]:8d}")
    print(f"{'total':22} {sum(added.values()):7d} {sum(drivers.values()):8d} {sum(removed.values()):8d}")
    print()
    print(f"{'added':>5}  {'limit':12} {'loads':>6} {'spread':>7}  driver (master)")
    for change, driver, master, kind, loads, spread in sorted(changes, reverse=True)[: args.top]:
        print(f"{change:5d}  {kind:12} {loads:>6} {spread:>7}  {driver} ({master})")


if __name__ == "__main__":
    main()
