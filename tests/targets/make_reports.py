# Sign-off reports with given IR drops, for the target check

import hashlib
import json
import os
import sys

if len(sys.argv) < 6 or (len(sys.argv) - 2) % 4:
    print("usage: python3 tests/targets/make_reports.py FOLDER LEVEL DATABASE VDD_PCT VSS_PCT [LEVEL DATABASE VDD_PCT VSS_PCT ...]")
    sys.exit(2)
folder = sys.argv[1]
entries = sys.argv[2:]

# Write one report a level, in the layout of a sign-off run's report.json
for start in range(0, len(entries), 4):
    level, database, vdd, vss = entries[start:start + 4]
    with open(database, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    items = []
    for rail, value in (("VDD", float(vdd)), ("VSS", float(vss))):
        items.append({"name": f"drop/{rail}", "status": "pass" if value <= 5 else "fail",
                      "text": f"{value:.5g} % (at most 5), {value * 7:.3g} mV at case_cell (10, 10)"})
    report = {
        "name": level,
        "top": level,
        "verdict": "PARTIAL",
        "figures": {"ir_drop_pct": max(float(vdd), float(vss))},
        "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}},
        "inputs": {database: digest},
    }
    os.makedirs(os.path.join(folder, level), exist_ok=True)
    path = os.path.join(folder, level, "report.json")
    with open(path, "w") as stream:
        json.dump(report, stream, indent=1)
    print(f"Wrote {path}: VDD {vdd}%, VSS {vss}% on {database}")
