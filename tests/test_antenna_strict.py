# ==============================================================================
# test_antenna_strict.py : antenna judge on written reports
# ==============================================================================
#
# Run with: $PYTHON_EXE tests/test_antenna_strict.py --work DIR

import argparse
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "antenna_strict.py")
RULES = [f"Ant.{rule}_{layer}" for rule in "be"
         for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
RULES += [f"Ant.{rule}_{via}" for rule in "df"
          for via in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]


def write_report(path, rules, markers):
    database = rdb.ReportDatabase("antenna")
    cell = database.create_cell("acq_top")
    for rule in rules:
        category = database.create_category(rule)
        for index in range(markers.get(rule, 0)):
            item = database.create_item(cell.rdb_id(), category.rdb_id())
            item.add_value(db.DBox(index, 0, index + 1, 1))
    database.save(path)


def judge(path):
    result = subprocess.run([sys.executable, SCRIPT, "--level", "acq_top", path],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # report, expected exit code, text the verdict must hold
    cases = {
        "clean":     (RULES, {}, 0, "PASS acq_top antenna_strict: 0 markers over 26 rules"),
        "one_ratio": (RULES, {"Ant.b_Metal3": 1}, 1, "FAIL acq_top antenna_strict: 1 markers (Ant.b_Metal3 1)"),
        "two_rules": (RULES, {"Ant.b_Metal2": 2, "Ant.d_Via1": 1}, 1,
                      "FAIL acq_top antenna_strict: 3 markers (Ant.b_Metal2 2, Ant.d_Via1 1)"),
        "stopped":   (RULES[:3], {}, 1, "FAIL acq_top antenna_strict: 3 rules in the report"),
        "missing":   (None, {}, 1, "FAIL acq_top antenna_strict: no report"),
    }

    failures = 0
    for name, (rules, markers, code, text) in cases.items():
        path = os.path.join(arguments.work, f"{name}.lyrdb")
        if os.path.exists(path):
            os.remove(path)
        if rules is not None:
            write_report(path, rules, markers)
        returncode, verdict = judge(path)
        passed = returncode == code and verdict.startswith(text)
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} test_{name}: exit {returncode}, {verdict}")

    print(f"test_antenna_strict: {len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
