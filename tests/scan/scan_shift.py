#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from collections import Counter
from pathlib import Path

EXTRA_BITS = 128  # shifted past the longest chain
SHORTEST_MATCH = 64  # bits a trial length must match before it is reported
CHANNELS = 4
CHANNEL_CHAINS = 4
CLOCK_PERIOD_NS = 10

SRAM_MODELS = {"fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64"}
PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;", re.M)
MODULE_RE = re.compile(r"^\s*module\s+(\S+?)\s*\(", re.M)
INSTANCE_RE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.?)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
SCAN_FLOP_RE = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
SIMPLE_NAME_RE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

SYNC_MODULE = "cme_sync"
# Registers held at X with the synchronizer first stages: the partition's
# FIFO head word, loaded from the group clock's FIFO words, whose D pins miss
# flat shift-mode hold in the same way. The locked flat shift constraints
# carry no false path to them; the hold shows that one would be safe.
HELD_REGISTERS = {"cme_channel": [r"fifo_word\[\d+\]_reg"]}
RTL_MODULE_RE = re.compile(r"^\s*module\s+(\w+)", re.M)
RTL_INSTANCE_RE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)
COMMENT_RE = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class ScanError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise ScanError(f"missing {path}")
    return path


# CHAIN LISTS
def read_chain_list(level_dir):
    counts = Counter()
    for line in need(level_dir / "scan_chains.list").read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            raise ScanError(f"{level_dir / 'scan_chains.list'}: bad line '{line}'")
        counts[int(fields[0])] += 1
    if not counts:
        raise ScanError(f"{level_dir / 'scan_chains.list'} lists no flops")
    return counts


