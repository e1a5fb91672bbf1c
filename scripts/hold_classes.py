#!/usr/bin/env python3
"""Hold paths and hold buffers of a layout stage, by class (reads the files of flow/hold_report.tcl)."""

import argparse
import collections
import re
import sys

# The constraints derate every cell and net by 5%, early and late. The SRAMs take 10%, but they sit
# on data paths only, so the clock paths are undone with the common figure.
EARLY = 0.95
LATE = 1.05

LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])?\s*(\S+)(?:\s+\((\S+)\))?\s*$")
LABEL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.*?)\s*$")
MACROS = ("fakeram", "fakeregfile")
CLASSES = ["scan shift", "register to register", "SRAM output", "SRAM input", "input port",
           "output port", "clock gate enable", "crossing"]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def pin_class(start_kind, start_cell, end_pin, end_cell, start_clock, end_clock):
    if start_clock and end_clock and start_clock != end_clock:
        return "crossing"
    name = end_pin.rsplit("/", 1)[-1] if "/" in end_pin else ""
    if name == "SI":
        return "scan shift"
    if end_cell == "port":
        return "output port"
    if end_cell.startswith(MACROS):
        return "SRAM input"
    if end_cell.startswith("ICG"):
        return "clock gate enable"
    if start_kind == "port":
        return "input port"
    if start_cell.startswith(MACROS):
        return "SRAM output"
    return "register to register"


def read_paths(path):
    paths = []
    block = None
    for raw in open(path):
        line = raw.rstrip("\n")
        if line.startswith("Startpoint:"):
            block = {"lines": [], "header": [line]}
            paths.append(block)
            continue
        if block is None:
            continue
        if line.startswith("  Delay"):
            block["in_header"] = False
        if block.get("in_header", True):
            block["header"].append(line)
        else:
            block["lines"].append(line)
    return [parse(block) for block in paths]


def parse(block):
    header = " ".join(block["header"])
    start = re.search(r"Startpoint: (\S+)\s+\((.*?)\)", header)
    end = re.search(r"Endpoint: (\S+)\s+\((.*?)\)", header)
    mode = re.search(r"Mode: (\S+)", header)
    if not (start and end and mode):
        raise SystemExit(f"hold_classes: unparsed path header: {header[:200]}")
    result = {"start": start.group(1), "end": end.group(1), "mode": mode.group(1),
              "start_kind": "port" if "input port" in start.group(2) else "cell",
              "end_kind": "port" if "output port" in end.group(2) else "cell",
              "start_clock": re.search(r"clocked by (\S+)", start.group(2)),
              "end_clock": re.search(r"clocked by (\S+)", end.group(2))}
    result["start_clock"] = result["start_clock"].group(1) if result["start_clock"] else ""
    result["end_clock"] = result["end_clock"].group(1) if result["end_clock"] else ""
    sections = [[], []]
    section = 0
    for line in block["lines"]:
        if "data arrival time" in line and section == 0:
            result["arrival"] = float(line.split()[0])
            section = 1
            continue
        if "data required time" in line:
            section = 2
            continue
        if line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
            result["slack"] = float(line.split()[0])
            continue
        if section < 2:
            sections[section].append(line)
    launch, capture = sections
    pins = [match.group(4) for match in map(LINE.match, launch) if match]
    if not pins:
        raise SystemExit(f"hold_classes: no data path to {result['end']}")
    result["end_pin"] = pins[-1]
    result.update(read_launch(launch, result))
    result.update(read_capture(capture, result))
    for key in ("arrival", "slack", "launch", "capture", "hold", "uncertainty", "crpr"):
        if key not in result:
            raise SystemExit(f"hold_classes: no {key} in the path to {result['end']}")
    return result


def read_launch(lines, result):
    out = {"launch_gate": "", "start_cell": ""}
    start_instance = result["start"]
    previous_time = 0.0
    for line in lines:
        match = LINE.match(line)
        if match:
            delay, time, _, pin, cell = match.groups()
            time = float(time)
            if pin.endswith("/GCLK"):
                out["launch_gate"] = instance(pin)
            if result["start_kind"] == "port":
                if pin == result["start"]:
                    out["start_cell"] = "port"
                    return out
            elif instance(pin) == start_instance and "launch" not in out:
                out["launch"] = time
                out["start_cell"] = cell or ""
                return out
            previous_time = time
            continue
        label = LABEL.match(line)
        if label and "input external delay" in label.group(3):
            out["launch"] = previous_time
    if "launch" not in out:
        raise SystemExit(f"hold_classes: no launch clock pin in the path to {result['end']}")
    return out


