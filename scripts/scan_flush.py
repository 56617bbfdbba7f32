#!/usr/bin/env python3
"""Scan chain flush."""

import argparse
import gzip
import os
import pathlib
import random
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PERIOD_NS = 10.0
TAIL_BITS = 128
CLOCK_OFFSET_NS = {"clk": 0.0, "reg_clk": 3.0}
LIBERTY_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))
SRAM_MODEL = ROOT / "rtl" / "models" / "fakeram_256x128.sv"
NETLISTS = {"place": "place/place.v", "final": "final.v"}

# partition and own chain number of the top's chains that run through a partition
PARTITION_CHAINS = {
    0: ("vxp_bank", 0), 1: ("vxp_bank", 1), 2: ("vxp_bank", 0), 3: ("vxp_bank", 1),
    4: ("vxp_bank", 0), 5: ("vxp_bank", 1), 6: ("vxp_bank", 0), 7: ("vxp_bank", 1),
    8: ("vxp_keysort", 0), 9: ("vxp_keysort", 1), 10: ("vxp_keysort", 2), 11: ("vxp_keysort", 3),
}


def liberty_files(platform):
    folder = pathlib.Path(platform) / "lib" / "NLDM"
    files = []
    for vt in ("LVT", "SLVT", "RVT"):
        for group, date in LIBERTY_GROUPS:
            files.append(folder / f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz")
        files.append(folder / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    return files


def read_liberty(paths, wanted):
    """Pins, functions and state groups of the wanted cells."""
    pattern = re.compile(
        r'^\s*(?:cell\s*\(\s*"?(?P<cell>[\w]+)"?\s*\)'
        r'|pin\s*\(\s*"?(?P<pin>\w+)"?\s*\)'
        r'|(?P<kind>ff|latch)\s*\(\s*"?(?P<state>\w+)"?\s*,\s*"?(?P<inverse>\w+)"?\s*\)'
        r'|(?P<key>direction|function|next_state|clocked_on|clear|preset|enable|data_in'
        r'|clock_gating_integrated_cell|clock_gate_\w+_pin)\s*:\s*"?(?P<value>[^";]*)"?\s*;)',
        re.M)
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = state = None
        for match in pattern.finditer(text):
            if match.group("cell"):
                name = match.group("cell")
                cell = None
                if name in wanted and name not in cells:
                    cell = cells[name] = {"pins": {}, "order": [], "state": None, "gate": None}
                pin = state = None
            elif cell is None:
                continue
            elif match.group("pin"):
                pin = match.group("pin")
                cell["pins"].setdefault(pin, {})
                cell["order"].append(pin)
                state = None
            elif match.group("kind"):
                state = {"kind": match.group("kind"), "state": match.group("state"),
                         "inverse": match.group("inverse")}
                cell["state"] = state
                pin = None
            else:
                key, value = match.group("key"), match.group("value").strip()
                if key == "clock_gating_integrated_cell":
                    cell["gate"] = value
                elif state is not None:
                    state[key] = value
                elif pin is not None:
                    cell["pins"][pin][key] = value
    return cells


def verilog_expression(text):
    """A Liberty function in Verilog."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            value = f"~{operand()}"
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"~{value}"
        return f"({value})"

    def exclusive():
        value = operand()
        while peek() == "^":
            take()
            value = f"({value} ^ {operand()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return result


def cell_model(name, cell):
    """A zero-delay model of one cell."""
    pins = [pin for pin in cell["order"] if cell["pins"][pin].get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")

    # clock gate: enable latched while the clock is low
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            raise ValueError(f"{name}: no model for a {cell['gate']} clock gate")
        role = {key: pin for pin in pins for key in cell["pins"][pin] if key.startswith("clock_gate_")}
        clock, enable = role["clock_gate_clock_pin"], role["clock_gate_enable_pin"]
        test, output = role.get("clock_gate_test_pin"), role["clock_gate_out_pin"]
        opened = f"{enable} | {test}" if test else enable
        lines += ["  reg enable_latch;",
                  f"  always @* if (!{clock}) enable_latch = {opened};",
                  f"  assign {output} = {clock} & enable_latch;",
                  "endmodule", ""]
        return "\n".join(lines)

    state = cell["state"]
    if state:
        var, inverse = state["state"], state["inverse"]
        lines += [f"  reg {var};", f"  wire {inverse} = ~{var};"]
        clear = verilog_expression(state["clear"]) if "clear" in state else "1'b0"
        preset = verilog_expression(state["preset"]) if "preset" in state else "1'b0"
        lines += [f"  wire clear_active = {clear};", f"  wire preset_active = {preset};"]
        if state["kind"] == "ff":
            lines += [f"  wire clock_edge = {verilog_expression(state['clocked_on'])};",
                      f"  wire next_value = {verilog_expression(state['next_state'])};",
                      "  always @(posedge clock_edge or posedge clear_active or posedge preset_active)",
                      f"    if (clear_active) {var} <= 1'b0;",
                      f"    else if (preset_active) {var} <= 1'b1;",
                      f"    else {var} <= next_value;"]
        else:
            lines += [f"  wire open_gate = {verilog_expression(state['enable'])};",
                      f"  wire next_value = {verilog_expression(state['data_in'])};",
                      "  always @*",
                      f"    if (clear_active) {var} = 1'b0;",
                      f"    else if (preset_active) {var} = 1'b1;",
                      f"    else if (open_gate) {var} = next_value;"]

    for pin in pins:
        if cell["pins"][pin]["direction"] == "output":
            if "function" not in cell["pins"][pin]:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(cell['pins'][pin]['function'])};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def read_ports(netlist, module):
    """Direction and width of each port of a netlist's module."""
    text = netlist.read_text()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        sys.exit(f"scan_flush: {netlist} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        ports[match.group(4)] = (match.group(1), width)
    return ports


def used_cells(netlists):
    """Cells of the netlists, and those among them whose instances connect nothing."""
    connected, bare = set(), set()
    for netlist in netlists:
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\((\s*\);)?", netlist.read_text(), re.M):
            (bare if match.group(2) else connected).add(match.group(1))
    keywords = {"module", "input", "output", "wire", "assign"}
    return (connected | bare) - keywords, bare - connected


def read_chains(path):
    """Clock, length and flops of each chain in a stitch listing."""
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
            chains[current] = {"clock": words[2], "length": int(words[3]), "flops": []}
        elif words and current is not None:
            chains[current]["flops"].append(words[0].replace("\\", ""))
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            sys.exit(f"scan_flush: chain {index} of {path} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def break_chain(netlist, flop, target):
    """Copy a netlist with one scan input tied low."""
    text = netlist.read_text()
    escaped = "\\" + flop + " " if re.search(r"[^\w]", flop) else flop + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"scan_flush: {flop} is not in {netlist}")
    end = text.index(";", start)
    instance = text[start:end]
    broken = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
    if broken == instance:
        sys.exit(f"scan_flush: {flop} has no scan input")
    target.write_text(text[:start] + broken + text[end:])


def write_bench(path, level, ports, clocks, cycles, width):
    """Testbench that shifts each clock's chains and prints their outputs."""
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    lines += ["  logic scan_en = 1'b1;",
              f"  logic [{width - 1}:0] scan_in = '0;",
              f"  wire [{width - 1}:0] scan_out;", ""]

    # clocks
    for clock in clocks:
        lines.append(f"  initial begin #{CLOCK_OFFSET_NS[clock]}; forever #{PERIOD_NS / 2} {clock} = ~{clock}; end")
    lines.append("")

    # device, with every other input low
    connections = []
    for name, (direction, port_width) in ports.items():
        if name in clocks or name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({port_width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    # shift: print the outputs, then drive the next bits, on each falling edge
    for clock, bits in clocks.items():
        mask = " | ".join(f"({width}'d1 << {bit})" for bit in bits)
        lines += [f"  logic [{width - 1}:0] {clock}_stimulus [0:{cycles - 1}];",
                  f"  int {clock}_cycle = 0;",
                  "  initial begin",
                  f"    $readmemb(\"{clock}_stimulus.mem\", {clock}_stimulus);",
                  f"    scan_in = scan_in & ~({mask}) | {clock}_stimulus[0] & ({mask});",
                  "    forever begin",
                  f"      @(negedge {clock});",
                  f"      $display(\"shift {clock} %0d %b\", {clock}_cycle, scan_out);",
                  f"      {clock}_cycle++;",
                  f"      if ({clock}_cycle == {cycles}) break;",
                  f"      scan_in = scan_in & ~({mask}) | {clock}_stimulus[{clock}_cycle] & ({mask});",
                  f"      if ({clock}_cycle % 500 == 0) $display(\"progress: {clock} %0d of {cycles} shifts\", {clock}_cycle);",
                  "    end",
                  "  end", ""]
    done = " && ".join(f"{clock}_cycle == {cycles}" for clock in clocks)
    lines += ["  initial begin",
              f"    wait ({done});",
              "    $display(\"flush done\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def measured_length(sent, seen, limit):
    """The chain length and inversion that explain the outputs, if any."""
    for length in range(1, limit):
        for invert in (0, 1):
            if all(seen[cycle] == str(sent[cycle - length + 1] ^ invert)
                   for cycle in range(length - 1, len(seen))):
                return length, invert
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a known pattern through every scan chain of a "
                                     "placed level and check it at the scan outputs.")
    parser.add_argument("level")
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder of the levels")
    parser.add_argument("--chains-build", help="build folder whose placement wrote the chain lists "
                        "(default: --build); a timing ECO keeps the chains of the layout it starts from")
    parser.add_argument("--simulator", required=True, help="simulator command with {files} and {top} in place of the file list and the top module")
    parser.add_argument("--stage", choices=sorted(NETLISTS), default="place",
                        help="netlist of the placed or of the final level")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, help="tie the scan input of this chain's middle flop low")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    chains_build = pathlib.Path(args.chains_build or args.build)
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    folder = build / args.level / "flush" / ("" if args.stage == "place" else args.stage)
    if args.break_chain is not None:
        folder = folder / "broken"
        shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = build / args.level / NETLISTS[args.stage]
    if not netlist.is_file():
        sys.exit(f"scan_flush: {netlist} is missing")
    start = time.time()

    # chains and netlists, with the partitions' own under the top
    chains = read_chains(chains_build / args.level / "place" / "scan_chains.txt")
    places = {index: (netlist, chain["flops"]) for index, chain in chains.items()}
    netlists = [netlist]
    if args.level == "kopje_vxp":
        for module in sorted({module for module, _ in PARTITION_CHAINS.values()}):
            netlists.append(build / module / NETLISTS[args.stage])
            if not netlists[-1].is_file():
                sys.exit(f"scan_flush: {netlists[-1]} is missing")
            own = read_chains(chains_build / module / "place" / "scan_chains.txt")
            for top_index, (partition, own_index) in PARTITION_CHAINS.items():
                if partition == module:
                    chains[top_index] = own[own_index]
                    places[top_index] = (netlists[-1], own[own_index]["flops"])
    ports = read_ports(netlist, args.level)
    width = ports["scan_in"][1]
    if sorted(chains) != list(range(width)):
        sys.exit(f"scan_flush: chains {sorted(chains)} do not cover scan_in[{width - 1}:0]")
    for index in sorted(chains):
        print(f"scan_flush: chain {index} on {chains[index]['clock']}, {chains[index]['length']} flops")

    # break one chain on purpose
    if args.break_chain is not None:
        source, flops = places[args.break_chain]
        flop = flops[len(flops) // 2]
        broken = folder / f"{source.relative_to(build).parts[0]}.v"
        break_chain(source, flop, broken)
        netlists = [broken if path == source else path for path in netlists]
        print(f"scan_flush: chain {args.break_chain} broken at {flop}, its scan input tied low")

    # cell models from the Liberty, and empty ones for taps and the like
    cells, bare = used_cells(netlists)
    own_modules = {"vxp_bank", "vxp_keysort", "kopje_vxp", "fakeram_256x128"}
    liberty = read_liberty(liberty_files(platform), cells - own_modules - bare)
    missing = sorted(cells - own_modules - bare - set(liberty))
    if missing:
        sys.exit(f"scan_flush: no Liberty for {' '.join(missing)}")
    models = folder / "cells.v"
    text = [cell_model(name, liberty[name]) for name in sorted(liberty)]
    text += [f"module {name} ();\nendmodule\n" for name in sorted(bare)]
    models.write_text("`timescale 1ns/1ps\n\n" + "\n".join(text))
    print(f"scan_flush: {len(liberty)} cell models written from the Liberty, {len(bare)} empty")

    # random bits for every chain, as many as the longest chain and a tail
    clocks = {}
    for index in sorted(chains):
        clocks.setdefault(chains[index]["clock"], []).append(index)
    cycles = max(chain["length"] for chain in chains.values()) + TAIL_BITS
    generator = random.Random(args.seed)
    sent = {index: [generator.randint(0, 1) for _ in range(cycles)] for index in chains}
    for clock, bits in clocks.items():
        rows = []
        for cycle in range(cycles):
            rows.append("".join(str(sent[bit][cycle]) if bit in bits else "0" for bit in reversed(range(width))))
        (folder / f"{clock}_stimulus.mem").write_text("\n".join(rows) + "\n")
    bench = folder / "scan_flush_tb.sv"
    write_bench(bench, args.level, ports, clocks, cycles, width)
    sources = [models] + ([SRAM_MODEL] if "fakeram_256x128" in cells else []) + netlists + [bench]
    (folder / "files.f").write_text("\n".join(str(path.resolve()) for path in sources) + "\n")

    # simulate
    command = shlex.split(args.simulator.format(files="files.f", top="scan_flush_tb"))
    print(f"scan_flush: simulating {cycles} shifts on {', '.join(clocks)}")
    log = folder / "flush.log"
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if line.startswith("progress:") or "rror" in line:
                print(f"scan_flush: {line.rstrip()}")
        process.wait()
    text = log.read_text()
    if process.returncode != 0 or "flush done" not in text:
        sys.exit(f"scan_flush: FAIL, the simulation did not finish (exit {process.returncode}), see {log}")

    # check each chain's output against its input, delayed by its length and inverted by each flop
    seen = {index: [] for index in chains}
    for match in re.finditer(r"^shift (\w+) (\d+) ([01xzXZ]+)$", text, re.M):
        clock, vector = match.group(1), match.group(3)
        for index in clocks[clock]:
            seen[index].append(vector[width - 1 - index].lower())
    passed = failed = 0
    for index in sorted(chains):
        length = chains[index]["length"]
        invert = length % 2
        bits = seen[index]
        wrong = [cycle for cycle in range(length - 1, len(bits))
                 if bits[cycle] != str(sent[index][cycle - length + 1] ^ invert)]
        if len(bits) == cycles and not wrong:
            passed += 1
            print(f"scan_flush: PASS chain {index}, {length} flops, "
                  f"{cycles - length + 1} bits out {'inverted' if invert else 'true'}")
            continue
        failed += 1
        found = measured_length(sent[index], bits, cycles - TAIL_BITS // 2)
        actual = (f"the outputs fit a chain of {found[0]} flops" + (" inverting" if found[1] else "")
                  if found else "no chain length explains the outputs")
        first = wrong[0] if wrong else len(bits)
        print(f"scan_flush: FAIL chain {index}, {length} flops: {len(wrong)} of {cycles - length + 1} bits wrong, "
              f"first at shift {first} ({bits[first] if first < len(bits) else 'none'}), {actual}")
    print(f"scan_flush: {args.level} at {args.stage} in {time.time() - start:.0f} s, log {log}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
