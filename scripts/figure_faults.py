"""Damage copies of the flow's reports and of signoff/pending one fault at a
time and require flow_figures.py to give the verdict aimed at.

    python3 scripts/figure_faults.py FLOW_DIR --pending signoff/pending --out DIR

Prints one line a fault and exits 1 when a fault is not caught.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

FIGURES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flow_figures.py")
MARKER = "violation type: Short\n\tsrcs: net_a net_b\n\tbbox = ( 10.0, 20.0 ) - ( 10.1, 20.1 ) on Layer M2\n"


def setup_line(figure):
    return lambda text: re.sub(r"^worst slack max \S+", f"worst slack max {figure}", text, flags=re.M)


def pending_setup(figure):
    return lambda text: re.sub(r"^setup\s+-?[\d.]+ ps", f"setup  {figure} ps", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_dir")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    listed = float(re.search(r"^setup\s+(-?[\d.]+) ps", open(options.pending).read(), re.M).group(1))

    # fault, check, verdict wanted, damaged file and how; the first sets the
    # listed figure, which must stay a MISS
    faults = [
        ("listed_setup", "setup", "MISS", "reports/6_final.rpt", setup_line(f"{listed:.1f}")),
        ("worse_setup", "setup", "FAIL", "reports/6_final.rpt", setup_line(f"{listed - 0.1:.1f}")),
        ("far_setup", "setup", "FAIL", "reports/6_final.rpt", setup_line("-300.0")),
        ("no_setup_line", "setup", "FAIL", "reports/6_final.rpt",
         lambda text: re.sub(r"^worst slack max.*\n", "", text, flags=re.M)),
        ("row_without_figure", "setup", "FAIL", "pending", lambda text: re.sub(r"^setup\s+-?[\d.]+ ps", "setup  about", text, flags=re.M)),
        ("better_row", "setup", "FAIL", "pending", pending_setup(f"{listed + 0.1:.1f}")),
        ("negative_hold", "hold", "FAIL", "reports/6_final.rpt",
         lambda text: re.sub(r"^worst slack min \S+", "worst slack min -0.1", text, flags=re.M)),
        ("route_marker", "drc", "FAIL", "reports/5_2_route_drc.rpt", lambda text: text + MARKER),
        ("repair_marker", "drc", "FAIL", "reports/5_3_repair_drc.rpt", lambda text: text + MARKER),
        ("shift_marker", "drc", "FAIL", "reports/5_4_shift_drc.rpt", lambda text: text + MARKER),
        ("no_shift_report", "drc", "FAIL", "reports/5_4_shift_drc.rpt", None),
        ("round_marker", "rounds", "FAIL", "reports/b0_1_drc.rpt", lambda text: text + MARKER),
        ("no_round_report", "rounds", "FAIL", "reports/b0_1_drc.rpt", None),
    ]

    problems = 0
    for name, check, wanted, target, damage in faults:
        folder = os.path.join(options.out, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "reports"))
        for entry in os.listdir(options.flow_dir):
            if entry.endswith((".def", ".odb")):
                os.symlink(os.path.abspath(os.path.join(options.flow_dir, entry)), os.path.join(folder, entry))
        for entry in os.listdir(os.path.join(options.flow_dir, "reports")):
            shutil.copy2(os.path.join(options.flow_dir, "reports", entry), os.path.join(folder, "reports", entry))
        pending = os.path.join(folder, "pending")
        shutil.copy2(options.pending, pending)

        # one round as the rounds write it, routed from the shift stage's
        # database with the shift stage's clean report
        round_report = os.path.join(folder, "reports", "b0_1.rpt")
        with open(round_report, "w") as stream:
            stream.write("b0_1 before, at 709.2 ps: setup wns -52.9 ps, tns -9.00 ns, 900 failing ends; hold at FF 5.0 ps\n"
                         "b0_1 after, at 709.2 ps: setup wns -45.0 ps, tns -1.00 ns, 100 failing ends; hold at FF 5.0 ps\n")
        shutil.copyfile(os.path.join(folder, "reports", "5_4_shift_drc.rpt"), os.path.join(folder, "reports", "b0_1_drc.rpt"))

        path = pending if target == "pending" else os.path.join(folder, target)
        if damage is None:
            os.remove(path)
        else:
            text = open(path).read()
            damaged = damage(text)
            if damaged == text and wanted != "MISS":
                print(f"error      {name}: the copy could not be damaged")
                problems += 1
                continue
            with open(path, "w") as stream:
                stream.write(damaged)

        arguments = [check, os.path.join(folder, "5_4_shift"), "b0_1"] if check == "rounds" else [check, "--pending", pending]
        result = subprocess.run([sys.executable, FIGURES, folder] + arguments, capture_output=True, text=True)
        output = (result.stdout + result.stderr).strip()
        verdict = re.search(r"^(PASS|MISS|FAIL) [^:]+: .*$", output, re.M)
        if verdict and verdict.group(1) == wanted and result.returncode == 1:
            print(f"{'caught' if wanted == 'FAIL' else 'as listed':<10} {name}: {verdict.group(0)}")
            shutil.rmtree(folder)
        else:
            print(f"NOT caught {name}: wanted {wanted}, got: {output.splitlines()[-1] if output else 'nothing'} (exit {result.returncode})")
            problems += 1
    print(f"faults: {len(faults) - problems} passed, {problems} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
