"""Metal-only fix of the reference sequence tap"""

import os
import re
import sys

import odb
from openroad import Design, Tech

TIE_CELLS = {"low": ("sg13g2_tielo", "L_LO"), "high": ("sg13g2_tiehi", "L_HI")}
PATH_NET = "eco_tie_path"


def stop(message):
    print(f"metal_fix: STOP {message}")
    sys.exit(1)


# Read the routes of some nets from a DEF, one path a line as DEF writes them
def read_routes(def_path, names):
    routes = {}
    inside = False
    current = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text[2:].split(" ", 1)[0]
                current = name if name in names else None
                if current:
                    routes[current] = {"head": text, "paths": []}
                continue
            if current is None:
                continue
            ends = text.endswith(";")
            text = text.rstrip(";").strip()
            for prefix in ("+ ROUTED ", "NEW "):
                if text.startswith(prefix):
                    routes[current]["paths"].append(text[len(prefix):].strip())
                    break
            else:
                if text and not text.startswith("+ USE"):
                    stop(f"unread route line of {current}: {text}")
            if ends:
                current = None
    missing = set(names) - set(routes)
    if missing:
        stop(f"nets not in {def_path}: {sorted(missing)}")
    return routes


# The route paths of one net's DEF text
def read_routes_text(text):
    paths = []
    for line in text.split("\n")[1:]:
        line = line.strip().rstrip(";").strip()
        for prefix in ("+ ROUTED ", "NEW "):
            if line.startswith(prefix):
                paths.append(line[len(prefix):].strip())
    return paths


