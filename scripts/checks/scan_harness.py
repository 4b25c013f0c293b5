#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = ("clk", "ctrl_clk")


def ports(path, top):
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"scan_harness: no module {top} in {path}")
    body = text[start.end():text.find("endmodule", start.end())]
    found = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        found.append((direction, width, name))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cycles", type=int, required=True)
    args = parser.parse_args()

    level_ports = ports(args.netlist, args.top)
    chains = {name: width for direction, width, name in level_ports if name == "scan_in"}
    if "scan_in" not in chains:
        sys.exit(f"scan_harness: {args.top} has no scan_in")
    chain_count = chains["scan_in"]

    lines = ["module scan_harness;",
             "  timeunit 1ns;",
             "  timeprecision 1ps;",
             ""]
    connections = []
    for direction, width, name in level_ports:
        lines.append(f"  logic [{width - 1}:0] {name};")
        connections.append(f"    .{name}({name})")
    lines += ["",
              f"  {args.top} dut (",
              ",\n".join(connections),
              "  );",
              "",
              f"  logic [31:0] state [{chain_count}];",
              f"  string sent [{chain_count}];",
              f"  string seen [{chain_count}];",
              "",
              "  // both clocks shift at 10 ns, as in the shift mode",
              "  initial begin"]
    for direction, width, name in level_ports:
        if direction != "input":
            continue
        if name in CLOCKS:
            lines.append(f"    {name} = 1'b0;")
        elif name == "rst_n" or name == "ctrl_rst_n":
            lines.append(f"    {name} = 1'b1;")
        elif name == "scan_en":
            lines.append(f"    {name} = 1'b1;")
        else:
            lines.append(f"    {name} = '0;")
    clocks = [name for direction, width, name in level_ports if direction == "input" and name in CLOCKS]
    lines += [f"    for (int chain = 0; chain < {chain_count}; chain++) begin",
              "      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));",
              "      sent[chain] = \"\";",
              "      seen[chain] = \"\";",
              "    end",
              f"    for (int cycle = 0; cycle < {args.cycles}; cycle++) begin",
              f"      for (int chain = 0; chain < {chain_count}; chain++) begin",
              "        seen[chain] = {seen[chain], scan_out[chain] ? \"1\" : \"0\"};",
              "        state[chain] = state[chain] ^ (state[chain] << 13);",
              "        state[chain] = state[chain] ^ (state[chain] >> 17);",
              "        state[chain] = state[chain] ^ (state[chain] << 5);",
              "        scan_in[chain] = state[chain][0];",
              "        sent[chain] = {sent[chain], state[chain][0] ? \"1\" : \"0\"};",
              "      end",
              "      #5;",
              "      " + " ".join(f"{name} = 1'b1;" for name in clocks),
              "      #5;",
              "      " + " ".join(f"{name} = 1'b0;" for name in clocks),
              "    end",
              f"    for (int chain = 0; chain < {chain_count}; chain++) begin",
              "      $display(\"CHAIN %0d SENT %s\", chain, sent[chain]);",
              "      $display(\"CHAIN %0d SEEN %s\", chain, seen[chain]);",
              "    end",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
