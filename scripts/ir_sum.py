import argparse
import json
import re
import sys

LIMIT_PCT = 3.0


def fail(message):
    print(f"ir_sum: FAIL {message}")
    sys.exit(1)


def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot run: {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"cannot run: {path} holds no ir check")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = re.match(r"([-+0-9.eE]+) %", item["text"])
        if item["status"] == "error" or not match:
            fail(f"cannot run: {path} has no drop for {net}: {item['text']}")
        found[net] = float(match.group(1))
    if not found:
        fail(f"cannot run: {path} has no drop per supply net")
    return report.get("name", path), found


parser = argparse.ArgumentParser(description="static IR drop of a partition and the top added per rail")
parser.add_argument("partition", help="report.json of the partition's sign-off run")
parser.add_argument("top", help="report.json of the top's sign-off run")
arguments = parser.parse_args()

partition_name, partition = drops(arguments.partition)
top_name, top = drops(arguments.top)
if partition_name == top_name:
    fail(f"cannot run: both reports are of {top_name}")
if set(partition) != set(top):
    fail(f"the rails differ: {partition_name} has {sorted(partition)}, {top_name} has {sorted(top)}")

totals = {net: partition[net] + top[net] for net in top}
for net in sorted(totals):
    print(f"ir_sum: {net} {partition_name} {partition[net]:.2f}% + {top_name} {top[net]:.2f}% = {totals[net]:.2f}%")
worst = max(totals, key=totals.get)
verdict = "PASS" if totals[worst] <= LIMIT_PCT else "FAIL"
print(f"ir_sum: {verdict} worst rail {worst} {totals[worst]:.2f}% of the supply, partition and top added "
      f"(limit {LIMIT_PCT:g}%)")
sys.exit(0 if verdict == "PASS" else 1)
