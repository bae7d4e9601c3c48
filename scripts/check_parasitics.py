#!/usr/bin/env python3
"""usage: check_parasitics.py DESIGN REPORT DEF SPEF...

Passes the parasitics of a level when each file is a SPEF of DESIGN with at
least one net, and the sign-off run whose REPORT lists them read the DEF as
it is now, so that the parasitics are those of the layout handed off."""
import hashlib
import json
import re
import sys


def spef_design(path):
    """The design named in a SPEF header, once a net follows it."""
    design = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if match:
                design = match.group(1)
            elif line.startswith("*D_NET"):
                return design
    return None


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main(arguments):
    if len(arguments) < 4:
        raise SystemExit(__doc__.strip())
    design, report, layout, *parasitics = arguments
    failures = []
    for path in parasitics:
        found = spef_design(path)
        if found != design:
            failures.append(f"{path} holds no nets of {design}" + (f" (it names {found})" if found else ""))
    try:
        inputs = json.load(open(report))["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"FAIL {report}: no list of inputs ({error})")
    if layout not in inputs:
        failures.append(f"the sign-off run of {report} did not read {layout}")
    elif inputs[layout] != digest(layout):
        failures.append(f"{layout} changed after the sign-off run of {report}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"{design}: {len(parasitics)} parasitics files of the sign-off run on {layout}")


if __name__ == "__main__":
    main(sys.argv[1:])
