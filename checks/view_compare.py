#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

FAMILIES = ("smp_", "ctl_", "cfg_")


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
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--worst", type=int, default=3)
    arguments = parser.parse_args()

    try:
        report = compare(arguments.view, arguments.flat, arguments.worst)
    except (CompareError, OSError) as error:
        sys.exit(f"view_compare: {error}")

    partial = arguments.output + ".part"
    with open(partial, "w") as file:
        file.write(report)
    os.replace(partial, arguments.output)
    print(report, end="")


if __name__ == "__main__":
    main()
