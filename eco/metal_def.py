#!/usr/bin/env python3
# ============================================================================
# metal_def.py: splice and comparison of metal-only DEFs
# ============================================================================

import argparse
import re
import sys

# Statements and sections that a metal-only correction must leave exactly
# as they were
STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")
SECTIONS = ("NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS")
HELD = STATEMENTS + SECTIONS

ROUTING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
STATEMENT = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b")
POINT = re.compile(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)")


def fail(message):
    sys.exit(f"metal_def.py: {message}")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

class Def:
    """A DEF as its statements outside NETS, and its nets by name."""

    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        if self.lines and self.lines[0].startswith("#"):
            self.lines = self.lines[1:]
        self.sections = {}
        self.nets = {}
        self.order = []
        self.nets_start = self.nets_end = None
        section = None
        for index, line in enumerate(self.lines):
            word = line.split(" ", 1)[0]
            if section is not None:
                self.sections[section].append(line)
                if line.strip() == f"END {section}":
                    if section == "NETS":
                        self.nets_end = index
                    section = None
            elif word in STATEMENTS:
                self.sections.setdefault(word, []).append(line)
            elif word in SECTIONS + ("VIAS", "NETS"):
                section = word
                self.sections[section] = [line]
                if word == "NETS":
                    self.nets_start = index
            elif line.strip() not in ("", "END DESIGN"):
                fail(f"{path}: cannot read '{line[:80]}'")
        if self.nets_start is None or self.nets_end is None:
            fail(f"{path} has no NETS section")
        self.read_nets()
        self.vias = self.read_vias()

    def read_nets(self):
        entry = []
        for line in self.lines[self.nets_start + 1:self.nets_end]:
            if not entry and not line.startswith("    - "):
                fail(f"{self.path}: cannot read '{line[:80]}' in NETS")
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = plain(entry[0].split()[1])
                if name in self.nets:
                    fail(f"{self.path}: net {name} is given twice")
                self.nets[name] = "\n".join(entry)
                self.order.append(name)
                entry = []
        if entry:
            fail(f"{self.path}: the last net has no end")
        declared = int(self.lines[self.nets_start].split()[1])
        if declared != len(self.nets):
            fail(f"{self.path}: NETS declares {declared} nets and holds {len(self.nets)}")

    def read_vias(self):
        vias = {}
        for entry in via_entries(self):
            words = entry.rstrip().rstrip(";").split()
            if len(words) < 2 or words[0] != "-":
                fail(f"{self.path}: cannot read via '{entry[:80]}'")
            vias[words[1]] = " ".join(words)
        return vias

    def held(self, section):
        return "\n".join(self.sections.get(section, []))


def plain(name):
    return name.replace("\\", "")


def split_net(text):
    """Connections and properties of a net, and its wiring."""
    found = ROUTING.search(text)
    head = text if found is None else text[:found.start()]
    wiring = "" if found is None else text[found.start():]
    return head.rstrip().rstrip(";").rstrip(), wiring.rstrip().rstrip(";").rstrip()


def read_names(path):
    names = [plain(line.strip()) for line in open(path) if line.strip()]
    if not names:
        fail(f"{path} lists no net")
    return names


# ----------------------------------------------------------------------------
# Layers and vias
# ----------------------------------------------------------------------------

def read_tech(path):
    """Layers of the technology LEF in stack order, and its vias' layers."""
    order = []
    vias = {}
    layer = via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
            layer = words[1]
        elif layer is not None and words[0] == "TYPE":
            if words[1] in ("ROUTING", "CUT"):
                order.append(layer)
            layer = None
        elif words[0] == "END" and layer is not None and words[1:2] == [layer]:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif via is not None and words[0] == "LAYER":
            vias[via].add(words[1].rstrip(";"))
        elif via is not None and words[0] == "END" and words[1:2] == [via]:
            via = None
    if not order:
        fail(f"{path} gives no routing layer")
    return order, vias


def design_via_layers(text):
    layers = set()
    found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if found:
        layers.update(found.groups())
    layers.update(re.findall(r"\+ RECT (\S+)", text))
    return layers


