# Power report without one figure

import json
import os
import sys

source, folder, figure = sys.argv[1:4]

# Copy the report without the figure
with open(os.path.join(source, "report.json")) as handle:
    report = json.load(handle)
if figure not in report.get("figures", {}):
    sys.exit(f"baseline_power_short: {source}/report.json has no {figure} to leave out")
del report["figures"][figure]
os.makedirs(os.path.join(folder, "power"), exist_ok=True)
with open(os.path.join(folder, "report.json"), "w") as handle:
    json.dump(report, handle, indent=2)

# Link the instance table as it is
table = os.path.join(folder, "power", "instances.tsv")
if os.path.lexists(table):
    os.remove(table)
os.symlink(os.path.abspath(os.path.join(source, "power", "instances.tsv")), table)
print(f"baseline_power_short: {folder}/report.json without {figure}")
