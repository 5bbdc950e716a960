#!/usr/bin/env python3
# ============================================================================
# signoff_table.py : sign-off figures of each level as CSV
# ============================================================================
"""Writes runs/signoff.csv from the report.json of each level's sign-off run."""

import argparse
import csv
import json
import sys

FIGURES = [
    "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns",
    "cell_area_um2", "core_area_um2", "die_area_um2", "utilisation_pct",
    "router_violations", "drc_violations", "ir_drop_pct", "power_mw",
    "synth_cells", "bench_windows_realtime", "rtl_simulation_s",
    "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", required=True, help="commit the runs were made on")
    parser.add_argument("--output", required=True)
    parser.add_argument("reports", nargs="+", help="report.json of each level")
    args = parser.parse_args()

    rows = []
    for path in args.reports:
        with open(path) as handle:
            report = json.load(handle)
        figures = report.get("figures", {})
        rows.append([report["name"], "verdict", report["verdict"], args.commit])
        failed = [name for name, check in report["checks"].items()
                  if check["status"] not in ("pass", "n/a")]
        rows.append([report["name"], "checks_not_passed", " ".join(failed) or "none", args.commit])
        for name in FIGURES:
            if name in figures:
                value = figures[name]
                rows.append([report["name"], name, f"{value:.6g}" if isinstance(value, float) else value,
                             args.commit])
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "figure", "value", "commit"])
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
