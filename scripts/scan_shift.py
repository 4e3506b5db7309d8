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


def connections(text):
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", text):
        if net.startswith("{"):
            bits = [net_name(bit) for bit in net.strip("{}").split(",")]
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        else:
            pins[pin] = net_name(net)
    return pins


# Hardened blocks are instances whose master is in blocks, a dict of their
# outputs; a chain runs through them by their scan ports.
def read_netlist(path, top, blocks=None):
    blocks = blocks or {}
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
            drivers[net_name(assign.group(1))] = ("assign", "assign", {"A": net_name(assign.group(2))}, "Y")
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("input", "output", "wire", "module"):
            continue
        cell, name, text_pins = instance.groups()
        pins = connections(text_pins)
        cells[name] = cell
        outputs = blocks.get(cell, OUTPUT_PINS)
        for pin, net in pins.items():
            if pin in outputs and net:
                drivers[net] = (name, cell, pins, pin)
    return ports, drivers, cells


def bus_outputs(ports):
    outputs = set()
    for name, (direction, width) in ports.items():
        if direction != "output":
            continue
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            outputs.add(name)
    return outputs


# --------------------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------------------

# Walks back from scan_out[c] to scan_in[c]: through scan flops by SI,
# through buffers and inverters by A, through a hardened block from its
# scan_out[k] to its scan_in[k] along the block's own chain k, and nothing
# else. Returns the flops, the parity of the inversions and the blocks.
def trace_chain(drivers, chain, blocks=None, label=""):
    blocks = blocks or {}
    label = label or f"chain {chain}"
    net = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    passed = []
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            fail(f"{label}: net {net} has no driver on the way to scan_in[{chain}]")
        name, cell, pins, pin = drivers[net]
        block_chain = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if cell in blocks and block_chain:
            inner = int(block_chain.group(1))
            inner_flops, inner_invert, _ = trace_chain(blocks[cell], inner, label=f"{label}: {name} chain {inner}")
            flops += inner_flops
            inversions += inner_invert
            passed.append(cell)
            net = pins.get(f"scan_in[{inner}]", "")
        elif cell == "assign" or BUFFERS.match(cell):
            net = pins["A"]
        elif INVERTERS.match(cell):
            inversions += 1
            net = pins["A"]
        elif SCAN_FLOPS.match(cell):
            flops += 1
            inversions += 1
            net = pins.get("SI", "")
        else:
            fail(f"{label}: passes through {name} ({cell})")
        if flops > 1000000:
            fail(f"{label}: loops")
    return flops, inversions % 2, tuple(passed)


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
    parser.add_argument("--block", nargs="*", default=[], metavar="MASTER=NETLIST",
                        help="hardened blocks whose own chains the top's chains run through")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out_dir = Path(options.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    block_drivers = {}
    block_outputs = {}
    block_flops = {}
    block_files = []
    flavours = set()
    for entry in options.block:
        master, _, path = entry.partition("=")
        block_ports, drivers, block_cells = read_netlist(path, master)
        block_drivers[master] = drivers
        block_outputs[master] = bus_outputs(block_ports)
        block_flops[master] = sum(1 for cell in block_cells.values() if SCAN_FLOPS.match(cell))
        flavours |= {cell.rsplit("_", 1)[1] for cell in block_cells.values() if "_ASAP7_75t_" in cell}
        block_files.append(str(Path(path).resolve()))

    ports, drivers, cells = read_netlist(options.netlist, options.top, block_outputs)

    if "scan_out" not in ports or not ports["scan_out"][1]:
        fail(f"{options.top} has no scan_out bus")
    high, low = map(int, re.findall(r"\d+", ports["scan_out"][1]))
    chains = range(low, high + 1)

    lengths = []
    inverts = []
    kinds = {}
    for chain in chains:
        flops, invert, passed = trace_chain(drivers, chain, block_drivers)
        lengths.append(flops)
        inverts.append(invert)
        kinds.setdefault(passed, []).append(flops)
        through = f", through {', '.join(passed)}" if passed else ""
        print(f"chain {chain}: {flops} scan flops, {'inverting' if invert else 'not inverting'}{through}")

    scan_flops = sum(1 for cell in cells.values() if SCAN_FLOPS.match(cell))
    scan_flops += sum(block_flops[cell] for cell in cells.values() if cell in block_flops)
    if sum(lengths) != scan_flops:
        fail(f"the chains hold {sum(lengths)} of the {scan_flops} scan flops")

    # Chains through the same blocks are balanced against each other.
    for passed, group in kinds.items():
        spread = (max(group) - min(group)) / max(group)
        name = ", ".join(passed) if passed else "own flops only"
        if spread > BALANCE:
            fail(f"chain lengths {group} ({name}) differ by {100 * spread:.2f} %, more than {100 * BALANCE:.0f} %")
        print(f"chains ({name}): {len(group)}, lengths within {100 * spread:.2f} %")
    print(f"chains: {len(lengths)} holding all {scan_flops} scan flops")

    flavours |= {cell.rsplit("_", 1)[1] for cell in cells.values() if "_ASAP7_75t_" in cell}
    files = cell_models(options.cell_models, out_dir, flavours)
    files += [str(Path(model).resolve()) for model in options.macro_models]
    files += block_files
    files += [str(Path(options.netlist).resolve()), str((out_dir / "nhr_scan_tb.sv").resolve())]
    (out_dir / "nhr_scan_tb.sv").write_text(testbench(options.top, ports, lengths, inverts))
    (out_dir / "files.f").write_text("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
