"""Split sign-off's per-instance power table (power/instances.tsv) by kind of cell.

Usage: python3 scripts/power_split.py INSTANCES.tsv [LABEL]

Kinds: register files (the fakeregfile macros, Liberty power only; sign-off adds its locked
per-macro estimate on top, which this table leaves out), flops and latches, clock tree (the
tree's buffers and the 1.0 macro buffers), clock gates (ICG cells), and logic (the rest).
Fails on a missing file, a missing column, an unparsed line or an empty table.
"""

import csv
import sys


def kind(instance, cell):
    if cell.startswith("fakeregfile"):
        return "register files"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return "clock tree"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "flops and latches"
    return "logic"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    path = sys.argv[1]
    label = sys.argv[2] if len(sys.argv) == 3 else path
    totals = {}
    rows = 0
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"power_split: {path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                values = [float(row[name]) for name in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (TypeError, ValueError):
                sys.exit(f"power_split: {path}: unparsed line {reader.line_num}")
            entry = totals.setdefault(kind(row["instance"], row["cell"]), [0.0] * 5)
            for index, value in enumerate(values):
                entry[index] += value
            entry[4] += 1
            rows += 1
    if rows == 0:
        sys.exit(f"power_split: {path} holds no instances")
    print(f"power by kind of cell, {label} (mW; Liberty power, without the locked macro estimate)")
    print(f"{'kind':<20}{'cells':>9}{'internal':>11}{'switching':>11}{'leakage':>10}{'total':>10}")
    grand = [0.0] * 5
    for name in ("register files", "flops and latches", "clock tree", "clock gates", "logic"):
        entry = totals.get(name, [0.0] * 5)
        grand = [a + b for a, b in zip(grand, entry)]
        print(f"{name:<20}{int(entry[4]):>9}{entry[0] * 1e3:>11.2f}{entry[1] * 1e3:>11.2f}"
              f"{entry[2] * 1e3:>10.2f}{entry[3] * 1e3:>10.2f}")
    print(f"{'all':<20}{int(grand[4]):>9}{grand[0] * 1e3:>11.2f}{grand[1] * 1e3:>11.2f}"
          f"{grand[2] * 1e3:>10.2f}{grand[3] * 1e3:>10.2f}")


if __name__ == "__main__":
    main()
