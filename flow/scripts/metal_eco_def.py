#!/usr/bin/env python3
# Metal-only ECO: DEF wiring

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOOL = "metal_eco_def"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPACINGS = {}
CORNER_SPACINGS = {}


def say(message):
    print(f"{TOOL}: {message}", flush=True)


def fail(message):
    print(f"{TOOL}: FAIL: {message}", flush=True)
    sys.exit(1)


# Technology
# The boxes of each technology via on each of its layers, in DEF units,
# filled by read_lef
VIA_BOXES = {}


def read_lef(path, units):
    """Return the default width of each routing layer and the layers of each via, in DEF units."""
    widths = {}
    via_layers = {}
    block = kind = layer_type = via_layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        # Blocks open and close at the left margin
        if not line[0].isspace():
            if words[0] == "END":
                block = kind = None
            elif words[0] in ("LAYER", "VIA") and len(words) >= 2:
                block, kind, layer_type = words[1], words[0], None
                if kind == "VIA":
                    via_layers[block] = []
            else:
                block, kind = words[0], "other"
            continue
        if kind == "LAYER" and words[0] == "TYPE":
            layer_type = words[1]
        elif kind == "LAYER" and words[0] == "WIDTH" and layer_type == "ROUTING" and block not in widths:
            widths[block] = round(float(words[1]) * units)
        elif kind == "LAYER" and words[0] == "SPACING" and layer_type == "ROUTING" and words[2:3] == [";"]:
            # A plain SPACING statement, with or without a comment after it
            SPACINGS.setdefault(block, round(float(words[1]) * units))
        elif kind == "LAYER" and "CORNERSPACING" in words and "SPACING" in words[words.index("CORNERSPACING") + 1:]:
            # LEF58_CORNERSPACING: the value after the rule's last SPACING keyword
            index = len(words) - 1 - words[::-1].index("SPACING")
            CORNER_SPACINGS.setdefault(block, round(float(words[index + 1]) * units))
        elif kind == "VIA" and words[0] == "LAYER":
            via_layer = words[1].rstrip(";")
            via_layers[block].append(via_layer)
        elif kind == "VIA" and words[0] == "RECT" and via_layer:
            VIA_BOXES.setdefault(block, {})[via_layer] = tuple(round(float(word) * units) for word in words[1:5])
    return widths, via_layers


class Design:
    """The sections of a DEF file that the ECO reads, with its NETS kept as statements."""

    def __init__(self, path):
        self.path = Path(path)
        self.head = []
        self.special = []
        self.special_count = 0
        self.tail = []
        self.nets = {}
        self.order = []
        self.units = 1000
        self.rules = defaultdict(dict)
        self.spacings = defaultdict(dict)
        self.via_layers = {}
        self.head_section = None
        self.rule = None
        self.read()

    def read(self):
        section = "head"
        statement = []
        rule = None
        with open(self.path) as text:
            for line in text:
                words = line.split()
                if section == "head":
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    if words and words[0] == "SPECIALNETS":
                        self.special_count = int(words[1])
                        section = "special"
                        continue
                    if words and words[0] == "NETS":
                        section = "nets"
                        continue
                    self.head.append(line)
                    self.read_head(words)
                elif section == "special":
                    if words[:2] == ["END", "SPECIALNETS"]:
                        section = "between"
                        continue
                    self.special.append(line)
                elif section == "between":
                    if words and words[0] == "NETS":
                        section = "nets"
                elif section == "nets":
                    if words[:2] == ["END", "NETS"]:
                        section = "tail"
                        continue
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        self.add_net("".join(statement))
                        statement = []
                else:
                    self.tail.append(line)
        if section != "tail":
            fail(f"{self.path} ends inside its {section} section")

    def read_head(self, words):
        # Keep the rules' widths and the layers of the DEF's own vias
        if not words:
            return
        if words[0] in ("VIAS", "NONDEFAULTRULES"):
            self.head_section = words[0]
        elif words[0] == "END":
            self.head_section = None
        elif self.head_section == "VIAS" and words[0] == "-":
            self.add_via(words)
        elif self.head_section == "NONDEFAULTRULES" and words[0] == "-":
            self.rule = words[1]
        elif self.head_section == "NONDEFAULTRULES" and words[:2] == ["+", "LAYER"] and words[3:4] == ["WIDTH"]:
            self.rules[self.rule][words[2]] = int(words[4])
            if words[5:6] == ["SPACING"]:
                self.spacings[self.rule][words[2]] = int(words[6])

    def add_via(self, words):
        name = words[1]
        if "LAYERS" in words:
            index = words.index("LAYERS")
            self.via_layers[name] = words[index + 1:index + 4]
        else:
            self.via_layers[name] = sorted({words[i + 1] for i, word in enumerate(words) if word == "RECT"})

    def add_net(self, text):
        tokens = text.split()
        if tokens[0] != "-":
            fail(f"unexpected NETS statement in {self.path}: {text[:80]}")
        name = tokens[1]
        self.nets[name] = text
        self.order.append(name)


