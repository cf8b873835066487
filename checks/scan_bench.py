#!/usr/bin/env python3
"""Writes the scan shift testbench of one level from its netlist and its scan chain file."""

import argparse
import math
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


def read_chains(path, block_chains=None):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if len(words) < 5:
                raise ValueError(f"{path}:{number}: a chain line needs number, ports and length")
            listed = int(words[5]) if len(words) > 5 else None
            chains.append({"in": words[2], "out": words[3], "length": int(words[4]), "inverted": listed, "flops": []})
        elif len(words) == 2 and chains and words[1] in ("0", "1"):
            chains[-1]["flops"].append((words[0], int(words[1])))
        elif len(words) == 5 and chains and words[0] == "tile":
            # A hardened block's chain, entered with the given inversion, and listed in its own file.
            _, instance, tile_chain, length, entry = words
            if block_chains is None:
                raise ValueError(f"{path}:{number}: a tile chain needs the tile's chain file")
            inner = block_chains[int(tile_chain)]
            if inner["length"] != int(length):
                raise ValueError(f"{path}: {instance} chain {tile_chain} is {length} long here, {inner['length']} in its own file")
            chains[-1]["flops"] += [(f"{instance}/{name}", int(entry) ^ inverted) for name, inverted in inner["flops"]]
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise ValueError(f"{path}: chain {chain['in']} lists {len(chain['flops'])} flops, its head says {chain['length']}")
        # Every scan flop drives only QN, so the output is the last flop's state inverted.
        if chain["inverted"] is None:
            chain["inverted"] = chain["flops"][-1][1] ^ 1
    if not chains:
        raise ValueError(f"{path} lists no chain")
    return chains


def read_ports(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path} has no module {top}")
    end = text.index("endmodule", start.end())
    return [(kind, name, int(msb) - int(lsb) + 1 if msb else 1) for kind, msb, lsb, name in PORT.findall(text[start.end():end])]


def instance_path(name):
    # A flop inside a hardened block is named block/flop.
    parts = name.split("/")
    return "dut." + ".".join(f"\\{part} " for part in parts)


