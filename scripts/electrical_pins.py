"""Pins over the slew or capacitance limit in a sign-off electrical run, one per line."""
import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run", type=pathlib.Path, help="output folder of the sign-off run")
parser.add_argument("--out", type=pathlib.Path, required=True)
args = parser.parse_args()

report = json.loads((args.run / "report.json").read_text())
items = report.get("checks", {}).get("electrical", {}).get("items")
if not items:
    sys.exit(f"electrical_pins: {args.run}/report.json has no electrical check")

# COUNTS
# Each slew or capacitance item names how many pins are over; the reports list them.
over = 0
for item in items:
    if not re.match(r"(slew|capacitance)/", item["name"]):
        continue
    match = re.match(r"(\d+) pins over", item["text"])
    if not match:
        sys.exit(f"electrical_pins: unread item {item['name']}: {item['text']}")
    over = max(over, int(match.group(1)))

# VIOLATORS
pins = {}
for kind, name in (("slew", "max_slew.rpt"), ("capacitance", "max_capacitance.rpt")):
    files = sorted(args.run.glob(f"timing/*/*/{name}"))
    if not files:
        sys.exit(f"electrical_pins: no {name} in {args.run}/timing")
    for path in files:
        for line in path.read_text().splitlines():
            if line.rstrip().endswith("(VIOLATED)"):
                pins[line.split()[0]] = kind

if over and not pins:
    sys.exit(f"electrical_pins: {over} pins over the limits, and the reports list none")
args.out.write_text("".join(f"{kind}\t{pin}\n" for pin, kind in sorted(pins.items())))
print(f"electrical_pins: {len(pins)} pins over the limits listed, at most {over} in one mode and corner")
