"""Judge the flow's own figures at the latest stage that it reached: setup
and hold slack from the stage report, router DRC markers after routing.

    python3 scripts/flow_figures.py FLOW_DIR setup|hold|drc
"""
import os
import re
import sys

flow_dir, check = sys.argv[1:3]
reports = os.path.join(flow_dir, "reports")
stages = ["3_place", "4_cts", "5_1_grt", "6_final"]

latest = None
for stage in stages:
    if not os.path.exists(os.path.join(flow_dir, stage + ".def")):
        break
    if os.path.exists(os.path.join(reports, stage + ".rpt")):
        latest = stage
if latest is None:
    print(f"FAIL {check}: no stage report under {reports}")
    sys.exit(1)

if check in ("setup", "hold"):
    text = open(os.path.join(reports, latest + ".rpt")).read()
    kind = "max" if check == "setup" else "min"
    match = re.search(rf"^worst slack {kind} (-?[\d.]+)", text, re.M)
    if not match:
        print(f"FAIL {check}: no 'worst slack {kind}' line in {latest}.rpt")
        sys.exit(1)
    slack = float(match.group(1))
    print(f"{'PASS' if slack >= 0 else 'FAIL'} {check}: worst {check} slack {slack:.1f} ps at {latest}")
    sys.exit(0 if slack >= 0 else 1)

path = os.path.join(reports, "5_2_route_drc.rpt")
if latest != "6_final" or not os.path.exists(path):
    print(f"FAIL drc: the flow stopped at {latest}, before detailed routing")
    sys.exit(1)
markers = len(re.findall(r"^\s*violation type", open(path).read(), re.M | re.I))
print(f"{'PASS' if markers == 0 else 'FAIL'} drc: {markers} router DRC markers after detailed routing")
sys.exit(0 if markers == 0 else 1)
