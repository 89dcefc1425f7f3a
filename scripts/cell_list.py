#!/usr/bin/env python3
# ============================================================================
# cell_list.py
# Approved ASAP7 cell list and don't-use list
# ============================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = {
    "L":  "LVT",
    "R":  "RVT",
    "SL": "SLVT",
}
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

RULE_FRACTIONAL = "fractional drive"
RULE_COMPOUND = "compound with a group of three or more inputs"
RULE_SLVT_SEQUENTIAL = "SLVT sequential"
RULE_NO_SCAN_TWIN = "flop without a scan twin"
RULE_NO_TIMING_VIEW = "signal pins but no Liberty view"
RULES = (RULE_FRACTIONAL, RULE_COMPOUND, RULE_SLVT_SEQUENTIAL, RULE_NO_SCAN_TWIN, RULE_NO_TIMING_VIEW)

# FILLERxp5 is a one-site spacer with no signal pin and no drive, so the
# fractional-drive rule does not apply to it. It fills one-site gaps.
KEPT_BY_NAME = {
    "FILLERxp5": "one-site spacer with no signal pin and no drive, outside the fractional-drive rule",
}

# DFFHQx4 has no scan twin, and the flow swaps DFFHQN for SDFH instead.
REMOVED_BY_NAME = {
    "DFFHQx4": RULE_NO_SCAN_TWIN,
}

CELL_SUFFIX = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>L|R|SL|SRAM)$")
FRACTIONAL = re.compile(r"x\d*p\d")
COMPOUND_PLAIN = re.compile(r"^(AOI|OAI|AO|OA)(?P<groups>\d+)x")
COMPOUND_CHAINED = re.compile(r"^(?:A\d+O\d+A\d+(?:O\d+)?I?|O\d+A\d+O\d+(?:A\d+)?I?)x")


class KitError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit readers
# ----------------------------------------------------------------------------

def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, "r", errors="replace")


def read_lef_cells(path):
    """Each MACRO of the LEF with the set of its signal pin names."""
    cells = {}
    name = None
    pin = None
    pin_use = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                cells[name] = set()
            elif name is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pin_use = "SIGNAL"
            elif words[0] == "USE" and pin is not None and len(words) > 1:
                pin_use = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    if pin_use not in ("POWER", "GROUND"):
                        cells[name].add(pin)
                    pin = None
                elif words[1] == name:
                    name = None
    if not cells:
        raise KitError(f"{path}: no MACRO found")
    return cells


LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
LIBERTY_BRACE = re.compile(r'[{}]|"[^"]*"')
LIBERTY_STORAGE = re.compile(r"\b(ff|latch|ff_bank|latch_bank)\s*\(|\bclock_gating_integrated_cell\s*:")


