#!/usr/bin/env python3
# ============================================================================
# map_netlist.py: spare-cell map applied to a routed netlist
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def read_map(path):
    """Connections of the map as (kind, cell, pin, net)."""
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = [word.strip("{}") for word in line.split()]
        if words[0] in ("setting", "register", "endpoint"):
            continue
        if words[0] not in ("spare", "cut") or len(words) != 4:
            sys.exit(f"map_netlist.py: {path}:{number}: cannot read '{line}'")
        rows.append(tuple(words))
    if not rows:
        sys.exit(f"map_netlist.py: {path} holds no connection")
    return rows


def registers(map_path, synthesized):
    """Spare flops of the map with the synthesized names of their registers."""
    text = open(synthesized).read()
    pairs = []
    for line in open(map_path):
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "register":
            continue
        cell, register = words[1], words[2]
        names = set(re.findall(r"\\(%s\$\S+)" % re.escape(register), text))
        if len(names) != 1:
            sys.exit(f"map_netlist.py: {len(names)} registers {register} in {synthesized}")
        pairs.append(f"{cell}={names.pop()}")
    if not pairs:
        sys.exit(f"map_netlist.py: {map_path} names no register")
    print(" ".join(pairs))


def main():
    parser = argparse.ArgumentParser(description="Apply the spare-cell map to a netlist")
    parser.add_argument("--netlist")
    parser.add_argument("--map", required=True)
    parser.add_argument("--out")
    parser.add_argument("--registers", metavar="SYNTH_NETLIST",
                        help="print each spare flop of the map with its register's synthesized name")
    parser.add_argument("--endpoints", action="store_true", help="print the map's endpoints, one a line")
    args = parser.parse_args()
    if args.endpoints:
        names = [line.split()[1] for line in open(args.map) if line.split()[:1] == ["endpoint"]]
        if not names:
            sys.exit(f"map_netlist.py: {args.map} names no endpoint")
        print("\n".join(names))
        return
    if args.registers:
        registers(args.map, args.registers)
        return
    if not args.netlist or not args.out:
        parser.error("--netlist and --out are needed")

    text = open(args.netlist).read()
    rows = read_map(args.map)

    # Instance statements with their pin connections
    statements = {}
    for found in INSTANCE.finditer(text):
        end = text.index(";", found.end())
        statements[plain(found.group(2).strip())] = (found.start(), end + 1)

    def pins_of(cell):
        if cell not in statements:
            sys.exit(f"map_netlist.py: no cell {cell} in {args.netlist}")
        start, end = statements[cell]
        return {pin: net.strip() for pin, net in PIN.findall(text[start:end])}

    # Every net is looked up before the first edit
    resolved = []
    new_nets = []
    for kind, cell, pin, source in rows:
        pins = pins_of(cell)
        if pin not in pins and not (kind == "spare" and pin == "Y"):
            sys.exit(f"map_netlist.py: {cell} has no pin {pin}")
        group = re.match(r"(spare_\w+?_\d+)_", cell)
        if kind == "spare" and not group:
            sys.exit(f"map_netlist.py: {cell} is not a spare cell")
        if source.startswith("new:"):
            net = source[4:]
            if net not in new_nets:
                new_nets.append(net)
            net = verilog_name(net).strip()
        elif source.startswith("pin:"):
            owner, _, owner_pin = source[4:].rpartition("/")
            owner_pins = pins_of(owner)
            if owner_pin not in owner_pins:
                sys.exit(f"map_netlist.py: {owner} has no pin {owner_pin}")
            net = owner_pins[owner_pin]
        elif source in ("high", "low") and group:
            net = f"{group.group(1)}_{source}"
        else:
            sys.exit(f"map_netlist.py: cannot resolve {source} for {cell}/{pin}")
        if kind == "spare" and pin == "Y" and pins.get(pin):
            sys.exit(f"map_netlist.py: spare output {cell}/Y already drives {pins[pin]}")
        if kind == "spare" and pin not in ("Y", "QN"):
            tie = pins[pin]
            if not re.fullmatch(r"spare_\w+_(high|low)", tie):
                sys.exit(f"map_netlist.py: {cell}/{pin} is on {tie}, not on a tie net")
        resolved.append((cell, pin, net))

    # Edits, last statement first so that offsets stay valid
    edits = {}
    for cell, pin, net in resolved:
        edits.setdefault(cell, []).append((pin, net))
    for cell in sorted(edits, key=lambda name: statements[name][0], reverse=True):
        start, end = statements[cell]
        statement = text[start:end]
        for pin, net in edits[cell]:
            statement, count = re.subn(r"\.%s\([^()]*\)" % pin, f".{pin}({net})", statement)
            if count == 0 and pin == "Y":
                statement, count = re.subn(r"\)\s*;$", f",\n    .Y({net}));", statement)
            if count != 1:
                sys.exit(f"map_netlist.py: {cell}/{pin} found {count} times")
        text = text[:start] + statement + text[end:]

    # New nets are declared after the module's last wire
    last_wire = list(re.finditer(r"^\s*wire\s[^;]*;", text, re.M))[-1]
    declarations = "".join(f"\n wire {verilog_name(net).strip()};" for net in new_nets)
    text = text[:last_wire.end()] + declarations + text[last_wire.end():]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"map_netlist.py: {len(resolved)} connections on {len(edits)} cells, {len(new_nets)} new nets")


main()