def bit_ref(port):
    match = re.fullmatch(r"([\w$]+)\[(\d+)\]", port)
    return f"{match.group(1)}[{match.group(2)}]" if match else port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-chains", help="the hardened tile's chain file, for the top's tile lines")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--clocks", default="clk,hclk")
    parser.add_argument("--output", type=Path, required=True)
    options = parser.parse_args()

    try:
        tile_chains = read_chains(options.tile_chains) if options.tile_chains else None
        chains = read_chains(options.chains, tile_chains)
        ports = read_ports(options.netlist, options.top)
    except (OSError, ValueError) as error:
        print(f"scan bench: {error}")
        return 1

    longest = max(chain["length"] for chain in chains)
    # One phase with every chain input at 0, then one phase for each bit of the position, so that every
    # flop gets a code of its own and a flop out of place or of the wrong polarity shows in some phase.
    phases = 1 + max(1, math.ceil(math.log2(longest + 1)))
    cycles = (phases + 1) * longest
    clocks = [clock for clock in options.clocks.split(",") if any(name == clock for _, name, _ in ports)]

    out = []
    out.append(f"// Scan shift testbench of {options.top}, from {Path(options.chains).name}")
    out.append("")
    out.append("`timescale 1ns / 1ps")
    out.append("")
    out.append("module scan_tb;")
    out.append("")
    out.append(f"  localparam int CHAINS = {len(chains)};")
    out.append(f"  localparam int LONGEST = {longest};")
    out.append(f"  localparam int PHASES = {phases};")
    out.append(f"  localparam int CYCLES = {cycles};")
    out.append("")
    for kind, name, width in ports:
        out.append(f"  logic [{width - 1}:0] {name};")
    out.append("")
    out.append(f"  {options.top} dut (")
    out.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    out.append("  );")
    out.append("")

    # stimulus: chain c holds bit k of position i after phase k, or 0 in phase 0
    out.append("  int length [CHAINS];")
    out.append("  logic end_inverted [CHAINS];")
    out.append("  logic stream [CHAINS][CYCLES];")
    out.append("  logic seen [CHAINS][CYCLES];")
    out.append("  int flop_misses = 0;")
    out.append("  int checked_flops = 0;")
    out.append("")
    out.append("  function automatic logic code(int phase, int position);")
    out.append("    return phase == 0 ? 1'b0 : 1'((position >> (phase - 1)) & 1);")
    out.append("  endfunction")
    out.append("")
    out.append("  // The bit that enters at cycle n of a phase ends at position LONGEST - 1 - n of a chain that")
    out.append("  // is LONGEST long; shorter chains take the last length bits of the phase.")
    out.append("  task automatic fill_streams();")
    out.append("    for (int c = 0; c < CHAINS; c++) begin")
    out.append("      for (int g = 0; g < CYCLES; g++) begin")
    out.append("        int phase = g / LONGEST;")
    out.append("        int position = LONGEST - 1 - (g % LONGEST);")
    out.append("        stream[c][g] = (phase < PHASES && position < length[c]) ? code(phase, position) : 1'b0;")
    out.append("      end")
    out.append("    end")
    out.append("  endtask")
    out.append("")
    out.append("  task automatic check_flop(int c, int position, logic inverted, logic qn, int g, string name);")
    out.append("    logic expected;")
    out.append("    expected = ~(stream[c][g - 1 - position] ^ inverted);")
    out.append("    checked_flops++;")
    out.append("    if (qn !== expected) begin")
    out.append("      if (flop_misses < 10) begin")
    out.append("        $display(\"chain %0d position %0d (%s): QN %b, expected %b after cycle %0d\", c, position, name, qn, expected, g);")
    out.append("      end")
    out.append("      flop_misses++;")
    out.append("    end")
    out.append("  endtask")
    out.append("")
    out.append("  task automatic check_flops(int g);")
    for index, chain in enumerate(chains):
        for position, (name, inverted) in enumerate(chain["flops"]):
            escaped = name.replace("\\", "\\\\").replace('"', '\\"')
            out.append(f"    check_flop({index}, {position}, 1'b{inverted}, {instance_path(name)}.QN, g, \"{escaped}\");")
    out.append("  endtask")
    out.append("")

    # clocks and shifting
    out.append("  initial begin")
    for kind, name, width in ports:
        if kind == "input":
            out.append(f"    {name} = '0;")
    out.append(f"    {options.enable} = 1'b1;")
    for index, chain in enumerate(chains):
        out.append(f"    length[{index}] = {chain['length']};")
        out.append(f"    end_inverted[{index}] = 1'b{chain['inverted']};")
    out.append("    fill_streams();")
    out.append("    #5;")
    out.append("    for (int g = 0; g < CYCLES; g++) begin")
    for index, chain in enumerate(chains):
        out.append(f"      {bit_ref(chain['in'])} = stream[{index}][g];")
    out.append("      #5;")
    for index, chain in enumerate(chains):
        out.append(f"      seen[{index}][g] = {bit_ref(chain['out'])};")
    for clock in clocks:
        out.append(f"      {clock} = 1'b1;")
    out.append("      #5;")
    for clock in clocks:
        out.append(f"      {clock} = 1'b0;")
    out.append("      if ((g + 1) % LONGEST == 0 && (g + 1) / LONGEST <= PHASES) check_flops(g + 1);")
    out.append("    end")
    out.append("    report();")
    out.append("    $finish;")
    out.append("  end")
    out.append("")

    # what comes out: the length and polarity that fit the output, against the chain file
    out.append("  task automatic report();")
    out.append("    int failed = 0;")
    out.append("    string details = \"\";")
    out.append("    for (int c = 0; c < CHAINS; c++) begin")
    out.append("      int found = -1;")
    out.append("      logic polarity = 1'b0;")
    out.append("      for (int delay = 1; delay < CYCLES / 2 && found < 0; delay++) begin")
    out.append("        for (int p = 0; p < 2 && found < 0; p++) begin")
    out.append("          bit fits = 1;")
    out.append("          for (int g = delay; g < CYCLES && fits; g++) begin")
    out.append("            if (seen[c][g] !== (stream[c][g - delay] ^ 1'(p))) fits = 0;")
    out.append("          end")
    out.append("          if (fits) begin")
    out.append("            found = delay;")
    out.append("            polarity = 1'(p);")
    out.append("          end")
    out.append("        end")
    out.append("      end")
    out.append("      string line;")
    out.append("      line = $sformatf(\"chain %0d: %0s (listed %0d flops, %0s)\", c,")
    out.append("                       found < 0 ? \"no length fits\" : $sformatf(\"%0d flops, %0s\", found, polarity ? \"inverting\" : \"not inverting\"),")
    out.append("                       length[c], end_inverted[c] ? \"inverting\" : \"not inverting\");")
    out.append("      $display(\"%s\", line);")
    out.append("      if (found != length[c] || polarity !== end_inverted[c]) failed++;")
    out.append("      if (CHAINS <= 2 || found != length[c] || polarity !== end_inverted[c]) details = {details, \"; \", line};")
    out.append("    end")
    out.append("    $display(\"scan shift: %0d of %0d chains and %0d of %0d flop states differ from the chain file, over %0d shift cycles%0s\",")
    out.append("             failed, CHAINS, flop_misses, checked_flops, CYCLES, details);")
    out.append("    if (failed != 0 || flop_misses != 0) $error(\"scan chains differ from the chain file\");")
    out.append("  endtask")
    out.append("")
    out.append("endmodule")

    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text("\n".join(out) + "\n")
    print(f"scan bench: {len(chains)} chains of {', '.join(str(c['length']) for c in chains)} flops, {phases} phases, {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
