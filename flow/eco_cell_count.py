# ============================================================================
# eco_cell_count.py: ECO cells added and moved against the limit
# ============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run with the frozen check")
parser.add_argument("--limit", type=int, default=400, help="cells added or moved, at most")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


try:
    with open(arguments.report) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    fail(f"{arguments.report} cannot be read: {error}")

frozen = report.get("checks", {}).get("frozen")
if frozen is None:
    fail(f"{arguments.report} holds no frozen check")
if frozen.get("status") not in ("pass", "fail"):
    fail(f"the frozen check did not run to a verdict ({frozen.get('status')})")

figures = frozen.get("figures", {})
counts = {}
for name in ("cells_added", "cells_moved"):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or value < 0:
        fail(f"the frozen check gives no figure {name}")
    counts[name] = int(value)

total = counts["cells_added"] + counts["cells_moved"]
line = f"{counts['cells_added']} cells added and {counts['cells_moved']} moved, {total} in all"
if total > arguments.limit:
    fail(f"ECO size: {line}, over the limit of {arguments.limit}")
print(f"pass  ECO size: {line}, limit {arguments.limit}")
