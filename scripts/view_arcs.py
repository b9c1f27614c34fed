#!/usr/bin/env python3
# ============================================================================
# view_arcs.py : clock tree arcs of hand-off views against insertion
# ============================================================================

import argparse
import re
import sys

CORNERS = ("SS", "TT", "FF")
CLOCK = "dfe_clk"

# The reports time the clock from the SDC's BUFx4_ASAP7_75t_R driving cell
# on the clock port, which the views leave out so that an ideal edge reaches
# the pin. An arc therefore reads earlier than its reference by that cell's
# delay, 36.5 ps at most (the lane's SRAM clock at SS). It can read later
# only where the final report's figure, midway between early and late
# arrival, falls a few ps below a late arc.
EARLIEST_PS = -40.0
LATEST_PS = 5.0

# The insertion report gives late arrivals with the functional SDC's late
# derate on cells and nets, and the views are written at nominal delay.
LATE_DERATE = 1.05

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=("txeq_lane", "txeq_top"))
parser.add_argument("--revision", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--final-report")
parser.add_argument("--insertion")
parser.add_argument("--lane-views")
args = parser.parse_args()

problems = []


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        problems.append(f"{path} cannot be read: {error.strerror}")
        return None


# ---- Liberty ----
ARC_RE = (r'timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\("([-0-9.]+)"\);'
          r'\s*\}}\s*cell_fall\(scalar\) \{{\s*values\("([-0-9.]+)"\)')


def view_arcs(path):
    """Rising min and max clock tree arcs of the clock pin, in ps."""
    text = read(path)
    if text is None:
        return None
    start = text.find(f'\n    pin("{CLOCK}") {{')
    if start < 0:
        problems.append(f"{path} has no pin {CLOCK}")
        return None
    end = text.find("\n    pin(", start + 1)
    block = text[start:end if end > 0 else len(text)]
    arcs = {}
    for kind in ("min", "max"):
        match = re.search(ARC_RE.format(kind=kind), block)
        if not match:
            problems.append(f"{path} has no {kind}_clock_tree_path on {CLOCK}")
            return None
        arcs[kind] = float(match.group(1))
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        problems.append(f"{path} does not give time in ps")
        return None
    return arcs


# ---- Reports ----
# Every line must be a comment or a name with its figures.
FIGURES_RE = re.compile(r"^(\S+)((?:\s+-?[0-9]+(?:\.[0-9]+)?)+)\s*$")
SRAM_RE = re.compile(r"^sram\s+(\S+)\s+(-?[0-9]+(?:\.[0-9]+)?)\s*$")


def figures(path):
    text = read(path)
    if text is None:
        return None
    found = {}
    srams = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        sram = SRAM_RE.match(line)
        match = FIGURES_RE.match(line)
        if sram:
            srams.append(float(sram.group(2)))
        elif match:
            found[match.group(1)] = [float(value) for value in match.group(2).split()]
        else:
            problems.append(f"{path} line {number} is not parsed: {line.strip()}")
    found["sram"] = srams
    return found


def need(report, path, key):
    if key not in report or not report[key]:
        problems.append(f"{path} has no {key}")
        return None
    return report[key]


def lane_references(corner, report, path):
    """Latest flop, and earliest flop or SRAM clock pin, of the final report."""
    latest = need(report, path, f"clock_max_func_{corner}_ps")
    earliest = need(report, path, f"clock_min_func_{corner}_ps")
    srams = need(report, path, f"sram_clock_func_{corner}_ps")
    if None in (latest, earliest, srams):
        return None
    sram = min(srams)
    return {
        "max": (latest[0], f"final report, latest flop {latest[0]:.1f}"),
        "min": min((earliest[0], f"final report, earliest flop {earliest[0]:.1f}"),
                   (sram, f"final report, earliest SRAM clock {sram:.1f}")),
    }


def top_references(corner, report, path, lane):
    """Latest and earliest sink of the insertion report, a lane's counted
    as its pin's arrival and the lane view's own arc."""
    keys = [f"{CLOCK}_top_min", f"{CLOCK}_top_max"] + [f"u_lane{index}_pin" for index in range(4)]
    values = {key: need(report, path, key) for key in keys}
    if None in values.values() or not report["sram"]:
        if not report["sram"]:
            problems.append(f"{path} has no sram lines")
        return None
    nominal = {key: value[0] / LATE_DERATE for key, value in values.items()}
    sram = min(report["sram"]) / LATE_DERATE
    latest = [(nominal[f"{CLOCK}_top_max"], f"top registers, max {values[f'{CLOCK}_top_max'][0]:.1f} / {LATE_DERATE}")]
    earliest = [(nominal[f"{CLOCK}_top_min"], f"top registers, min {values[f'{CLOCK}_top_min'][0]:.1f} / {LATE_DERATE}"),
                (sram, f"SRAM clock, {min(report['sram']):.1f} / {LATE_DERATE}")]
    for index in range(4):
        pin = f"u_lane{index}_pin"
        late = values[pin][0]
        latest.append((nominal[pin] + lane["max"],
                       f"u_lane{index} pin {late:.1f} / {LATE_DERATE} + lane arc {lane['max']:.1f}"))
        earliest.append((nominal[pin] + lane["min"],
                         f"u_lane{index} pin {late:.1f} / {LATE_DERATE} + lane arc {lane['min']:.1f}"))
    return {"max": max(latest), "min": min(earliest)}


# ---- Comparison ----
rows = []
final_report = None
if args.level == "txeq_lane":
    if not args.final_report:
        problems.append("no final report named")
    else:
        final_report = figures(args.final_report)

for corner in CORNERS:
    arcs = view_arcs(f"{args.views}/{args.level}_{corner}.lib")
    if args.level == "txeq_lane":
        references = final_report and lane_references(corner, final_report, args.final_report)
    else:
        if not args.insertion or not args.lane_views:
            problems.append("no insertion report or lane views named")
            break
        path = args.insertion.replace("{corner}", corner)
        report = figures(path)
        lane = view_arcs(f"{args.lane_views}/txeq_lane_{corner}.lib")
        references = report and lane and top_references(corner, report, path, lane)
    if not arcs or not references:
        continue
    for kind in ("max", "min"):
        reference, source = references[kind]
        rows.append((corner, f"{kind}_clock_tree_path", arcs[kind], reference, arcs[kind] - reference, source))

print(f"{'corner':<7}{'rising arc':<21}{'view':>8}{'reference':>11}{'diff':>8}  reference from")
misses = 0
for corner, arc, value, reference, difference, source in rows:
    inside = EARLIEST_PS <= difference <= LATEST_PS
    misses += not inside
    print(f"{corner:<7}{arc:<21}{value:>8.1f}{reference:>11.1f}{difference:>+8.1f}  {source}"
          f"{'' if inside else '  MISS'}")
for problem in problems:
    print(f"MISS {problem}")

subject = f"{args.level} {args.revision}"
window = f"{EARLIEST_PS:+.0f} to {LATEST_PS:+.0f} ps"
if problems or misses or len(rows) != 2 * len(CORNERS):
    print(f"ARCS FAIL {subject}: {misses} of {len(rows)} {CLOCK} arcs outside {window} of the reference,"
          f" {len(problems)} files or figures missing or not parsed")
    sys.exit(1)
print(f"ARCS PASS {subject}: {len(rows)} {CLOCK} arcs within {window} of the reference")
