#!/usr/bin/env python3
"""Wires of the ECO 3 nets, read from a DEF.

cut:     the branch of each changed net that leads only to a pin the edit cut, with a check
         that every such wire lies on M1 to M4 and that the net's other pins stay joined
routes:  the wires that the scratch session routed, for the splice
retry:   the next anchor or spare for a route that the scratch router left a marker on
markers: keep-outs for rule markers that the spliced wires add against held ones
"""
import re
import sys

HELD_LAYERS = {"M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"}


def fail(message):
    sys.exit(f"eco3 wires: {message}")


VIA_BOXES = {}


def read_tables(path):
    widths, vias, nets, pins = {}, {}, {}, {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "layer":
                widths[fields[1]] = int(fields[2])
            elif fields[0] == "via":
                vias[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "viabox":
                VIA_BOXES.setdefault(fields[1], []).append((fields[2], tuple(int(v) for v in fields[3:7])))
            elif fields[0] == "pin":
                _, net, pin, layer, *box = fields
                pins.setdefault(net, []).append((pin, layer, tuple(int(v) for v in box)))
            else:
                fail(f"unread line in {path}: {line.strip()}")
    return widths, vias, pins


def read_nets(path):
    nets = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if fields[0] == "net":
                nets[fields[1]] = {"kind": fields[2], "anchor": [], "gain": [], "lose": []}
            elif fields[0] in ("gain", "lose", "anchor"):
                nets[fields[1]][fields[0]].append(fields[2])
            else:
                fail(f"unread line in {path}: {line.strip()}")
    return nets


def plain(name):
    return name.replace("\\", "")


def read_def(path, wanted, vias):
    """Routing statements of the wanted nets, and the block vias' layers."""
    statements = {}
    section = None
    current = None
    text = []
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("VIAS "):
                section = "vias"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "vias" and stripped.startswith("- "):
                name = stripped.split()[1]
                layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", stripped)
                if layers:
                    vias[name] = (layers.group(1), layers.group(2))
                else:
                    for layer, *corners in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", stripped):
                        VIA_BOXES.setdefault(name, []).append((layer, tuple(int(v) for v in corners)))
                    metals = [m for m in re.findall(r"\+ RECT (\S+)", stripped) if m.startswith("M")]
                    if len(set(metals)) != 2:
                        fail(f"via {name} has metals {metals}")
                    vias[name] = tuple(sorted(set(metals), key=lambda m: int(m[1:])))
            elif section == "nets":
                if stripped.startswith("- "):
                    current = plain(stripped.split()[1])
                    text = [stripped]
                else:
                    text.append(stripped)
                if stripped.endswith(";") and current is not None:
                    if current in wanted:
                        statements[current] = " ".join(text)
                    current = None
    return statements


def parse_net(name, statement):
    """Pins and elements (one per ROUTED or NEW statement) of one net."""
    pins = [f"{plain(inst)}/{pin}" for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
    elements = []
    routed = re.search(r"\+ ROUTED (.*?)(\+ [A-Z]|;)", statement)
    if not routed:
        return pins, elements
    for part in re.split(r"\bNEW\b", routed.group(1)):
        tokens = re.findall(r"\(|\)|[^\s()]+", part)
        if not tokens:
            continue
        layer = tokens[0]
        items = []
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"{name}: unread point {values}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
                last = (x, y)
                items.append(("point", x, y, extension))
                index = close + 1
            elif token == "RECT":
                values = [int(v) for v in tokens[index + 2:index + 6]]
                items.append(("rect", *values))
                index += 7
            elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE"):
                fail(f"{name}: {token} in a routing statement is not read")
            else:
                items.append(("via", token))
                index += 1
        elements.append((layer, items))
    return pins, elements


def shapes(element, widths, vias):
    """Boxes by layer, vias with their own shapes."""
    layer, items = element
    boxes = []
    point = None
    for item in items:
        if item[0] == "point":
            _, x, y, extension = item
            half = widths[layer] // 2
            reach = half if extension is None else extension
            if point is not None:
                (x0, y0) = point
                boxes.append((layer, (min(x0, x) - reach, min(y0, y) - reach, max(x0, x) + reach, max(y0, y) + reach)))
            else:
                boxes.append((layer, (x - reach, y - reach, x + reach, y + reach)))
            point = (x, y)
        elif item[0] == "via":
            bottom, top = vias[item[1]]
            x, y = point
            if item[1] in VIA_BOXES:
                for via_layer, (a, b, c, d) in VIA_BOXES[item[1]]:
                    boxes.append((via_layer, (x + a, y + b, x + c, y + d)))
            else:
                for metal in (bottom, top):
                    half = widths[metal] // 2
                    boxes.append((metal, (x - half, y - half, x + half, y + half)))
            layer = top if layer == bottom else bottom
        else:
            _, a, b, c, d = item
            x, y = point
            boxes.append((layer, (x + a, y + b, x + c, y + d)))
    return boxes


def touch(first, second):
    for layer, box in first:
        for other_layer, other in second:
            if layer == other_layer and box[0] <= other[2] and other[0] <= box[2] \
                    and box[1] <= other[3] and other[1] <= box[3]:
                return True
    return False


def distance(first, second):
    (ax, ay) = centre(first)
    (bx, by) = centre(second)
    return abs(ax - bx) + abs(ay - by)


def centre(boxes):
    box = boxes[0][1]
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def count_parts(indices, removed, edges, touching, kept_pins):
    """The number of parts that the pins that stay form over the wires that are not removed."""
    graph = {i: set(edges[i] - removed) for i in indices if i not in removed}
    for pin in kept_pins:
        graph[f"pin:{pin}"] = set()
    for i in list(graph):
        if isinstance(i, int):
            for pin in touching[i]:
                graph[i].add(f"pin:{pin}")
                graph[f"pin:{pin}"].add(i)
    pins = {f"pin:{pin}" for pin in kept_pins}
    return len([group for group in components(list(graph), graph) if group & pins])


def element_line(net, element):
    layer, items = element
    words = []
    for item in items:
        if item[0] == "point":
            words.append(f"p:{item[1]}:{item[2]}" + ("" if item[3] is None else f":{item[3]}"))
        elif item[0] == "via":
            words.append(f"v:{item[1]}")
        else:
            words.append("r:" + ":".join(str(v) for v in item[1:]))
    return f"element {net} {layer} " + " ".join(words)


def components(nodes, edges):
    seen, groups = set(), []
    for node in nodes:
        if node in seen:
            continue
        group, stack = set(), [node]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            group.add(current)
            stack.extend(edges[current] - seen)
        groups.append(group)
    return groups


def cut(tables, net_list, layout, output):
    widths, vias, pin_shapes = read_tables(tables)
    nets = read_nets(net_list)
    wanted = {name for name, net in nets.items() if net["kind"] == "changed"}
    statements = read_def(layout, wanted, vias)
    lines = []
    removed_total = 0
    for name in sorted(wanted):
        if name not in statements:
            fail(f"{name} is not in {layout}")
        pins, elements = parse_net(name, statements[name])
        net = nets[name]
        cut_pins = set(net["lose"])
        kept_pins = set(pins) - set(net["gain"])
        if not elements:
            fail(f"{name} has no wires in {layout}")
        geometry = [shapes(element, widths, vias) for element in elements]
        pin_geometry = {}
        for pin, layer, box in pin_shapes.get(name, []):
            pin_geometry.setdefault(pin, []).append((layer, box))
        for pin in kept_pins | cut_pins:
            if pin not in pin_geometry:
                fail(f"{name}: no shapes for pin {pin}")
        count = len(elements)
        edges = {i: set() for i in range(count)}
        for i in range(count):
            for j in range(i + 1, count):
                if touch(geometry[i], geometry[j]):
                    edges[i].add(j)
                    edges[j].add(i)
        touching = {i: {pin for pin in kept_pins if touch(geometry[i], pin_geometry[pin])} for i in range(count)}
        # With one pin left, every wire of the net led to a cut pin, and the net is routed anew.
        if len(kept_pins) <= 1 and cut_pins:
            high = [e for e in elements if e[0] in HELD_LAYERS or any(
                item[0] == "via" and vias[item[1]][1] in HELD_LAYERS for item in e[1])]
            if high:
                fail(f"{name}: wires to remove above M4: {[element_line(name, e) for e in high]}")
            removed_total += count
            layers = sorted({e[0] for e in elements})
            print(f"eco3 cut: {name}: all {count} wires removed (layers {' '.join(layers)}), one pin stays, "
                  f"cut pins {' '.join(sorted(cut_pins))}")
            lines.append(f"net {name} {count} {count}")
            lines.append(f"rewire {name}")
            lines.extend("removed " + element_line(name, e)[len("element "):] for e in elements)
            continue

        # A wire on a cut pin goes, and so does every wire that only led to it: leaf wires are
        # peeled until each wire left lies between pins that stay, and of those peeled only the
        # ones joined to a removed wire go, so that patches elsewhere stay. A via left with nothing
        # on one of its metals goes too where the pins stay joined without it, since its pad alone
        # is below the minimum area.
        removed = {i for i in range(count) if any(touch(geometry[i], pin_geometry[pin]) for pin in cut_pins)}
        kept_geometry = [shape for pin in kept_pins for shape in pin_geometry[pin]]
        changed = True
        while changed:
            changed = False
            alive = set(range(count)) - removed
            peeled = True
            while peeled:
                peeled = False
                for i in sorted(alive):
                    if not touching[i] and len(edges[i] & alive) <= 1:
                        alive.discard(i)
                        peeled = True
            loose = set(range(count)) - alive - removed
            queue = [i for i in loose if edges[i] & removed]
            while queue:
                i = queue.pop()
                if i in removed:
                    continue
                removed.add(i)
                changed = True
                queue.extend((edges[i] & loose) - removed)
            for i in sorted(set(range(count)) - removed):
                layer, items = elements[i]
                if len(items) != 2 or items[1][0] != "via":
                    continue
                others = [shape for j in edges[i] - removed for shape in geometry[j]] + kept_geometry
                sides = [[box for box in geometry[i] if box[0] == metal] for metal in vias[items[1][1]]]
                if all(touch(side, others) for side in sides):
                    continue
                if count_parts(range(count), removed | {i}, edges, touching, kept_pins) \
                        <= count_parts(range(count), removed, edges, touching, kept_pins):
                    removed.add(i)
                    changed = True
        remaining = [i for i in range(count) if i not in removed]
        high = [i for i in removed if elements[i][0] in HELD_LAYERS or any(
            item[0] == "via" and vias[item[1]][1] in HELD_LAYERS for item in elements[i][1])]
        if high:
            fail(f"{name}: wires to remove above M4: {[element_line(name, elements[i]) for i in high]}")

        # A wire that ran over a cut pin can leave the pins that stay in parts: each further part
        # is joined again from its pin nearest to the largest part.
        pin_nodes = {f"pin:{pin}" for pin in kept_pins}
        graph = {i: set(edges[i] - removed) for i in remaining}
        for pin in kept_pins:
            graph[f"pin:{pin}"] = set()
        for i in remaining:
            for pin in touching[i]:
                graph[i].add(f"pin:{pin}")
                graph[f"pin:{pin}"].add(i)
        parts = sorted(([node[4:] for node in group if node in pin_nodes]
                        for group in components(list(graph), graph) if group & pin_nodes), key=len, reverse=True)
        rejoins = []
        for part in parts[1:]:
            best = min(((distance(pin_geometry[a], pin_geometry[b]), a, b) for a in part for b in parts[0]))
            rejoins.append((best[1], best[2]))
        removed_total += len(removed)
        layers = sorted({elements[i][0] for i in removed})
        print(f"eco3 cut: {name}: {len(removed)} of {count} wires removed (layers {' '.join(layers) or '-'}), "
              f"cut pins {' '.join(sorted(cut_pins)) or '-'}")
        lines.append(f"net {name} {count} {len(removed)}")
        for a, b in rejoins:
            lines.append(f"rejoin {name} {a} {b}")
            print(f"eco3 cut: {name}: a wire over a cut pin split the net, {a} is joined to {b} again")
        for i in remaining:
            lines.append(element_line(name, elements[i]))
        for i in sorted(removed):
            lines.append("removed " + element_line(name, elements[i])[len("element "):])
    with open(output, "w") as result:
        result.write("\n".join(lines) + "\n")
    print(f"eco3 cut: {len(wanted)} changed nets, {removed_total} wires removed, none above M4")


def routes(tables, route_list, layout, output):
    widths, vias, _ = read_tables(tables)
    targets = {}
    with open(route_list) as table:
        for line in table:
            fields = line.split()
            if fields[0] != "route" or len(fields) != 4:
                fail(f"unread line in {route_list}: {line.strip()}")
            targets[fields[1]] = fields[2]
    statements = read_def(layout, set(targets), vias)
    lines = []
    for route, net in sorted(targets.items()):
        if route not in statements:
            fail(f"{route} is not in {layout}")
        _, elements = parse_net(route, statements[route])
        if not elements:
            fail(f"{route} ({net}) has no wires")
        layers = set()
        for layer, items in elements:
            layers.add(layer)
            layers.update(vias[item[1]][1] for item in items if item[0] == "via")
        held = layers & HELD_LAYERS
        if held:
            fail(f"{route} ({net}) uses {' '.join(sorted(held))}")
        lines.append(f"route {route} {net} {len(elements)} {' '.join(sorted(layers))}")
        lines.extend(element_line(net, element) for element in elements)
        print(f"eco3 route: {net}: {len(elements)} wires on {' '.join(sorted(layers))}")
    with open(output, "w") as result:
        result.write("\n".join(lines) + "\n")


def read_markers(path):
    markers = []
    with open(path) as report:
        text = report.read()
    for block in text.split("violation type:")[1:]:
        kind = block.splitlines()[0].strip()
        sources = re.search(r"srcs:(.*)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not sources or not box:
            fail(f"unread marker in {path}: {block.strip()[:200]}")
        nets = [plain(word[4:]) for word in sources.group(1).split() if word.startswith("net:")]
        corners = [round(float(value) * 1000) for value in box.groups()[:4]]
        markers.append((kind, nets, corners, box.group(5)))
    return markers


def retry(tables, net_list, route_list, report, choices, blocked):
    """Moves each route with a marker to its next anchor, or leaves out the spare at the marker."""
    _, _, pin_shapes = read_tables(tables)
    nets = read_nets(net_list)
    routes = {}
    with open(route_list) as table:
        for line in table:
            _, route, net, anchor = line.split()
            routes[route] = (net, anchor)
    chosen = {}
    try:
        with open(choices) as table:
            for line in table:
                _, net, index = line.split()
                chosen[net] = int(index)
    except FileNotFoundError:
        pass
    markers = read_markers(report)
    if not markers:
        fail(f"{report} holds no marker to act on")
    moved, left_out = set(), set()
    for kind, sources, box, layer in markers:
        hit = [route for route in sources if route in routes]
        if not hit:
            fail(f"{kind} on {layer} at {box} between {sources}, none of them routed here")
        route = hit[0]
        net, anchor = routes[route]
        pins = list(nets[net]["gain"]) + ([anchor] if anchor != "-" else [])
        if anchor == "-":
            pins += [pin for pin, _, _ in pin_shapes.get(net, []) if pin not in nets[net]["lose"]]
        centre_x, centre_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        shapes_of = {}
        for pin, shape_layer, shape in pin_shapes[net]:
            shapes_of.setdefault(pin, []).append((shape_layer, shape))
        nearest = min(set(pins), key=lambda pin: abs(centre(shapes_of[pin])[0] - centre_x)
                      + abs(centre(shapes_of[pin])[1] - centre_y))
        print(f"eco3 retry: {kind} on {layer} at {box} between {' '.join(sources)}, nearest pin {nearest}")
        if nearest == anchor:
            if net in moved:
                continue
            index = chosen.get(net, 0) + 1
            if index >= len(nets[net]["anchor"]):
                fail(f"{net}: no further pin to start from after {anchor}")
            chosen[net] = index
            moved.add(net)
            print(f"eco3 retry: {net} starts from {nets[net]['anchor'][index]} instead")
        elif nearest.startswith("spare_"):
            left_out.add(nearest.split("/")[0])
            print(f"eco3 retry: {nearest.split('/')[0]} is left out for the same cell of the next cluster")
        else:
            fail(f"the marker lies at {nearest}, which neither an anchor nor a spare can change")
    with open(choices, "w") as table:
        table.writelines(f"anchor {net} {index}\n" for net, index in sorted(chosen.items()))
    with open(blocked, "a") as table:
        table.writelines(f"{spare}\n" for spare in sorted(left_out))


def markers(start_report, final_report, net_list, keepouts):
    """New rule markers of the spliced wires become keep-outs for the next scratch route."""
    nets = read_nets(net_list)
    before = {(kind, tuple(box), layer) for kind, _, box, layer in read_markers(start_report)}
    new = [marker for marker in read_markers(final_report) if (marker[0], tuple(marker[2]), marker[3]) not in before]
    if not new:
        print(f"eco3 markers: none new in the region, {len(before)} as in release 1.2")
        return
    boxes = []
    for kind, sources, box, layer in new:
        print(f"eco3 markers: {kind} on {layer} at {box} between {' '.join(sources)}")
        if not any(net in nets for net in sources):
            fail(f"{kind} on {layer} at {box} lies between nets that the edit does not change")
        if not layer.startswith("M") or layer in HELD_LAYERS:
            fail(f"{kind} on {layer} at {box} cannot be kept out on M1 to M4")
        boxes.append(f"keepout {layer} {box[0] - 20} {box[1] - 20} {box[2] + 20} {box[3] + 20}\n")
    with open(keepouts, "a") as table:
        table.writelines(boxes)
    print(f"eco3 markers: {len(new)} new, kept out in the next attempt")
    sys.exit(3)


if __name__ == "__main__":
    commands = {"cut": (cut, 4), "routes": (routes, 4), "retry": (retry, 6), "markers": (markers, 4)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        sys.exit("usage: wires.py cut TABLES NETS DEF OUTPUT | routes TABLES ROUTES DEF OUTPUT | "
                 "retry TABLES NETS ROUTES REPORT CHOICES BLOCKED | markers START FINAL NETS KEEPOUTS")
    commands[sys.argv[1]][0](*sys.argv[2:])
