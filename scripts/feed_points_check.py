#!/usr/bin/env python3
# ============================================================================
# feed_points_check.py : committed IR feed points against the top's straps
# ============================================================================

import sys
import tomllib

if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
    sys.exit("usage: feed_points_check.py CONFIG.toml SOURCES.toml [CONFIG.toml SOURCES.toml ...]")


def sources(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"MISS {path} cannot be read: {error}")
        return None
    return table.get("power", table).get("sources", {})


# ---- Compare ----
# A point matches within 1 nm, the precision that the generator writes.
misses = 0
pairs = list(zip(sys.argv[1::2], sys.argv[2::2]))
for config_path, built_path in pairs:
    committed = sources(config_path)
    built = sources(built_path)
    if committed is None or built is None:
        misses += 1
        continue
    for net in ("VDD", "VSS"):
        ours = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in committed.get(net, []))
        theirs = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in built.get(net, []))
        if not theirs:
            print(f"MISS {config_path} {net}: the top's straps give no feed point")
            misses += 1
            continue
        missing = sorted(set(theirs) - set(ours))
        extra = sorted(set(ours) - set(theirs))
        print(f"{config_path} {net}: {len(ours)} committed, {len(theirs)} from the top's straps, "
              f"{len(missing)} missing, {len(extra)} not on a strap")
        if missing or extra:
            first = (missing + extra)[0]
            print(f"MISS {config_path} {net}: the sources differ, first {list(first)}")
            misses += 1

if misses:
    print(f"FEED FAIL: {misses} misses")
    sys.exit(1)
print("FEED PASS")
