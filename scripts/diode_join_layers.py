"""For each macro input that has a macro diode, the lowest metal on which
the routed wires join the diode to the pin (make diode-join-layers).

A diode protects the pin's gate only on the layers that already join it.
The wires are read from the routed DEF; pin and diode positions come from
scripts/diode_join_layers.tcl. Only route wires and vias are read, not the
pin metal of standard cells, so a diode joined to the pin through another
cell's pin (the driver's, say) is counted as not joined by route wires.
This is a report: it passes or fails nothing.
Usage: diode_join_layers.py DEF PINS
"""
import collections
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIA = re.compile(r"^Via(\d)_")


def read_routes(def_path, wanted):
    """Wire pieces of the wanted nets: (layer, x0, y0, x1, y1) and vias (lower layer, x, y)."""
    routes = {}
    name = None
    text = []
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                if name in wanted:
                    routes[name] = parse_net(" ".join(text))
                name = None
    return routes


def parse_net(text):
    wires, vias = [], []
    for part in re.split(r"\+ ROUTED | NEW ", text)[1:]:
        tokens = re.findall(r"\([^)]*\)|\S+", part)
        layer = LAYERS.index(tokens[0]) if tokens[0] in LAYERS else None
        if layer is None:
            continue
        point = None
        for token in tokens[1:]:
            if token == "RECT" or token.startswith("+"):
                break
            if token.startswith("("):
                values = token.strip("()").split()
                if len(values) < 2:
                    break
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    wires.append((layer, point[0], point[1], x, y))
                point = (x, y)
            else:
                match = VIA.match(token)
                if match and point is not None:
                    lower = int(match.group(1)) - 1
                    vias.append((lower, point[0], point[1]))
                    layer = lower + 1 if layer == lower else lower
        if point is not None:
            wires.append((layer, point[0], point[1], point[0], point[1]))
    return wires, vias


def on_piece(piece, x, y, slack=0):
    _, x0, y0, x1, y1 = piece
    return min(x0, x1) - slack <= x <= max(x0, x1) + slack and min(y0, y1) - slack <= y <= max(y0, y1) + slack


def join_layer(wires, vias, pin, diode_box):
    """Lowest top metal (index) whose wires and vias join pin and diode, or None."""
    for top in range(1, len(LAYERS)):
        pieces = [w for w in wires if w[0] <= top]
        parent = list(range(len(pieces)))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        def union(a, b):
            parent[find(a)] = find(b)

        by_layer = collections.defaultdict(list)
        for index, piece in enumerate(pieces):
            by_layer[piece[0]].append(index)
        for layer, members in by_layer.items():
            for i in range(len(members)):
                a = pieces[members[i]]
                for j in range(i + 1, len(members)):
                    b = pieces[members[j]]
                    if any(on_piece(a, x, y) for x, y in ((b[1], b[2]), (b[3], b[4]))) or \
                       any(on_piece(b, x, y) for x, y in ((a[1], a[2]), (a[3], a[4]))):
                        union(members[i], members[j])
        for lower, x, y in vias:
            if lower + 1 > top:
                continue
            below = [i for i in by_layer.get(lower, []) if on_piece(pieces[i], x, y)]
            above = [i for i in by_layer.get(lower + 1, []) if on_piece(pieces[i], x, y)]
            for i in below + above:
                union(i, (below + above)[0])
        pin_roots = {find(i) for i in by_layer.get(1, []) if on_piece(pieces[i], pin[0], pin[1], 300)}
        x0, y0, x1, y1 = diode_box
        diode_roots = set()
        for lower, x, y in vias:
            if lower == 0 and x0 <= x <= x1 and y0 <= y <= y1 and top >= 1:
                diode_roots |= {find(i) for i in by_layer.get(1, []) if on_piece(pieces[i], x, y)}
        if pin_roots & diode_roots:
            return top
    return None


def main(def_path, pins_path):
    entries = []
    with open(pins_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 9:
                continue
            net, pin, x, y = fields[0], fields[1], int(fields[2]), int(fields[3])
            diodes = [(fields[i], tuple(map(int, fields[i + 1:i + 5]))) for i in range(4, len(fields), 5)]
            entries.append((net, pin, (x, y), diodes))
    routes = read_routes(def_path, {entry[0] for entry in entries})
    counts = collections.Counter()
    for net, pin, xy, diodes in entries:
        if net not in routes:
            print(f"diode_join: no route for {net}")
            counts["no route"] += 1
            continue
        wires, vias = routes[net]
        layers = [join_layer(wires, vias, xy, box) for _, box in diodes]
        found = [layer for layer in layers if layer is not None]
        best = min(found) if found else None
        label = LAYERS[best] if best is not None else "not joined by route wires"
        counts[label] += 1
        if best is None:
            print(f"diode_join: {pin} (net {net}) is not joined to a diode by route wires")
        elif best >= 3:
            print(f"diode_join: {pin} (net {net}) joins its nearest diode on {label}")
    for label in LAYERS[1:]:
        print(f"diode_join: {counts[label]} macro inputs join a diode first on {label}")
    for label in ["not joined by route wires", "no route"]:
        print(f"diode_join: {counts[label]} macro inputs: {label}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