# Wiring
def parse_net(text):
    """Split a NETS statement into its name, connections, other attributes and wiring tokens."""
    tokens = text.replace(";", " ; ").split()
    name = tokens[1]
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:end]))
        index = end + 1
    attributes = []
    wiring = []
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            fail(f"net {name}: unexpected {tokens[index]}")
        end = index + 1
        while end < len(tokens) and tokens[end] not in ("+", ";"):
            end += 1
        if tokens[index + 1] in ROUTING_KEYS:
            # The wiring runs to the next attribute; RECT and via names never start with +
            wiring = tokens[index + 1:end]
        else:
            attributes.append(" ".join(tokens[index:end]))
        index = end
    return name, connections, attributes, wiring


def shapes(name, wiring, widths, rule_widths, via_layers, ruled_only=False):
    """Return the rectangles {layer: [(xl, yl, xh, yh)]} and the vias [(via, x, y)] of a regular wiring.

    With ruled_only, only the rectangles drawn to the net's rule are returned, not its tapers.
    """
    rects = defaultdict(list)
    vias = []
    index = 0
    layer = None
    skip = False
    width = 0
    last = None
    while index < len(wiring):
        word = wiring[index]
        if word in ROUTING_KEYS or word == "NEW":
            layer = wiring[index + 1]
            index += 2
            taper = False
            if index < len(wiring) and wiring[index] == "TAPER":
                taper = True
                index += 1
            elif index < len(wiring) and wiring[index] in ("TAPERRULE", "STYLE"):
                fail(f"net {name}: {wiring[index]} is not handled")
            width = widths[layer] if taper or layer not in rule_widths else rule_widths[layer]
            skip = ruled_only and (taper or layer not in rule_widths)
            last = None
            continue
        if word == "(":
            end = wiring.index(")", index)
            values = wiring[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            if last is not None and not skip:
                rects[layer].append(segment(last, (x, y, extension), width))
            last = (x, y, extension)
            index = end + 1
            continue
        if word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in wiring[index + 2:index + 6])
            if not skip:
                rects[layer].append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
            continue
        if word == "VIRTUAL":
            end = wiring.index(")", index)
            values = wiring[index + 2:end]
            last = (int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1],
                    width // 2)
            index = end + 1
            continue
        if word == "MASK":
            index += 2
            continue
        if word in ORIENTS:
            fail(f"net {name}: via orientation {word} is not handled")
        # A via at the last point
        vias.append((word, last[0], last[1]))
        if word not in via_layers:
            fail(f"net {name}: via {word} is not defined")
        metals = [via_layer for via_layer in via_layers[word] if not via_layer.startswith("V")]
        if index + 1 < len(wiring) and wiring[index + 1] == "(":
            layer = next((metal for metal in metals if metal != layer), layer)
            width = widths[layer] if layer not in rule_widths else rule_widths[layer]
        index += 1
    return rects, vias


def segment(start, end, width):
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width // 2
    if y1 == y2:
        (low, low_ext), (high, high_ext) = sorted([(x1, e1), (x2, e2)])
        return (low - low_ext, y1 - half, high + high_ext, y1 + half)
    if x1 == x2:
        (low, low_ext), (high, high_ext) = sorted([(y1, e1), (y2, e2)])
        return (x1 - half, low - low_ext, x1 + half, high + high_ext)
    fail(f"diagonal segment from {start} to {end}")


