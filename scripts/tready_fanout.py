#!/usr/bin/env python3
"""Registers and clock gates that m_sym_tready reaches, against the table in the specification."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, Netlist, NetlistError, lef_clocked_masters, lef_directions  # noqa: E402

PORT = "m_sym_tready"
HEADER = ["Register or gate", "Reached at", "Count", "Through"]
KINDS = ("register data", "scan data", "clock-gate enable", "other")
SUFFIX = re.compile(r"\$_\w+$")
BIT = re.compile(r"\[\d+\]$")


class CheckError(Exception):
    pass


def group_of(instance, master):
    if master.startswith("ICG"):
        return re.sub(r"\.u_icg$", "", instance)
    return BIT.sub("", SUFFIX.sub("", instance))


def kind_of(master, pin):
    if master.startswith("ICG") and pin == "ENA":
        return "clock-gate enable"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")) and pin == "D":
        return "register data"
    if master.startswith("SDF") and pin == "SI":
        return "scan data"
    return "other"


def trace(netlist, connectivity, clocked):
    if netlist.ports.get(PORT) != "input":
        raise CheckError(f"{netlist.path} has no input port {PORT}")

    start = netlist.net(PORT)
    seen_nets = {start}
    queue = [start]
    cone = set()
    endpoints = []
    while queue:
        net = queue.pop()
        for instance_name, pin in connectivity.loads.get(net, []):
            if instance_name == "port":
                endpoints.append((pin, "output port", "other"))
                continue
            instance = netlist.instances[instance_name]
            if instance.master in clocked:
                kind = kind_of(instance.master, pin)
                endpoints.append((group_of(instance_name, instance.master), f"{instance_name}/{pin}", kind))
                continue
            if instance_name in cone:
                continue
            cone.add(instance_name)
            for output_pin, bits in instance.pins.items():
                for bit in bits:
                    output = netlist.net(bit)
                    if connectivity.driver.get(output) == (instance_name, output_pin) and output not in seen_nets:
                        seen_nets.add(output)
                        queue.append(output)
    return endpoints, cone


def list_tables(lines):
    """Every list-table as (line number, header rows, rows of cells)."""
    tables = []
    index = 0
    while index < len(lines):
        if not lines[index].strip().startswith(".. list-table::"):
            index += 1
            continue
        number = index + 1
        index += 1
        header_rows = 0
        while index < len(lines) and (not lines[index].strip() or lines[index].strip().startswith(":")):
            option = re.match(r"\s*:header-rows:\s*(\d+)", lines[index])
            if option:
                header_rows = int(option.group(1))
            index += 1

        # rows at the table's own indentation, cells and their continuation lines deeper
        rows = []
        indent = None
        while index < len(lines):
            line = lines[index]
            if line.strip():
                depth = len(line) - len(line.lstrip())
                indent = depth if indent is None else indent
                if depth < indent:
                    break
                text = line.strip()
                if depth == indent and text.startswith("* - "):
                    rows.append([text[4:]])
                elif depth == indent:
                    break
                elif text.startswith("- ") and rows:
                    rows[-1].append(text[2:])
                elif rows:
                    rows[-1][-1] += " " + text
            index += 1
        tables.append((number, header_rows, rows))
    return tables


def spec_table(path):
    """Rows of the specification's table as {(group, kind): count}."""
    if not Path(path).is_file():
        raise CheckError(f"{path} missing")
    tables = [table for table in list_tables(Path(path).read_text().splitlines())
              if table[2] and table[2][0] == HEADER]
    if len(tables) != 1:
        raise CheckError(f"{path}: {len(tables)} list-tables with the header {' | '.join(HEADER)}, expected one")
    number, header_rows, rows = tables[0]
    if header_rows != 1:
        raise CheckError(f"{path}:{number}: table has {header_rows} header rows, expected 1")

    expected = {}
    for row in rows[1:]:
        if (len(row) != len(HEADER) or row[1].lower() not in KINDS or not re.fullmatch(r"``[^`]+``", row[0])
                or not row[2].isdigit()):
            raise CheckError(f"{path}:{number}: cannot read row {' | '.join(row)}")
        group, kind = row[0].strip("`"), row[1].lower()
        if (group, kind) in expected:
            raise CheckError(f"{path}:{number}: {group} ({kind}) appears twice")
        expected[(group, kind)] = int(row[2])
    if not expected:
        raise CheckError(f"{path}:{number}: table has no rows")
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spec", default="doc/specification.rst")
    arguments = parser.parse_args()

    try:
        expected = spec_table(arguments.spec)
        netlist = Netlist(arguments.netlist)
        connectivity = Connectivity(netlist, lef_directions(arguments.lef))
        endpoints, cone = trace(netlist, connectivity, lef_clocked_masters(arguments.lef))
    except (CheckError, NetlistError, OSError) as error:
        print(f"tready_fanout: FAIL {error}")
        return 1

    # endpoints by group
    found = {}
    for group, _, kind in endpoints:
        found[(group, kind)] = found.get((group, kind), 0) + 1
    print(f"{PORT} in {arguments.netlist}: {len(cone)} cells in the cone, {len(endpoints)} endpoints")
    print(f"{'group':44} {'kind':18} {'count':>5} {'table':>5}")
    for key in sorted(set(found) | set(expected)):
        table = expected.get(key)
        print(f"{key[0]:44} {key[1]:18} {found.get(key, 0):5} {'-' if table is None else table:>5}")

    # against the specification
    problems = []
    for (group, kind), count in sorted(found.items()):
        if (group, kind) not in expected:
            problems.append(f"{group} ({kind}, {count}) reached but not in the table")
        elif expected[(group, kind)] != count:
            problems.append(f"{group} ({kind}) reached {count} times, table gives {expected[(group, kind)]}")
    for (group, kind), count in sorted(expected.items()):
        if (group, kind) not in found:
            problems.append(f"{group} ({kind}, {count}) in the table but not reached")

    if problems:
        print("tready_fanout: FAIL " + "; ".join(problems))
        return 1
    print("tready_fanout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
