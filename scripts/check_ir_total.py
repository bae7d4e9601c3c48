#!/usr/bin/env python3
# usage: check_ir_total.py LIMIT_PCT SLICE_REPORT TOP_REPORT
import json
import sys

limit = float(sys.argv[1])
total = 0.0
for path in sys.argv[2:]:
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
        drop = float(figures["ir_drop_pct"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        sys.exit(f"ir total: no ir_drop_pct in {path} ({error})")
    print(f"{path}: {drop:.3f}% of the supply")
    total += drop

# the slice's drop adds to the top's at every slice supply pin
print(f"top and slice together: {total:.3f}%, limit {limit}%")
if total > limit:
    sys.exit("ir total: over the limit")
print("ir total check: passed")
