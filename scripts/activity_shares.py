#!/usr/bin/env python3
"""Idle clock shares and memory accesses from the workload counters"""

import argparse

CLASSES = ["blanking", "input_line", "output_line"]
MACROS = [f"g_luma_macro[{m}]" for m in range(8)] + [f"g_chroma_macro[{m}]" for m in range(4)] + ["u_pattern"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", default="build/activity/activity.txt")
    args = parser.parse_args()

    counts = {}
    with open(args.activity) as handle:
        handle.readline()
        for line in handle:
            fields = line.split()
            counts[fields[0]] = [int(v) for v in fields[1:4]]
    cycles = counts["cycles"]
    print("activity_shares: cycles " + " ".join(f"{c} {n}" for c, n in zip(CLASSES, cycles)) + f" all {sum(cycles)}")

    def share(clocked, used):
        rows = []
        for k in range(3):
            rows.append(100.0 * (clocked[k] - used[k]) / cycles[k])
        rows.append(100.0 * (sum(clocked) - sum(used)) / sum(cycles))
        return rows

    # Registers clocked with no beat to load, percent of all cycles
    print("activity_shares: idle clock edges, percent of cycles (blanking, input lines, output lines, all)")
    buffer_gate = counts["buffer_gate_open"]
    lane_gate = counts["lane_gate_open"]
    always = cycles
    rows = []
    for s in range(3, 10):
        rows.append((f"line buffer stage {s} (stage_valid[{s}] and its fields)", buffer_gate, counts[f"stage_{s}_load"]))
    rows.append(("window, stream words, class words (load on stage_valid[4])", buffer_gate, counts["window_load"]))
    rows.append(("classifier (beat at stage 5)", counts["classify_gate_open"], counts["classify_beat"]))
    for c in range(2):
        for p in range(4):
            rows.append((f"luma_channel_port[{c}][{p}] (free clock)", always, counts[f"luma_channel_{c}_port_{p}_load"]))
    for p in range(2):
        rows.append((f"chroma_channel_port[{p}] (free clock)", always, counts[f"chroma_channel_port_{p}_load"]))
    rows.append(("channel registers, any macro read before", always, counts["any_macro_read_before"]))
    for j in range(1, 9):
        rows.append((f"lane stage {j} (pipeline stage {5 + j}), output beats", lane_gate, counts[f"lane_stage_{j}_pass"]))
    print("activity_shares: gate open, percent of cycles")
    for name in ("buffer_gate_open", "classify_gate_open", "lane_gate_open", "config_gate_open"):
        values = [100.0 * counts[name][k] / cycles[k] for k in range(3)] + [100.0 * sum(counts[name]) / sum(cycles)]
        print(f"  {name:60s}" + "".join(f"{v:8.1f}" for v in values))
    print("activity_shares: clocked with no beat, percent of cycles")
    for name, clocked, used in rows:
        print(f"  {name:60s}" + "".join(f"{v:8.1f}" for v in share(clocked, used)))

    # Memory accesses per cycle
    print("activity_shares: macro accesses, percent of cycles in input lines / output lines / blanking / all; "
          "clock runs in 100%")
    for m, macro in enumerate(MACROS):
        ce = counts[f"macro_{m}_ce"]
        parts = []
        for key in ("read", "write", "stream_read", "above_read", "full_write", "early_write", "config_write"):
            value = counts[f"macro_{m}_{key}"]
            parts.append(f"{key} {100.0 * value[1] / cycles[1]:.1f}/{100.0 * value[2] / cycles[2]:.1f}/"
                         f"{100.0 * value[0] / cycles[0]:.1f}")
        print(f"  {macro:18s} ce {100.0 * ce[1] / cycles[1]:5.1f} {100.0 * ce[2] / cycles[2]:5.1f} "
              f"{100.0 * ce[0] / cycles[0]:5.1f} {100.0 * sum(ce) / sum(cycles):5.1f}  " + ", ".join(parts))


if __name__ == "__main__":
    main()
