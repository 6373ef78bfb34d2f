# ============================================================================
# check_sources.py  sign-off supply sources against the bump record
# ============================================================================

import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    return power.get("sources", {})


record, configuration = sys.argv[1], sys.argv[2]
expected = sources(record)
given = sources(configuration)
if not expected:
    sys.exit(f"sources: {record} lists no supply source")

failures = 0
for net in sorted(set(expected) | set(given)):
    want = [tuple(point) for point in expected.get(net, [])]
    have = [tuple(point) for point in given.get(net, [])]
    if want != have:
        failures += 1
        print(f"FAIL  sources.{net}: {configuration} has {len(have)} points, "
              f"the bump record {len(want)}, first difference "
              f"{next((pair for pair in zip(have, want) if pair[0] != pair[1]), None)}")
    else:
        print(f"PASS  sources.{net}: {len(have)} points as in the bump record")
sys.exit(1 if failures else 0)
