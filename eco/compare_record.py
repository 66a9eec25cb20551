#!/usr/bin/env python3
"""Compares a sign-off run's figures with a configuration's rows in a run
record of another commit.

    compare_record.py REPORT.json NAME REVISION

REVISION is a commit whose runs/signoff.csv holds the rows of NAME (release
1.3's record is 970bc21). Every recorded figure is printed with the value of
the run and the difference. The last line is RECORD EQUAL when every figure
is the same, or RECORD DIFFERS with the number of figures that moved.
"""
import csv
import io
import json
import subprocess
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report_path, name, revision = sys.argv[1:]
    figures = json.load(open(report_path))["figures"]
    text = subprocess.run(["git", "show", f"{revision}:runs/signoff.csv"], check=True,
                          capture_output=True, text=True).stdout
    rows = [row for row in csv.DictReader(io.StringIO(text)) if row["name"] == name]
    if not rows:
        sys.exit(f"no rows of {name} in runs/signoff.csv at {revision}")
    moved = 0
    print(f"{'figure':<30} {'recorded':>14} {'this run':>14} {'difference':>12}")
    for row in rows:
        figure = row["figure"]
        recorded = float(row["value"])
        if figure not in figures:
            print(f"{figure:<30} {recorded:>14g} {'missing':>14}")
            moved += 1
            continue
        value = float(figures[figure])
        difference = value - recorded
        # The record keeps six significant digits.
        same = float(f"{value:.6g}") == recorded
        moved += not same
        print(f"{figure:<30} {recorded:>14g} {value:>14g} {difference:>12.6g}")
    if moved:
        print(f"RECORD DIFFERS in {moved} of {len(rows)} figures")
    else:
        print(f"RECORD EQUAL in {len(rows)} figures")


if __name__ == "__main__":
    main()
