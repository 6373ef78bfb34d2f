#!/usr/bin/env python3
# ============================================================================
# ir_levels.py  static drop of both levels against shared limits
# ============================================================================

import argparse
import hashlib
import json
import re
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def drops(report_path, layout):
    """Drop in percent of each supply net, from the sign-off's ir check."""
    with open(report_path) as stream:
        report = json.load(stream)
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ValueError(f"{report_path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    inputs = report.get("inputs", {})
    if layout not in inputs:
        raise ValueError(f"{report_path} was not run on {layout}")
    if inputs[layout] != sha256(layout):
        raise ValueError(f"{report_path} was run on an older {layout}")
    result = {}
    for item in ir.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not value:
            raise ValueError(f"{report_path}: ir item {item.get('name')} reads '{item.get('text')}'")
        result[match.group(1)] = float(value.group(1))
    if not result:
        reason = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in ir.get("items", [])[:2])
        raise ValueError(f"{report_path}: the ir check ({ir.get('status')}) gave no drop figure ({reason})")
    return result


def main():
    parser = argparse.ArgumentParser(description="Hold the drop of both levels to their shared limits.")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top-layout", required=True)
    parser.add_argument("--sector-report", required=True)
    parser.add_argument("--sector-layout", required=True)
    options = parser.parse_args()

    #         net     top    partition  sum
    limits = {"VDD":  (2.0,  1.0,       3.0),
              "VSS":  (2.0,  1.0,       3.0),
              "VDDA": (2.0,  None,      2.0)}

    failures = 0
    levels = {}
    for level, report, layout in (("top", options.top_report, options.top_layout),
                                  ("partition", options.sector_report, options.sector_layout)):
        try:
            levels[level] = drops(report, layout)
        except (OSError, ValueError, json.JSONDecodeError) as error:
            print(f"FAIL  {level}: {error}")
            levels[level] = {}
            failures += 1
    top, sector = levels["top"], levels["partition"]

    for net, (top_limit, sector_limit, sum_limit) in limits.items():
        missing = [level for level, figures, limit in (("top", top, top_limit), ("partition", sector, sector_limit))
                   if limit is not None and net not in figures]
        if missing:
            print(f"FAIL  {net}: no drop figure at the {' and the '.join(missing)} "
                  f"(top {sorted(top)}, partition {sorted(sector)})")
            failures += 1
            continue
        inside = sector.get(net, 0.0) if sector_limit is not None else 0.0
        total = top[net] + inside
        ok = top[net] <= top_limit and total <= sum_limit
        if sector_limit is not None:
            ok = ok and inside <= sector_limit
        failures += not ok
        share = f", partition {inside:.3f}% (at most {sector_limit}%)" if sector_limit is not None else ""
        print(f"{'PASS' if ok else 'FAIL'}  {net}: top {top[net]:.3f}% (at most {top_limit}%){share}, "
              f"sum {total:.3f}% (at most {sum_limit}%)")
    print(f"ir levels: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