def read_liberty_cells(path):
    """Each cell of the Liberty file, and whether it holds state."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)

    cells = {}
    position = 0
    while True:
        match = LIBERTY_CELL.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        for token in LIBERTY_BRACE.finditer(text, match.end()):
            if token.group(0) == "{":
                depth += 1
            elif token.group(0) == "}":
                depth -= 1
            if not depth:
                index = token.end()
                break
        if depth:
            raise KitError(f"{path}: cell {match.group(1)} is not closed")
        body = text[match.end():index]
        cells[match.group(1)] = bool(LIBERTY_STORAGE.search(body))
        position = index
    if not cells:
        raise KitError(f"{path}: no cell found")
    return cells


def liberty_files(kit, vt, corner):
    folder = kit / "lib" / "NLDM"
    files = []
    for group in LIBERTY_GROUPS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
        if not found:
            raise KitError(f"{folder}: no {group} Liberty file for {vt} at {corner}")

        # Some corners have a later release beside the original, so the newest date is taken.
        files.append(found[-1])
    return files


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def is_fractional(base):
    return bool(FRACTIONAL.search(base))


def compound_groups(base):
    match = COMPOUND_PLAIN.match(base)
    if match:
        return [int(digit) for digit in match.group("groups")]
    match = COMPOUND_CHAINED.match(base)
    if match:
        return [int(digit) for digit in re.findall(r"\d+", match.group(0))]
    return []


def classify(base, flavour, signal_pins, sequential):
    """The rules that remove a cell, and a reason when it is kept by name."""
    if base in KEPT_BY_NAME:
        return [], KEPT_BY_NAME[base]

    rules = []
    if is_fractional(base):
        rules.append(RULE_FRACTIONAL)
    if any(size >= 3 for size in compound_groups(base)):
        rules.append(RULE_COMPOUND)
    if flavour == "SL" and sequential:
        rules.append(RULE_SLVT_SEQUENTIAL)
    if base in REMOVED_BY_NAME:
        rules.append(REMOVED_BY_NAME[base])
    if sequential is None and signal_pins:
        rules.append(RULE_NO_TIMING_VIEW)
    return rules, None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the approved ASAP7 cell list and the don't-use list.")
    parser.add_argument("output", type=Path, help="output folder, for example build/cells")
    parser.add_argument("--kit", type=Path, help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--flavours", nargs="+", default=list(FLAVOURS), choices=list(FLAVOURS))
    parser.add_argument("--corner", default="SS", help="Liberty corner read for cell function")
    arguments = parser.parse_args()

    kit = arguments.kit
    if kit is None:
        if not os.environ.get("FLOW_HOME"):
            print("cell_list: FLOW_HOME is not set and no --kit was given", file=sys.stderr)
            return 2
        kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    if not kit.is_dir():
        print(f"cell_list: kit folder {kit} does not exist", file=sys.stderr)
        return 2

    approved = []
    removed = []
    kept_by_name = []
    read = 0
    try:
        for flavour in arguments.flavours:
            vt = FLAVOURS[flavour]
            lef = kit / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
            if not lef.is_file():
                raise KitError(f"{lef} does not exist")
            lef_cells = read_lef_cells(lef)

            liberty = {}
            for path in liberty_files(kit, vt, arguments.corner):
                liberty.update(read_liberty_cells(path))

            for name in sorted(lef_cells):
                match = CELL_SUFFIX.match(name)
                if not match or match.group("flavour") != flavour:
                    raise KitError(f"{lef}: cell {name} does not carry the suffix _ASAP7_75t_{flavour}")
                read += 1
                rules, reason = classify(match.group("base"), flavour, lef_cells[name], liberty.get(name))
                if rules:
                    removed.append((name, rules))
                else:
                    approved.append(name)
                    if reason:
                        kept_by_name.append((name, reason))
    except (KitError, OSError) as error:
        print(f"cell_list: {error}", file=sys.stderr)
        return 2

    if not approved:
        print("cell_list: no cell approved", file=sys.stderr)
        return 2

    output = arguments.output
    output.mkdir(parents=True, exist_ok=True)
    (output / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (output / "dont_use.txt").write_text("".join(f"{name}\n" for name, _ in removed))
    (output / "removed.txt").write_text(
        "".join(f"{name}\t{'; '.join(rules)}\n" for name, rules in removed))
    (output / "kept_by_name.txt").write_text(
        "".join(f"{name}\t{reason}\n" for name, reason in kept_by_name))
    (output / "dont_use.mk").write_text(
        "CELL_LIST_DONT_USE = \\\n" + " \\\n".join(f"  {name}" for name, _ in removed) + "\n")

    # Summary
    print(f"cell_list: kit {kit}, flavours {' '.join(arguments.flavours)}, Liberty {arguments.corner}")
    print(f"  {'cells read':<52} {read:>5}")
    for rule in RULES:
        count = sum(1 for _, rules in removed if rule in rules)
        print(f"  {'removed, ' + rule:<52} {count:>5}")
    print(f"  {'removed, any rule':<52} {len(removed):>5}")
    print(f"  {'approved':<52} {len(approved):>5}")
    for name, reason in kept_by_name:
        print(f"  kept by name: {name} ({reason})")
    print(f"  written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