def read_chain_table(level_dir):
    table = {}
    for line in need(level_dir / "reports" / "scan_chains.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0].isdigit() and fields[4].isdigit():
            table[int(fields[0])] = (fields[1], int(fields[4]))
    if not table:
        raise ScanError(f"{level_dir / 'reports' / 'scan_chains.txt'} has no chains")
    return table


def level_chains(level_dir):
    counts = read_chain_list(level_dir)
    table = read_chain_table(level_dir)
    for chain in sorted(set(counts) | set(table)):
        listed = counts.get(chain, 0)
        reported = table.get(chain, ("", 0))[1]
        if listed != reported:
            raise ScanError(f"{level_dir} chain {chain}: {listed} flops in scan_chains.list, {reported} in reports/scan_chains.txt")
    return {chain: {"clock": clock, "length": length} for chain, (clock, length) in table.items()}


def expected_chains(level, channel_dir, top_dir):
    channel = level_chains(channel_dir)
    if level == "cme_channel":
        return channel

    # Chain 4k+j of the top is chain j of u_channelk, plus any top flops the list puts on it.
    chains = {}
    for k in range(CHANNELS):
        for j in range(CHANNEL_CHAINS):
            if j not in channel:
                raise ScanError(f"cme_channel has no chain {j}")
            clock = channel[j]["clock"]
            if clock == "grp_clk":
                clock = f"grp_clk{k}"
            chains[CHANNEL_CHAINS * k + j] = {"clock": clock, "length": channel[j]["length"]}
    for chain, entry in level_chains(top_dir).items():
        if chain in chains:
            chains[chain]["length"] += entry["length"]
        else:
            chains[chain] = entry
    return chains


# NETLISTS
def module_text(text, name):
    match = re.search(rf"^\s*module\s+{re.escape(name)}\s*\(", text, re.M)
    if not match:
        return None
    end = text.find("endmodule", match.end())
    return text[match.start():end]


def read_ports(text, name):
    body = module_text(text, name)
    if body is None:
        raise ScanError(f"netlist has no module {name}")
    ports = {}
    for direction, msb, lsb, port in PORT_RE.findall(body):
        ports[port] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
    return ports


def instance_masters(text):
    masters = {}
    for master, _, first in INSTANCE_RE.findall(text):
        if master in KEYWORDS:
            continue
        connected = masters.get(master, False)
        masters[master] = connected or first not in (")", "")
    return masters


def library_cells(cells_file):
    return set(MODULE_RE.findall(cells_file.read_text()))


def icg_model(name):
    return f"""module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @*
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def write_extra_cells(netlists, cells_file, out_dir):
    defined = library_cells(cells_file) | SRAM_MODELS
    masters = {}
    for netlist in netlists:
        text = netlist.read_text()
        defined |= set(MODULE_RE.findall(text))
        for master, connected in instance_masters(text).items():
            masters[master] = masters.get(master, False) or connected

    # The kit's clock gates carry no function that read_liberty models.
    models = []
    for master in sorted(masters):
        if master in defined:
            continue
        if master.startswith("ICG"):
            models.append(icg_model(master))
        elif not masters[master]:
            models.append(f"module {master} ();\nendmodule\n")
        else:
            raise ScanError(f"no model for cell {master}")
    (out_dir / "extra_cells.v").write_text("".join(models))


# SYNCHRONIZER FIRST STAGES
def rtl_children(design):
    modules = {}
    for name in json.loads(need(design).read_text())["files"]:
        text = COMMENT_RE.sub("", need(Path(name)).read_text())
        for match in RTL_MODULE_RE.finditer(text):
            modules[match.group(1)] = text[match.end():text.find("endmodule", match.end())]
    if SYNC_MODULE not in modules:
        raise ScanError(f"{design} lists no module {SYNC_MODULE}")
    return {module: [(master, instance) for master, instance in RTL_INSTANCE_RE.findall(body) if master in modules]
            for module, body in modules.items()}


def sync_prefixes(children, module, netlist_modules):
    prefixes = []
    for master, instance in children.get(module, []):
        if master == SYNC_MODULE:
            prefixes.append(instance)
        elif master not in netlist_modules:
            prefixes += [f"{instance}.{inner}" for inner in sync_prefixes(children, master, netlist_modules)]
    return prefixes


def bit_order(name):
    match = re.search(r"\[(\d+)\]_reg$", name)
    return int(match.group(1)) if match else -1


def first_stages(level, netlists, children):
    bodies = {}
    for netlist in netlists:
        text = netlist.read_text()
        for module in MODULE_RE.findall(text):
            bodies[module] = module_text(text, module)

    # The flat netlist names a first stage <instance path>.stage1[<bit>]_reg.
    stages = []

    def visit(module, path):
        body = bodies[module]
        flops = {name.lstrip("\\") for _, name in SCAN_FLOP_RE.findall(body)}
        for prefix in sync_prefixes(children, module, set(bodies)):
            pattern = re.compile(rf"{re.escape(prefix)}\.stage1(\[\d+\])?_reg")
            found = sorted((name for name in flops if pattern.fullmatch(name)), key=bit_order)
            if not found:
                raise ScanError(f"{module} has no scan flop {prefix}.stage1_reg")
            stages.extend(path + [name] for name in found)
        for held in HELD_REGISTERS.get(module, []):
            found = sorted((name for name in flops if re.fullmatch(held, name)), key=bit_order)
            if not found:
                raise ScanError(f"{module} has no scan flop matching {held}")
            stages.extend(path + [name] for name in found)
        for master, instance, _ in INSTANCE_RE.findall(body):
            if master in bodies and master != module:
                visit(master, path + [instance.lstrip("\\")])

    visit(level, [])
    if not stages:
        raise ScanError(f"{level} has no synchronizer first stage")
    return stages


def verilog_path(parts):
    return ".".join(part if SIMPLE_NAME_RE.fullmatch(part) else f"\\{part} " for part in parts)


def sta_path(parts):
    return "/".join(part if SIMPLE_NAME_RE.fullmatch(part) else re.sub(r"([\[\]/])", r"\\\1", part) for part in parts)


def write_bench_cells(cells_file, out_dir):
    # Icarus merges a port with the net outside it, so a force on a flop's
    # D port reaches every load of that net. The scan flop models take D
    # and SI through their own buffers, and the bench forces those.
    text = cells_file.read_text()
    models = 0

    def buffer_pins(match):
        nonlocal models
        body = match.group(0)
        head, sep, rest = body.partition("  assign ")
        if not sep:
            raise ScanError(f"{cells_file}: scan flop model without assigns")
        rest = re.sub(r"(=[^;]*;)", lambda rhs: re.sub(r"\b(D|SI)\b", r"\1_pin", rhs.group(1)), sep + rest)
        if re.search(r"\b(D|SI)\b", rest.split("endmodule")[0]):
            raise ScanError(f"{cells_file}: scan flop model reads D or SI outside an assign")
        models += 1
        return head + "  wire D_pin = D;\n  wire SI_pin = SI;\n" + rest

    text = re.sub(r"^module SDFH\w+\(.*?^endmodule", buffer_pins, text, flags=re.M | re.S)
    if not models:
        raise ScanError(f"{cells_file} has no SDFH model")
    (out_dir / "bench_cells.v").write_text(text)


# BENCH
def write_bench(level, ports, cycles, out_dir, forced):
    width = ports["scan_in"][1]
    clocks = [port for port in ports if port == "core_clk" or port.startswith("grp_clk")]
    resets = [port for port in ports if port == "core_rst_n" or port.startswith("grp_rst_n")]

    connections = []
    for port, (direction, port_width) in ports.items():
        if port in clocks:
            value = "scan_clk"
        elif port in resets:
            value = "1'b1"
        elif port == "scan_en":
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = f"{port_width}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    port_map = ",\n".join(connections)
    force_lines = "\n".join(f"    force dut.{verilog_path(parts)}.{pin}_pin = 1'bx;" for parts, pin in forced)
    forced_x = ",\n".join(f"    dut.{verilog_path(parts)}.{pin}_pin === 1'bx" for parts, pin in forced)

    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic scan_clk = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:CYCLES-1];
  integer capture;

  integer held, held_file;
  integer fewest_held = {len(forced)};

  always #{CLOCK_PERIOD_NS // 2} scan_clk = ~scan_clk;

  {level} dut (
{port_map}
  );

  // SYNCHRONIZER FIRST STAGES AND FIFO HEAD WORD
  // Their D inputs are held at X through the whole load and unload. With
  // scan_en high no chain may pick the X up, which covers the shift-mode
  // false paths to these pins.
  wire [{len(forced) - 1}:0] forced_x = {{
{forced_x}
  }};

  // One capture line a cycle, sampled at the falling edge.
  initial begin
{force_lines}
    $readmemb("{out_dir.resolve() / 'pattern.txt'}", pattern);
    capture = $fopen("{out_dir.resolve() / 'capture.txt'}", "w");
    $fdisplay(capture, "%b", scan_out);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      @(negedge scan_clk);
      $fdisplay(capture, "%b", scan_out);
      held = $countones(forced_x);
      if (held < fewest_held) fewest_held = held;
    end
    $fclose(capture);
    held_file = $fopen("{out_dir.resolve() / 'held.txt'}", "w");
    $fdisplay(held_file, "%0d", fewest_held);
    $fclose(held_file);
    $finish;
  end

endmodule
"""
    (out_dir / "scan_shift_tb.sv").write_text(bench)


def write_pattern(width, cycles, out_dir):
    generator = random.Random(0x5CA9)
    streams = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in range(width)}
    lines = []
    for cycle in range(cycles):
        lines.append("".join(str(streams[bit][cycle]) for bit in reversed(range(width))))
    (out_dir / "pattern.txt").write_text("\n".join(lines) + "\n")


