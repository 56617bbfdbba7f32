#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist"""

import argparse
import re
import sys

# output pins of the kit's cells and the SRAM
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUT = re.compile(r"^rd_out")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def clean(name):
    """Return a Verilog name without its escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_name(prefix, net):
    """Return the name of a net that the patch creates."""
    return prefix + re.sub(r"[^A-Za-z0-9]+", "_", clean(net)).strip("_")


def split_bits(text):
    """Return the nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)] if text else []


def read_netlist(path):
    """Return the ports and instances of the single module of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.index("endmodule")]
    ports = {}
    instances = {}
    for statement in re.split(r";\s*(?=\S)|;\s*$", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind in ("input", "output"):
                for name in names.split(","):
                    name = clean(name)
                    if high is None:
                        ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = kind
            continue
        if statement.startswith("assign"):
            sys.exit(f"eco_patch: {path} has an assign, which this script does not follow: {statement[:80]}")
        cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            sys.exit(f"eco_patch: unread statement in {path}: {statement[:80]}")
        master, name, pins_text = cell.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins_text):
            pins[pin] = split_bits(net)
        instances[clean(name)] = (master, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description="Write the cells, nets and boundary of a functional ECO: "
                                     "the fan-in cones of the registers and output ports that the new "
                                     "netlist adds or changes.")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the layout the ECO starts from")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cells and nets")
    parser.add_argument("--register-master", default="SDFHx1_ASAP7_75t_L", help="scan flop of each new register")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    ports, instances = read_netlist(args.synth)
    start_ports, start_instances = read_netlist(args.start)
    print(f"eco_patch: {len(instances)} cells in {args.synth}, {len(start_instances)} in {args.start}")

    # drivers of each net of the new netlist
    drivers = {}
    for name, kind in ports.items():
        if kind == "input":
            drivers[name] = ("port", name, None)
    for name, (master, pins) in instances.items():
        kit = KIT_CELL.search(master) is not None
        for pin, nets in pins.items():
            output = pin in CELL_OUTPUTS if kit else bool(MACRO_OUTPUT.match(pin))
            if not output:
                continue
            for index, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                drivers.setdefault(net, ("cell", name, bit))
    # An undriven net on a partition's pin is that partition's output.
    for name, (master, pins) in instances.items():
        if KIT_CELL.search(master) or master.startswith("fakeram"):
            continue
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                if net not in drivers and not net.startswith(("1'b", "1'h")):
                    bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                    drivers[net] = ("cell", name, bit)

    new_registers = sorted(name for name, (master, _) in instances.items()
                           if REGISTER.match(master) and name not in start_instances)
    print(f"eco_patch: {len(new_registers)} new registers")
    for name in new_registers:
        print(f"  {name}")
    lost = sorted(name for name, (master, _) in start_instances.items()
                  if REGISTER.match(master) and name not in instances)
    if lost:
        sys.exit(f"eco_patch: {len(lost)} registers of the start are not in the new netlist, such as {lost[0]}")

    # Copy each cone backwards to registers, ports, macros and partitions.
    cells = {}
    keys = {}
    counter = [0]

    def key_of(net):
        if net in keys:
            return keys[net]
        if net.startswith("1'b"):
            sys.exit(f"eco_patch: a cone reaches the constant {net}, which this script does not tie")
        if net not in drivers:
            sys.exit(f"eco_patch: net {net} has no driver")
        kind, name, pin = drivers[net]
        if kind == "port":
            key = f"port {name}"
        else:
            master, pins = instances[name]
            if name in new_registers:
                key = f"net {net_name(args.prefix, net)}"
            elif SEQUENTIAL.match(master) or not KIT_CELL.search(master):
                if name not in start_instances:
                    sys.exit(f"eco_patch: {name} ({master}) drives a cone but is not in the start")
                key = f"pin {{{name}}} {pin}"
            else:
                key = f"net {net_name(args.prefix, net)}"
                keys[net] = key
                counter[0] += 1
                connections = []
                for other_pin, nets in pins.items():
                    if len(nets) != 1:
                        sys.exit(f"eco_patch: {name} has a bus pin {other_pin}")
                    if other_pin in CELL_OUTPUTS:
                        connections.append((other_pin, key if nets[0] == net else f"net {net_name(args.prefix, nets[0])}"))
                    else:
                        connections.append((other_pin, key_of(nets[0])))
                cells[name] = (master, connections)
        keys[net] = key
        return key

    registers = {}
    for name in new_registers:
        master, pins = instances[name]
        if set(pins) - {"D", "QN", "CLK"}:
            sys.exit(f"eco_patch: new register {name} ({master}) has pins {sorted(pins)}, not D, QN and CLK")
        clock = pins["CLK"][0]
        kind, gate, _ = drivers[clock]
        if kind != "cell" or not instances[gate][0].startswith("ICG"):
            sys.exit(f"eco_patch: the clock of {name} does not come from a clock gate")
        neighbours = sorted(other for other, (master, other_pins) in instances.items()
                            if REGISTER.match(master) and other not in new_registers
                            and other_pins.get("CLK") == [clock])
        if not neighbours:
            sys.exit(f"eco_patch: no register of the start shares the clock gate of {name}")
        registers[name] = (key_of(pins["D"][0]), f"net {net_name(args.prefix, pins['QN'][0])}", gate,
                           neighbours)
        keys[pins["QN"][0]] = registers[name][1]

    # Find the output ports and registers whose cones reach a new register.
    def reaches(net, seen):
        if net in seen or net not in drivers:
            return False
        seen.add(net)
        kind, name, _ = drivers[net]
        if kind == "port":
            return False
        master, pins = instances[name]
        if name in new_registers:
            return True
        if SEQUENTIAL.match(master) or not KIT_CELL.search(master):
            return False
        return any(reaches(nets[0], seen) for pin, nets in pins.items() if pin not in CELL_OUTPUTS)

    changed_ports = []
    for name, kind in sorted(ports.items()):
        if kind != "output":
            continue
        if reaches(name, set()):
            changed_ports.append((name, key_of(name) if drivers[name][0] != "port" else None,
                                  name in start_ports))
    for name, (master, pins) in instances.items():
        if REGISTER.match(master) and name not in new_registers and reaches(pins["D"][0], set()):
            sys.exit(f"eco_patch: register {name} of the start now depends on a new register")
        if not KIT_CELL.search(master) and not REGISTER.match(master):
            for pin, nets in pins.items():
                for net in nets:
                    if drivers.get(net, ("", name, ""))[1] != name and reaches(net, set()):
                        print(f"eco_patch: input {pin} of {name} depends on a new register")
                        sys.exit(1)
    print(f"eco_patch: {len(cells)} cells in the cones, {len(changed_ports)} output ports changed")
    for name, key, existing in changed_ports:
        print(f"  {name} from {key}, {'an existing port' if existing else 'a new port'}")

    with open(args.out, "w") as out:
        out.write(f"# Functional ECO patch, written by scripts/eco_patch.py from {args.synth} against {args.start}\n\n")
        out.write("# new registers: name, scan master, D, QN, clock gate and registers that share it\n")
        out.write("set eco_registers {\n")
        for name, (data, output, gate, neighbours) in registers.items():
            out.write(f"  {{{{{name}}} {args.register_master} {{{data}}} {{{output}}} {{{gate}}} {{")
            out.write(" ".join("{" + other + "}" for other in neighbours))
            out.write("}}\n")
        out.write("}\n\n# cells of the cones: name, master, pins and their connections\n")
        out.write("set eco_cells {\n")
        for index, (name, (master, connections)) in enumerate(sorted(cells.items())):
            pins = " ".join(f"{pin} {{{key}}}" for pin, key in connections)
            out.write(f"  {{{args.prefix}cell_{index} {master} {{{pins}}} {{{name}}}}}\n")
        out.write("}\n\n# output ports that the change drives: name, connection, whether the start has it\n")
        out.write("set eco_ports {\n")
        for name, key, existing in changed_ports:
            out.write(f"  {{{name} {{{key}}} {int(existing)}}}\n")
        out.write("}\n")
    print(f"eco_patch: wrote {args.out}")


if __name__ == "__main__":
    main()
