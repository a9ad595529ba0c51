#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

FAMILIES = ("smp_", "ctl_", "cfg_")
TOLERANCE_PS = 2.0


class CompareError(Exception):
    pass


def read_table(path):
    notes = []
    rows = {}
    header = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                notes.append(line[2:])
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header[:2] != ["pin", "direction"] or len(header) < 3:
                    raise CompareError(f"{path}:{number}: header is not pin, direction and checks")
                continue
            if len(fields) != len(header):
                raise CompareError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            pin, direction = fields[:2]
            if pin in rows:
                raise CompareError(f"{path}:{number}: {pin} listed twice")
            slacks = {}
            for check, text in zip(header[2:], fields[2:]):
                try:
                    slacks[check] = float(text)
                except ValueError:
                    raise CompareError(f"{path}:{number}: '{text}' is not a slack")
                if math.isnan(slacks[check]) or slacks[check] == -math.inf:
                    raise CompareError(f"{path}:{number}: '{text}' is not a slack")
            rows[pin] = (direction, slacks)
    if header is None or not rows:
        raise CompareError(f"{path}: no pin listed")
    return notes, header[2:], rows


def group_of(pin):
    port = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[-1])
    for family in FAMILIES:
        if port.startswith(family):
            return family + "*"
    return port


def signed(value):
    return f"{value:+.1f}"


def compare(view_path, flat_path, worst_count):
    view_notes, view_checks, view = read_table(view_path)
    flat_notes, flat_checks, flat = read_table(flat_path)
    if view_checks != flat_checks:
        raise CompareError(f"checks differ: {' '.join(view_checks)} in the view, {' '.join(flat_checks)} flat")
    only_view = sorted(set(view) - set(flat))
    only_flat = sorted(set(flat) - set(view))
    if only_view or only_flat:
        listed = [f"{pin} (view only)" for pin in only_view[:10]] + [f"{pin} (flat only)" for pin in only_flat[:10]]
        raise CompareError(f"pins without a partner ({len(only_view) + len(only_flat)}): {', '.join(listed)}")
    for pin in view:
        if view[pin][0] != flat[pin][0]:
            raise CompareError(f"{pin} is an {view[pin][0]} in the view and an {flat[pin][0]} flat")

    corners = [next((note.split()[1] for note in notes if note.startswith("corner ")), None)
               for notes in (view_notes, flat_notes)]
    if None in corners or corners[0] != corners[1]:
        raise CompareError(f"corners differ or are not given: {corners[0]} in the view, {corners[1]} flat")
    corner = corners[0]
    lines = [f"Tile views against flat timing at {corner}", ""]
    lines += [f"view: {note}" for note in view_notes if not note.startswith("corner ")]
    lines += [f"flat: {note}" for note in flat_notes if not note.startswith("corner ")]
    lines += [
        "",
        "Each slack is that of the worst path through one tile pin, in ps. The min,",
        "max and mean columns give view - flat over a group's timed pins, so a",
        "positive difference means that the view is optimistic.",
    ]

    groups = sorted({group_of(pin) for pin in view})
    misses = []
    for check in view_checks:
        lines += ["", f"{check} at {corner}", ""]
        lines.append(f"{'group':<10} {'pins':>5} {'timed':>5} {'untimed':>7} {'one side':>8}"
                     f" {'min':>7} {'max':>7} {'mean':>7}")
        one_sided = []
        worst = {}
        for group in groups:
            pins = sorted(pin for pin in view if group_of(pin) == group)
            timed = []
            untimed = 0
            for pin in pins:
                view_slack = view[pin][1][check]
                flat_slack = flat[pin][1][check]
                if math.isinf(view_slack) and math.isinf(flat_slack):
                    untimed += 1
                elif math.isinf(view_slack) or math.isinf(flat_slack):
                    one_sided.append((pin, view_slack, flat_slack))
                else:
                    timed.append((flat_slack, pin, view_slack))
            single = len(pins) - len(timed) - untimed
            row = f"{group:<10} {len(pins):>5} {len(timed):>5} {untimed:>7} {single:>8}"
            if timed:
                differences = [view_slack - flat_slack for flat_slack, _, view_slack in timed]
                misses += [(check, pin, view_slack, flat_slack) for flat_slack, pin, view_slack in timed
                           if view_slack - flat_slack > TOLERANCE_PS]
                row += (f" {signed(min(differences)):>7} {signed(max(differences)):>7}"
                        f" {signed(sum(differences) / len(differences)):>7}")
                worst[group] = sorted(timed)[:worst_count]
            lines.append(row)

        lines += ["", f"worst {worst_count} pins of each group by flat slack", ""]
        lines.append(f"{'pin':<28} {'dir':<6} {'view':>8} {'flat':>8} {'view - flat':>11}")
        for group in groups:
            for flat_slack, pin, view_slack in worst.get(group, []):
                lines.append(f"{pin:<28} {view[pin][0]:<6} {view_slack:>8.1f} {flat_slack:>8.1f}"
                             f" {signed(view_slack - flat_slack):>11}")

        if one_sided:
            lines += ["", "timed on one side only", ""]
            for pin, view_slack, flat_slack in one_sided:
                lines.append(f"{pin:<28} view {view_slack:>8.1f} flat {flat_slack:>8.1f}")
            misses += [(check, pin, view_slack, flat_slack) for pin, view_slack, flat_slack in one_sided]

    lines += ["", f"Every slack through the view must be at most {TOLERANCE_PS:.1f} ps above the flat one.", ""]
    for check, pin, view_slack, flat_slack in misses:
        lines.append(f"miss: {check} {pin} view {view_slack:.1f} flat {flat_slack:.1f}")
    lines.append(f"view_compare_{corner}: {'FAIL' if misses else 'pass'}")
    return "\n".join(lines) + "\n", not misses


