#!/usr/bin/env python3
"""Worst arc of each port group in Liberty timing views, and how far it moved
between two releases of the views."""

import argparse
import gzip
import re
import sys

GROUPS = ["st_", "lk_", "fw_", "dr_", "ack_", "s_axi_", "axi_clk_en", "scan_", "rst_n", "axi_rst_n"]
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}


class Unreadable(Exception):
    pass


def group_of(pin):
    for group in GROUPS:
        if pin == group or pin.startswith(group) and group.endswith("_"):
            return group.rstrip("_")
    return None


def arcs(path):
    """{(group, kind): (worst ps, pin)} from one Liberty view."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    worst = {}
    pin = None
    kind = None
    for line in text.splitlines():
        match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*\"?(\w+)\"?", line)
        if match:
            kind = KINDS.get(match.group(1))
            continue
        match = re.match(r"\s*values\s*\((.*)", line)
        if match and pin and kind:
            group = group_of(pin)
            if group is None:
                continue
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", match.group(1))]
            if not numbers:
                continue
            value = max(numbers)
            key = (group, kind)
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, pin)
    if not worst:
        raise Unreadable(f"{path}: no port arcs found")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", help="Liberty view of this layout")
    parser.add_argument("--old", help="the same view of an earlier release")
    args = parser.parse_args()
    try:
        new = arcs(args.new)
        old = arcs(args.old) if args.old else {}
    except Unreadable as error:
        print(f"FAIL  unreadable: {error}")
        return 1
    print(f"{'group':<12} {'arc':<16} {'worst (ps)':>10} {'before':>8} {'moved':>7}  pin")
    for key in sorted(new):
        value, pin = new[key]
        before = old.get(key, (None, None))[0]
        moved = "" if before is None else f"{value - before:+7.1f}"
        before_text = "" if before is None else f"{before:8.1f}"
        print(f"{key[0]:<12} {key[1]:<16} {value:10.1f} {before_text:>8} {moved:>7}  {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
