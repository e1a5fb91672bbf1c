#!/usr/bin/env python3
"""Checks a routed trial parent of the block: router violations, opens, and the supply straps."""

import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unparsed(Exception):
    pass


def tokens(text):
    text = re.sub(r'"[^"]*"', '""', re.sub(r"#[^\n]*", "", text))
    return re.findall(r"\(|\)|;|[^\s();]+", text)


# rectangles as (x1, y1, x2, y2) in database units

def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touch(a, b):
    """Shares area or a stretch of edge."""
    if a[0] > b[2] or b[0] > a[2] or a[1] > b[3] or b[1] > a[3]:
        return False
    return min(a[2], b[2]) > max(a[0], b[0]) or min(a[3], b[3]) > max(a[1], b[1])


def subtract(rect, cutters):
    pieces = [rect]
    for cut in cutters:
        left = []
        for piece in pieces:
            if not overlap(piece, cut):
                left.append(piece)
                continue
            x1, y1, x2, y2 = piece
            if cut[0] > x1:
                left.append((x1, y1, cut[0], y2))
            if cut[2] < x2:
                left.append((cut[2], y1, x2, y2))
            mid_x1, mid_x2 = max(x1, cut[0]), min(x2, cut[2])
            if cut[1] > y1:
                left.append((mid_x1, y1, mid_x2, cut[1]))
            if cut[3] < y2:
                left.append((mid_x1, cut[3], mid_x2, y2))
        pieces = left
    return pieces


def transform(rect, orient, dx, dy):
    turn = ORIENTATIONS[orient]
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    xs, ys = [c[0] for c in corners], [c[1] for c in corners]
    return (min(xs) + dx, min(ys) + dy, max(xs) + dx, max(ys) + dy)


# LEF

def read_lef(path, lef, dbu):
    with open(path) as file:
        words = tokens(file.read())
    scale = lambda text: round(float(text) * dbu)
    index = 0

    def rects_until(end_words):
        nonlocal index
        shapes, layer = [], None
        while words[index] not in end_words:
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                index = words.index(";", index) + 1
            elif word == "RECT":
                values = words[index + 1:index + 5]
                if words[index + 5] != ";":
                    raise Unparsed(f"{path}: RECT with MASK or ITERATE")
                shapes.append((layer, tuple(scale(v) for v in values)))
                index += 6
            elif word in ("POLYGON", "PATH", "VIA", "VIARULE"):
                raise Unparsed(f"{path}: {word} in a pin, obstruction or via is not handled")
            else:
                index = words.index(";", index) + 1
        return shapes

    while index < len(words):
        word = words[index]
        if word == "LAYER" and index + 2 < len(words) and words[index + 2] != ";":
            name = words[index + 1]
            end = words.index("END", index)
            while words[end + 1] != name:
                end = words.index("END", end + 1)
            body = words[index + 2:end]
            layer = lef["layers"].setdefault(name, {})
            if "TYPE" in body:
                layer["type"] = body[body.index("TYPE") + 1]
            if "WIDTH" in body:
                layer["width"] = scale(body[body.index("WIDTH") + 1])
            index = end + 2
        elif word == "VIA" and index + 2 < len(words):
            name = words[index + 1]
            index += 2
            if words[index].upper() == "DEFAULT":
                index += 1
            shapes = rects_until({"END"})
            if not shapes:
                raise Unparsed(f"{path}: via {name} has no shapes")
            lef["vias"][name] = shapes
            index += 2
        elif word == "PROPERTYDEFINITIONS":
            index = words.index("PROPERTYDEFINITIONS", index + 1) + 1
        elif word in ("VIARULE", "NONDEFAULTRULE", "SITE"):
            name = words[index + 1]
            end = words.index("END", index)
            while words[end + 1] != name:
                end = words.index("END", end + 1)
            index = end + 2
        elif word == "MACRO":
            name = words[index + 1]
            macro = {"pins": {}, "obs": [], "size": None}
            lef["macros"][name] = macro
            index += 2
            while not (words[index] == "END" and words[index + 1] == name):
                word = words[index]
                if word == "SIZE":
                    macro["size"] = (scale(words[index + 1]), scale(words[index + 3]))
                    index += 5
                elif word == "PIN":
                    pin_name = words[index + 1]
                    pin = {"use": "SIGNAL", "ports": []}
                    macro["pins"][pin_name] = pin
                    index += 2
                    while not (words[index] == "END" and words[index + 1] == pin_name):
                        if words[index] == "USE":
                            pin["use"] = words[index + 1]
                            index += 3
                        elif words[index] == "PORT":
                            index += 1
                            pin["ports"].append(rects_until({"END"}))
                            index += 1
                        else:
                            index = words.index(";", index) + 1
                    index += 2
                elif word == "OBS":
                    index += 1
                    macro["obs"] = rects_until({"END"})
                    index += 1
                else:
                    index = words.index(";", index) + 1
            index += 2
        else:
            index += 1