# The port table gives, for each port and edge, the setup and hold margins
# of an input or the late and early arrival of an output, in ps, counted
# from the clock's edge at its source.
PORT_HEADER = ["port", "clock", "direction", "edge", "late_or_setup", "early_or_hold"]


def read_ports(path):
    notes = []
    rows = {}
    header = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                notes.append(line[2:])
                continue
            fields = line.split("\t")
            if header is None:
                if fields != PORT_HEADER:
                    raise CompareError(f"{path}:{number}: header is not {' '.join(PORT_HEADER)}")
                header = fields
                continue
            if len(fields) != len(header):
                raise CompareError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            port, clock, direction, edge = fields[:4]
            if direction not in ("input", "output") or edge not in ("rise", "fall"):
                raise CompareError(f"{path}:{number}: '{direction} {edge}' is no direction and edge")
            values = []
            for text in fields[4:]:
                if text == "-" and direction == "input":
                    values.append(None)
                    continue
                try:
                    value = float(text)
                except ValueError:
                    raise CompareError(f"{path}:{number}: '{text}' is not a time")
                if not math.isfinite(value):
                    raise CompareError(f"{path}:{number}: '{text}' is not a time")
                values.append(value)
            if (port, edge) in rows:
                raise CompareError(f"{path}:{number}: {port} {edge} listed twice")
            rows[(port, edge)] = (clock, direction, values)
    if header is None or not rows:
        raise CompareError(f"{path}: no port listed")
    return notes, rows


def compare_ports(view_path, flat_path):
    view_notes, view = read_ports(view_path)
    flat_notes, flat = read_ports(flat_path)
    if set(view) != set(flat):
        missing = sorted(set(view) ^ set(flat))[:10]
        raise CompareError(f"the tables list other ports: {', '.join(f'{port} {edge}' for port, edge in missing)}")
    corners = [next((note.split()[1] for note in notes if note.startswith("corner ")), None)
               for notes in (view_notes, flat_notes)]
    if None in corners or corners[0] != corners[1]:
        raise CompareError(f"corners differ or are not given: {corners[0]} in the view, {corners[1]} flat")
    corner = corners[0]

    # Each quantity with the sign that makes the view pessimistic.
    quantities = {
        "input": (("setup", 1), ("hold", 1)),
        "output": (("late", 1), ("early", -1)),
    }
    lines = [f"Views against flat timing at the ports at {corner}", ""]
    lines += [f"view: {note}" for note in view_notes if not note.startswith("corner ")]
    lines += [f"flat: {note}" for note in flat_notes if not note.startswith("corner ")]
    lines += [
        "",
        "Setup and hold margins of inputs and late and early arrivals of outputs, in ps",
        "from the clock's edge at its source. The columns give view - flat over a",
        "group's ports and edges, with the sign turned so that a positive difference",
        "means that the view is pessimistic.",
        "",
        f"{'group':<16} {'quantity':<8} {'edges':>5} {'min':>7} {'max':>7}",
    ]
    misses = []
    summary = {}
    for key in sorted(flat):
        clock, direction, flat_values = flat[key]
        view_clock, view_direction, view_values = view[key]
        if (view_clock, view_direction) != (clock, direction):
            raise CompareError(f"{key[0]} is {view_direction} on {view_clock} in the view, {direction} on {clock} flat")
        for (name, sign), view_value, flat_value in zip(quantities[direction], view_values, flat_values):
            if view_value is None and flat_value is None:
                continue
            if view_value is None or flat_value is None:
                misses.append(f"{name} {key[0]} {key[1]}: view {view_value}, flat {flat_value}")
                continue
            margin = sign * (view_value - flat_value)
            summary.setdefault((group_of(key[0]), name), []).append(margin)
            if margin < -TOLERANCE_PS:
                misses.append(f"{name} {key[0]} {key[1]}: view {view_value:.1f}, flat {flat_value:.1f}")
    for (group, name), margins in sorted(summary.items()):
        lines.append(f"{group:<16} {name:<8} {len(margins):>5} {signed(min(margins)):>7} {signed(max(margins)):>7}")
    lines += ["", f"Every view must be pessimistic or within {TOLERANCE_PS:.1f} ps.", ""]
    lines += [f"miss: {miss}" for miss in misses]
    lines.append(f"port_view_compare_{corner}: {'FAIL' if misses else 'pass'}")
    return "\n".join(lines) + "\n", not misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--worst", type=int, default=3)
    parser.add_argument("--ports", action="store_true", help="compare the top's own ports")
    arguments = parser.parse_args()

    try:
        if arguments.ports:
            report, passed = compare_ports(arguments.view, arguments.flat)
        else:
            report, passed = compare(arguments.view, arguments.flat, arguments.worst)
    except (CompareError, OSError) as error:
        sys.exit(f"view_compare: {error}")

    partial = arguments.output + ".part"
    with open(partial, "w") as file:
        file.write(report)
    os.replace(partial, arguments.output)
    print(report, end="")
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