def wiring_items(wiring):
    """Each statement of a net's wiring as (kind, layer, via name)."""
    items = []
    for statement in STATEMENT.split(wiring)[1:]:
        words = POINT.sub(" POINT ", statement).split()
        if not words:
            fail(f"cannot read wiring statement '{statement.strip()}'")
        layer = words[0]
        points = words.count("POINT")
        names = []
        index = 1
        while index < len(words):
            word = words[index]
            if word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
                continue
            if word == "RECT":
                break
            if word not in ("POINT", "TAPER", "VIRTUAL"):
                names.append(word)
            index += 1
        if "RECT" in words[1:]:
            items.append(("patch", layer, None))
        elif len(names) == 1 and points == 1:
            items.append(("via", layer, names[0]))
        elif not names and points >= 1:
            items.append(("segment", layer, None))
        else:
            fail(f"cannot read wiring statement '{statement.strip()}'")
    return items


def layer_faults(name, wiring, order, via_layers, bottom, top, side):
    """Shapes of a changed net outside the layers it may use."""
    faults = []
    low = order.index("M1")
    wire_low, wire_high = order.index(bottom), order.index(top)
    for kind, layer, via in wiring_items(wiring):
        if kind == "via":
            if via not in via_layers:
                faults.append(f"{side} {name}: via {via} is not defined")
                continue
            indices = [order.index(item) for item in via_layers[via] if item in order]
            if not indices or min(indices) < low or max(indices) > wire_high:
                faults.append(f"{side} {name}: via {via} on {' '.join(sorted(via_layers[via]))}")
        elif layer not in order or not wire_low <= order.index(layer) <= wire_high:
            faults.append(f"{side} {name}: {kind} on {layer}")
    return faults


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def splice(args):
    patched = Def(args.patched)
    routed = Def(args.routed)
    changed = read_names(args.nets)

    entries = {}
    for name in changed:
        if name not in patched.nets or name not in routed.nets:
            fail(f"changed net {name} is missing from {args.patched if name not in patched.nets else args.routed}")
        head, _ = split_net(patched.nets[name])
        routed_head, wiring = split_net(routed.nets[name])
        if head != routed_head:
            fail(f"net {name} has other connections in {args.routed}")
        if not wiring:
            fail(f"net {name} has no wiring in {args.routed}")
        entries[name] = routed.nets[name]

    # Vias that the router made for the changed nets join the design's own
    added = []
    for name, text in routed.vias.items():
        if name in patched.vias:
            if patched.vias[name] != text:
                fail(f"via {name} differs between {args.patched} and {args.routed}")
        else:
            added.append(name)
    used = {via for name in changed for kind, _, via in wiring_items(split_net(entries[name])[1]) if kind == "via"}
    added = [name for name in added if name in used]

    if added and "VIAS" not in patched.sections:
        fail(f"{args.patched} has no VIAS section for the router's vias")
    via_text = {entry.split()[1]: entry for entry in via_entries(routed)}
    lines = patched.lines
    out = []
    for line in lines[:patched.nets_start]:
        if line.startswith("VIAS ") and added:
            line = f"VIAS {len(patched.vias) + len(added)} ;"
        if line.startswith("END VIAS"):
            out.extend(via_text[name] for name in added)
        out.append(line)
    out.append(lines[patched.nets_start])
    for name in patched.order:
        out.append(entries.get(name, patched.nets[name]))
    out.extend(lines[patched.nets_end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"metal_def.py: {len(entries)} nets spliced from {args.routed}, {len(added)} vias added")


def via_entries(design):
    """Each via of the VIAS section as its DEF text."""
    entries = []
    current = []
    for line in design.sections.get("VIAS", [])[1:-1]:
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append("\n".join(current))
            current = []
    return entries


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def components(design):
    cells = {}
    for line in design.sections.get("COMPONENTS", [])[1:-1]:
        words = line.split()
        if len(words) >= 3 and words[0] == "-":
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            cells[words[1]] = (words[2], place.groups() if place else None)
    return cells


def compare(args):
    start = Def(args.start)
    result = Def(args.result)
    changed = read_names(args.nets)
    order, tech_vias = read_tech(args.tech_lef)
    bottom, top = args.layers
    fill = set(args.fill)
    faults = []
    lines = []

    # Cells and fill
    before = components(start)
    after = components(result)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    fill_before = sorted((name, cell) for name, cell in before.items() if cell[0] in fill)
    fill_after = sorted((name, cell) for name, cell in after.items() if cell[0] in fill)
    if not fill_before:
        faults.append("the start layout has no fill cell of the list given")
    lines.append(f"cells    {len(after)} ({len(fill_after)} fill): {len(added)} added, {len(removed)} removed, "
                 f"{len(resized)} resized, {len(moved)} moved, fill {'unchanged' if fill_before == fill_after else 'CHANGED'}")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        faults.extend(f"cell {name} {kind}" for name in names)
    if fill_before != fill_after:
        faults.append("the fill differs from the start layout")

    # Held sections
    for section in HELD:
        same = start.held(section) == result.held(section)
        lines.append(f"section  {section:<16} {'identical' if same else 'DIFFERS'}")
        if not same:
            faults.append(f"section {section} differs from the start layout")
        if section in ("COMPONENTS", "PINS", "SPECIALNETS", "ROW", "TRACKS") and not start.held(section):
            faults.append(f"the start layout has no {section}")
    kept = all(result.vias.get(name) == text for name, text in start.vias.items())
    new_vias = sorted(set(result.vias) - set(start.vias))
    lines.append(f"section  {'VIAS':<16} {'kept' if kept else 'CHANGED'}, {len(new_vias)} added")
    if not kept:
        faults.append("a via of the start layout was changed or removed")

    # Nets
    via_layers = dict(tech_vias)
    via_layers.update({name: design_via_layers(text) for name, text in result.vias.items()})
    start_via_layers = dict(tech_vias)
    start_via_layers.update({name: design_via_layers(text) for name, text in start.vias.items()})
    held = [name for name in start.nets if name not in changed]
    differing = [name for name in held if result.nets.get(name) != start.nets[name]]
    unknown = sorted(set(result.nets) - set(start.nets) - set(changed))
    lines.append(f"nets     {len(start.nets)} before, {len(result.nets)} after, {len(held)} held, "
                 f"{len(held) - len(differing)} of them with the start's exact text")
    faults.extend(f"held net {name} differs from the start layout" for name in differing[:20])
    if len(differing) > 20:
        faults.append(f"and {len(differing) - 20} more held nets differ")
    faults.extend(f"net {name} is new but not a changed net" for name in unknown)

    rerouted = []
    for name in changed:
        if name not in result.nets:
            faults.append(f"changed net {name} is missing")
            continue
        head, wiring = split_net(result.nets[name])
        if not wiring:
            faults.append(f"changed net {name} has no wiring")
        if name in start.nets:
            old_head, old_wiring = split_net(start.nets[name])
            if old_head == head:
                faults.append(f"changed net {name} has the start's connections")
            faults.extend(layer_faults(name, old_wiring, order, start_via_layers, bottom, top, "removed"))
        faults.extend(layer_faults(name, wiring, order, via_layers, bottom, top, "added"))
        if name not in start.nets or split_net(start.nets[name])[1] != wiring:
            rerouted.append(name)
    lines.append(f"rerouted {len(rerouted)} nets, at most {args.max}")
    for name in sorted(rerouted):
        lines.append(f"rerouted {name}")
    if len(rerouted) > args.max:
        faults.append(f"{len(rerouted)} nets rerouted, above the bound of {args.max}")

    report = "\n".join(lines + [f"FAULT    {fault}" for fault in faults])
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report + "\n")
    print(report)
    if faults:
        fail(f"{len(faults)} faults against {args.start}")
    print(f"metal_def.py: {args.result} holds the start layout with only the {len(changed)} changed nets rewired")


def same(args):
    first = open(args.first).read().split("\n")
    second = open(args.second).read().split("\n")
    first = first[1:] if first and first[0].startswith("#") else first
    second = second[1:] if second and second[0].startswith("#") else second
    if first != second:
        line = next((index for index, pair in enumerate(zip(first, second)) if pair[0] != pair[1]), min(len(first), len(second)))
        fail(f"{args.second} differs from {args.first} at line {line + 1}")
    print(f"metal_def.py: {args.second} equals {args.first}")


def main():
    parser = argparse.ArgumentParser(description="Splice and compare metal-only DEFs")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("splice", help="put the routed changed nets into the patched DEF")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=splice)

    command = commands.add_parser("compare", help="hold a corrected DEF to its start")
    command.add_argument("--start", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--layers", nargs=2, required=True)
    command.add_argument("--max", type=int, required=True)
    command.add_argument("--fill", nargs="+", required=True)
    command.add_argument("--report")
    command.set_defaults(run=compare)

    command = commands.add_parser("same", help="two DEFs equal but for a leading comment")
    command.add_argument("first")
    command.add_argument("second")
    command.set_defaults(run=same)

    args = parser.parse_args()
    args.run(args)


main()
