#!/usr/bin/env python3
"""Compare two Liberty timing views of one block, arc by arc.

Usage: view_compare.py OLD.lib NEW.lib

For each timing arc present in both views (pin, related pin and timing type), the largest value
of its first table (cell_rise, or rise_constraint for checks) is compared, and the change from the
old view to the new one is summarised by timing type in ps: arcs compared, least, median and
largest change, and the arc with the largest change. The script fails when a view cannot be read,
holds no arc, or when the two views share no arc.
"""
import re
import statistics
import sys


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


PIN = re.compile(r'^ {4}pin\("([^"]+)"\) *\{$')
TIMING = re.compile(r'^ {6}timing\(\) *\{$')
TABLE = re.compile(r'(cell_rise|rise_constraint)\([^)]*\) *\{(.*?)\}', re.S)


def arcs(path):
    """Map (pin, related pin, timing type) to the largest value of the arc's first table."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    result = {}
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        elif pin is not None and TIMING.match(line):
            body = []
            index += 1
            while index < len(lines) and lines[index] != "      }":
                body.append(lines[index])
                index += 1
            text = "\n".join(body)
            related = re.search(r'related_pin : "([^"]+)"', text)
            kind = re.search(r'timing_type : (\w+)', text)
            table = TABLE.search(text)
            if kind and table:
                values = re.search(r'values\((.*?)\);', table.group(2), re.S)
                if not values:
                    fail(f"{path}: no values in the {kind.group(1)} arc of pin {pin}")
                numbers = [float(x) for x in re.findall(r'-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?',
                                                         values.group(1))]
                if not numbers:
                    fail(f"{path}: unparsed values in the {kind.group(1)} arc of pin {pin}")
                key = (pin, related.group(1) if related else "", kind.group(1))
                result[key] = max(numbers)
        index += 1
    if not result:
        fail(f"{path}: no timing arc found")
    return result


def main():
    if len(sys.argv) != 3:
        fail("usage: view_compare.py OLD.lib NEW.lib")
    old = arcs(sys.argv[1])
    new = arcs(sys.argv[2])
    shared = sorted(set(old) & set(new))
    if not shared:
        fail("the two views share no arc")
    by_kind = {}
    for key in shared:
        by_kind.setdefault(key[2], []).append((new[key] - old[key], key))
    print(f"{sys.argv[1]} -> {sys.argv[2]}: {len(shared)} shared arcs, "
          f"{len(set(old) - set(new))} only in the old view, {len(set(new) - set(old))} only in the new")
    print(f"{'timing type':24} {'arcs':>5} {'least':>8} {'median':>8} {'largest':>8}  arc of the largest")
    for kind in sorted(by_kind):
        changes = sorted(by_kind[kind])
        values = [change for change, _ in changes]
        pin, related, _ = changes[-1][1]
        print(f"{kind:24} {len(values):5d} {values[0]:8.1f} {statistics.median(values):8.1f} "
              f"{values[-1]:8.1f}  {pin}" + (f" from {related}" if related else ""))


if __name__ == "__main__":
    main()
