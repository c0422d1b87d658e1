#!/usr/bin/env python3
"""Worst arc of each port group (or, with --by-bus, of each port bus) in Liberty
timing views, and how far it moved between two releases of the views."""

import argparse
import gzip
import re
import sys

GROUPS = ["st_", "lk_", "fw_", "dr_", "ack_", "s_axi_", "axi_clk_en", "scan_", "rst_n", "axi_rst_n"]
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}


class Unreadable(Exception):
    pass


def bus_of(pin):
    """The port's name without its bit index, for a pin of a known group."""
    return re.sub(r"\[\d+\]$", "", pin) if group_of(pin) else None


def group_of(pin):
    for group in GROUPS:
        if pin == group or pin.startswith(group) and group.endswith("_"):
            return group.rstrip("_")
    return None


def arcs(path, key_of=None):
    """{(group, kind): (worst ps, pin)} from one Liberty view; key_of maps a pin
    to its group (group_of unless given)."""
    key_of = key_of or group_of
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
            group = key_of(pin)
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
    parser.add_argument("--by-bus", action="store_true", help="one row for each port bus instead of each group")
    args = parser.parse_args()
    key_of = bus_of if args.by_bus else group_of
    try:
        new = arcs(args.new, key_of)
        old = arcs(args.old, key_of) if args.old else {}
    except Unreadable as error:
        print(f"FAIL  unreadable: {error}")
        return 1
    width = 18 if args.by_bus else 12
    print(f"{'bus' if args.by_bus else 'group':<{width}} {'arc':<16} {'worst (ps)':>10} {'before':>8} {'moved':>7}  pin")
    for key in sorted(new):
        value, pin = new[key]
        before = old.get(key, (None, None))[0]
        moved = "" if before is None else f"{value - before:+7.1f}"
        before_text = "" if before is None else f"{before:8.1f}"
        print(f"{key[0]:<{width}} {key[1]:<16} {value:10.1f} {before_text:>8} {moved:>7}  {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
