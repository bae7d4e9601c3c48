#!/usr/bin/env python3
"""usage: check_views.py SS.lib TT.lib FF.lib"""
import re
import sys

KINDS = {"rising_edge": "clock to output", "setup_rising": "setup", "hold_rising": "hold"}


def groups(text):
    """Yield (kind, argument, body) of each brace group at the top of text."""
    head = re.compile(r'([A-Za-z_]+)\s*\(([^()]*)\)\s*\{')
    position = 0
    while True:
        match = head.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index)
            if brace < 0:
                raise ValueError("unbalanced braces")
            if 0 <= opening < brace:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def worst_arcs(path):
    """{(pin, kind): worst value} of a view; the worst is the largest entry of every table."""
    with open(path) as handle:
        text = handle.read()
    library = next(groups(text))[2]
    found = {}
    for kind, name, body in groups(library):
        if kind != "cell":
            continue
        for member, pin, pin_body in groups(body):
            if member == "bus":
                members = [(member_kind, member_pin, member_body) for member_kind, member_pin, member_body in groups(pin_body)
                           if member_kind == "pin"]
            elif member == "pin":
                members = [(member, pin, pin_body)]
            else:
                continue
            for _, pin_name, pin_text in members:
                for timing_kind, _, timing in groups(pin_text):
                    if timing_kind != "timing":
                        continue
                    arc = re.search(r'timing_type\s*:\s*(\w+)', timing)
                    if not arc or arc.group(1) not in KINDS:
                        continue
                    values = [float(value) for table in re.findall(r'values\s*\(([^)]*)\)', timing)
                              for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', table)]
                    if not values:
                        raise ValueError(f"{path}: {pin_name} {arc.group(1)} has no table")
                    key = (pin_name, KINDS[arc.group(1)])
                    found[key] = max(found.get(key, values[0]), max(values))
    if not found:
        raise ValueError(f"{path}: no clock to output, setup or hold arcs")
    return found


def bus(pin):
    return re.sub(r'\[\d+\]$', '', pin)


def main(paths):
    if len(paths) != 3:
        print(__doc__.strip())
        return 2
    views = [worst_arcs(path) for path in paths]
    # Setup is the data delay less the clock insertion, so its sign varies
    # from pin to pin. It is judged within setup plus hold, where the
    # insertion cancels, and printed alone.
    for view in views:
        for pin, kind in list(view):
            if kind == "setup" and (pin, "hold") in view:
                view[(pin, "setup + hold")] = view[(pin, "setup")] + view[(pin, "hold")]
    failures = []
    summary = {}
    checked = 0
    for key in sorted(views[0]):
        if any(key not in view for view in views[1:]):
            failures.append(f"{key[0]} {key[1]} is missing in a view")
            continue
        slow, typical, fast = (view[key] for view in views)
        if key[1] != "setup":
            checked += 1
            if not slow > typical > fast:
                failures.append(f"{key[0]} {key[1]}: SS {slow:.1f}, TT {typical:.1f}, FF {fast:.1f} ps")
        group = (bus(key[0]), key[1])
        if group not in summary or slow > summary[group][0]:
            summary[group] = (slow, typical, fast)
    for (name, kind), (slow, typical, fast) in sorted(summary.items()):
        print(f"{name:16} {kind:16} SS {slow:7.1f}  TT {typical:7.1f}  FF {fast:7.1f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{checked} arcs compared, {len(failures)} not falling from SS to FF")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
