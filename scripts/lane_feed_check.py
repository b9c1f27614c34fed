#!/usr/bin/env python3
# ============================================================================
# lane_feed_check.py : lane feed points against the top's straps
# ============================================================================

import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: lane_feed_check.py CONFIG.toml SOURCES.toml")

config_path, built_path = sys.argv[1:]


def sources(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FEED FAIL: {path} cannot be read: {error}")
        sys.exit(1)
    return table.get("power", table).get("sources", {})


committed = sources(config_path)
built = sources(built_path)

# ---- Compare ----
# A point matches within 1 nm, the precision that the generator writes.
misses = 0
for net in ("VDD", "VSS"):
    ours = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in committed.get(net, []))
    theirs = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in built.get(net, []))
    if not theirs:
        print(f"MISS {net}: the top has no crossing over the lane")
        misses += 1
        continue
    missing = sorted(set(theirs) - set(ours))
    extra = sorted(set(ours) - set(theirs))
    print(f"{net}: {len(ours)} committed, {len(theirs)} under the top's straps, "
          f"{len(missing)} missing, {len(extra)} not under a strap")
    if missing or extra:
        first = (missing + extra)[0]
        print(f"MISS {net}: the sources differ from the crossings, first {list(first)}")
        misses += 1

if misses:
    print(f"FEED FAIL: {misses} nets differ")
    sys.exit(1)
print("FEED PASS")
