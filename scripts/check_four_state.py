#!/usr/bin/env python3
import argparse
import glob
import json
import re
import sys
from pathlib import Path

CONTROL = re.compile(r"(valid|ready|credit)$|^irq$")
CFG_DOMAIN = re.compile(r"^(axi_|irq$)")
IDLE_CYCLES = 300
TAIL_CYCLES = 60
RESET_CYCLES = 8
AXI_TIMEOUT = 32
ID_VALUE = 0x504543


def read_ports(path, top):
    text = Path(path).read_text()
    match = re.search(rf"\bmodule\s+{top}\b(.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"four-state: no module {top} in {path}")
    header = re.sub(r"//[^\n]*", "", match.group(1))
    ports = []
    for direction, width, name in re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header):
        ports.append((direction, width or "", name))
    if not ports:
        raise SystemExit(f"four-state: no ports found for {top} in {path}")
    return ports


def source_files(design_path, models):
    design = json.loads(Path(design_path).read_text())
    files = []
    for pattern in design["files"]:
        for path in sorted(glob.glob(pattern)) or [pattern]:
            if path not in files:
                files.append(path)
    for path in sorted(glob.glob(str(Path(models) / "*.sv"))):
        files.append(path)
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        raise SystemExit(f"four-state: missing sources {', '.join(missing)}")
    return design["top"], files


# delete the reset value of one register, keeping everything else
def remove_reset(source, register, target):
    lines = Path(source).read_text().splitlines(keepends=True)
    removed = None
    inside = False
    for index, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*!\s*\w*rst\w*\s*\)\s*begin", line):
            inside = True
        elif inside and re.search(r"\bend\b", line):
            inside = False
        elif inside and re.match(rf"\s*{re.escape(register)}\s*<=", line):
            removed = index
            break
    if removed is None:
        raise SystemExit(f"four-state: {register} has no reset value in {source}")
    print(f"four-state: removed line {removed + 1} of {source}: {lines[removed].strip()}")
    del lines[removed]
    Path(target).write_text("".join(lines))


