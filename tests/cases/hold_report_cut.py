import shutil
import sys
from pathlib import Path

good = Path(sys.argv[1])
bad = Path(sys.argv[2])
shutil.rmtree(bad, ignore_errors=True)
bad.mkdir(parents=True)
shutil.copy(good / "report.json", bad / "report.json")

# the reports that the excerpt reads
for corner in sorted((good / "timing").glob("*/*")):
    target = bad / corner.relative_to(good)
    target.mkdir(parents=True)
    for name in ("setup.rpt", "hold.rpt", "max_slew.rpt", "sta.tsv"):
        shutil.copy(corner / name, target / name)

# functional hold at the fast corner ends inside its first synchronous path
reports = sorted(bad.glob("timing/func/ff_*/hold.rpt"))
if len(reports) != 1:
    sys.exit(f"{len(reports)} functional hold reports at a fast corner in {good}")
lines = reports[0].read_text().splitlines(keepends=True)
groups = [index for index, line in enumerate(lines)
          if line.startswith("Path Group:") and "asynchronous" not in line]
if not groups:
    sys.exit(f"{reports[0]}: no synchronous path")
arrival = next(index for index in range(groups[0], len(lines)) if "data arrival time" in lines[index])
reports[0].write_text("".join(lines[:arrival]))
print(f"{reports[0]} cut after line {arrival}")
