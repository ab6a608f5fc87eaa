# Sign-off reports with given IR drops, for the target check
# REPORT_PORT_SKEW_NS sets each report's port-register skew (default 20 ps)

import hashlib
import json
import os
import sys

if len(sys.argv) < 6 or (len(sys.argv) - 2) % 4:
    print("usage: python3 tests/targets/make_reports.py FOLDER LEVEL DATABASE VDD_PCT VSS_PCT [LEVEL DATABASE VDD_PCT VSS_PCT ...]")
    sys.exit(2)
folder = sys.argv[1]
entries = sys.argv[2:]
port_skew = float(os.environ.get("REPORT_PORT_SKEW_NS", "0.020"))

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
        "figures": {"ir_drop_pct": max(float(vdd), float(vss)), "port_skew_ns": port_skew},
        "checks": {
            "ir": {"status": "pass", "items": items, "figures": {}, "notes": []},
            "clocks": {"status": "pass", "figures": {}, "notes": [], "items": [
                {"name": "port_skew/func/SS/clk", "status": "pass",
                 "text": f"{port_skew:.6f} ns (at most 0.05555), case_reg/CLK at 0.3000, mean 0.2800; 0 of 10 port registers over"}]},
        },
        "inputs": {database: digest},
    }
    os.makedirs(os.path.join(folder, level), exist_ok=True)
    path = os.path.join(folder, level, "report.json")
    with open(path, "w") as stream:
        json.dump(report, stream, indent=1)
    print(f"Wrote {path}: VDD {vdd}%, VSS {vss}%, port skew {port_skew} ns on {database}")
