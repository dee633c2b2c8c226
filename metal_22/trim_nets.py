#!/usr/bin/env python3
"""Trim the wiring of nets that lost pins: trim_nets.py CHANGED_DEF TRIM_PINS OUT_DEF ROUTED_NETS [REROUTE]

A net that only lost pins keeps its wiring but the branches that led to the
lost pins. Branches are pruned from their ends: a piece of wiring that touches
no kept pin and joins at most one other piece is removed, again and again.
Where a kept Metal2 wire passes over a lost pin's via, that pin would have no
access for its new net, so the net loses all its wiring and is added to the
nets to route, as is every net listed in REROUTE (nets whose trimmed wiring
the router found in violation).
"""

import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
ELEMENT = re.compile(r"(?:\+ ROUTED|NEW) (\w+)((?: TAPER| STYLE \d+| MASK \d+)*) " + POINT
                     + r"(?: " + POINT + r")?(?: (RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \))| (\w+))?")


def parse(lines):
    """Wiring elements of one net: (kind, layer index, geometry, text)."""
    elements = []
    text = " ".join(line.strip() for line in lines)
    head = text.split("+ ROUTED", 1)
    if len(head) < 2:
        return text, [], ""
    start = text.index("+ ROUTED")
    body = text[start:].rstrip(" ;")
    pieces = re.split(r" (?=NEW )", body)
    for piece in pieces:
        match = ELEMENT.fullmatch(piece.strip())
        if not match:
            sys.exit(f"unparsed wiring: {piece.strip()[:80]}")
        layer, _, x1, y1, x2, y2, rect, via = match.groups()
        if layer not in LAYERS:
            sys.exit(f"unknown layer {layer}")
        index = LAYERS.index(layer)
        x1, y1 = int(x1), int(y1)
        if x2 is not None:
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            elements.append(["wire", index, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), piece.strip()])
        elif rect is not None:
            dx1, dy1, dx2, dy2 = map(int, rect[6:-2].split())
            elements.append(["rect", index, (x1 + dx1, y1 + dy1, x1 + dx2, y1 + dy2), piece.strip()])
        elif via is not None:
            elements.append(["via", index, (x1, y1, x1, y1), piece.strip()])
        else:
            elements.append(["point", index, (x1, y1, x1, y1), piece.strip()])
    return text[:start], elements, text


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def layers_of(element):
    kind, index = element[0], element[1]
    return {index, index + 1} if kind == "via" else {index}


