#!/usr/bin/env python3
"""Savings of the clock gating and polarity fixes"""

import argparse
import csv
import re


def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", default="build/power")
    parser.add_argument("--activity", default="build/activity/activity.txt")
    parser.add_argument("--hold-select-mw", type=float, required=True,
                        help="hold gates, select buffers and stage_valid copies, from hold_muxes.py")
    args = parser.parse_args()

    counts = {}
    with open(args.activity) as handle:
        handle.readline()
        for line in handle:
            fields = line.split()
            counts[fields[0]] = [int(v) for v in fields[1:4]]
    cycles = sum(counts["cycles"])

    groups = {row["group"]: row for row in read_rows(f"{args.power}/register_groups.tsv")}
    macros = read_rows(f"{args.power}/macro_power.tsv")
    inverters = {row["category"]: row for row in read_rows(f"{args.power}/register_inverters.tsv")}

    def part(pattern, key):
        return sum(float(row[key]) for name, row in groups.items() if re.search(pattern, name))

    # Memory clock gates: the clock pin energy is spent only in access cycles
    saving_a = 0.0
    macro_names = [f"macro_{m}_ce" for m in range(13)]
    order = [f"g_luma_macro[{m}]" for m in range(8)] + [f"g_chroma_macro[{m}]" for m in range(4)] + ["u_pattern"]
    leaf = {}
    for row in macros:
        leaf.setdefault(re.sub(r"\[\d+\]", "", row["macro"]), []).append(row)
    for row in macros:
        index = next(i for i, name in enumerate(order) if name in row["macro"])
        idle = 1.0 - sum(counts[macro_names[index]]) / cycles
        group = leaf[re.sub(r"\[\d+\]", "", row["macro"])]
        leaf_share = float(row["leaf_clock_mw"]) / len(group)
        saving_a += (float(row["clock_pin_mw"]) + leaf_share) * idle
    print(f"power_fixes: a. memory clock gates {saving_a:.2f} mW")

    # Window, stream word and class word gate on the beat at stage 4
    idle_b = (sum(counts["buffer_gate_open"]) - sum(counts["window_load"])) / cycles
    pattern_b = r"^u_linebuf\.(u_window\.|luma_word|chroma_word|luma_class_word|chroma_class_word)"
    clock_b = part(pattern_b, "clock_pin_mw") + part(pattern_b, "leaf_clock_mw")
    saving_b = clock_b * idle_b + args.hold_select_mw
    print(f"power_fixes: b. beat gate {saving_b:.2f} mW ({clock_b:.2f} mW clock pins and leaves x {idle_b:.3f} idle "
          f"+ {args.hold_select_mw:.2f} mW hold gates and selects)")

    # Channel registers gated on a read in the cycle before
    idle_c = 1.0 - sum(counts["any_macro_read_before"]) / cycles
    pattern_c = r"^u_linebuf\.(luma|chroma)_channel_port$"
    clock_c = part(pattern_c, "clock_pin_mw") + part(pattern_c, "leaf_clock_mw")
    print(f"power_fixes: c. channel gate {clock_c * idle_c:.2f} mW ({clock_c:.2f} mW x {idle_c:.3f} idle); "
          f"data part of the channel registers {part(pattern_c, 'total_mw') - part(pattern_c, 'clock_pin_mw'):.2f} mW")

    # Inverters that another polarity of the register removes
    removable = sum(float(inverters[c]["power_mw"]) for c in ("register D or SI pins only",
                                                             "logic only, other polarity possible"))
    print(f"power_fixes: d. register polarity {removable:.2f} mW")

    # Line buffer write path and stage fields gated on their own load enables
    beats = sum(counts["stage_9_load"])
    loads = {
        r"^u_linebuf\.stage_(luma|chroma|line|word|phase|first_line)$": beats,
        r"^u_linebuf\.(luma|chroma)_collect$|^u_linebuf\.(luma|chroma)_class_collect$|^u_linebuf\.early_collect$": beats,
        r"^u_linebuf\.luma_write_(data|address)$": beats / 6,
        r"^u_linebuf\.chroma_write_(data|address)$": beats / 12,
        r"^u_linebuf\.early_(data|address)$": sum(sum(counts[f"macro_{m}_early_write"]) for m in range(8)),
    }
    saving_e = 0.0
    for pattern, loaded in loads.items():
        clock = part(pattern, "clock_pin_mw") + part(pattern, "leaf_clock_mw")
        saving_e += clock * (1.0 - loaded / cycles)
    print(f"power_fixes: e. write path and stage fields gated on their loads {saving_e:.2f} mW")


if __name__ == "__main__":
    main()