def even_rects(rect):
    """Split a rectangle whose narrow side is odd into two that overlap, since odb reads only even widths."""
    xl, yl, xh, yh = rect
    if xh - xl <= yh - yl:
        if (xh - xl) % 2 == 0 or xh - xl < 2:
            return [rect]
        return [(xl, yl, xh - 1, yh), (xl + 1, yl, xh, yh)]
    if (yh - yl) % 2 == 0 or yh - yl < 2:
        return [rect]
    return [(xl, yl, xh, yh - 1), (xl, yl + 1, xh, yh)]


def read_list(path):
    """Read a list of net names; a missing or empty file is an empty list."""
    if not path or not Path(path).exists():
        return []
    return Path(path).read_text().split()


def settled_wiring(options, changed):
    """Read the settled nets and their wiring of the last spliced round.

    A settled net is a changed net that the check after the last splice named
    in no marker: it keeps the wiring of that round and is held with the
    untouched nets, so that a round routes again only the nets in markers.
    """
    settled = set(read_list(options.settled))
    if not settled:
        return settled, {}
    if not options.settled_def:
        fail("settled nets are listed but no --settled-def gives their wiring")
    outside = sorted(settled - changed)
    if outside:
        fail(f"settled nets that are not changed: {' '.join(outside[:10])}")
    wires = Design(options.settled_def)
    missing = sorted(settled - set(wires.nets))
    if missing:
        fail(f"settled nets missing in {wires.path.name}: {' '.join(missing[:10])}")
    return settled, wires.nets


# Hold every untouched net as special wiring
def hold(options):
    changed = set(Path(options.changed).read_text().split())
    guarded = set(Path(options.guarded).read_text().split()) if options.guarded else set()
    design = Design(options.def_file)
    widths, via_layers = read_lef(options.lef, design.units)
    via_layers.update(design.via_layers)
    settled, settled_nets = settled_wiring(options, changed)
    say(f"read {design.path.name}: {len(design.nets)} nets, {len(changed)} changed ({len(settled)} of them settled), "
        f"{len(guarded)} guarded")
    missing = sorted(guarded - set(design.nets))
    if missing:
        fail(f"guarded nets missing in {design.path.name}: {' '.join(missing[:10])}")

    special = []
    kept = []
    held = 0
    widened = 0
    guards = 0
    unrouted = []
    for name in design.order:
        text = design.nets[name]
        if name in settled:
            # A settled net takes its wiring of the last round, with the patched connections
            base_connections = parse_net(text)[1]
            text = settled_nets[name]
            if sorted(parse_net(text)[1]) != sorted(base_connections):
                fail(f"settled net {name} connects other pins than in {design.path.name}")
        net, connections, attributes, wiring = parse_net(text)
        if name in settled and not wiring:
            fail(f"settled net {name} has no wiring")
        if (name in changed and name not in settled) or not wiring:
            kept.append(text)
            if name not in changed and len(connections) > 1:
                unrouted.append(name)
            continue
        rule = next((attribute.split()[2] for attribute in attributes if attribute.startswith("+ NONDEFAULTRULE")), None)
        rects, vias = shapes(name, wiring, widths, design.rules.get(rule, {}), via_layers)
        use = next((attribute for attribute in attributes if attribute.startswith("+ USE")), "+ USE SIGNAL")
        lines = [f"    - {name} {use}\n"]
        for layer, layer_rects in rects.items():
            for rect in layer_rects:
                for xl, yl, xh, yh in even_rects(rect):
                    lines.append(f"      + ROUTED + RECT {layer} ( {xl} {yl} ) ( {xh} {yh} )\n")
        # Widen the wires drawn to a rule with extra spacing
        # Special wiring carries no rule, and the router keeps only the
        # layer's spacing from it, so each such wire gets a copy widened by
        # the rule's extra spacing on every side.
        for layer, spacing in design.spacings.get(rule, {}).items():
            extra = spacing - SPACINGS.get(layer, spacing)
            if extra <= 0:
                continue
            ruled, _ = shapes(name, wiring, widths, design.rules[rule], via_layers, ruled_only=True)
            for xl, yl, xh, yh in ruled.get(layer, []):
                for box in even_rects((xl - extra, yl - extra, xh + extra, yh + extra)):
                    lines.append(f"      + ROUTED + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n")
                widened += 1
        # Guard the wires of a net that a changed net met at a corner
        # The router keeps only the layer's spacing from special wiring, not
        # its corner-to-corner spacing, so a guarded net's wires get a copy
        # widened by the difference on every side.
        if name in guarded:
            for layer, layer_rects in rects.items():
                extra = CORNER_SPACINGS.get(layer, 0) - SPACINGS.get(layer, 0)
                if extra <= 0:
                    continue
                for xl, yl, xh, yh in layer_rects:
                    for box in even_rects((xl - extra, yl - extra, xh + extra, yh + extra)):
                        lines.append(f"      + ROUTED + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n")
                    guards += 1
        for position, (via, x, y) in enumerate(vias):
            lead = "+ ROUTED" if position == 0 else "NEW"
            metal = next(layer for layer in via_layers[via] if not layer.startswith("V"))
            lines.append(f"      {lead} {metal} 0 ( {x} {y} ) {via}\n")
        lines[-1] = lines[-1].rstrip("\n") + " ;\n"
        special.append("".join(lines))
        kept.append(f"    - {name} " + " ".join(f"( {connection} )" for connection in connections) +
                     "".join(f" {attribute}" for attribute in attributes) + " ;\n")
        held += 1
    if unrouted:
        say(f"{len(unrouted)} untouched nets with pins have no wiring and will be routed too: "
            f"{' '.join(unrouted[:10])}")

    with open(options.out, "w") as output:
        output.writelines(design.head)
        output.write(f"SPECIALNETS {design.special_count + held} ;\n")
        output.writelines(design.special)
        output.writelines(special)
        output.write("END SPECIALNETS\n")
        output.write(f"NETS {len(kept)} ;\n")
        output.writelines(kept)
        output.write("END NETS\n")
        output.writelines(design.tail)
    say(f"held {held} nets as special wiring, {len(kept) - held} left as nets, {widened} wires widened for "
        f"their rule's spacing, {guards} wires of {len(guarded)} guarded nets widened for the corner spacing; "
        f"wrote {options.out}")


