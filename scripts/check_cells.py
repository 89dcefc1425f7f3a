#!/usr/bin/env python3
# ============================================================================
# check_cells.py
# Netlist or DEF against the approved cell list
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

MACROS = ("fakeram7_256x256", "fakeram_256x64")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_LIMIT_PCT = 28.0

VERILOG_KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "tri", "tri0", "tri1", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "integer",
    "genvar", "specify", "endspecify", "initial", "always", "function", "task", "real",
    "time", "logic", "timeunit", "timeprecision",
}


class InputError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return path.read_text()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise InputError(f"{path}: {error}")


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"""(?P<space>\s+)
      | (?P<comment>//[^\n]*|/\*.*?\*/)
      | (?P<attribute>\(\*.*?\*\))
      | (?P<string>"(?:[^"\\]|\\.)*")
      | (?P<escaped>\\\S+)
      | (?P<directive>`[A-Za-z_]\w*[^\n]*)
      | (?P<word>[A-Za-z_][\w$]*)
      | (?P<number>[0-9][\w']*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
      | (?P<symbol>[()\[\]{},;:#.=+\-*/&|^~!<>?@])
    """,
    re.S | re.X,
)


def verilog_tokens(text, path):
    position = 0
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute", "directive"):
            continue
        tokens.append(match.group(0))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise InputError(f"{path}:{line}: cannot read the netlist here")
    return tokens


def skip_group(tokens, index, opening, closing):
    depth = 0
    while index < len(tokens):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise InputError(f"unbalanced '{opening}'")


def read_verilog(path):
    """Instances per module: {module: Counter(master)}."""
    try:
        return parse_modules(verilog_tokens(read_text(path), path), path)
    except IndexError:
        raise InputError(f"{path}: ends inside a statement")
    except InputError as error:
        raise InputError(str(error) if str(error).startswith(str(path)) else f"{path}: {error}")


def parse_modules(tokens, path):
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = tokens[index + 1]
        masters = Counter()
        if ";" not in tokens[index:]:
            raise InputError(f"{path}: module {name} has no port list end")
        index = tokens.index(";", index) + 1
        while index < len(tokens) and tokens[index] != "endmodule":
            start = index
            word = tokens[index]
            if word in VERILOG_KEYWORDS or not re.match(r"^[A-Za-z_\\]", word):
                while index < len(tokens) and tokens[index] != ";":
                    if tokens[index] in ("(", "{", "["):
                        index = skip_group(tokens, index, tokens[index], {"(": ")", "{": "}", "[": "]"}[tokens[index]])
                    else:
                        index += 1
                index += 1
                continue
            index += 1
            if index < len(tokens) and tokens[index] == "#":
                index = skip_group(tokens, index + 1, "(", ")")
            while True:
                if index >= len(tokens) or not re.match(r"^[A-Za-z_\\]", tokens[index]):
                    raise InputError(f"{path}: module {name}: cannot read the statement starting with '{tokens[start]}'")
                index += 1
                if tokens[index] == "[":
                    index = skip_group(tokens, index, "[", "]")
                if tokens[index] != "(":
                    raise InputError(f"{path}: module {name}: instance of {word} has no connection list")
                index = skip_group(tokens, index, "(", ")")
                masters[word] += 1
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ";":
                    raise InputError(f"{path}: module {name}: instance of {word} does not end with ';'")
                index += 1
                break
        if index >= len(tokens):
            raise InputError(f"{path}: module {name} has no endmodule")
        modules[name] = masters
        index += 1
    if not modules:
        raise InputError(f"{path}: no module found")
    return modules


def flatten(modules):
    """Leaf instance counts of the top modules, with each submodule counted once per instance."""
    children = {child for masters in modules.values() for child in masters if child in modules}
    tops = [name for name in modules if name not in children]
    if not tops:
        raise InputError("the modules instantiate each other in a loop")

    memo = {}

    def leaves(name, trail):
        if name in trail:
            raise InputError(f"module {name} instantiates itself")
        if name not in memo:
            total = Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, leaf_count in leaves(master, trail | {name}).items():
                        total[leaf] += leaf_count * count
                else:
                    total[master] += count
            memo[name] = total
        return memo[name]

    total = Counter()
    for top in tops:
        total.update(leaves(top, frozenset()))
    return tops, total


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    text = read_text(path)
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    masters = Counter()
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: cannot read the component '{statement.strip()[:60]}'")
        masters[words[2]] += 1
    found = sum(masters.values())
    if found != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} but holds {found}")
    return masters


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a netlist or DEF against the approved cell list.")
    parser.add_argument("design", type=Path, help="Verilog netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--approved", type=Path, default=Path("build/cells/approved.txt"))
    parser.add_argument("--slvt-max", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        approved_text = read_text(arguments.approved)
        approved = {line.strip() for line in approved_text.splitlines() if line.strip()}
        if not approved:
            raise InputError(f"{arguments.approved} is empty")

        stem = arguments.design.name.removesuffix(".gz")
        if stem.endswith(".def"):
            masters = read_def(arguments.design)
        elif stem.endswith(".v") or stem.endswith(".sv"):
            tops, masters = flatten(read_verilog(arguments.design))
            if len(tops) > 1:
                print(f"check_cells: note: {len(tops)} top modules ({', '.join(tops)}), counted together")
        else:
            raise InputError(f"{arguments.design}: neither a Verilog netlist (.v) nor a DEF (.def)")
    except InputError as error:
        print(f"check_cells: FAIL: {error}", file=sys.stderr)
        return 2

    if not masters:
        print(f"check_cells: FAIL: {arguments.design} has no instance", file=sys.stderr)
        return 2

    outside = {master: count for master, count in masters.items()
               if master not in approved and master not in MACROS}
    macros = sum(count for master, count in masters.items() if master in MACROS)
    standard = {master: count for master, count in masters.items()
                if master not in MACROS and not PHYSICAL_ONLY.match(master)}
    logic_total = sum(standard.values())
    slvt = sum(count for master, count in standard.items() if master.endswith(SLVT_SUFFIX))
    share = 100.0 * slvt / logic_total if logic_total else 0.0

    # Report
    print(f"check_cells: {arguments.design}")
    print(f"  {'instances':<40} {sum(masters.values()):>8}")
    print(f"  {'macros':<40} {macros:>8}")
    print(f"  {'standard cells (fill, tap, decap out)':<40} {logic_total:>8}")
    print(f"  {'SLVT standard cells':<40} {slvt:>8}  {share:5.2f} %  (limit {arguments.slvt_max:g} %)")

    failed = False
    if outside:
        failed = True
        print(f"  FAIL: {sum(outside.values())} instances of {len(outside)} cells outside the approved list:")
        for master in sorted(outside):
            print(f"    {master:<36} {outside[master]:>6}")
    if share > arguments.slvt_max:
        failed = True
        print(f"  FAIL: SLVT share {share:.2f} % is above {arguments.slvt_max:g} %")
    if failed:
        return 1
    print("  PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