def read_capture(lines, result):
    out = {"capture_gate": "", "end_cell": "port" if result["end_kind"] == "port" else "",
           "end_pin": result["end_pin"]}
    last_time = None
    for line in lines:
        match = LINE.match(line)
        if match:
            delay, time, _, pin, cell = match.groups()
            if pin.endswith("/GCLK"):
                out["capture_gate"] = instance(pin)
            if instance(pin) == result["end"]:
                out["end_cell"] = cell or ""
            last_time = float(time)
            continue
        label = LABEL.match(line)
        if not label:
            continue
        delay, text = float(label.group(1)), label.group(3)
        if text == "clock uncertainty":
            out["uncertainty"] = delay
            if last_time is None:
                raise SystemExit(f"hold_classes: no capture clock in the path to {result['end']}")
            out["capture"] = last_time
        elif text == "clock reconvergence pessimism":
            out["crpr"] = delay
        elif text in ("library hold time", "output external delay"):
            out["hold"] = delay
    return out


def branch(path):
    if path["launch_gate"] == path["capture_gate"]:
        return "same branch"
    if path["launch_gate"] and path["capture_gate"]:
        return "two gates"
    return "gated and free"


def path_table(paths, mode, margin):
    rows = collections.OrderedDict((name, []) for name in CLASSES)
    for path in paths:
        if path["mode"] != mode or path["slack"] >= margin:
            continue
        kind = pin_class(path["start_kind"], path["start_cell"], path["end_pin"], path["end_cell"],
                         path["start_clock"], path["end_clock"])
        path["class"] = kind
        rows[kind].append(path)
    lines = [f"mode {mode}, FF, endpoints under {margin:g} ps",
             f"{'class':22s} {'under':>6s} {'failing':>7s} {'worst':>7s} {'skew':>6s} {'ocv':>6s} "
             f"{'unc':>5s} {'hold':>6s} {'data':>6s} {'data ocv':>8s}"]
    for kind, items in rows.items():
        if not items:
            continue
        count = len(items)
        failing = sum(1 for path in items if path["slack"] < 0)
        worst = min(path["slack"] for path in items)
        skew = sum(path["capture"] / LATE - path["launch"] / EARLY for path in items) / count
        ocv = sum((path["capture"] - path["launch"] + path["crpr"])
                  - (path["capture"] / LATE - path["launch"] / EARLY) for path in items) / count
        unc = sum(path["uncertainty"] for path in items) / count
        hold = sum(path["hold"] for path in items) / count
        data = sum(path["arrival"] - path["launch"] for path in items) / count
        data_ocv = sum((path["arrival"] - path["launch"]) * (1 / EARLY - 1) for path in items) / count
        lines.append(f"{kind:22s} {count:6d} {failing:7d} {worst:7.1f} {skew:6.1f} {ocv:6.1f} {unc:5.1f} "
                     f"{hold:6.1f} {data:6.1f} {data_ocv:8.1f}")
    scan = rows["scan shift"]
    if scan:
        counts = collections.Counter(branch(path) for path in scan)
        lines.append("scan shift by clock branch: " +
                     ", ".join(f"{name} {counts[name]}" for name in ("same branch", "two gates", "gated and free")))
    return lines


def read_buffers(path):
    buffers = []
    for raw in open(path):
        fields = raw.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise SystemExit(f"hold_classes: unparsed buffer line: {raw.strip()}")
        buffers.append(fields)
    return buffers


def split_pin(text):
    match = re.match(r"^(\S+) \((\S+)\)$", text)
    if not match:
        raise SystemExit(f"hold_classes: unparsed pin: {text}")
    return match.group(1), match.group(2)


def buffer_table(buffers):
    counts = collections.Counter()
    for name, master, start, end in buffers:
        if start == "-":
            counts["no hold path"] += 1
            continue
        start_pin, start_cell = split_pin(start)
        end_pin, end_cell = split_pin(end)
        start_kind = "port" if start_cell == "port" else "cell"
        counts[pin_class(start_kind, start_cell, end_pin, end_cell, "", "")] += 1
    lines = [f"hold buffers: {len(buffers)}", f"{'class':22s} {'buffers':>7s}"]
    for kind in CLASSES + ["no hold path"]:
        if counts[kind]:
            lines.append(f"{kind:22s} {counts[kind]:7d}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="report of hold_paths")
    parser.add_argument("--buffers", required=True, help="table of hold_buffers")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair (ps)")
    args = parser.parse_args()
    paths = read_paths(args.paths)
    if not paths:
        raise SystemExit("hold_classes: no paths in the report")
    for mode in ("func", "shift"):
        print("\n".join(path_table(paths, mode, args.margin)))
        print()
    print("\n".join(buffer_table(read_buffers(args.buffers))))


if __name__ == "__main__":
    sys.exit(main())
