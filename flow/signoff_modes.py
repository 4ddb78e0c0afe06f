#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

COLUMNS = ["func_setup_ps", "func_hold_ps", "shift_setup_ps", "shift_hold_ps"]


def mode_slacks(report_path):
    report = json.loads(Path(report_path).read_text())
    items = report["checks"]["slack"]["items"]
    worst = {}
    for item in items:
        match = re.match(r"(output_)?(setup|hold)/(func|shift)/(SS|TT|FF)$", item["name"])
        if not match:
            continue
        value = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?) ns", item["text"])
        if not value:
            sys.exit(f"signoff_modes: unread slack line '{item['text']}' in {report_path}")
        key = f"{match.group(3)}_{match.group(2)}_ps"
        slack = float(value.group(1)) * 1000.0
        worst[key] = min(worst.get(key, slack), slack)
    missing = [column for column in COLUMNS if column not in worst]
    if missing:
        sys.exit(f"signoff_modes: no {', '.join(missing)} in {report_path}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default="runs/runs.csv")
    parser.add_argument("--run", required=True, help="run name in runs.csv")
    parser.add_argument("--level", required=True)
    parser.add_argument("report", help="build/signoff/LEVEL/report.json of that run")
    args = parser.parse_args()

    slacks = mode_slacks(args.report)
    path = Path(args.runs)
    with path.open() as stream:
        reader = csv.DictReader(stream)
        fields = list(reader.fieldnames)
        rows = list(reader)
    for column in COLUMNS:
        if column not in fields:
            fields.append(column)
    found = False
    for row in rows:
        if row["run"] == args.run and row["level"] == args.level:
            row.update({column: f"{slacks[column]:.1f}" for column in COLUMNS})
            found = True
    if not found:
        sys.exit(f"signoff_modes: no row {args.run} {args.level} in {path}")
    with path.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({field: row.get(field) or "" for field in fields})
    print(" ".join(f"{column} {slacks[column]:.1f}" for column in COLUMNS))


if __name__ == "__main__":
    main()
