#!/usr/bin/env python3
"""Write a netlist of three abutted tiles from the tile's routed netlist."""
import argparse
import re
import sys

# t1 abuts t0 on the east and t2 on the north; each link runs both ways
LINKS = [
    ("east", "t0", "mesh_e", "t1", "mesh_w"),
    ("north", "t0", "mesh_n", "t2", "mesh_s"),
]
SHARED = ("scan_en", "test_mode")
# each tile takes its clock from a port of its own, so that the arrivals can differ


def tile_ports(text, module):
    header = re.search(rf"^\s*module\s+{module}\s*\(", text, re.M)
    if not header:
        raise SystemExit(f"mesh_wrapper: no module {module} in the netlist")
    body = text[header.end():text.index("endmodule", header.end())]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    if not ports:
        raise SystemExit(f"mesh_wrapper: {module} declares no port")
    return ports


def declaration(width, net):
    return f"  wire {width} {net};" if width else f"  wire {net};"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="pec_tile")
    parser.add_argument("--top", default="pec_tile_mesh")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        ports = tile_ports(handle.read(), args.module)

    # link nets, by the port that each tile sees
    nets = {}
    for name, a, side_a, b, side_b in LINKS:
        for suffix in ("valid", "data", "credit"):
            nets[(a, f"{side_a}_out_{suffix}")] = f"{name}_out_{suffix}"
            nets[(b, f"{side_b}_in_{suffix}")] = f"{name}_out_{suffix}"
            nets[(b, f"{side_b}_out_{suffix}")] = f"{name}_back_{suffix}"
            nets[(a, f"{side_a}_in_{suffix}")] = f"{name}_back_{suffix}"
    for key, net in nets.items():
        if key[1] not in ports:
            raise SystemExit(f"mesh_wrapper: {args.module} has no port {key[1]}")

    tiles = sorted({link[1] for link in LINKS} | {link[3] for link in LINKS})
    inputs = list(SHARED) + [f"core_clk_{tile}" for tile in tiles]
    lines = [f"// written by scripts/mesh_wrapper.py from {args.netlist}",
             f"module {args.top} ({', '.join(inputs)});"]
    lines += [f"  input {name};" for name in inputs]
    declared = set()
    for (tile, port), net in sorted(nets.items()):
        if net not in declared:
            lines.append(declaration(ports[port][1], net))
            declared.add(net)
    for tile in tiles:
        connections = []
        for port, (direction, width) in ports.items():
            if port == "core_clk":
                net = f"core_clk_{tile}"
            elif port in SHARED:
                net = port
            elif (tile, port) in nets:
                net = nets[(tile, port)]
            else:
                # every other port gets a net of its own, so that its parasitics have somewhere to go
                net = f"{tile}_{port}"
                lines.append(declaration(width, net))
            connections.append(f"    .{port}({net})")
        lines.append(f"  {args.module} {tile} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines.append("endmodule")
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
