# ==========================================================================
# scan_shift.py : scan chain trace and shift testbench for a netlist
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOPS = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BALANCE = 0.01


def fail(message):
    print(f"SCAN-FAIL: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(1)

    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    drivers = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            drivers[net_name(assign.group(1))] = ("assign", "assign", {"A": net_name(assign.group(2))})
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("input", "output", "wire", "module"):
            continue
        cell, name, connections = instance.groups()
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
        cells[name] = cell
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, cell, pins)
    return ports, drivers, cells


# --------------------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------------------

# Walks back from scan_out[c] to scan_in[c]: through scan flops by SI,
# through buffers and inverters by A, and nothing else.
def trace_chain(drivers, chain):
    net = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver on the way to scan_in[{chain}]")
        name, cell, pins = drivers[net]
        if cell == "assign" or BUFFERS.match(cell):
            net = pins["A"]
        elif INVERTERS.match(cell):
            inversions += 1
            net = pins["A"]
        elif SCAN_FLOPS.match(cell):
            flops += 1
            inversions += 1
            net = pins.get("SI", "")
        else:
            fail(f"chain {chain}: passes through {name} ({cell})")
        if flops > 100000:
            fail(f"chain {chain}: loops")
    return flops, inversions % 2


# --------------------------------------------------------------------------
# Kit cell models
# --------------------------------------------------------------------------

# The kit ships Verilog models for one flavour (R), and empty modules for
# its fill and tap cells. Each other flavour in the netlist gets a run-time
# copy under its own suffix, without the primitives, which the R files
# already define.
def cell_models(model_dir, out_dir, flavours):
    files = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(model_dir) / "empty.v"]
    if not files:
        fail(f"no cell models in {model_dir}")
    listed = [str(path.resolve()) for path in files]
    for flavour in sorted(flavours - {"R"}):
        for path in files:
            text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", path.read_text(), flags=re.S)
            text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            copy = out_dir / path.name.replace("RVT", f"{flavour}VT").replace("empty", f"empty_{flavour}")
            copy.write_text(text)
            listed.append(str(copy.resolve()))
    return listed


# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

TESTBENCH = """\
`timescale 1ns/1ps

module nhr_scan_tb;

  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};
  localparam int CYCLES = {cycles};

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CYCLES-1:0] sent [CHAINS];
  logic [31:0]       state [CHAINS];
  int                checked [CHAINS];
  int                wrong [CHAINS];

  {top} u_dut (
{connections}
  );

  always #5 clk = ~clk;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h1F2E3D4C ^ (32'h01010101 * (c + 1));
      checked[c] = 0;
      wrong[c] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= LENGTH[c]) begin
          checked[c]++;
          if (scan_out[c] !== (sent[c][cycle - LENGTH[c]] ^ INVERTS[c])) begin
            if (wrong[c] == 0) begin
              $display("chain %0d: cycle %0d: scan_out is %b, expected %b (bit %0d shifted in)",
                       c, cycle, scan_out[c], sent[c][cycle - LENGTH[c]] ^ INVERTS[c], cycle - LENGTH[c]);
            end
            wrong[c]++;
          end
        end
        state[c] = state[c] ^ (state[c] << 13);
        state[c] = state[c] ^ (state[c] >> 17);
        state[c] = state[c] ^ (state[c] << 5);
        sent[c][cycle] = state[c][0];
        scan_in[c] = state[c][0];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, inverting %0d, %0d bits checked, %0d wrong",
               c, LENGTH[c], INVERTS[c], checked[c], wrong[c]);
      if (wrong[c] != 0 || checked[c] == 0) begin
        $error("chain %0d does not shift intact", c);
      end
    end
    $display("scan shift: %0d chains checked", CHAINS);
    $finish;
  end

endmodule
"""


def testbench(top, ports, lengths, inverts):
    held = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "clk": "clk",
            "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for name, (direction, width) in sorted(ports.items()):
        if name in held:
            lines.append(f"    .{name}({held[name]})")
        elif direction == "input":
            lines.append(f"    .{name}('0)")
    missing = [name for name in held if name not in ports]
    if missing:
        fail(f"{top} has no port {', '.join(missing)}")
    return TESTBENCH.format(
        chains=len(lengths),
        lengths=", ".join(str(length) for length in lengths),
        inverts=", ".join(f"1'b{invert}" for invert in inverts),
        cycles=2 * max(lengths) + 64,
        top=top,
        connections=",\n".join(lines),
    )


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out_dir = Path(options.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    ports, drivers, cells = read_netlist(options.netlist, options.top)

    if "scan_out" not in ports or not ports["scan_out"][1]:
        fail(f"{options.top} has no scan_out bus")
    high, low = map(int, re.findall(r"\d+", ports["scan_out"][1]))
    chains = range(low, high + 1)

    lengths = []
    inverts = []
    for chain in chains:
        flops, invert = trace_chain(drivers, chain)
        lengths.append(flops)
        inverts.append(invert)
        print(f"chain {chain}: {flops} scan flops, {'inverting' if invert else 'not inverting'}")

    scan_flops = sum(1 for cell in cells.values() if SCAN_FLOPS.match(cell))
    if sum(lengths) != scan_flops:
        fail(f"the chains hold {sum(lengths)} of the {scan_flops} scan flops")
    spread = (max(lengths) - min(lengths)) / max(lengths)
    if spread > BALANCE:
        fail(f"chain lengths {lengths} differ by {100 * spread:.2f} %, more than {100 * BALANCE:.0f} %")
    print(f"chains: {len(lengths)} holding all {scan_flops} scan flops, lengths within {100 * spread:.2f} %")

    flavours = {cell.rsplit("_", 1)[1] for cell in cells.values() if "_ASAP7_75t_" in cell}
    files = cell_models(options.cell_models, out_dir, flavours)
    files += [str(Path(model).resolve()) for model in options.macro_models]
    files += [str(Path(options.netlist).resolve()), str((out_dir / "nhr_scan_tb.sv").resolve())]
    (out_dir / "nhr_scan_tb.sv").write_text(testbench(options.top, ports, lengths, inverts))
    (out_dir / "files.f").write_text("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