# Keep the changed nets' new wiring for the splice
# A settled net was held in the routing session and keeps its wiring of the
# last spliced round.
def extract(options):
    changed = set(Path(options.changed).read_text().split())
    design = Design(options.def_file)
    settled, settled_nets = settled_wiring(options, changed)
    missing = sorted(changed - settled - set(design.nets))
    if missing:
        fail(f"changed nets missing in {design.path.name}: {' '.join(missing[:10])}")
    with open(options.out, "w") as output:
        output.writelines(section_lines(design.head, "VIAS"))
        output.write(f"NETS {len(changed)} ;\n")
        for name in sorted(changed):
            output.write(settled_nets[name] if name in settled else design.nets[name])
        output.write("END NETS\n")
    say(f"wrote the wiring of {len(changed)} changed nets to {options.out}, {len(settled)} of them settled")


# Find the held nets that the router met on a changed net's way
# A settled net in the way is routed again in the next round, in place of
# being released.
def blockers(options):
    changed = set(Path(options.changed).read_text().split())
    settled = read_list(options.settled)
    released = Path(options.released)
    known = released.read_text().split() if released.exists() else []
    found = []
    unsettled = []
    for line in Path(options.drc).read_text().splitlines():
        if line.strip().startswith("srcs:"):
            nets = re.findall(r"net:(\S+)", line)
            if any(net in changed and net not in settled for net in nets):
                found += [net for net in nets if net not in changed and net not in known and net not in found]
                unsettled += [net for net in nets if net in settled and net not in unsettled]
    if not found and not unsettled:
        fail(f"the router's markers in {Path(options.drc).name} involve no held or settled net, so neither "
             f"releasing nor routing again can clear them")
    released.write_text("".join(f"{net}\n" for net in known + found))
    if options.settled:
        Path(options.settled).write_text("".join(f"{net}\n" for net in settled if net not in unsettled))
    say(f"released {len(found)} held nets in the way of changed nets: {' '.join(found)}; "
        f"{len(unsettled)} settled nets to route again: {' '.join(unsettled)}")


