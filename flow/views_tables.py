#!/usr/bin/env python3
# ==============================================================================
# views_tables.py
# Integration-note tables from the views checks
# ==============================================================================

import argparse
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
ARC_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "clock_to_output_max": "c2o max",
    "clock_to_output_min": "c2o min",
}


def fail(message):
    print(f"views_tables.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_models(folder):
    rows = {}
    for corner in CORNERS:
        path = folder / f"model_{corner}.rpt"
        if not path.is_file():
            fail(f"{path} is missing")
        lines = path.read_text().splitlines()
        if not lines or not lines[-1].startswith(f"Corner {corner},"):
            fail(f"{path} has no verdict line")
        for line in lines[1:-1]:
            fields = line.split()
            if len(fields) != 5 or fields[1] not in ARC_NAMES:
                fail(f"{path}: cannot read '{line}'")
            port, arc, flat, model, _ = fields
            rows.setdefault((port, arc), {})[corner] = (float(flat), float(model))
    for key, values in rows.items():
        if len(values) != len(CORNERS):
            fail(f"{key[0]} {key[1]} is not in every corner's report")
    return rows


def model_table(rows):
    rule = "  ".join(["=" * 20, "=" * 9] + ["=" * 7] * 6)
    lines = [rule,
             f"{'Port':<20}  {'Arc':<9}  {'SS':<16}  {'TT':<16}  FF",
             f"{'':<20}  {'':<9}  " + "  ".join(["flat   ", "model  "] * 3).rstrip(),
             rule]
    for (port, arc), values in rows.items():
        cells = []
        for corner in CORNERS:
            flat, model = values[corner]
            cells += [f"{flat:<7.1f}", f"{model:<7.1f}"]
        lines.append(f"{'``' + port + '``':<20}  {ARC_NAMES[arc]:<9}  " + "  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def read_clocks(folder):
    pairs = {}
    enables = {}
    for corner in CORNERS:
        path = folder / f"clocks_{corner}.txt"
        if not path.is_file():
            fail(f"{path} is missing")
        lines = path.read_text().splitlines()[1:]
        for line in lines:
            fields = line.split()
            if len(fields) >= 7 and fields[2] == "to":
                pairs[(fields[1], fields[3], fields[4], corner)] = float(fields[5])
            elif len(fields) == 5:
                enables[(fields[1], fields[2], corner)] = (float(fields[3]), fields[4])
            else:
                fail(f"{path}: cannot read '{line}'")
    for source, target in [("core_clk", "csr_clk"), ("csr_clk", "core_clk")]:
        for check in ["setup", "hold"]:
            for corner in CORNERS:
                if (source, target, check, corner) not in pairs:
                    fail(f"no {check} figure from {source} to {target} at {corner}")
    return pairs, enables


def clock_tables(pairs, enables):
    rule = "  ".join(["=" * 22, "=" * 6] + ["=" * 8] * 3)
    lines = [rule, f"{'Paths':<22}  {'Check':<6}  {'SS (ps)':<8}  {'TT (ps)':<8}  FF (ps)", rule]
    for source, target in [("core_clk", "csr_clk"), ("csr_clk", "core_clk")]:
        for check in ["setup", "hold"]:
            cells = [f"{pairs[(source, target, check, corner)]:<+8.1f}" for corner in CORNERS]
            lines.append(f"{source + ' to ' + target:<22}  {check:<6}  " + "  ".join(cells).rstrip())
    lines.append(rule)

    # csr_clk pin arriving d later than the core_clk pin: paths into csr_clk
    # gain d of setup and lose d of hold, paths out of it the reverse.
    lines.append("")
    rule = "  ".join(["=" * 6, "=" * 14, "=" * 14])
    lines += [rule, f"{'Corner':<6}  {'Earliest (ps)':<14}  Latest (ps)", rule]
    earliest_all, latest_all = [], []
    for corner in CORNERS:
        earliest = max(-pairs[("core_clk", "csr_clk", "setup", corner)],
                       -pairs[("csr_clk", "core_clk", "hold", corner)])
        latest = min(pairs[("core_clk", "csr_clk", "hold", corner)],
                     pairs[("csr_clk", "core_clk", "setup", corner)])
        earliest_all.append(earliest)
        latest_all.append(latest)
        lines.append(f"{corner:<6}  {earliest:<+14.1f}  {latest:+.1f}")
    lines.append(f"{'All':<6}  {max(earliest_all):<+14.1f}  {min(latest_all):+.1f}")
    lines.append(rule)

    if enables:
        lines.append("")
        rule = "  ".join(["=" * 28, "=" * 6] + ["=" * 8] * 3)
        lines += [rule, f"{'Register':<28}  {'Check':<6}  {'SS (ps)':<8}  {'TT (ps)':<8}  FF (ps)", rule]
        for name in sorted({key[0] for key in enables}):
            for check in ["setup", "hold"]:
                cells = [f"{enables[(name, check, corner)][0]:<+8.1f}" for corner in CORNERS]
                lines.append(f"{'``' + name + '``':<28}  {check:<6}  " + "  ".join(cells).rstrip())
        lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Print the integration notes' tables from the views checks.")
    parser.add_argument("check_folder", type=Path, help="the views' check folder, such as build/views/check")
    parser.add_argument("--clocks-only", action="store_true", help="print the clock tables alone")
    arguments = parser.parse_args()
    if not arguments.clocks_only:
        print("\n".join(model_table(read_models(arguments.check_folder))))
        print()
    print("\n".join(clock_tables(*read_clocks(arguments.check_folder))))


if __name__ == "__main__":
    main()
