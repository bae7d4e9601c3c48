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

# The slice's drop (0.8% budget) adds to the top's (2.2%) at every slice
# supply pin, so only the sum is held to the 3% of the requirements.
print(f"top and slice together: {total:.3f}%, limit {limit}%")
if total > limit:
    sys.exit("ir total: over the limit")
print("ir total check: passed")