def prepare(args):
    out_dir = Path(args.out_dir)
    channel_dir = Path(args.channel_dir)
    top_dir = Path(args.top_dir)
    chains = expected_chains(args.level, channel_dir, top_dir)

    netlists = [need(channel_dir / "final.v")]
    if args.level == "cme_top":
        netlists.insert(0, need(top_dir / "final.v"))

    ports = read_ports(netlists[0].read_text(), args.level)
    if "scan_in" not in ports or "scan_out" not in ports:
        raise ScanError(f"{args.level} has no scan_in or scan_out port")
    width = ports["scan_in"][1]
    if sorted(chains) != list(range(width)):
        raise ScanError(f"chains {sorted(chains)} do not cover scan_in[{width - 1}:0]")
    cycles = max(entry["length"] for entry in chains.values()) + EXTRA_BITS

    stages = first_stages(args.level, netlists, rtl_children(Path(args.design)))
    forced = [(parts, "D") for parts in stages]
    # A negative run puts the X on SI of the first stage instead.
    if args.x_on_si:
        forced[0] = (stages[0], "SI")
    (out_dir / "forced_pins.txt").write_text("".join(f"{sta_path(parts + [pin])}\n" for parts, pin in forced))
    print(f"{len(forced)} D pins (synchronizer first stages, FIFO head word) forced to X, listed in {out_dir / 'forced_pins.txt'}")

    write_extra_cells(netlists, Path(args.cells), out_dir)
    write_bench_cells(Path(args.cells), out_dir)
    write_pattern(width, cycles, out_dir)
    write_bench(args.level, ports, cycles, out_dir, forced)
    with open(out_dir / "chains.txt", "w") as table:
        for chain in sorted(chains):
            table.write(f"{chain} {chains[chain]['clock']} {chains[chain]['length']}\n")
    (out_dir / "netlists.txt").write_text("".join(f"{path.resolve()}\n" for path in netlists))