def bench_text(top, ports):
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    controls = [name for _, name in outputs if CONTROL.search(name)]
    if not controls:
        raise SystemExit("four-state: the top has no control outputs")
    fixed = {"core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "tile_x", "tile_y", "scan_en", "test_mode"}
    axi_driven = {"axi_awvalid", "axi_awaddr", "axi_wvalid", "axi_wdata", "axi_wstrb", "axi_bready",
                  "axi_arvalid", "axi_araddr", "axi_rready"}

    out = []
    out.append("`timescale 1ns/1ps\n")
    out.append("module four_state_tb;")
    out.append("  import pec_pkg::*;\n")
    for width, name in inputs + outputs:
        out.append(f"  logic {width + ' ' if width else ''}{name};")
    out.append("")
    out.append(f"  {top} dut (.*);\n")

    out.append("  // cfg_clk rises on every second core_clk edge")
    out.append("  initial begin")
    out.append("    core_clk = 1'b0;")
    out.append("    cfg_clk = 1'b0;")
    out.append("    forever begin")
    out.append("      #0.4715 core_clk = 1'b1;")
    out.append("      cfg_clk = ~cfg_clk;")
    out.append("      #0.4715 core_clk = 1'b0;")
    out.append("    end")
    out.append("  end\n")

    out.append("  int core_cycle = 0;")
    out.append("  int core_release = -1;")
    out.append("  int cfg_release = -1;")
    out.append("  int unknown_count = 0;")
    out.append("  always @(posedge core_clk) core_cycle <= core_cycle + 1;\n")

    out.append("  // idle inputs: handshakes low, data random but known")
    out.append("  initial begin")
    out.append("    core_rst_n = 1'b0;")
    out.append("    cfg_rst_n = 1'b0;")
    out.append("    tile_x = 2'd1;")
    out.append("    tile_y = 2'd2;")
    out.append("    scan_en = 1'b0;")
    out.append("    test_mode = 1'b0;")
    for width, name in inputs:
        if name in fixed or name in axi_driven:
            continue
        if CONTROL.search(name):
            out.append(f"    {name} = '0;")
        elif width:
            out.append(f"    for (int bit_index = 0; bit_index < $bits({name}); bit_index++) "
                       f"{name}[bit_index] = $urandom_range(1, 0);")
        else:
            out.append(f"    {name} = $urandom_range(1, 0);")
    for name in sorted(axi_driven):
        out.append(f"    {name} = '0;")
    out.append("  end\n")

    out.append("  // shortest legal reset pulse of each domain")
    out.append("  initial begin")
    out.append(f"    repeat ({RESET_CYCLES}) @(posedge core_clk);")
    out.append("    #0.1 core_rst_n = 1'b1;")
    out.append("    @(posedge core_clk);")
    out.append("    core_release = core_cycle;")
    out.append("  end\n")
    out.append("  initial begin")
    out.append(f"    repeat ({RESET_CYCLES}) @(posedge cfg_clk);")
    out.append("    #0.1 cfg_rst_n = 1'b1;")
    out.append("    @(posedge cfg_clk);")
    out.append("    cfg_release = core_cycle;")
    out.append("  end\n")

    out.append("  // control outputs, from the edge that first samples the reset pin high")
    out.append("  always @(negedge core_clk) begin")
    for name in controls:
        release = "cfg_release" if CFG_DOMAIN.match(name) else "core_release"
        out.append(f"    if ({release} >= 0 && $isunknown({name})) begin")
        out.append("      unknown_count++;")
        out.append("      if (unknown_count <= 20)")
        out.append(f"        $display(\"FOUR-STATE X {name} = %b in core cycle %0d\", {name}, core_cycle);")
        out.append("    end")
    out.append("  end\n")

    out.append("  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);")
    out.append("    int waited;")
    out.append("    @(posedge cfg_clk);")
    out.append("    #0.1;")
    out.append("    axi_awaddr = address;")
    out.append("    axi_wdata = data;")
    out.append("    axi_wstrb = 4'hF;")
    out.append("    axi_awvalid = 1'b1;")
    out.append("    axi_wvalid = 1'b1;")
    out.append("    waited = 0;")
    out.append("    do begin")
    out.append("      @(posedge cfg_clk);")
    out.append("      waited++;")
    out.append(f"    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < {AXI_TIMEOUT});")
    out.append("    #0.1;")
    out.append("    axi_awvalid = 1'b0;")
    out.append("    axi_wvalid = 1'b0;")
    out.append("    axi_bready = 1'b1;")
    out.append("    waited = 0;")
    out.append("    do begin")
    out.append("      @(posedge cfg_clk);")
    out.append("      waited++;")
    out.append(f"    end while (axi_bvalid !== 1'b1 && waited < {AXI_TIMEOUT});")
    out.append(f"    if (waited >= {AXI_TIMEOUT}) $display(\"FOUR-STATE AXI write to %h had no response\", address);")
    out.append("    #0.1 axi_bready = 1'b0;")
    out.append("  endtask\n")

    out.append("  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);")
    out.append("    int waited;")
    out.append("    @(posedge cfg_clk);")
    out.append("    #0.1;")
    out.append("    axi_araddr = address;")
    out.append("    axi_arvalid = 1'b1;")
    out.append("    waited = 0;")
    out.append("    do begin")
    out.append("      @(posedge cfg_clk);")
    out.append("      waited++;")
    out.append(f"    end while (axi_arready !== 1'b1 && waited < {AXI_TIMEOUT});")
    out.append("    #0.1;")
    out.append("    axi_arvalid = 1'b0;")
    out.append("    axi_rready = 1'b1;")
    out.append("    waited = 0;")
    out.append("    do begin")
    out.append("      @(posedge cfg_clk);")
    out.append("      waited++;")
    out.append(f"    end while (axi_rvalid !== 1'b1 && waited < {AXI_TIMEOUT});")
    out.append("    data = axi_rdata;")
    out.append(f"    if (waited >= {AXI_TIMEOUT}) $display(\"FOUR-STATE AXI read of %h had no response\", address);")
    out.append("    #0.1 axi_rready = 1'b0;")
    out.append("  endtask\n")

    out.append("  initial begin")
    out.append("    logic [31:0] identity;")
    out.append("    logic [31:0] status;")
    out.append("    int failed;")
    out.append("    wait (core_release >= 0 && cfg_release >= 0);")
    out.append(f"    repeat ({IDLE_CYCLES}) @(posedge core_clk);")
    out.append("    axi_write(12'h00C, 32'h1);")
    out.append("    axi_read(12'h000, identity);")
    out.append("    axi_read(12'h008, status);")
    out.append(f"    repeat ({TAIL_CYCLES}) @(posedge core_clk);")
    out.append("    failed = unknown_count;")
    out.append(f"    if (identity[31:8] !== 24'h{ID_VALUE:06X}) begin")
    out.append("      $display(\"FOUR-STATE ID read %h\", identity);")
    out.append("      failed++;")
    out.append("    end")
    out.append("    if ($isunknown(status)) begin")
    out.append("      $display(\"FOUR-STATE STATUS read %b\", status);")
    out.append("      failed++;")
    out.append("    end")
    out.append(f"    $display(\"FOUR-STATE {len(controls)} control outputs, %0d core cycles, released at core cycle %0d (core_clk) "
               "and %0d (cfg_clk), %0d unknown samples\", core_cycle, core_release, cfg_release, unknown_count);")
    out.append("    if (failed != 0) begin")
    out.append("      $error(\"FOUR-STATE FAIL\");")
    out.append("    end else begin")
    out.append("      $display(\"FOUR-STATE PASS\");")
    out.append("    end")
    out.append("    $finish;")
    out.append("  end\n")

    out.append("  initial begin")
    out.append(f"    #{(IDLE_CYCLES + TAIL_CYCLES + 40 * RESET_CYCLES + 20 * AXI_TIMEOUT) * 2}.0;")
    out.append("    $error(\"FOUR-STATE FAIL: watchdog\");")
    out.append("    $finish;")
    out.append("  end\n")
    out.append("endmodule")
    return "\n".join(out) + "\n", controls


def main():
    parser = argparse.ArgumentParser(description="Write the bench and file list of the four-state reset simulation.")
    parser.add_argument("--design", default="designs/pec_tile.json")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--out", required=True, help="folder for the bench, the file list and any broken copy")
    parser.add_argument("--break-reset", nargs=2, metavar=("FILE", "REGISTER"),
                        help="simulate a copy of FILE in which REGISTER has lost its reset value")
    parser.add_argument("--break-list", help="a file whose first line is FILE REGISTER, as --break-reset")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top, files = source_files(args.design, args.models)

    broken = args.break_reset
    if args.break_list:
        words = Path(args.break_list).read_text().split()
        if len(words) < 2:
            raise SystemExit(f"four-state: {args.break_list} names no file and register")
        broken = words[:2]
    if broken:
        source, register = broken
        if source not in files:
            raise SystemExit(f"four-state: {source} is not a source of {top}")
        copy = out / Path(source).name
        remove_reset(source, register, copy)
        files[files.index(source)] = str(copy)

    top_file = next((path for path in files if Path(path).name == f"{top}.sv"), None)
    if top_file is None:
        raise SystemExit(f"four-state: no {top}.sv among the sources")
    text, controls = bench_text(top, read_ports(top_file, top))
    (out / "four_state_tb.sv").write_text(text)
    (out / "files.f").write_text("\n".join(files + [str(out / "four_state_tb.sv")]) + "\n")
    print(f"four-state: {len(controls)} control outputs of {top}: {' '.join(controls)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
