#!/usr/bin/env python3
"""usage: port_budgets.py TITLE OUTPUT SDC...

Lists the port budgets of a level, as its constraints set them: for each
mode (the second word of the file name) the input and output delays of
each port group, in ps outside the level from the mean clock arrival at the
level's registers. A delay line that cannot be read fails the list."""
import os
import re
import shlex
import sys

GROUP = re.compile(r"set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]\s*$")
DELAY = re.compile(r"(set_input_delay|set_output_delay)\s+\{\*\}\[at_mean_arrival\s+(\w+)\]\s+(-max|-min)\s+(\S+)\s+\$(\w+)\s*$")
CLOCK = re.compile(r"create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)\s")


def budgets(path):
    """{(clock, direction, ports): {"-max": ps, "-min": ps}} and {clock: period} of one file."""
    groups = {}
    periods = {}
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = GROUP.match(line)
            if match:
                groups[match.group(1)] = " ".join(shlex.split(match.group(2)))
                continue
            match = CLOCK.match(line)
            if match:
                periods[match.group(1)] = float(match.group(2))
                continue
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line)
            if not match or match.group(5) not in groups:
                raise SystemExit(f"{path}:{number}: a port delay that cannot be read: {line}")
            command, clock, bound, value, group = match.groups()
            direction = "input" if command == "set_input_delay" else "output"
            try:
                delay = float(value)
            except ValueError:
                raise SystemExit(f"{path}:{number}: delay {value} is not a number")
            entry = found.setdefault((clock, direction, groups[group]), {})
            if bound in entry:
                raise SystemExit(f"{path}:{number}: a second {bound} delay on {groups[group]}")
            entry[bound] = delay
    for (clock, direction, ports), entry in found.items():
        if set(entry) != {"-max", "-min"}:
            raise SystemExit(f"{path}: {direction} delay of {ports} without both bounds")
        if clock not in periods:
            raise SystemExit(f"{path}: {ports} count from {clock}, which the file does not create")
    if not found:
        raise SystemExit(f"{path}: no port delays")
    return found, periods


def main(arguments):
    if len(arguments) < 3:
        raise SystemExit(__doc__.strip())
    title, output, *files = arguments
    lines = [title, "",
             "port budgets, ps outside the level from the mean clock arrival at its registers",
             f"written by scripts/port_budgets.py from {', '.join(files)}", "",
             f"{'mode':<6} {'clock':<9} {'period':>7} {'dir':<7} {'max':>6} {'min':>5}  ports"]
    for path in files:
        mode = os.path.basename(path).split(".")[1]
        found, periods = budgets(path)
        for (clock, direction, ports), entry in found.items():
            lines.append(f"{mode:<6} {clock:<9} {periods[clock]:>7g} {direction:<7} "
                         f"{entry['-max']:>6g} {entry['-min']:>5g}  {ports}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1:])