# The NETS section of a DEF, one text block a net
def all_routes(def_path):
    text = open(def_path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    routes = {}
    for block in text[start:end].split("\n    - ")[1:]:
        routes[block.split(" ", 1)[0]] = block
    return routes


# Split a DEF path into its layer, points, via and patch
def parse_path(text):
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    layer = tokens[0]
    items = []
    position = 1
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            if len(values) not in (2, 3):
                stop(f"unread point in {text}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            items.append(("point", x, y, int(values[2]) if len(values) == 3 else None))
            position = end + 1
        elif token == "RECT":
            values = tokens[position + 2:position + 6]
            items.append(("rect", *[int(value) for value in values]))
            position += 7
        elif re.match(r"^[A-Za-z]\w*$", token) and last is not None:
            items.append(("via", token))
            position += 1
        else:
            stop(f"unread token {token} in {text}")
    return layer, items


# Write paths into a wire
def encode(wire, paths, tech, block):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for text in paths:
        layer_name, items = parse_path(text)
        layer = tech.findLayer(layer_name)
        if layer is None:
            stop(f"unknown layer {layer_name}")
        encoder.newPath(layer, "ROUTED")
        for item in items:
            if item[0] == "point" and item[3] is not None:
                encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == "point":
                encoder.addPoint(item[1], item[2])
            elif item[0] == "rect":
                encoder.addRect(*item[1:])
            else:
                via = tech.findVia(item[1])
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    block_via = block.findVia(item[1])
                    if block_via is None:
                        stop(f"unknown via {item[1]}")
                    encoder.addVia(block_via)
    encoder.end()


# Rectangles that a DEF path draws, by layer
def path_shapes(text, tech, block):
    layer_name, items = parse_path(text)
    layer = tech.findLayer(layer_name)
    half = layer.getWidth() // 2
    shapes = []
    current = None
    current_ext = None
    for item in items:
        if item[0] == "point":
            if current is not None:
                # An extension given at a point replaces the half width there
                start_ext = half if current_ext is None else current_ext
                end_ext = half if item[3] is None else item[3]
                (x1, y1, e1), (x2, y2, e2) = sorted([(current[0], current[1], start_ext), (item[1], item[2], end_ext)])
                if x1 == x2:
                    shapes.append((layer, (x1 - half, y1 - e1, x2 + half, y2 + e2)))
                else:
                    shapes.append((layer, (x1 - e1, y1 - half, x2 + e2, y2 + half)))
            current = (item[1], item[2])
            current_ext = item[3]
        elif item[0] == "rect":
            x, y = current
            shapes.append((layer, (x + item[1], y + item[2], x + item[3], y + item[4])))
        else:
            via = tech.findVia(item[1])
            boxes = via.getBoxes() if via is not None else block.findVia(item[1]).getBoxes()
            x, y = current
            for box in boxes:
                shapes.append((box.getTechLayer(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
                if box.getTechLayer().getType() == "ROUTING" and box.getTechLayer() != layer:
                    upper = box.getTechLayer()
            layer = upper
            half = layer.getWidth() // 2
    return shapes


# Outline of an instance pin
# Every via onto it in the pin's own net lands on one of its shapes.
def pin_boxes(iterm):
    return [iterm.getBBox()]


def inside(boxes, x, y):
    return any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in boxes)


# Layers of a DEF path: its own, and both metals and the cut of each via
def piece_layers(text):
    layer, items = parse_path(text)
    layers = {layer}
    for item in items:
        if item[0] == "via":
            cut = int(re.match(r"Via(\d)", item[1]).group(1))
            layers.update({f"Metal{cut}", f"Via{cut}", f"Metal{cut + 1}"})
    return layers


# Electrical nodes that a DEF path joins, as (layer, x, y), and the segments
# along which it joins any node lying on them
def piece_nodes(text):
    layer, items = parse_path(text)
    nodes = []
    segments = []
    current = None
    level = layer
    for item in items:
        if item[0] == "point":
            if current is not None:
                segments.append((level, current, (item[1], item[2])))
            current = (item[1], item[2])
            nodes.append((level, *current))
        elif item[0] == "via":
            cut = int(re.match(r"Via(\d)", item[1]).group(1))
            level = f"Metal{cut + 1}"
            nodes.append((level, *current))
    return nodes, segments


def on_segment(node, segment):
    level, start, end = segment
    return (node[0] == level and min(start[0], end[0]) <= node[1] <= max(start[0], end[0])
            and min(start[1], end[1]) <= node[2] <= max(start[1], end[1]))


# The route pieces to cut for pins that leave a net: every piece that no
# longer joins two of the net's remaining pins and is reached from a left pin
# through such pieces, on the layers that the fix changes anyway. Dead wire
# on higher layers stays, joined to the net, so that those masks keep.
def cut_pieces(paths, left_boxes, kept_boxes, allowed):
    pieces = [piece_nodes(text) for text in paths]
    every_node = set(node for nodes, _ in pieces for node in nodes)
    joins = []
    for nodes, segments in pieces:
        joined = set(nodes)
        for segment in segments:
            joined.update(node for node in every_node if on_segment(node, segment))
        joins.append(joined)

    # Anchor the remaining pins at their vias
    anchors = set()
    left_vias = set()
    for index, text in enumerate(paths):
        layer, items = parse_path(text)
        if layer == "Metal1" and items[-1][0] == "via":
            x, y = items[0][1], items[0][2]
            if inside(left_boxes, x, y):
                left_vias.add(index)
            elif inside(kept_boxes, x, y):
                anchors.update(joins[index])
    if not left_vias:
        stop("no via onto a left pin in the route")
    anchored = sum(1 for box in kept_boxes
                   if any(inside([box], node[1], node[2]) for node in anchors if node[0] == "Metal1"))
    if anchored != len(kept_boxes):
        stop(f"only {anchored} of the {len(kept_boxes)} remaining pins have a via in the route")

    # Prune to the pieces that join remaining pins
    # A patch on one point joins nothing, so only wires and vias count; a
    # patch lives while a live wire or via meets its point.
    live = {index for index in range(len(paths)) if len(joins[index]) > 1} - left_vias
    while True:
        degree = {}
        for index in live:
            for node in joins[index]:
                degree[node] = degree.get(node, 0) + 1
        dead = {index for index in live
                if any(degree[node] == 1 and node not in anchors for node in joins[index])
                and sum(1 for node in joins[index] if degree[node] > 1 or node in anchors) <= 1}
        if not dead:
            break
        live -= dead
    live_nodes = set(node for index in live for node in joins[index]) | anchors
    live |= {index for index in range(len(paths)) if len(joins[index]) == 1 and joins[index] <= live_nodes}

    # Walk the dead pieces from the left pins on the allowed layers
    removed = set(left_vias)
    frontier = set(node for index in left_vias for node in joins[index])
    while True:
        reached = {index for index in range(len(paths))
                   if index not in live and index not in removed
                   and joins[index] & frontier and piece_layers(paths[index]) <= allowed}
        if not reached:
            break
        removed |= reached
        frontier |= set(node for index in reached for node in joins[index])

    # A patch stays where a kept piece still lands, such as the landing of
    # a via from a higher layer, whose area it makes up
    kept_nodes = set(node for index in range(len(paths)) if index not in removed for node in joins[index])
    removed -= {index for index in removed
                if index not in left_vias and len(joins[index]) == 1 and joins[index] <= kept_nodes}
    return sorted(removed)


# The session's objects stay referenced here, since the database goes with them
SESSION = []


def load(path):
    session = Tech()
    design = Design(session)
    design.readDb(path)
    SESSION.extend([session, design])
    tcl(f"set_thread_count {os.environ.get('THREADS', '8')}")
    return design, design.getBlock(), design.getBlock().getTech()


# Run a command of the Tcl session and stop on its error
def tcl(command):
    design = SESSION[1]
    design.evalTclString(f"set metal_fix_status [catch {{{command}}} metal_fix_result]")
    result = design.evalTclString("set metal_fix_result")
    if design.evalTclString("set metal_fix_status") != "0":
        stop(f"{command.split()[0]} failed: {result}")
    return result


def read_pins(path):
    pins = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        instance, pin, net, polarity = line.split()
        pins.append((instance, pin, net, polarity))
    if not pins:
        stop(f"no pins in {path}")
    return pins


# Routing and cut layers of a named range, with the cut below it
def path_layer_set(names):
    lowest, highest = (int(name[5:]) for name in names.split("-"))
    layers = {f"Metal{level}" for level in range(lowest - 1, highest + 1)}
    return layers | {f"Via{level}" for level in range(lowest - 1, highest)}


# Reconnect the pins to the nearest tie cell of their polarity and cut the
# route into each
def rewire():
    design, block, tech = load(os.environ["START_DB"])
    pins = read_pins(os.environ["PINS"])
    routes = read_routes(os.environ["START_DEF"], {net for _, _, net, _ in pins})
    report = open(os.environ["REPORT"], "w")
    report.write("# Pins reconnected to tie cells, written by eco/metal_fix.py\n")
    report.write("# instance pin old_net tie_net tie_cell, then the route pieces cut\n")
    cut = {}
    left = {}
    ties = {}
    for instance_name, pin_name, net_name, polarity in pins:
        instance = block.findInst(instance_name)
        if instance is None:
            stop(f"instance {instance_name} not found")
        iterm = instance.findITerm(pin_name)
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != net_name:
            stop(f"{instance_name}/{pin_name} is not on {net_name}")

        # Find the nearest tie cell of the polarity
        master, output = TIE_CELLS[polarity]
        center = iterm.getBBox()
        x, y = (center.xMin() + center.xMax()) // 2, (center.yMin() + center.yMax()) // 2
        candidates = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
        if not candidates:
            stop(f"no {master} in the block")
        tie = min(candidates, key=lambda inst: abs(inst.getLocation()[0] - x) + abs(inst.getLocation()[1] - y))
        tie_net = tie.findITerm(output).getNet()
        ties[instance_name, pin_name] = tie_net.getName()
        distance = (abs(tie.getLocation()[0] - x) + abs(tie.getLocation()[1] - y)) / 1000

        print(f"metal_fix: {instance_name}/{pin_name} ({instance.getMaster().getName()}) from {net_name} "
              f"to {tie_net.getName()} of {tie.getName()} ({master}, {distance:.1f} um away)")
        report.write(f"{instance_name} {pin_name} {net_name} {tie_net.getName()} {tie.getName()}\n")
        left.setdefault(net_name, []).append(iterm)

    # Cut the route into the left pins, then move them
    allowed = path_layer_set(os.environ["PATH_LAYERS"])
    for net_name, iterms in left.items():
        net = block.findNet(net_name)
        names = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in iterms}
        kept = [pin_boxes(iterm)[0] for iterm in net.getITerms()
                if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in names]
        if net.getBTerms():
            stop(f"{net_name} has ports, which the cut does not anchor")
        paths = routes[net_name]["paths"]
        removed = cut_pieces(paths, [pin_boxes(iterm)[0] for iterm in iterms], kept, allowed)
        for index in removed:
            print(f"metal_fix:   cut {net_name}: {paths[index]}")
            report.write(f"# cut {net_name}: {paths[index]}\n")
        cut[net_name] = [text for index, text in enumerate(paths) if index not in removed]
        for iterm in iterms:
            iterm.disconnect()
            iterm.connect(block.findNet(ties[iterm.getInst().getName(), iterm.getMTerm().getName()]))

    # Write the cut routes back
    for net_name, paths in cut.items():
        net = block.findNet(net_name)
        odb.dbWire_destroy(net.getWire())
        encode(odb.dbWire_create(net), paths, tech, block)
    report.close()
    design.writeDb(os.environ["OUTPUT"])
    design.writeDef(os.environ["OUTPUT"].replace(".odb", ".def"))
    print(f"metal_fix: wrote {os.environ['OUTPUT']}")


# Guides of a guide file by net
def read_guides(path):
    guides = {}
    order = []
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if not name:
            index += 1
            continue
        if lines[index + 1].strip() != "(":
            stop(f"unread guide of {name} in {path}")
        end = lines.index(")", index + 2)
        guides[name] = lines[index + 2:end]
        order.append(name)
        index = end + 1
    return order, guides


# The start's guides with the path's added to the tie net, for later rounds
def merge_guides(start_path, path_guides, tie_net, output):
    order, guides = read_guides(start_path)
    _, new = read_guides(path_guides)
    if PATH_NET not in new or tie_net not in guides:
        stop(f"no guides for {PATH_NET} or {tie_net}")
    guides[tie_net] = guides[tie_net] + new[PATH_NET]
    with open(output, "w") as handle:
        for name in order:
            handle.write(name + "\n(\n" + "".join(line + "\n" for line in guides[name]) + ")\n")
    print(f"metal_fix: {len(new[PATH_NET])} guides of the path added to {tie_net} in {output}")


# Route one path from each tie net to its new pins on a scratch copy, with
# every other wire kept as it is, and write it as DEF paths
def route():
    design, block, tech = load(os.environ["REWIRED_DB"])
    layers = os.environ["PATH_LAYERS"].split("-")
    tcl(f"read_guides {os.environ['GUIDES']}")
    tcl(f"set_routing_layers -signal {os.environ['ROUTE_LAYERS']} -clock {os.environ['ROUTE_LAYERS']}")

    # Close the layers above the named ones to the new path
    # The other nets' guides keep every routing layer, so only the global
    # router's capacity can hold the path to the named layers.
    lowest, highest = (int(name[5:]) for name in layers)
    top = int(os.environ["ROUTE_LAYERS"].split("-")[1][5:])
    for level in range(highest + 1, top + 1):
        tcl(f"set_global_routing_layer_adjustment Metal{level} 1.0")
    tcl("global_route -start_incremental")

    # Read the reconnected pins
    ties = {}
    old_nets = set()
    for line in open(os.environ["REPORT"]):
        if line.startswith("#"):
            continue
        instance_name, pin_name, old_net, tie_net, tie_name = line.split()[:5]
        ties.setdefault((tie_net, tie_name), []).append((instance_name, pin_name))
        old_nets.add(old_net)

    # Turn the cut nets into blockages of their own shapes
    # The router takes a net with an open end for one to route again, so on
    # this scratch copy each cut net gives way to blockages of exactly its
    # wires, which the path must keep its spacing to as to any other net.
    routes = read_routes(os.environ["REWIRED_DB"].replace(".odb", ".def"), old_nets)
    for name in sorted(old_nets):
        count = 0
        for text in routes[name]["paths"]:
            for layer, box in path_shapes(text, tech, block):
                odb.dbObstruction_create(block, layer, *box)
                count += 1
        odb.dbNet_destroy(block.findNet(name))
        print(f"metal_fix: {name} stands as {count} blockages on the scratch copy")
    if len(ties) != 1:
        stop(f"expected one tie net, found {len(ties)}")
    (tie_net, tie_name), targets = next(iter(ties.items()))
    path_net = odb.dbNet_create(block, PATH_NET)
    tie = block.findInst(tie_name)
    for iterm in tie.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getName() == tie_net:
            iterm.disconnect()
            iterm.connect(path_net)
    for instance_name, pin_name in targets:
        iterm = block.findInst(instance_name).findITerm(pin_name)
        iterm.disconnect()
        iterm.connect(path_net)

    tcl(f"global_route -end_incremental -guide_file {os.environ['PATH_GUIDE']}")
    merge_guides(os.environ["GUIDES"], os.environ["PATH_GUIDE"], tie_net, os.environ["BASE_GUIDES"])
    # Fix every wire near the path
    # The router rips up a neighbor to mend a short, so on the scratch copy
    # each net with a wire in the path's guides gives way to blockages of
    # its wires around them.
    _, path_guides = read_guides(os.environ["PATH_GUIDE"])
    margin = int(os.environ["PATH_MARGIN_DBU"])
    corridor = []
    for line in path_guides[PATH_NET]:
        x1, y1, x2, y2 = (int(value) for value in line.split()[:4])
        corridor.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    window = [(x1 - 2 * margin, y1 - 2 * margin, x2 + 2 * margin, y2 + 2 * margin) for x1, y1, x2, y2 in corridor]

    def meets(box, areas):
        return any(box[0] <= area[2] and box[2] >= area[0] and box[1] <= area[3] and box[3] >= area[1] for area in areas)

    fixed = set()
    blockages = 0
    for name, text in all_routes(os.environ["REWIRED_DB"].replace(".odb", ".def")).items():
        if name in (tie_net, PATH_NET) or name in old_nets:
            continue
        values = [int(value) for pair in re.findall(r"\( (-?\d+) (-?\d+)", text) for value in pair]
        if not values or not meets((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])), window):
            continue
        shapes = [shape for path in read_routes_text(text) for shape in path_shapes(path, tech, block)]
        if not any(meets(box, corridor) for _, box in shapes):
            continue
        for layer, box in shapes:
            if meets(box, window):
                odb.dbObstruction_create(block, layer, *box)
                blockages += 1
        odb.dbNet_destroy(block.findNet(name))
        fixed.add(name)
    print(f"metal_fix: {len(fixed)} nets with wires in the path's guides stand as {blockages} blockages on the scratch copy")

    drc = os.environ["PATH_DRC"]
    if os.path.exists(drc):
        os.remove(drc)
    tcl(f"detailed_route -droute_end_iter {os.environ['PATH_ITERATIONS']} -output_drc {drc} -verbose 1")
    if not os.path.exists(drc):
        stop(f"the router wrote no violation report {drc}")
    markers = sum(1 for line in open(drc) if line.startswith("violation type"))
    print(f"metal_fix: the router left {markers} violations")
    if markers:
        stop("the path is not clean")
    scratch = os.environ["PATH_DEF"]
    design.writeDef(scratch)
    paths = read_routes(scratch, {PATH_NET})[PATH_NET]["paths"]

    # Stop if the router moved any other wire, which the path would then meet
    before = all_routes(os.environ["REWIRED_DB"].replace(".odb", ".def"))
    after = all_routes(scratch)
    moved = [name for name in before if name != tie_net and name not in old_nets | fixed and before[name] != after.get(name)]
    if moved:
        stop(f"the router changed {len(moved)} other nets: {' '.join(moved[:10])}")
    print(f"metal_fix: every other net of the {len(before)} keeps its wires")

    # Leave out the pieces that the tie net already has
    # On the scratch copy the tie cell's pin moved to the path, so the
    # router also lays the tie net's own wire near the cell again; added
    # twice, its vias would stand on themselves.
    existing = set(read_routes_text(before[tie_net]))
    again = [text for text in paths if text in existing]
    paths = [text for text in paths if text not in existing]
    print(f"metal_fix: {len(again)} pieces of the route already on {tie_net} left out")
    with open(os.environ["PATH_FILE"], "w") as handle:
        handle.write(f"# Route from {tie_net} to its new pins, written by eco/metal_fix.py\n")
        for text in paths:
            handle.write(text + "\n")
    if not paths:
        stop("the router added no path")
    used = set()
    for text in paths:
        layer, items = parse_path(text)
        used.add(layer)
        for item in items:
            if item[0] == "via":
                cut = int(re.match(r"Via(\d)", item[1]).group(1))
                used.update({f"Via{cut}", f"Metal{cut + 1}"})
    used = sorted(used)
    unnamed = [layer for layer in used if layer.startswith("Metal") and not lowest - 1 <= int(layer[5:]) <= highest]
    unnamed += [layer for layer in used if layer.startswith("Via") and not lowest - 1 <= int(layer[3:]) < highest]
    print(f"metal_fix: path of {len(paths)} pieces on {' '.join(used)}")
    if unnamed:
        stop(f"the path uses layers outside {os.environ['PATH_LAYERS']}: {' '.join(unnamed)}")


# Add the routed path to the tie net of the rewired database
def attach():
    design, block, tech = load(os.environ["REWIRED_DB"])
    paths = [line.strip() for line in open(os.environ["PATH_FILE"]) if line.strip() and not line.startswith("#")]
    tie_net = None
    for line in open(os.environ["REPORT"]):
        if not line.startswith("#"):
            tie_net = line.split()[3]
    net = block.findNet(tie_net)
    existing = set(read_routes(os.environ["REWIRED_DB"].replace(".odb", ".def"), {tie_net})[tie_net]["paths"])
    again = [text for text in paths if text in existing]
    if again:
        stop(f"{len(again)} pieces of the path are already on {tie_net}, first {again[0]}")
    scratch = odb.dbNet_create(block, PATH_NET)
    wire = odb.dbWire_create(scratch)
    encode(wire, paths, tech, block)
    net.getWire().append(wire)
    odb.dbNet_destroy(scratch)

    # Stop on an antenna, which a diode would have to mend
    count = int(tcl("check_antennas"))
    print(f"metal_fix: {count} nets break the antenna rule")
    if count:
        stop("antenna violation on the new path")
    output = os.environ["OUTPUT"]
    design.writeDb(output)
    design.writeDef(output.replace(".odb", ".def"))
    tcl("source flow/settings.tcl")
    tcl(f"write_verilog -remove_cells [list {{*}}$fill_cells] {output.replace('.odb', '.v')}")
    print(f"metal_fix: wrote {output}")


{"rewire": rewire, "route": route, "attach": attach}[os.environ["STEP"]]()