# CHECK
def compare(sent, received, length):
    parity = length & 1
    errors = unknown = 0
    for cycle in range(length, len(received)):
        bit = received[cycle]
        if bit not in "01":
            unknown += 1
        elif int(bit) != sent[cycle - length] ^ parity:
            errors += 1
    return len(received) - length, errors, unknown


def delivers(sent, received, length):
    parity = length & 1
    for cycle in range(length, len(received)):
        bit = received[cycle]
        if bit not in "01" or int(bit) != sent[cycle - length] ^ parity:
            return False
    return True


def check(args):
    out_dir = Path(args.out_dir)
    chains = {}
    for line in need(out_dir / "chains.txt").read_text().splitlines():
        chain, clock, length = line.split()
        chains[int(chain)] = (clock, int(length))
    pattern = need(out_dir / "pattern.txt").read_text().split()
    capture = need(out_dir / "capture.txt").read_text().split()
    width = len(pattern[0])
    if len(capture) != len(pattern) + 1 or any(len(line) != width for line in capture):
        raise ScanError(f"capture has {len(capture)} cycles, {len(pattern) + 1} expected")

    forced = need(out_dir / "forced_pins.txt").read_text().split()
    if not forced:
        raise ScanError("no D pin was forced to X")
    held = need(out_dir / "held.txt").read_text().split()
    if held != [str(len(forced))]:
        raise ScanError(f"{' '.join(held) or 'no'} of {len(forced)} forced pins read X through the shift")
    print(f"{len(forced)} D pins (synchronizer first stages, FIFO head word) held at X")

    failed = []
    for chain, (clock, length) in sorted(chains.items()):
        bit = width - 1 - chain
        sent = [int(line[bit]) for line in pattern]
        received = "".join(line[bit] for line in capture).lower()
        compared, errors, unknown = compare(sent, received, length)
        if not errors and not unknown:
            result = f"pass ({compared} bits)"
        else:
            result = f"FAIL {errors} wrong, {unknown} X/Z of {compared} bits"
            trials = range(len(received) - SHORTEST_MATCH + 1)
            found = next((trial for trial in trials if trial != length and delivers(sent, received, trial)), None)
            if found is not None:
                result += f", delivers after {found} flops"
            failed.append(chain)
        print(f"chain {chain:<3d} {clock:<10s} {length:5d} flops  {result}")

    if failed:
        print(f"SCAN SHIFT FAIL chains {' '.join(str(chain) for chain in failed)}")
        return 1
    print(f"SCAN SHIFT PASS with {len(forced)} D pins (synchronizer first stages, FIFO head word) held at X")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    bench = steps.add_parser("bench")
    bench.add_argument("level", choices=["cme_channel", "cme_top"])
    bench.add_argument("out_dir")
    bench.add_argument("--channel-dir", default="build/cme_channel")
    bench.add_argument("--top-dir", default="build/cme_top")
    bench.add_argument("--cells", required=True)
    bench.add_argument("--design", default="design.json")
    bench.add_argument("--x-on-si", action="store_true")
    result = steps.add_parser("check")
    result.add_argument("out_dir")
    args = parser.parse_args()

    try:
        if args.step == "bench":
            prepare(args)
            return 0
        return check(args)
    except ScanError as error:
        print(f"SCAN SHIFT FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
