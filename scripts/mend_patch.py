#!/usr/bin/env python3
"""Commit and reset mends as a functional ECO patch"""

import argparse
import re
import sys
from collections import defaultdict

from eco_patch import CELL_OUTPUTS, KIT_CELL, REGISTER, SEQUENTIAL, read_netlist

PREFIX = "eco_mend_"
TREE_CELL = re.compile(r"^(BUF|HB|INV)")
OUTPUT_PORTS = re.compile(r"^(reg_ack|reg_rdata\[\d+\])$")


def main():
    parser = argparse.ArgumentParser(description="Write the cells, register and reconnections that take the "
                                     "register side's reset from a register of its own and hold a COMMIT "
                                     "write at the edge at which a core reset is seen.")
    parser.add_argument("--start", required=True, help="netlist of the layout the ECO starts from")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the RTL with the mends")
    parser.add_argument("--register-master", default="SDFHx1_ASAP7_75t_L", help="scan flop of the new register")
    parser.add_argument("--out", required=True, help="Tcl file of the patch, appended to the mark's")
    args = parser.parse_args()

    ports, instances = read_netlist(args.start)
    _, synth_instances = read_netlist(args.synth)
    print(f"mend_patch: {len(instances)} cells in {args.start}")

    # sinks of each net
    sinks = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in CELL_OUTPUTS:
                continue
            for net in nets:
                sinks[net].append((name, master, pin))

    def output_net(name):
        nets = [net for pin, nets in instances[name][1].items() if pin in CELL_OUTPUTS for net in nets]
        if len(nets) != 1:
            sys.exit(f"mend_patch: {name} has {len(nets)} outputs")
        return nets[0]

    def register(pattern):
        found = [name for name, (master, _) in instances.items()
                 if re.match(pattern, name) and SEQUENTIAL.match(master)]
        if len(found) != 1:
            sys.exit(f"mend_patch: {len(found)} registers match {pattern}")
        return found[0]

    def ends(net, seen):
        """Return the endpoints that a net reaches through logic: output ports and register pins."""
        found = set()
        if net in seen:
            return found
        seen.add(net)
        if ports.get(net) == "output":
            found.add(("port", net, ""))
        for name, master, pin in sinks[net]:
            if SEQUENTIAL.match(master) or not KIT_CELL.search(master):
                found.add(("register", name, pin))
            else:
                found |= ends(output_net(name), seen)
        return found

    cells = []
    reconnects = []

    def cell(master, pins, source):
        cells.append((f"{PREFIX}cell_{len(cells)}", master, pins, source))

    # Register side reset: find the synchronizer's output and walk its buffer tree with polarity
    stage2 = register(r"^u_reg_rst_sync\.stage2")
    reset_net = instances[stage2][1]["QN"][0]
    print(f"mend_patch: register reset from {stage2} QN, net {reset_net}, high while reset")
    tree = []
    leaves = []

    def walk(net, high):
        for name, master, pin in sinks[net]:
            if TREE_CELL.match(master):
                tree.append((name, net))
                walk(output_net(name), high if not master.startswith("INV") else not high)
            else:
                leaves.append((name, master, pin, net, high))

    walk(reset_net, True)

    # Split the leaves into the port gates, which must see the reset at once, and the register logic
    port_leaves = []
    register_leaves = []
    neighbours = set()
    for name, master, pin, net, high in leaves:
        reached = ends(output_net(name), set())
        kinds = {kind for kind, _, _ in reached}
        if kinds == {"port"} and all(OUTPUT_PORTS.match(end) for _, end, _ in reached):
            port_leaves.append((name, pin, high))
        elif any(pin == "SI" for _, _, pin in reached):
            sys.exit(f"mend_patch: {name}.{pin} on the reset tree reaches a scan input")
        elif kinds == {"register"}:
            register_leaves.append((name, pin, high))
            neighbours |= {end for _, end, _ in reached
                           if REGISTER.match(instances[end][0]) and "SI" in instances[end][1]}
        else:
            sys.exit(f"mend_patch: {name}.{pin} on the reset tree reaches {sorted(reached)[:4]}")
    print(f"mend_patch: {len(tree)} tree cells, {len(register_leaves)} register logic pins, "
          f"{len(port_leaves)} port gate pins")
    for name, net in tree:
        below = []

        def collect(cell_name):
            for sink, master, _ in sinks[output_net(cell_name)]:
                if TREE_CELL.match(master):
                    collect(sink)
                else:
                    below.append(sink)

        collect(name)
        if below and all(sink in {leaf for leaf, _, _ in port_leaves} for sink in below):
            sys.exit(f"mend_patch: tree cell {name} drives port gates alone")

    # Add the register side's reset register, named as synthesis names it
    new = [name for name, (master, _) in synth_instances.items()
           if REGISTER.match(master) and name.startswith("reg_rst_q") and name not in instances]
    if len(new) != 1:
        sys.exit(f"mend_patch: {len(new)} new reset registers in {args.synth}")
    reset_register = new[0]
    stage2_key = f"pin {{{stage2}}} QN"
    run_key = f"net {PREFIX}reg_rst_q_n"
    held_key = f"net {PREFIX}reg_rst_q"
    cell("INVx1_ASAP7_75t_L", [("A", run_key), ("Y", held_key)], "reg_rst_q")

    # Move the tree's root and the logic on the synchronizer's own net to the reset register
    for name, master, pin in sinks[reset_net]:
        if name in {leaf for leaf, _, _ in port_leaves}:
            continue
        reconnects.append((name, pin, held_key))

    # Gate the register port outputs with both resets
    gates_high = [(name, pin) for name, pin, high in port_leaves if high]
    gates_low = [(name, pin) for name, pin, high in port_leaves if not high]
    if gates_high:
        cell("OR2x2_ASAP7_75t_L", [("A", stage2_key), ("B", held_key), ("Y", f"net {PREFIX}reg_block_0")],
             "reg_rdata")
        cell("=BUFx4_ASAP7_75t_L", [("A", f"net {PREFIX}reg_block_0"), ("Y", f"net {PREFIX}reg_block")],
             "reg_rdata")
        reconnects += [(name, pin, f"net {PREFIX}reg_block") for name, pin in gates_high]
    if gates_low:
        cell("NOR2x1_ASAP7_75t_L", [("A", stage2_key), ("B", held_key), ("Y", f"net {PREFIX}reg_open")],
             "reg_ack")
        reconnects += [(name, pin, f"net {PREFIX}reg_open") for name, pin in gates_low]

    # COMMIT write held while a core reset is seen: the terms from the registers' inverted outputs
    def low(pattern):
        return f"pin {{{register(pattern)}}} QN"

    write_enable = low(r"^u_regport\.we_q\$")
    write_bit = low(r"^u_regport\.wdata_q\[0\]\$")
    address = [low(rf"^u_regport\.addr_q\[{bit}\]\$") for bit in range(6)]
    notice = low(r"^u_cdc\.u_sync_core_notice\.stage2\$")
    notice_ack = low(r"^u_cdc\.core_notice_ack\$")
    request = register(r"^u_regport\.req_q\$")
    request_low = instances[request][1]["QN"][0]

    # COMMIT is address 6, so bits 1 and 2 are set and the rest clear
    cell("NOR2x1_ASAP7_75t_L", [("A", write_enable), ("B", write_bit), ("Y", f"net {PREFIX}commit_data")],
         "commit_write")
    cell("NOR2x1_ASAP7_75t_L", [("A", address[1]), ("B", address[2]), ("Y", f"net {PREFIX}commit_address_set")],
         "commit_write")
    cell("AND4x1_ASAP7_75t_L", [("A", address[0]), ("B", address[3]), ("C", address[4]), ("D", address[5]),
                                ("Y", f"net {PREFIX}commit_address_clear")], "commit_write")
    cell("INVx1_ASAP7_75t_L", [("A", notice_ack), ("Y", f"net {PREFIX}notice_acked")], "core_reset_seen")
    cell("NOR2x1_ASAP7_75t_L", [("A", notice), ("B", f"net {PREFIX}notice_acked"),
                                ("Y", f"net {PREFIX}reset_seen")], "core_reset_seen")
    cell("AND4x1_ASAP7_75t_L", [("A", f"net {PREFIX}commit_data"), ("B", f"net {PREFIX}commit_address_set"),
                                ("C", f"net {PREFIX}commit_address_clear"), ("D", f"net {PREFIX}reset_seen"),
                                ("Y", f"net {PREFIX}commit_hold")], "complete")
    cell("OR2x2_ASAP7_75t_L", [("A", f"pin {{{request}}} QN"), ("B", f"net {PREFIX}commit_hold"),
                               ("Y", f"net {PREFIX}request_low")], "complete")

    # The request register feeds the completion alone, so every functional load takes the held
    # request. The scan path, through hold buffers too, keeps the register's own output.
    def feeds_scan(name):
        return any(pin == "SI" or (TREE_CELL.match(master) and feeds_scan(sink))
                   for sink, master, pin in sinks[output_net(name)])

    def move_loads(net):
        for name, master, pin in sinks[net]:
            if pin == "SI":
                continue
            if TREE_CELL.match(master) and feeds_scan(name):
                move_loads(output_net(name))
                continue
            reconnects.append((name, pin, f"net {PREFIX}request_low"))

    move_loads(request_low)
    print(f"mend_patch: {request} QN net {request_low}, "
          f"{sum(1 for r in reconnects if r[2].endswith('request_low'))} loads held at a core reset notice")

    with open(args.out, "w") as out:
        out.write(f"\n# Commit and reset mends, written by scripts/mend_patch.py from {args.start}\n\n")
        out.write("# the register side's reset register: name, scan master, D, QN, clock and registers near it\n")
        out.write(f"lappend eco_registers {{{{{reset_register}}} {args.register_master} {{{stage2_key}}} "
                  f"{{{run_key}}} {{reg_clk}} {{")
        out.write(" ".join("{" + other + "}" for other in sorted(neighbours)))
        out.write("}}\n\n# cells: name, master, pins and their connections\n")
        for name, master, pins, source in cells:
            text = " ".join(f"{pin} {{{key}}}" for pin, key in pins)
            out.write(f"lappend eco_cells {{{name} {master} {{{text}}} {{{source}}}}}\n")
        out.write("\n# start pins that take a new net: instance, pin, connection\n")
        for name, pin, key in reconnects:
            out.write(f"lappend eco_reconnects {{{{{name}}} {pin} {{{key}}}}}\n")
    print(f"mend_patch: {len(cells)} cells, 1 register, {len(reconnects)} pins reconnected")
    print(f"mend_patch: wrote {args.out}")


if __name__ == "__main__":
    main()