# DEF

def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    """Items of a DEF section, each a list of words from '-' to ';'."""
    items, current = [], None
    for word in tokens(body):
        if word == "-" and current is None:
            current = []
        elif word == ";" and current is not None:
            items.append(current)
            current = None
        elif current is not None:
            current.append(word)
        else:
            raise Unparsed(f"DEF word outside an item: {word}")
    if current is not None:
        raise Unparsed("DEF item without its ';'")
    return items


def route_shapes(words, lef, special, net_name):
    """Metal and cut shapes of a net's wiring, one group for each via and each wire piece."""
    groups = []
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD", "NOSHIELD"):
            index += 1
            continue
        if words[index] == "SHIELD":
            index += 1
        index += 1
        layer = words[index]
        if layer not in lef["layers"]:
            raise Unparsed(f"net {net_name}: unknown layer {layer}")
        index += 1
        if special:
            width = int(words[index])
            index += 1
        else:
            width = lef["layers"][layer].get("width")
            if width is None:
                raise Unparsed(f"net {net_name}: layer {layer} has no width")
        while index < len(words) and words[index] == "+":
            if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            else:
                raise Unparsed(f"net {net_name}: '+ {words[index + 1]}' in wiring")
        if words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            raise Unparsed(f"net {net_name}: {words[index]} in wiring")
        previous = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                # Regular wires reach half a width past their points, special wires end there.
                default_extension = 0 if special else width // 2
                extension = int(values[2]) if len(values) > 2 else default_extension
                point = (x, y, extension)
                if previous is not None:
                    half = width // 2
                    if point[0] == previous[0]:
                        low, high = sorted((previous, point), key=lambda p: p[1])
                        rect = (x - half, low[1] - low[2], x + half, high[1] + high[2])
                    elif point[1] == previous[1]:
                        low, high = sorted((previous, point), key=lambda p: p[0])
                        rect = (low[0] - low[2], y - half, high[0] + high[2], y + half)
                    else:
                        raise Unparsed(f"net {net_name}: diagonal wire")
                    groups.append([(layer, rect)])
                previous = point
                index = close + 1
            elif word == "RECT":
                values = [int(v) for v in words[index + 2:index + 6]]
                groups.append([(layer, (previous[0] + values[0], previous[1] + values[1],
                                        previous[0] + values[2], previous[1] + values[3]))])
                index += 7
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                raise Unparsed(f"net {net_name}: VIRTUAL wiring")
            else:
                via = lef["vias"].get(word)
                if previous is None:
                    raise Unparsed(f"net {net_name}: via {word} before any point")
                if via is None:
                    raise Unparsed(f"net {net_name}: unknown via or word {word}")
                orient = "N"
                if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                    orient = words[index + 1]
                    index += 1
                groups.append([(via_layer, transform(rect, orient, previous[0], previous[1]))
                               for via_layer, rect in via])
                index += 1
    return groups


