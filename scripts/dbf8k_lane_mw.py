#!/usr/bin/env python3
# Lane power from a sign-off run

import json
import sys

# Print nothing where the run covers another window, so that the power run stops for want of a figure.
# The 1 ns allows for the rounding of the window bounds.
TOLERANCE_NS = 1.0


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: dbf8k_lane_mw.py REPORT_JSON FROM_NS TO_NS")
    report, from_ns, to_ns = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    try:
        with open(report) as file:
            figures = json.load(file)["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"dbf8k_lane_mw: no lane figure in {report}: {error}", file=sys.stderr)
        return
    window_ns = to_ns - from_ns
    run_ns = figures.get("workload_ns", 0.0)
    if abs(run_ns - window_ns) > TOLERANCE_NS or "power_mw" not in figures:
        print(f"dbf8k_lane_mw: {report} covers {run_ns:.3f} ns, not the window of {window_ns:.3f} ns",
              file=sys.stderr)
        return
    print(f"{figures['power_mw']:.4f}")


if __name__ == "__main__":
    main()