def trim(elements, keep_boxes):
    """Elements that stay, with wires shortened to the part that stays.

    The wiring becomes a graph of points on each layer: wire ends, via
    places and points where one wire meets another. Points of degree one
    that lie on no kept pin are removed until none is left.
    """
    nodes = set()
    for kind, layer, box, _ in elements:
        if kind == "wire":
            nodes.add((layer, box[0], box[1]))
            nodes.add((layer, box[2], box[3]))
        elif kind == "via":
            nodes.add((layer, box[0], box[1]))
            nodes.add((layer + 1, box[0], box[1]))
        else:
            nodes.add((layer, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
    edges = {}
    owner = {}
    for index, (kind, layer, box, _) in enumerate(elements):
        if kind == "wire":
            on_wire = sorted(node for node in nodes if node[0] == layer
                             and box[0] <= node[1] <= box[2] and box[1] <= node[2] <= box[3])
            for first, second in zip(on_wire, on_wire[1:]):
                edge = (first, second)
                edges[edge] = True
                owner.setdefault(index, []).append(edge)
        elif kind == "via":
            edge = ((layer, box[0], box[1]), (layer + 1, box[0], box[1]))
            edges[edge] = True
            owner[index] = [edge]
    # A patch joins every point of its layer that it covers.
    for index, (kind, layer, box, _) in enumerate(elements):
        if kind == "rect":
            covered = sorted(node for node in nodes if node[0] == layer and touches((node[1], node[2]) * 2, box))
            centre = (layer, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            owner[index] = []
            for node in covered:
                if node != centre:
                    edge = (centre, node)
                    edges[edge] = True
                    owner[index].append(edge)
    anchored = {node for node in nodes if node[0] == 0
                and any(touches((node[1], node[2]) * 2, box) for box in keep_boxes)}
    changed = True
    while changed:
        changed = False
        degree = {}
        for first, second in edges:
            degree[first] = degree.get(first, 0) + 1
            degree[second] = degree.get(second, 0) + 1
        for edge in list(edges):
            for node in edge:
                if degree.get(node, 0) == 1 and node not in anchored:
                    del edges[edge]
                    changed = True
                    break
    kept = {}
    for index, (kind, layer, box, text) in enumerate(elements):
        remaining = [edge for edge in owner.get(index, []) if edge in edges]
        if kind == "rect":
            if remaining:
                kept[index] = text
        elif kind == "via":
            if remaining:
                kept[index] = text
        elif kind == "wire" and remaining:
            points = [node for edge in remaining for node in edge]
            x0, y0 = min(p[1] for p in points), min(p[2] for p in points)
            x1, y1 = max(p[1] for p in points), max(p[2] for p in points)
            if (x0, y0, x1, y1) == box:
                kept[index] = text
            else:
                horizontal = box[1] == box[3]
                match = re.match(r"((?:\+ ROUTED|NEW) \w+(?: TAPER| STYLE \d+| MASK \d+)*) ", text)
                kept[index] = (f"{match.group(1)} ( {x0} {y0} ) ( {x1} * )" if horizontal
                               else f"{match.group(1)} ( {x0} {y0} ) ( * {y1} )")
    return kept


def main(def_path, pins_path, out_path, routed_path, reroute_path=None):
    forced = set(open(reroute_path).read().split()) if reroute_path else set()
    pins = {}
    for line in open(pins_path):
        net, kind, pin, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        pins.setdefault(net.replace("\\", ""), []).append((kind, pin, (int(x0), int(y0), int(x1), int(y1))))
    lines = open(def_path).read().splitlines(keepends=True)
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    out = lines[:start + 1]
    current = []
    done = set()
    report = []
    rerouted = []

    def flush(entry):
        if not entry:
            return
        name = entry[0].split()[1].replace("\\", "")
        if name not in pins:
            out.extend(entry)
            return
        head, elements, _ = parse(entry)
        keep = [box for kind, _, box in pins[name] if kind == "keep"]
        drop = [box for kind, _, box in pins[name] if kind == "drop"]
        kept_text = trim(elements, keep) if len(keep) >= 2 else {}
        for box in drop:
            for i in kept_text:
                element = elements[i]
                reach = (element[2][0], element[2][1], element[2][0], element[2][1]) if element[0] == "via" \
                    else element[2]
                if element[1] == 0 and touches(reach, box) and not any(touches(reach, k) for k in keep):
                    sys.exit(f"net {name}: wiring still reaches a lost pin")
        lost_vias = [elements[i][2] for i in range(len(elements)) if i not in kept_text
                     and elements[i][0] == "via" and elements[i][1] == 0 and any(touches(elements[i][2], box) for box in drop)]
        shut = any(elements[i][1] == 1 and elements[i][0] != "via" and touches(elements[i][2], via)
                   for i in kept_text for via in lost_vias)
        if shut or name in forced:
            kept_text = {}
            rerouted.append(name)
        kept = [kept_text[i] for i in sorted(kept_text)]
        if kept and not kept[0].startswith("+ ROUTED"):
            kept[0] = "+ ROUTED" + kept[0][len("NEW"):]
        text = "    " + head.strip()
        if kept:
            text += "\n      " + kept[0]
            for piece in kept[1:]:
                text += "\n      " + piece
        out.append(text + " ;\n")
        report.append(f"{name}: {len(elements)} pieces, " + ("routed again, a lost pin lies under its Metal2" if shut
                      else "routed again, its trimmed wiring broke a rule" if name in forced
                      else f"{len(elements) - len(kept)} trimmed"))
        done.add(name)

    for line in lines[start + 1:end]:
        if line.strip().startswith("- "):
            flush(current)
            current = [line]
        else:
            current.append(line)
    flush(current)
    out.extend(lines[end:])
    missing = set(pins) - done
    if missing:
        sys.exit(f"nets to trim not in the DEF: {' '.join(sorted(missing))}")
    open(out_path, "w").writelines(out)
    if rerouted:
        with open(routed_path, "a") as file:
            for name in rerouted:
                file.write(name + "\n")
    for line in report:
        print("METAL: net " + line)


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    main(*sys.argv[1:])
