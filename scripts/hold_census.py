#!/usr/bin/env python3
"""Sort a layout's hold buffers by the endpoints that they serve, from the tables of
scripts/hold_census.tcl (one session for each mode and corner)."""

import argparse
import csv
import json
import re
import statistics
import sys

# A buffer on a wide net serves thousands of endpoints, past the reader's default field size.
csv.field_size_limit(1 << 30)

SESSIONS = [("func", "fast"), ("shift", "fast"), ("func", "slow"), ("shift", "slow")]
CORNER_TAG = {"fast": "FF", "slow": "SS"}
PORT_GROUPS = [("st", r"^st_"), ("lk", r"^lk_"), ("dr", r"^dr_"), ("ack", r"^ack_"),
               ("axi", r"^(s_axi_|axi_clk_en)"), ("scan", r"^scan_")]


class Unreadable(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not rows and columns:
        return rows
    for number, row in enumerate(rows, 2):
        if None in row or any(row.get(column) is None for column in columns):
            raise Unreadable(f"{path} line {number}: expected columns {', '.join(columns)}")
    return rows


def number(text, where):
    if text == "NA":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def plain(name):
    return name.replace("\\", "")


def port_group(port):
    for group, pattern in PORT_GROUPS:
        if re.match(pattern, port):
            return group
    return None


def endpoint_class(row):
    """Class of an endpoint pin, from the worst hold path through it."""
    end = plain(row["hold_end"])
    start = plain(row["hold_start"])
    if end == "NA":
        return None
    if "/" not in end:
        return "output port"
    instance, _, pin = end.rpartition("/")
    from_port = "/" not in start and start != "NA"
    if instance.endswith("u_macro"):
        kind = "bank " + re.sub(r"\[.*", "", pin)
        return kind + (f" from {port_group(start)} ports" if from_port else "")
    if pin == "SI":
        return "scan input"
    if pin in ("D", "SE") and from_port:
        group = port_group(start)
        return f"port register ({group})" if group else f"port register ({start})"
    if pin == "D":
        return "other register"
    return f"other ({pin})"


def sink_group(row):
    ports = [] if row["ports"] == "-" else row["ports"].split(",")
    if row["kind"] == "bank":
        return "banks"
    inputs = sorted(port[3:] for port in ports if port.startswith("in:"))
    if inputs:
        return "input-port registers (" + "+".join(inputs) + ")"
    if any(port.startswith("out:") for port in ports):
        return "output-port registers"
    return "core registers"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value, digits=1):
    return "NA" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", help="folder of the sessions' tables")
    parser.add_argument("--name", required=True, help="revision, for the report")
    parser.add_argument("--json", help="figures for the run record")
    args = parser.parse_args()

    failures = []
    try:
        buffers = {}
        endpoints = {}
        sinks = {}
        summaries = {}
        for mode, corner in SESSIONS:
            stem = f"{args.tables}/{mode}.{corner}"
            rows = read_table(stem + ".buffers.tsv", ["buffer", "cell", "endpoints"])
            table = {row["buffer"]: (row["cell"], row["endpoints"]) for row in rows}
            if not buffers:
                buffers = table
            elif table != buffers:
                raise Unreadable(f"{stem}.buffers.tsv: hold buffers differ from the first session's")
            endpoints[(mode, corner)] = {
                row["pin"]: row for row in read_table(
                    stem + ".endpoints.tsv", ["pin", "hold_ps", "setup_ps", "hold_start", "hold_end", "buffer_ps"])}
            sinks[(mode, corner)] = {
                plain(row["sink"]): row for row in read_table(
                    stem + ".sinks.tsv", ["sink", "kind", "arrival_ps", "to_setup_ps", "to_hold_ps",
                                          "from_setup_ps", "from_hold_ps", "ports"])}
            try:
                summaries[(mode, corner)] = open(stem + ".summary.txt").read()
            except OSError:
                raise Unreadable(f"{stem}.summary.txt: missing, so the session did not finish")
        if not sinks[("func", "fast")]:
            raise Unreadable("no registers or banks in the sink table")
    except Unreadable as error:
        print(f"FAIL  unreadable: {error}")
        return 1

    # Every register and bank has a clock arrival in every session. In shift mode a
    # case value that closes the clock gates leaves the gated ones with none.
    for mode, corner in SESSIONS:
        unclocked = sorted(name for name, row in sinks[(mode, corner)].items() if row["arrival_ps"] == "NA")
        if unclocked:
            failures.append(f"{len(unclocked)} registers and banks have no clock arrival in {mode}/{CORNER_TAG[corner]}, "
                            f"such as {unclocked[:2]}")

    # Endpoints: class, and the mode and corner of the least hold slack
    pins = set()
    for cell, reached in buffers.values():
        pins.update(pin for pin in reached.split(",") if pin)
    endpoint_info = {}
    for pin in sorted(pins):
        rows = {session: endpoints[session].get(pin) for session in SESSIONS}
        missing = [session for session, row in rows.items() if row is None]
        if missing:
            failures.append(f"endpoint {pin} missing from the {missing[0][0]}/{missing[0][1]} table")
            continue
        kind = endpoint_class(rows[("func", "fast")])
        # The scan enable is held by case analysis in both of sign-off's modes, so
        # its pins lie on no path there; the flow times it as a free input.
        if kind is None and pin.endswith("/SE"):
            kind = "scan enable"
        if pin.startswith("port:"):
            kind = "output port"
        if kind is None:
            failures.append(f"endpoint {pin} lies on no hold path in functional mode at FF")
            continue
        slacks = {session: number(rows[session]["hold_ps"], pin) for session in SESSIONS}
        timed = {session: slack for session, slack in slacks.items() if slack is not None}
        binding = min(timed, key=lambda session: timed[session]) if timed else None
        endpoint_info[pin] = {
            "class": kind,
            "slacks": slacks,
            "binding": binding,
            "buffer_ps": number(rows[("func", "fast")]["buffer_ps"], pin),
            "setup_ss": number(rows[("func", "slow")]["setup_ps"], pin),
        }

    # Buffers: each takes the class that most of its endpoints have
    classes = {}
    unserved = []
    for buffer, (cell, reached) in sorted(buffers.items()):
        reached = [pin for pin in reached.split(",") if pin]
        kinds = [endpoint_info[pin]["class"] for pin in reached if pin in endpoint_info]
        if not kinds:
            unserved.append(buffer)
            continue
        kind = max(sorted(set(kinds)), key=kinds.count)
        entry = classes.setdefault(kind, {"buffers": 0, "cells": {}, "endpoints": set()})
        entry["buffers"] += 1
        entry["cells"][cell] = entry["cells"].get(cell, 0) + 1
        entry["endpoints"].update(pin for pin in reached if pin in endpoint_info)
    if unserved:
        failures.append(f"{len(unserved)} hold buffers reach no endpoint that a hold path passes, such as {unserved[:3]}")

    lines = [f"Hold-buffer census of {args.name}", ""]
    for mode, corner in SESSIONS:
        first = summaries[(mode, corner)].splitlines()
        lines.append(f"{mode}/{CORNER_TAG[corner]}: " + "; ".join(line for line in first if line.startswith("worst")))
    for mode, corner in SESSIONS:
        if mode == "shift":
            case = [line for line in summaries[(mode, corner)].splitlines() if line.startswith("shift case value")]
            if not case:
                failures.append(f"the shift session at {CORNER_TAG[corner]} does not say where its case value is")
            lines.extend(f"shift/{CORNER_TAG[corner]}: {line}" for line in case)
        timed = sum(1 for row in sinks[(mode, corner)].values() if row["to_hold_ps"] != "NA")
        lines.append(f"{mode}/{CORNER_TAG[corner]}: {timed} of {len(sinks[(mode, corner)])} registers and banks "
                     f"have a timed input")
    lines.append("")
    lines.append(f"hold buffers {len(buffers)}, endpoints {len(endpoint_info)}")
    resized = [line for line in summaries[("func", "fast")].splitlines() if line.startswith("delay cells under other names")]
    if not resized:
        failures.append("the functional session at FF gives no count of delay cells under other names")
    lines.extend(resized)
    lines.append("")
    header = (f"{'class':<36} {'buffers':>7} {'ends':>5} {'needed in (func/shift FF, SS)':>30} "
              f"{'hold FF func':>12} {'hold FF shift':>13} {'in buffers':>10} {'setup SS':>8}")
    lines.append(header)
    figures = {"hold_buffers": len(buffers), "classes": {}}
    for kind, entry in sorted(classes.items(), key=lambda item: -item[1]["buffers"]):
        infos = [endpoint_info[pin] for pin in entry["endpoints"]]
        needed = {session: sum(1 for info in infos if info["binding"] == session) for session in SESSIONS}
        need_text = "/".join(str(needed[session]) for session in SESSIONS)
        hold_func = worst(info["slacks"][("func", "fast")] for info in infos)
        hold_shift = worst(info["slacks"][("shift", "fast")] for info in infos)
        in_buffers = [info["buffer_ps"] for info in infos if info["buffer_ps"] is not None]
        median_buffers = statistics.median(in_buffers) if in_buffers else None
        setup = worst(info["setup_ss"] for info in infos)
        lines.append(f"{kind:<36} {entry['buffers']:>7} {len(infos):>5} {need_text:>30} {show(hold_func):>12} "
                     f"{show(hold_shift):>13} {show(median_buffers):>10} {show(setup):>8}")
        figures["classes"][kind] = {
            "buffers": entry["buffers"], "endpoints": len(infos), "cells": entry["cells"],
            "needed_in": {f"{mode}/{CORNER_TAG[corner]}": needed[(mode, corner)] for mode, corner in SESSIONS},
            "hold_ff_func_ps": hold_func, "hold_ff_shift_ps": hold_shift,
            "median_delay_in_buffers_ps": median_buffers, "worst_setup_ss_ps": setup,
        }
    lines.append("")
    lines.append("needed in: endpoints whose least hold slack is in func FF / shift FF / func SS / shift SS")
    lines.append("in buffers: median delay of the hold buffers on the worst hold path in functional mode at FF")

    # Sink groups: arrival against the registers' mean, and slack into and out of each
    lines.append("")
    header = (f"{'sink group':<44} {'sinks':>5} {'SS arrival':>16} {'FF arrival':>16} "
              f"{'to setup SS':>11} {'from setup SS':>13} {'to hold FF':>10} {'from hold FF':>12}")
    lines.append(header)
    figures["sink_groups"] = {}
    means = {}
    for corner in ("slow", "fast"):
        arrivals = [number(row["arrival_ps"], name) for name, row in sinks[("func", corner)].items()
                    if row["kind"] == "register"]
        arrivals = [value for value in arrivals if value is not None]
        if not arrivals:
            failures.append(f"no register arrivals at {CORNER_TAG[corner]}")
            means[corner] = 0.0
        else:
            means[corner] = statistics.fmean(arrivals)
    groups = {}
    for name, row in sinks[("func", "fast")].items():
        groups.setdefault(sink_group(row), []).append(name)
    for group, names in sorted(groups.items()):
        figure = {"sinks": len(names)}
        texts = []
        for corner in ("slow", "fast"):
            values = [number(sinks[("func", corner)][name]["arrival_ps"], name)
                      for name in names if name in sinks[("func", corner)]]
            values = [value - means[corner] for value in values if value is not None]
            if values:
                texts.append(f"{statistics.fmean(values):+.1f} ({min(values):+.0f},{max(values):+.0f})")
                figure[f"offset_{CORNER_TAG[corner]}_ps"] = [statistics.fmean(values), min(values), max(values)]
            else:
                texts.append("NA")
        slack = {}
        for key, corner, column in (("to_setup_SS", "slow", "to_setup_ps"), ("from_setup_SS", "slow", "from_setup_ps"),
                                    ("to_hold_FF", "fast", "to_hold_ps"), ("from_hold_FF", "fast", "from_hold_ps")):
            slack[key] = worst(number(sinks[("func", corner)][name][column], name)
                               for name in names if name in sinks[("func", corner)])
            figure[key + "_ps"] = slack[key]
        lines.append(f"{group:<44} {len(names):>5} {texts[0]:>16} {texts[1]:>16} {show(slack['to_setup_SS']):>11} "
                     f"{show(slack['from_setup_SS']):>13} {show(slack['to_hold_FF']):>10} {show(slack['from_hold_FF']):>12}")
        figures["sink_groups"][group] = figure
    lines.append("")
    lines.append(f"arrival: mean offset (least, most) from the registers' mean, {means['slow']:.1f} ps at SS and "
                 f"{means['fast']:.1f} ps at FF, functional mode")
    figures["register_mean_ps"] = {"SS": means["slow"], "FF": means["fast"]}

    counted = sum(entry["buffers"] for entry in classes.values())
    if counted + len(unserved) != len(buffers):
        failures.append(f"classes hold {counted} buffers of {len(buffers)}")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    lines.append("census complete" if not failures else f"{len(failures)} problems, census incomplete")
    print("\n".join(lines))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1, sort_keys=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
