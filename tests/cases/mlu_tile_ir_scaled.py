import csv
import re
import shutil
import sys
from pathlib import Path

# A copy of a tile's sign-off IR output with every drop on both rails multiplied by a factor.
source, target, factor = Path(sys.argv[1]), Path(sys.argv[2]), float(sys.argv[3])
(target / "ir").mkdir(parents=True, exist_ok=True)
shutil.copy(source / "report.json", target / "report.json")
shutil.copy(source / "ir" / "VDD.log", target / "ir" / "VDD.log")
supply = float(re.search(r"^Supply voltage\s*:\s*(\S+) V", (source / "ir" / "VDD.log").read_text(), re.M)[1])

for rail, reference in (("VDD", supply), ("VSS", 0.0)):
    with open(source / "ir" / f"{rail}.voltage.csv") as stream:
        rows = list(csv.DictReader(stream))
    for row in rows:
        row["Voltage"] = f"{reference + factor * (float(row['Voltage']) - reference):.6f}"
    with open(target / "ir" / f"{rail}.voltage.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
