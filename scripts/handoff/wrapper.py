#!/usr/bin/env python3
import argparse
import re
import sys


def ports(path, module):
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(rf"^module {module}\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            found.append((direction, (width or "").strip(), name.strip()))
    if not found:
        raise ValueError(f"{path}: module {module} has no ports")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        found = ports(args.netlist, args.module)
    except (OSError, ValueError) as error:
        print(f"wrapper: {error}")
        return 1
    name = f"{args.module}_wrapper"
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {port}" for _, _, port in found))
    lines.append(");")
    for direction, width, port in found:
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
    lines.append(f"  {args.module} u_block (")
    lines.append(",\n".join(f"    .{port}({port})" for _, _, port in found))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrapper: {name} with {len(found)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
