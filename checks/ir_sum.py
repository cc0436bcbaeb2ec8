#!/usr/bin/env python3
import argparse
import json
import math
import sys
import tomllib

TOTAL_PCT = 3.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", nargs="+", help="NAME=REPORT=LIMITS")
    args = parser.parse_args()
    status = 0
    total = 0.0
    complete = True
    for item in args.level:
        name, path, limits = item.split("=", 2)
        try:
            with open(limits, "rb") as file:
                share = float(tomllib.load(file)["limits"]["ir_drop_pct"])
        except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL ir_level {name}: no ir_drop_pct share in {limits} ({type(error).__name__}: {error})")
            status = 1
            complete = False
            continue
        try:
            with open(path) as file:
                report = json.load(file)
            figure = report["figures"]["ir_drop_pct"]
            drop = float(figure)
            if not math.isfinite(drop):
                raise ValueError(f"ir_drop_pct is {figure}")
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL ir_level {name}: no static drop figure in {path} ({type(error).__name__}: {error})")
            status = 1
            complete = False
            continue
        verdict = report.get("verdict", "none")
        total += drop
        if drop > share:
            status = 1
            print(f"FAIL ir_level {name}: {drop:.3f}% over its share of {share:.1f}% (run verdict {verdict})")
        else:
            print(f"PASS ir_level {name}: {drop:.3f}% within its share of {share:.1f}% (run verdict {verdict})")
    if not complete:
        print(f"FAIL ir_sum: a level's figure is missing, so the sum against {TOTAL_PCT:.1f}% is not known")
        return 1
    if total > TOTAL_PCT:
        print(f"FAIL ir_sum: {total:.3f}% over {TOTAL_PCT:.1f}%")
        return 1
    print(f"PASS ir_sum: {total:.3f}% within {TOTAL_PCT:.1f}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
