#!/usr/bin/env python3
"""Join two timing views of one level into the view that the top reads.

write_timing_model gives each data input of a hardened level a single setup
and hold value, taken at the slew that the writing session gives the input,
and no slew limit. flow/settings.tcl (write_view) therefore writes each view
twice, once with every data input at the views' slew limit and once at no
slew, and this script joins them:

  - setup and recovery values come from the view at the slew limit, and hold
    and removal values from the view at no slew, since setup grows and hold
    shrinks with the input slew;
  - every input pin that is not a clock gets max_transition at the slew
    limit, so that the top's repair and sign-off keep the drive within it.

The two views must be the same line for line apart from those values; any
other difference, a values line outside a timing group of those kinds, an
input pin that already has a max_transition, or a view without a limited
input stops the script with an error.

Usage: view_limits.py --slew PS --setup-view LIB --hold-view LIB --out LIB
"""

import argparse
import re
import sys

SETUP_KINDS = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_KINDS = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
GROUP_RE = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')
ATTR_RE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')
UNIT_RE = re.compile(r'^\s*time_unit\s*:\s*"?1(ps|ns)"?\s*;\s*$')


def fail(message):
    sys.exit(f"view_limits: {message}")


class Group:
    def __init__(self, kind, name, start, parent):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.start = start
        self.end = None
        self.parent = parent
        self.attrs = {}      # attribute -> (value, line index), direct lines only
        self.children = []


def parse(lines, path):
    """Groups of a Liberty file by line, with each group's direct attributes."""
    root = Group("file", path, -1, None)
    stack = [root]
    owner = []
    for index, line in enumerate(lines):
        text = line.split("//")[0]
        match = GROUP_RE.match(text)
        if match:
            group = Group(match.group(1), match.group(2), index, stack[-1])
            stack[-1].children.append(group)
            stack.append(group)
            owner.append(group)
            continue
        if text.strip() == "}":
            if len(stack) == 1:
                fail(f"{path}:{index + 1}: unbalanced closing brace")
            stack[-1].end = index
            owner.append(stack.pop())
            continue
        if "{" in text or "}" in text:
            fail(f"{path}:{index + 1}: line not parsed: {line.strip()}")
        owner.append(stack[-1])
        attr = ATTR_RE.match(text)
        if attr:
            stack[-1].attrs[attr.group(1)] = (attr.group(2).strip('"'), index)
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups not closed")
    return root, owner


def timing_kind(group):
    while group is not None and group.kind != "timing":
        group = group.parent
    if group is None:
        return None
    return group.attrs.get("timing_type", (None, None))[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slew", type=float, required=True, help="input slew limit in ps")
    parser.add_argument("--setup-view", required=True, help="view written at the slew limit")
    parser.add_argument("--hold-view", required=True, help="view written at no slew")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.slew <= 0:
        fail("the slew limit must be positive")

    slew_lines = open(args.setup_view).read().split("\n")
    ideal_lines = open(args.hold_view).read().split("\n")
    if len(slew_lines) != len(ideal_lines):
        fail(f"the views differ in length ({len(slew_lines)} and {len(ideal_lines)} lines)")
    root, owner = parse(slew_lines, args.setup_view)

    # ---- Join the constraint values ----
    joined = []
    taken = {"setup": 0, "hold": 0}
    in_values = False
    for index, (slew_line, ideal_line) in enumerate(zip(slew_lines, ideal_lines)):
        kind = timing_kind(owner[index]) if index < len(owner) else None
        # A values statement may run over several lines, up to its ');'.
        is_values = in_values or slew_line.strip().startswith("values")
        in_values = is_values and not slew_line.rstrip().endswith(");")
        if kind in HOLD_KINDS and is_values:
            joined.append(ideal_line)
            taken["hold"] += slew_line != ideal_line
        elif slew_line == ideal_line:
            joined.append(slew_line)
        elif kind in SETUP_KINDS and is_values:
            joined.append(slew_line)
            taken["setup"] += 1
        else:
            fail(f"line {index + 1} differs outside a setup or hold values line "
                 f"({kind or 'no timing group'}): {slew_line.strip()!r} against {ideal_line.strip()!r}")

    # ---- Slew limit on the data inputs ----
    units = [UNIT_RE.match(line) for line in slew_lines]
    units = [match.group(1) for match in units if match]
    if len(units) != 1:
        fail(f"expected one time_unit of 1ps or 1ns, found {len(units)}")
    limit = args.slew if units[0] == "ps" else args.slew / 1000.0

    inserts = {}
    limited = []
    def visit(group):
        if group.kind in ("pin", "bus", "bundle"):
            direction = group.attrs.get("direction", (None, None))
            is_clock = group.attrs.get("clock", ("false", None))[0] == "true"
            if direction[0] == "input" and not is_clock:
                if "max_transition" in group.attrs:
                    fail(f"input {group.name} already has a max_transition")
                indent = re.match(r'^(\s*)', slew_lines[direction[1]]).group(1)
                inserts[direction[1]] = f"{indent}max_transition : {limit:g};"
                limited.append(f"{group.kind} {group.name}")
        for child in group.children:
            visit(child)
    visit(root)
    if not limited:
        fail("no input pin to limit")

    out = []
    for index, line in enumerate(joined):
        out.append(line)
        if index in inserts:
            out.append(inserts[index])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"view_limits: {args.out}: {len(limited)} input pins and buses limited to {args.slew:g} ps, "
          f"{taken['setup']} setup values at that slew, {taken['hold']} hold values differing at no slew")


if __name__ == "__main__":
    main()
