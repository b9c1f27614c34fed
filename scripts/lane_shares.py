# ============================================================================
# lane_shares.py : top shares of the lane ports by interface
# ============================================================================

import math
import re
import sys
from pathlib import Path

INTERFACES = [
    ("din", r"din_(valid|slot|data)", 420),
    ("obs", r"obs_(valid|slot|data)", 520),
    ("dout", r"dout_(valid|slot|data)", 450),
    ("cap_rd_en, cap_rd_addr, coef_, cmd_", r"(cap_rd_en|cap_rd_addr|coef_|cmd_)", None),
    ("cap_rd_data, sts_", r"(cap_rd_data|sts_)", None),
    ("dfe_rst_n", r"dfe_rst_n", None),
    ("scan_en, scan_in", r"scan_(en|in)", None),
    ("scan_out", r"scan_out", None),
]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]


def interface_of(pin):
    for name, pattern, _ in INTERFACES:
        if re.match(pattern, pin):
            return name
    return None


def read(path):
    """Rows of pins and clocks of one session's file."""
    if not path.is_file():
        sys.exit(f"SHARES FAIL: {path} is missing")
    header = None
    pins = []
    clocks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r"# generated .* at (\S+) ps late, (\S+) ps early$", line)
        if match:
            header = (line, float(match.group(1)), float(match.group(2)))
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] not in LANES:
            sys.exit(f"SHARES FAIL: {path}:{number} cannot be read: {line}")
        if len(fields) == 9 and fields[2] == "clock":
            root_late, _, root_early, registers_late, registers_early = map(float, fields[3:8])
            clocks[fields[0]] = dict(root_late=root_late, root_early=root_early,
                                     registers_late=registers_late, registers_early=registers_early)
        elif len(fields) == 6 and fields[2] in ("input", "output"):
            pins.append((fields[0], fields[1], fields[2], float(fields[3]), fields[4], float(fields[5])))
        else:
            sys.exit(f"SHARES FAIL: {path}:{number} cannot be read: {line}")
    if header is None or not pins or sorted(clocks) != LANES:
        sys.exit(f"SHARES FAIL: {path} has no header, no pins or not every copy's clock")
    return header, pins, clocks


def lane_frame(pin, late, header, clock):
    """A pin's share counted in the frame of its copy's own timing.

    The budgets count from the late arrival of the copy's own reference
    register, taken as its register mean. An input's -max must cover its
    late arrival less the copy's early clock at its pin and the copy's own
    late insertion. Its -min may be at most its early arrival less the
    copy's late clock at its pin and the copy's own early insertion. An
    output's -max must cover the port's budget, the share from the lane's
    driver to the port, and the copy's late clock at its pin and own late
    insertion, less the late arrival of the top's reference register."""
    lane, name, direction, share, other, arrival = pin
    _, reference_late, reference_early = header
    own_late = clock["registers_late"] - clock["root_late"]
    own_early = clock["registers_early"] - clock["root_early"]
    if direction == "input":
        if late:
            return arrival - clock["root_early"] - own_late
        return arrival - clock["root_late"] - own_early
    budget = next(value for label, pattern, value in INTERFACES if re.match(pattern, name))
    if budget is None or not other.startswith(("dout_", "scan_out")):
        return None
    if late:
        return budget + share + clock["root_late"] + own_late - reference_late
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lane_shares.py PREFIX")
    prefix = sys.argv[1]
    tables = {}
    plain = {}
    for mode, corner in RUNS:
        header, pins, clocks = read(Path(f"{prefix}_{mode}_{corner}.txt"))
        print(header[0])
        for lane in LANES:
            clock = clocks[lane]
            print(f"  {lane}: pin clock {clock['root_late']:.1f} late, {clock['root_early']:.1f} early; "
                  f"registers {clock['registers_late']:.1f} late, {clock['registers_early']:.1f} early")
        late = corner == "SS"
        table = {}
        for pin in pins:
            lane, name, direction = pin[:3]
            interface = interface_of(name)
            if interface is None:
                sys.exit(f"SHARES FAIL: no interface for {lane}/{name}")
            value = lane_frame(pin, late, header, clocks[lane])
            if value is None:
                continue
            key = (interface, lane)
            if key not in table or (value > table[key][0] if late else value < table[key][0]):
                table[key] = (value, name, pin[3], pin[4])
        tables[(mode, corner)] = table

    print()
    print("Share of each copy in its own frame, ps: at SS the largest (the -max it needs),")
    print("at FF the smallest (the largest -min it allows); plain share from the budgets' reference")
    print(f"{'interface':38s} {'copy':8s} {'func SS':>8s} {'func FF':>8s} {'shift FF':>8s} {'plain SS':>8s}  pin at SS")
    for name, _, budget in INTERFACES:
        for lane in LANES:
            cells = []
            for run in (("func", "SS"), ("func", "FF"), ("shift", "FF")):
                entry = tables[run].get((name, lane))
                cells.append(f"{entry[0]:8.1f}" if entry else f"{'-':>8s}")
            worst = tables[("func", "SS")].get((name, lane))
            if worst is None and all(cell.strip() == "-" for cell in cells):
                continue
            plain_share = f"{worst[2]:8.1f}" if worst else f"{'-':>8s}"
            where = f"{worst[1]} ({worst[3]})" if worst else ""
            print(f"{name:38s} {lane:8s} {' '.join(cells)} {plain_share}  {where}")

    print()
    print("Lane -max from the copy that needs most at SS, rounded up to 10 ps")
    for name, _, budget in INTERFACES:
        entries = [(tables[("func", "SS")][(name, lane)][0], lane) for lane in LANES
                   if (name, lane) in tables[("func", "SS")]]
        if not entries:
            continue
        value, lane = max(entries)
        print(f"{name:38s} {lane:8s} {value:7.1f} ps  lane -max {math.ceil(value / 10) * 10:5d} ps")
    print("SHARES PASS")


if __name__ == "__main__":
    main()