# Find the held nets that a changed net's new wires met at a corner
# The check of the spliced design names them; they keep their wiring and
# are guarded in the next round. With --settled, the changed nets that no
# marker names are settled: they keep this round's wiring in the next one,
# which routes again only the changed nets in markers.
def guard(options):
    changed = set(Path(options.changed).read_text().split())
    guarded = Path(options.guarded)
    known = guarded.read_text().split() if guarded.exists() else []
    found = []
    named = set()
    for line in Path(options.drc).read_text().splitlines():
        if line.strip().startswith("srcs:"):
            nets = re.findall(r"net:(\S+)", line)
            if any(net in changed for net in nets):
                found += [net for net in nets if net not in changed and net not in known and net not in found]
                named.update(net for net in nets if net in changed)
    if not named:
        fail(f"the markers in {Path(options.drc).name} name no changed net")
    if not found and not options.settled:
        fail(f"the markers in {Path(options.drc).name} name no held net that is not guarded already")
    guarded.write_text("".join(f"{net}\n" for net in known + found))
    message = f"guarded {len(found)} held nets that changed nets met: {' '.join(found)}"
    if options.settled:
        settled = sorted(changed - named)
        Path(options.settled).write_text("".join(f"{net}\n" for net in settled))
        message += f"; {len(named)} changed nets in markers to route again: {' '.join(sorted(named))}; {len(settled)} settled"
    say(message)


# Compare the ECO's wiring with the base
def layer_shapes(rects, vias, via_layers):
    """Count the shapes of a wiring on each layer, a via counting on each of its layers."""
    counts = defaultdict(Counter)
    for layer, layer_rects in rects.items():
        counts[layer].update(layer_rects)
    for via, x, y in vias:
        for layer in via_layers[via]:
            counts[layer][(via, x, y)] += 1
    return counts


def same_union(before, after):
    """Tell whether two lists of rectangles cover the same area."""
    xs = sorted({x for rect in before + after for x in (rect[0], rect[2])})
    ys = sorted({y for rect in before + after for y in (rect[1], rect[3])})

    def cells(rects):
        covered = set()
        for x1, y1, x2, y2 in rects:
            for i in range(xs.index(x1), xs.index(x2)):
                for j in range(ys.index(y1), ys.index(y2)):
                    covered.add((i, j))
        return covered

    return cells(before) == cells(after)


def union_layers(shapes):
    """The rectangles of a wiring on each layer, its vias' boxes included."""
    rects, vias = shapes
    layers = defaultdict(list)
    for layer, layer_rects in rects.items():
        layers[layer].extend(layer_rects)
    for via, x, y in vias:
        if via not in VIA_BOXES:
            fail(f"via {via} has no boxes in the technology LEF")
        for layer, (x1, y1, x2, y2) in VIA_BOXES[via].items():
            layers[layer].append((x + x1, y + y1, x + x2, y + y2))
    return layers


def wire_lengths(rects):
    return {layer: sum(max(xh - xl, yh - yl) for xl, yl, xh, yh in layer_rects) for layer, layer_rects in rects.items()}