class Pieces:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def connected(groups):
    """Piece number of each group; shapes in a group count as joined, groups join where metal touches."""
    shapes = [(group_index, layer, rect) for group_index, group in enumerate(groups) for layer, rect in group]
    pieces = Pieces(len(groups))
    by_layer = {}
    for group_index, layer, rect in shapes:
        by_layer.setdefault(layer, []).append((group_index, rect))
    for items in by_layer.values():
        items.sort(key=lambda item: item[1][0])
        for position, (group_a, rect_a) in enumerate(items):
            for group_b, rect_b in items[position + 1:]:
                if rect_b[0] > rect_a[2]:
                    break
                if touch(rect_a, rect_b):
                    pieces.join(group_a, group_b)
    return [pieces.find(index) for index in range(len(groups))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed parent DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, then the block's abstract")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--log", required=True, help="log of the parent's run")
    args = parser.parse_args()

    faults = []

    # router violations
    try:
        with open(args.drc) as file:
            report = file.read()
        with open(args.log) as file:
            log = file.read()
    except OSError as error:
        sys.exit(f"check_parent: FAIL, {error}")
    violations = len(re.findall(r"^\s*violation type:", report, re.M))
    if report.strip() and not violations:
        faults.append(f"{args.drc} holds no violation line it can parse")
    counted = re.findall(r"^parent: (\d+) violations after detailed route", log, re.M)
    if not counted:
        faults.append(f"{args.log} has no count of violations after detailed route")
    elif int(counted[-1]) != violations:
        faults.append(f"the log counts {counted[-1]} violations, the report {violations}")
    print(f"router violations: {violations} in the report, {counted[-1] if counted else 'none'} in the log")
    messages = {}
    for kind, code in re.findall(r"^\[(WARNING|ERROR) (\w+-\d+)\]", log, re.M):
        messages[(kind, code)] = messages.get((kind, code), 0) + 1
    print("router messages: " + (", ".join(f"{count} {kind.lower()} {code}" for (kind, code), count
                                           in sorted(messages.items())) or "none"))
    for (kind, code), count in sorted(messages.items()):
        if kind == "ERROR":
            faults.append(f"{count} errors {code} in the log")
    if violations:
        kinds = {}
        for match in re.finditer(r"violation type:\s*(.+?)\s*$", report, re.M):
            kinds[match.group(1)] = kinds.get(match.group(1), 0) + 1
        faults.append("router violations: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    try:
        with open(args.def_file) as file:
            text = file.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise Unparsed("DEF has no UNITS")
        dbu = int(units.group(1))
        lef = {"layers": {}, "vias": {}, "macros": {}}
        for path in args.lef:
            read_lef(path, lef, dbu)
        found = sections(text)
        for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            if name not in found:
                raise Unparsed(f"DEF has no {name} section")
        if "VIAS" in found and found["VIAS"].strip():
            raise Unparsed("DEF VIAS section is not handled")

        # block instances and their pins
        blocks = {}
        for words in statements(found["COMPONENTS"]):
            name, master = words[0], words[1]
            if master not in lef["macros"]:
                continue
            if "+" not in words:
                raise Unparsed(f"component {name} without placement")
            place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")), None)
            if place is None:
                raise Unparsed(f"component {name} is not placed")
            x, y, orient = int(words[place + 2]), int(words[place + 3]), words[place + 5]
            macro = lef["macros"][master]
            width, height = macro["size"]
            turned = transform((0, 0, width, height), orient, 0, 0)
            dx, dy = x - turned[0], y - turned[1]
            blocks[name] = {
                "macro": macro,
                "outline": transform((0, 0, width, height), orient, dx, dy),
                "pins": {pin: [[(layer, transform(rect, orient, dx, dy)) for layer, rect in port]
                               for port in data["ports"]] for pin, data in macro["pins"].items()},
                "obs": [(layer, transform(rect, orient, dx, dy)) for layer, rect in macro["obs"]],
            }
        if not blocks:
            raise Unparsed("no component of a LEF macro in the DEF")

        # parent pins
        ports = {}
        for words in statements(found["PINS"]):
            name = words[0]
            net = words[words.index("NET") + 1]
            # each port: its shapes, then its placement
            pin_ports = [[[], None]]
            index = 0
            while index < len(words):
                if words[index] == "PORT":
                    if pin_ports[-1][0] or pin_ports[-1][1]:
                        pin_ports.append([[], None])
                    index += 1
                elif words[index] == "LAYER":
                    layer = words[index + 1]
                    close = words.index(")", words.index(")", index) + 1)
                    numbers = [int(w) for w in words[index + 2:close + 1] if re.fullmatch(r"-?\d+", w)]
                    if len(numbers) != 4:
                        raise Unparsed(f"pin {name}: shape {' '.join(words[index:close + 1])}")
                    pin_ports[-1][0].append((layer, tuple(numbers)))
                    index = close + 1
                elif words[index] in ("PLACED", "FIXED", "COVER"):
                    pin_ports[-1][1] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    index += 6
                elif words[index] in ("POLYGON", "VIA"):
                    raise Unparsed(f"pin {name}: {words[index]} is not handled")
                else:
                    index += 1
            shapes = []
            for port_shapes, place in pin_ports:
                if place is None:
                    raise Unparsed(f"pin {name} has a port that is not placed")
                shapes += [(layer, transform(rect, place[2], place[0], place[1])) for layer, rect in port_shapes]
            ports.setdefault(net, []).append((name, shapes))
    except (Unparsed, ValueError, IndexError, KeyError) as error:
        print(f"check_parent: FAIL, cannot read the inputs: {error}")
        sys.exit(1)

    def block_pins_of(connections):
        found_pins = []
        for component, pin in connections:
            targets = blocks if component == "*" else ({component: blocks[component]} if component in blocks else {})
            for block_name, block in targets.items():
                if pin in block["pins"]:
                    found_pins.append((block_name, pin))
        return found_pins

    def connections_of(words):
        pairs, index = [], 0
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                close = words.index(")", index)
                if close - index >= 3:
                    pairs.append((words[index + 1], words[index + 2]))
                index = close + 1
            else:
                index += 1
        return pairs

    # signal nets
    wired = {}
    nets = statements(found["NETS"])
    opens = 0
    over_obstruction = 0
    for words in nets:
        name = words[0]
        connections = connections_of(words[1:])
        pins = block_pins_of(connections)
        for block_name, pin in pins:
            wired.setdefault((block_name, pin), []).append(name)
        parent_pins = [shapes for port, shapes in ports.get(name, [])]
        try:
            wiring = route_shapes(words, lef, False, name)
        except (Unparsed, ValueError, IndexError) as error:
            print(f"check_parent: FAIL, cannot read net {name}: {error}")
            sys.exit(1)
        if not pins and not parent_pins:
            continue
        if not pins:
            faults.append(f"net {name} reaches no block pin")
        if not parent_pins:
            faults.append(f"net {name} has no parent pin")
        if not wiring:
            faults.append(f"net {name} is not routed")
            opens += 1
            continue
        groups = [list(shapes) for shapes in parent_pins]
        groups += [[shape for port in blocks[block]["pins"][pin] for shape in port] for block, pin in pins]
        ends = len(groups)
        groups += wiring
        piece = connected(groups)
        if len(set(piece)) != 1:
            loose = [index for index in range(len(groups)) if piece[index] != piece[0]]
            kind = "a pin" if any(index < ends for index in loose) else "a wire"
            faults.append(f"net {name} is open: {len(set(piece))} pieces, {kind} apart")
            opens += 1
        # Wires may enter the block only inside the net's own pin shapes.
        own = {}
        for block, pin in pins:
            for port in blocks[block]["pins"][pin]:
                for layer, rect in port:
                    own.setdefault(layer, []).append(rect)
        for group in wiring:
            for layer, rect in group:
                for block in blocks.values():
                    for obs_layer, obs in block["obs"]:
                        if obs_layer == layer and overlap(rect, obs):
                            cut = (max(rect[0], obs[0]), max(rect[1], obs[1]), min(rect[2], obs[2]), min(rect[3], obs[3]))
                            if subtract(cut, own.get(layer, [])):
                                over_obstruction += 1
                                faults.append(f"net {name}: wire on {layer} at "
                                              f"{tuple(v / dbu for v in rect)} over an obstruction of the block")
    print(f"signal nets: {len(nets)}, open or unrouted: {opens}, wire shapes over obstructions: {over_obstruction}")

    # block signal pins without a net
    supply_uses = ("POWER", "GROUND")
    signal_pins = [(block_name, pin) for block_name, block in blocks.items()
                   for pin, data in block["macro"]["pins"].items() if data["use"] not in supply_uses]
    missing = [pin for block_name, pin in signal_pins if (block_name, pin) not in wired]
    doubled = [pin for block_name, pin in signal_pins if len(wired.get((block_name, pin), [])) > 1]
    print(f"block signal pins: {len(signal_pins)}, without a net: {len(missing)}, on several nets: {len(doubled)}")
    for pin in missing[:20]:
        faults.append(f"block pin {pin} has no net")
    for pin in doubled[:20]:
        faults.append(f"block pin {pin} is on several nets")

    # supply nets
    supply_nets = {}
    specials = statements(found["SPECIALNETS"])
    for words in specials:
        name = words[0]
        for block_name, pin in block_pins_of(connections_of(words[1:])):
            supply_nets.setdefault(name, []).append((block_name, pin))
    supply_pins = [(block_name, pin) for block_name, block in blocks.items()
                   for pin, data in block["macro"]["pins"].items() if data["use"] in supply_uses]
    for block_name, pin in supply_pins:
        if not any((block_name, pin) in members for members in supply_nets.values()):
            faults.append(f"block supply pin {pin} is on no special net")
    straps = {}
    for words in specials:
        try:
            straps[words[0]] = [shape for group in route_shapes(words, lef, True, words[0]) for shape in group]
        except (Unparsed, ValueError, IndexError) as error:
            print(f"check_parent: FAIL, cannot read special net {words[0]}: {error}")
            sys.exit(1)
    for name, members in sorted(supply_nets.items()):
        own_straps = straps.get(name, [])
        groups = [[shape] for shape in own_straps]
        # The ports of one LEF pin count as joined inside the block.
        groups += [[shape for port in blocks[block]["pins"][pin] for shape in port] for block, pin in members]
        piece = connected(groups) if groups else []
        pieces = len(set(piece))
        uncovered = 0
        for block, pin in members:
            for port in blocks[block]["pins"][pin]:
                for layer, rect in port:
                    if subtract(rect, [strap for strap_layer, strap in own_straps if strap_layer == layer]):
                        uncovered += 1
        shapes = sum(len(port) for block, pin in members for port in blocks[block]["pins"][pin])
        print(f"supply net {name}: {len(own_straps)} straps, {shapes} block pin shapes, {pieces} piece(s), "
              f"{uncovered} pin shape(s) not covered by its straps")
        if not own_straps:
            faults.append(f"supply net {name} has no straps")
        elif pieces != 1:
            faults.append(f"supply net {name} is in {pieces} pieces")
        if uncovered:
            faults.append(f"supply net {name}: {uncovered} block pin shapes not covered by its own straps")

    # shorts of the straps to other nets' block pins and to obstructions
    shorts = 0
    for name, own_straps in straps.items():
        for layer, rect in own_straps:
            for block_name, block in blocks.items():
                for pin, port_list in block["pins"].items():
                    if (block_name, pin) in supply_nets.get(name, []):
                        continue
                    if any(pin_layer == layer and overlap(rect, shape)
                           for port in port_list for pin_layer, shape in port):
                        shorts += 1
                        faults.append(f"strap of {name} on {layer} at x {rect[0] / dbu} um overlaps block pin {pin}")
                if any(obs_layer == layer and overlap(rect, obs) for obs_layer, obs in block["obs"]):
                    shorts += 1
                    faults.append(f"strap of {name} on {layer} at x {rect[0] / dbu} um crosses an obstruction")
    print(f"strap shorts to other pins or obstructions: {shorts}")

    if faults:
        for fault in faults[:40]:
            print(f"  {fault}")
        if len(faults) > 40:
            print(f"  ... and {len(faults) - 40} more")
        print(f"check_parent: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("check_parent: PASS")


if __name__ == "__main__":
    main()
