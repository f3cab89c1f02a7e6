#!/usr/bin/env python3
"""Sustained and mean power of both parts"""

import json
import os
import sys


def figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        print(f"sustained_summary: FAIL, no {path}")
        sys.exit(1)
    with open(path) as handle:
        report = json.load(handle)
    found = report.get("figures", {})
    for figure in ("power_mw", "ir_drop_pct"):
        if not isinstance(found.get(figure), (int, float)):
            print(f"sustained_summary: FAIL, {path} has no {figure}")
            sys.exit(1)
    return report["verdict"], found


def main():
    analysis, lane_run, top_run = sys.argv[1:4]
    rows = [
        ("8K120 top, sustained", top_run),
        ("lane, sustained", lane_run),
        ("lane at chroma lane 0, sustained", os.path.join(analysis, "lane_chroma")),
        ("lane, mean", os.path.join(analysis, "lane_mean")),
        ("8K120 top, mean window", os.path.join(analysis, "top_mean")),
        ("8K60 part, sustained", os.path.join(analysis, "dbf_top")),
    ]
    found = {}
    for label, folder in rows:
        verdict, values = figures(folder)
        found[label] = values
        print(f"{label:34s} {verdict:8s} {values['power_mw']:8.2f} mW  IR {values['ir_drop_pct']:.2f}%")

    # Count the mean run's lane copies at the lane's mean power
    sustained_lane = found["lane, sustained"]["power_mw"]
    mean_lane = found["lane, mean"]["power_mw"]
    mean = found["8K120 top, mean window"]["power_mw"] + 6 * (mean_lane - sustained_lane)
    print(f"{'8K120 part, mean (78% video)':34s} {'derived':8s} {mean:8.2f} mW")
    print("sustained_summary: PASS")


if __name__ == "__main__":
    main()