def compare(options):
    routed = set(Path(options.changed).read_text().split())
    flipped = set(Path(options.flipped).read_text().split()) if options.flipped else set()
    changed = routed | flipped
    base = Design(options.base)
    eco = Design(options.eco)
    widths, via_layers = read_lef(options.lef, base.units)
    via_layers.update(base.via_layers)
    via_layers.update(eco.via_layers)
    say(f"read {base.path.name} ({len(base.nets)} nets) and {eco.path.name} ({len(eco.nets)} nets)")

    added = sorted(set(eco.nets) - set(base.nets))
    removed = sorted(set(base.nets) - set(eco.nets))
    differing = [name for name in eco.order if name in base.nets and eco.nets[name] != base.nets[name]]
    unexpected = [name for name in differing + removed if name not in changed]
    held = len([name for name in eco.nets if name in base.nets and name not in changed])
    same_held = held - len([name for name in differing if name not in changed])

    report = []
    report.append(f"nets in the base: {len(base.nets)}, in the ECO: {len(eco.nets)}, added: {len(added)}, "
                  f"removed: {len(removed)}")
    report.append(f"untouched nets: {held}, with their DEF statements equal to the base: {same_held}")
    released = set(Path(options.released).read_text().split()) if options.released else set()
    report.append(f"changed nets: {len(routed)}, of them released as blockers: {len(released)}, "
                  f"rerouted: {len([name for name in routed if name in eco.nets])}")
    report.append(f"nets of flipped revision pairs, not routed: {len(flipped)}")
    sections = {"COMPONENTS": "cells", "PINS": "pins"}
    for section, label in sections.items():
        before = section_lines(base.head, section)
        after = section_lines(eco.head, section)
        report.append(f"{label}: {'equal to the base' if before == after else 'DIFFER from the base'}")
        if before != after:
            unexpected.append(section)

    special_equal = base.special == eco.special
    report.append(f"special wiring (supplies): {'equal to the base' if special_equal else 'DIFFERS from the base'}")
    if not special_equal:
        unexpected.append("SPECIALNETS")

    layers_changed = set()
    flip_layers = set()
    flip_before = defaultdict(list)
    flip_after = defaultdict(list)
    rows = []
    for name in sorted(changed):
        before = after = ({}, [])
        if name in base.nets:
            before = shapes_of(base, name, widths, via_layers)
        if name in eco.nets:
            after = shapes_of(eco, name, widths, via_layers)
        counts_before = layer_shapes(*before, via_layers)
        counts_after = layer_shapes(*after, via_layers)
        net_layers = sorted(layer for layer in set(counts_before) | set(counts_after)
                            if counts_before.get(layer, Counter()) != counts_after.get(layer, Counter()))
        if name in flipped:
            # A flipped pair moves a via and keeps every other shape, so its
            # layers are judged by the area the net covers on each layer.
            union_before = union_layers(before)
            union_after = union_layers(after)
            for layer, layer_rects in union_before.items():
                flip_before[layer].extend(layer_rects)
            for layer, layer_rects in union_after.items():
                flip_after[layer].extend(layer_rects)
            net_layers = sorted(layer for layer in set(union_before) | set(union_after)
                                if not same_union(union_before.get(layer, []), union_after.get(layer, [])))
        if name not in flipped:
            layers_changed.update(net_layers)
        lengths_before = wire_lengths(before[0])
        lengths_after = wire_lengths(after[0])
        metals = sorted(set(lengths_before) | set(lengths_after), key=layer_key)
        label = " (released)" if name in released else " (flipped)" if name in flipped else ""
        rows.append(f"{name}{label}: layers changed {' '.join(sorted(net_layers, key=layer_key)) or 'none'}; "
                    f"wire by layer (um) " + ", ".join(
                        f"{layer} {lengths_before.get(layer, 0) / base.units:.3f} -> "
                        f"{lengths_after.get(layer, 0) / base.units:.3f}" for layer in metals) +
                    f"; vias {len(before[1])} -> {len(after[1])}")
    # The flipped pairs' nets hand shapes to one another, so their layers are
    # judged by the area all of them cover together.
    flip_layers = {layer for layer in set(flip_before) | set(flip_after)
                   if not same_union(flip_before.get(layer, []), flip_after.get(layer, []))}
    layers_changed |= flip_layers
    report.append(f"layers changed: {' '.join(sorted(layers_changed, key=layer_key)) or 'none'}")
    if flipped:
        report.append(f"layers changed by the flipped revision pairs, by the area that their nets' DEF shapes "
                      f"cover together: {' '.join(sorted(flip_layers, key=layer_key)) or 'none'}")
    report.extend(rows)

    # Check the new wires against the wider spacing of the nets with a rule
    # The routing session held those nets as plain special wiring, which the
    # router keeps at the layer's own spacing only.
    close = rule_spacing(eco, changed, widths, via_layers)
    report.append(f"new wires closer to a net with a spacing rule than the rule asks: {len(close)}")
    report.extend(close[:20])
    unexpected += [line.split()[0] for line in close]
    for line in report:
        say(line)
    if options.report:
        Path(options.report).write_text("\n".join(report) + "\n")
    if unexpected:
        fail(f"{len(unexpected)} untouched objects differ from the base: {' '.join(unexpected[:10])}")
    say(f"PASS: every untouched net keeps its wiring, the changed nets use {len(layers_changed)} layers")


def rule_spacing(design, changed, widths, via_layers):
    ruled = {}
    for name in design.order:
        if name in changed:
            continue
        net, connections, attributes, wiring = parse_net(design.nets[name])
        rule = next((attribute.split()[2] for attribute in attributes if attribute.startswith("+ NONDEFAULTRULE")), None)
        if rule in design.spacings and wiring:
            rects, vias = shapes(name, wiring, widths, design.rules[rule], via_layers, ruled_only=True)
            for layer, spacing in design.spacings[rule].items():
                ruled.setdefault(layer, []).extend((name, spacing, rect) for rect in rects.get(layer, []))
    found = []
    for name in sorted(changed):
        if name not in design.nets:
            continue
        rects, vias = shapes_of(design, name, widths, via_layers)
        for layer, layer_rects in rects.items():
            for rect in layer_rects:
                for other, spacing, box in ruled.get(layer, []):
                    across = max(box[0] - rect[2], rect[0] - box[2])
                    along = max(box[1] - rect[3], rect[1] - box[3])
                    gap = math.hypot(across, along) if across > 0 and along > 0 else max(across, along)
                    if gap < spacing:
                        found.append(f"{name} on {layer} at {rect}: {gap} from {other}, rule {spacing}")
    return found


def shapes_of(design, name, widths, via_layers):
    net, connections, attributes, wiring = parse_net(design.nets[name])
    rule = next((attribute.split()[2] for attribute in attributes if attribute.startswith("+ NONDEFAULTRULE")), None)
    return shapes(name, wiring, widths, design.rules.get(rule, {}), via_layers)


def layer_key(layer):
    match = re.match(r"([A-Za-z]+)(\d+)", layer)
    return (int(match.group(2)), match.group(1)) if match else (99, layer)


def section_lines(lines, section):
    inside = False
    kept = []
    for line in lines:
        if line.startswith(section + " "):
            inside = True
        if inside:
            kept.append(line)
            if line.startswith("END " + section):
                break
    return kept


def main():
    parser = argparse.ArgumentParser(description="Hold the untouched nets of a patched DEF as special wiring for "
                                                 "the ECO's routing session, or compare the ECO's wiring with the base.")
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--changed", required=True)
    hold_parser.add_argument("--lef", required=True, help="technology LEF")
    hold_parser.add_argument("--out", required=True)
    hold_parser.add_argument("--guarded", help="nets whose wires get the corner spacing as extra width")
    hold_parser.add_argument("--settled", help="changed nets that keep their wiring of the last round")
    hold_parser.add_argument("--settled-def", help="the wiring of the last spliced round (changed_wires.def)")
    extract_parser = commands.add_parser("extract")
    extract_parser.add_argument("--def", dest="def_file", required=True)
    extract_parser.add_argument("--changed", required=True)
    extract_parser.add_argument("--out", required=True)
    extract_parser.add_argument("--settled", help="changed nets that kept their wiring of the last round")
    extract_parser.add_argument("--settled-def", help="the wiring of the last spliced round")
    blockers_parser = commands.add_parser("blockers")
    blockers_parser.add_argument("--drc", required=True, help="the router's marker report")
    blockers_parser.add_argument("--changed", required=True)
    blockers_parser.add_argument("--released", required=True, help="list of released nets, extended in place")
    blockers_parser.add_argument("--settled", help="list of settled nets, from which nets in the way are taken")
    guard_parser = commands.add_parser("guard")
    guard_parser.add_argument("--drc", required=True, help="the check's marker report of the spliced design")
    guard_parser.add_argument("--changed", required=True)
    guard_parser.add_argument("--guarded", required=True, help="list of guarded nets, extended in place")
    guard_parser.add_argument("--settled", help="list of settled nets, written anew")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--base", required=True)
    compare_parser.add_argument("--eco", required=True)
    compare_parser.add_argument("--changed", required=True)
    compare_parser.add_argument("--released", help="nets released because they blocked a changed pin")
    compare_parser.add_argument("--flipped", help="nets of flipped revision pairs, changed by a moved via and not routed")
    compare_parser.add_argument("--lef", required=True, help="technology LEF")
    compare_parser.add_argument("--report")
    options = parser.parse_args()
    {"hold": hold, "extract": extract, "blockers": blockers, "guard": guard, "compare": compare}[options.command](options)


if __name__ == "__main__":
    main()
