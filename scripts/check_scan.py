#!/usr/bin/env python3
# Scan flush through every chain

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import threading
import time

import asap7_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAMS = ["fakeram7_2048x39", "fakeram_256x64"]
SHIFT_PERIOD_NS = 10.0
MARGIN = 64
HEAD = [0, 1, 1, 0]


def fail(message):
    print(f"check_scan: FAIL {message}", flush=True)
    sys.exit(1)


# Take the netlists and the chain descriptions
parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist in Icarus")
parser.add_argument("--netlist", action="append", required=True, help="gate netlist; repeat for hardened blocks")
parser.add_argument("--top", required=True, help="module at the top of the chains")
parser.add_argument("--chains", action="append", default=[], help="chain description of the top's own chains")
parser.add_argument("--block", action="append", default=[],
                    help="INSTANCES=FILE: chains of hardened blocks, chain k of instance n is the top's chain n*K+k")
parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "scan"))
parser.add_argument("--timeout", type=float, help="seconds; default 1800, or more for a large shift cone")
parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
args = parser.parse_args()

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not installed")
for path in args.netlist:
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
os.makedirs(args.out, exist_ok=True)


# Read one chain description
# A chain line gives the index, the scan ports, the number of stages and the inversions from scan_in to scan_out.
def read_chains(path):
    if not os.path.isfile(path):
        fail(f"chain description {path} is missing")
    chains = {}
    stages = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 6 and fields[1].isdigit() and fields[4].isdigit():
                chains[int(fields[1])] = {"in": fields[2], "out": fields[3], "length": int(fields[4]),
                                          "inversions": int(fields[5]) % 2}
            elif fields[0] == "flop" and len(fields) == 5 and fields[1].isdigit():
                stages[int(fields[1])] = stages.get(int(fields[1]), 0) + 1
            else:
                fail(f"{path}:{number} cannot be parsed: {line.strip()}")
    if not chains:
        fail(f"{path} describes no chain")
    for index, chain in chains.items():
        if stages.get(index, 0) != chain["length"]:
            fail(f"{path}: chain {index} lists {stages.get(index, 0)} flops but gives length {chain['length']}")
    return chains


# Split a netlist into modules and their statements
# Escaped names end at white space, so statements split at semicolons once attributes are gone.
def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as text:
            source = re.sub(r"(?s)\(\*.*?\*\)", "", text.read())
        for match in re.finditer(r"(?ms)^\s*module\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", source):
            statements = [statement.strip() for statement in match.group(3).split(";") if statement.strip()]
            modules[match.group(1)] = {"ports": match.group(2), "statements": statements}
    return modules


# Give a module's pin directions from its declarations
def directions(statements):
    pins = {}
    for statement in statements:
        declaration = re.match(r"(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(.*)$", statement, re.S)
        if declaration:
            for name in declaration.group(2).split(","):
                pins[name.strip()] = declaration.group(1)
    return pins


# Name the nets of a connection, by their bus name
def nets(expression):
    return {re.sub(r"\[[^\]]*\]$", "", name) for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[[^\]]*\])?",
                                                                    expression)
            if not re.fullmatch(r"\d*'[bhd][0-9a-fA-FxzXZ_]+", name)}


# Keep only the cells that clock, enable or feed a scan path
# With scan_en at 1 a flop ignores D, so the logic that reaches only D pins cannot change a shift. It is dropped to make
# the run fast, and a flop whose SE is not 1 then sees an undriven D and breaks its chain instead of passing.
def reduce(name, modules, library, used_inputs):
    module = modules[name]
    pins = directions(module["statements"])
    instances = []
    kept_text = []
    for statement in module["statements"]:
        if re.match(r"(input|output|inout|wire|reg)\b", statement):
            kept_text.append(statement)
            continue
        if statement.startswith("assign"):
            left, _, right = statement[len("assign"):].partition("=")
            instances.append({"text": statement, "outputs": nets(left), "inputs": nets(right), "sinks": set()})
            continue
        match = re.match(r"(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"cannot parse a statement of {name}: {statement[:120]}")
        cell = match.group(1)
        if cell in library:
            cell_pins = library[cell]
        elif cell in modules:
            cell_pins = directions(modules[cell]["statements"])
            if cell not in used_inputs:
                reduce(cell, modules, library, used_inputs)
        else:
            fail(f"no model for {cell} in {name}")
        connections = dict(re.findall(r"\.(\\\S+|\w+)\s*\(([^()]*)\)", match.group(3)))
        entry = {"text": statement, "outputs": set(), "inputs": set(), "sinks": set()}
        for pin, expression in connections.items():
            if cell_pins.get(pin) == "output":
                entry["outputs"] |= nets(expression)
            else:
                entry["inputs"] |= nets(expression)
            if (cell in modules and pin in used_inputs[cell]) or (cell in library and "SI" in cell_pins
                                                                 and pin in ("SI", "SE", "CLK")):
                entry["sinks"] |= nets(expression)
        entry["block"] = cell in modules
        entry["cell"] = cell

        # Follow a flop or a block only through the pins that matter in shift
        if entry["block"] or "SI" in cell_pins:
            entry["inputs"] = set(entry["sinks"])
        instances.append(entry)

    # Walk back from the scan pins and the module's scan outputs
    drivers = {}
    for index, entry in enumerate(instances):
        for net in entry["outputs"]:
            drivers.setdefault(net, []).append(index)
    wanted = set(port for port, direction in pins.items() if direction == "output" and port.startswith("scan_out"))
    for entry in instances:
        wanted |= entry["sinks"]
    kept = set(index for index, entry in enumerate(instances) if entry["block"])
    for entry in (instances[index] for index in kept):
        wanted |= entry["sinks"]
    pending = list(wanted)
    while pending:
        net = pending.pop()
        for index in drivers.get(net, []):
            if index not in kept:
                kept.add(index)
                for source in instances[index]["inputs"] - wanted:
                    wanted.add(source)
                    pending.append(source)
    used_inputs[name] = {port for port, direction in pins.items() if direction == "input" and port in wanted}
    module["reduced"] = kept_text + [instances[index]["text"] for index in sorted(kept)]
    module["cells"] = (len(kept), len(instances))
    module["blocks"] = [instances[index]["cell"] for index in kept if instances[index]["block"]]


# Count the cells of a module's shift cone, each block once for every copy
def cone_cells(name, modules):
    module = modules[name]
    own = module["cells"][0] - len(module["blocks"])
    return own + sum(cone_cells(block, modules) for block in module["blocks"])


# Read the top module's ports
with open(args.netlist[0]) as text:
    netlist = text.read()
header = re.search(rf"(?ms)^\s*module\s+{re.escape(args.top)}\s*\((.*?)\);(.*?)^\s*endmodule", netlist)
if not header:
    fail(f"module {args.top} is not in {args.netlist[0]}")
ports = {}
for direction, msb, lsb, name in re.findall(r"(?m)^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", header.group(2)):
    ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
    if name not in ports:
        fail(f"{args.top} has no port {name}")
width = ports["scan_in"][1]

# Gather the chains by scan port bit
chains = {}
for path in args.chains:
    for index, chain in read_chains(path).items():
        bit = re.fullmatch(r"scan_in\[(\d+)\]", chain["in"])
        if not bit:
            fail(f"{path}: chain {index} starts at {chain['in']}, not at a scan_in bit")
        chains[int(bit.group(1))] = dict(chain, source=f"{os.path.relpath(path, ROOT)} chain {index}")
for entry in args.block:
    pattern, _, path = entry.partition("=")
    block_chains = read_chains(path)
    count = len(block_chains)
    instances = sorted(set(name for name in re.findall(r"(?m)^\s*\w+\s+\\?(\w+)\s*\(", header.group(2))
                           if fnmatch.fnmatch(name, pattern)))
    if not instances:
        fail(f"no instance of {args.top} matches {pattern}")
    for instance in instances:
        number = int(re.search(r"(\d+)$", instance).group(1))
        for index, chain in block_chains.items():
            top_index = number * count + index
            chains[top_index] = dict(chain, **{"in": f"scan_in[{top_index}]", "out": f"scan_out[{top_index}]",
                                              "source": f"{instance} chain {index}"})
missing = [index for index in range(width) if index not in chains]
if missing:
    fail(f"no description for chains {missing} of {width}")
for index, chain in chains.items():
    if chain["out"] != f"scan_out[{index}]":
        fail(f"the chain from {chain['in']} ends at {chain['out']}, not at scan_out[{index}]")
longest = max(chain["length"] for chain in chains.values())
print(f"check_scan: {args.top}, {width} chains, longest {longest} stages", flush=True)

# Build a pattern for every chain
# Each chain starts with 0110 and goes on with its own PRBS-15 sequence, so a wrong length, a swap of two chains or a
# stuck stage shows as a mismatch.
cycles = 2 * longest + MARGIN
patterns = []
for index in range(width):
    state = 0x5A5A ^ (index * 0x1F1) or 1
    bits = list(HEAD)
    while len(bits) < cycles:
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    patterns.append(bits)
with open(os.path.join(args.out, "scan_in.mem"), "w") as memory:
    for cycle in range(cycles):
        memory.write("".join(str(patterns[index][cycle]) for index in reversed(range(width))) + "\n")

# Write the bench
# Every other input is held at 0, with test_mode, scan_en and the resets at 1. The shift clock drives SCAN_CLK where the
# top has it, and otherwise both lane clock pins, as the top's root muxes do in test mode.
shift_clocks = ["SCAN_CLK"] if "SCAN_CLK" in ports else [name for name in ("CLK_HI", "CLK_LO") if name in ports]
if not shift_clocks:
    fail(f"{args.top} has neither SCAN_CLK nor CLK_HI")
connections = []
for name, (direction, size) in ports.items():
    if name == "scan_in":
        connections.append(".scan_in(scan_in)")
    elif name == "scan_out":
        connections.append(".scan_out(scan_out)")
    elif direction == "input" and name in shift_clocks:
        connections.append(f".{name}(shift_clock)")
    elif direction == "input":
        level = "1'b1" if name in ("test_mode", "scan_en", "rst_n", "HRESETn") else f"{size}'d0"
        connections.append(f".{name}({level})")
bench = os.path.join(args.out, "scan_flush_tb.v")
with open(bench, "w") as out:
    out.write(f"""`timescale 1ns/1ps
module scan_flush_tb;
  reg shift_clock;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {args.top} dut ({", ".join(connections)});

  initial begin
    $readmemb("{os.path.join(args.out, 'scan_in.mem')}", pattern);
    shift_clock = 1'b0;
    scan_in = pattern[0];
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #({SHIFT_PERIOD_NS / 2});
      shift_clock = 1'b1;
      #({SHIFT_PERIOD_NS / 2});
      shift_clock = 1'b0;
      $display("SHIFT %0d %b", cycle, scan_out);
      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];
      if (cycle % 500 == 0) begin
        $display("SCAN progress %0d of {cycles} shifts", cycle);
        $fflush;
      end
    end
    $display("SCAN done");
    $finish;
  end
endmodule
""")

# Compile the netlists with the platform's cell models
try:
    models = asap7_models.sram_models(args.out, SRAMS) + [asap7_models.cell_models(args.out)]
except asap7_models.ModelError as error:
    fail(str(error))
sources = args.netlist
if not args.full:
    library = {}
    for path in models:
        with open(path) as text:
            for match in re.finditer(r"(?ms)^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", text.read()):
                library[match.group(1)] = directions([part.strip() for part in match.group(3).split(";")])
    modules = read_modules(args.netlist)
    used_inputs = {}
    reduce(args.top, modules, library, used_inputs)
    reduced = os.path.join(args.out, "scan_cone.v")
    with open(reduced, "w") as out:
        for name in used_inputs:
            module = modules[name]
            out.write(f"module {name} ({module['ports']});\n")
            for statement in module["reduced"]:
                out.write(f"  {statement} ;\n")
            out.write("endmodule\n\n")
            print(f"check_scan: {name} keeps {module['cells'][0]} of {module['cells'][1]} cells in the shift cone",
                  flush=True)
    sources = [reduced]
    print(f"check_scan: {cone_cells(args.top, modules)} cells in the whole shift cone", flush=True)
image = os.path.join(args.out, "scan_flush_tb.vvp")
print(f"check_scan: compiling {', '.join(os.path.relpath(path, ROOT) for path in sources)}", flush=True)
result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb", bench] + sources + models,
                        capture_output=True, text=True)
errors = [line for line in (result.stdout + result.stderr).splitlines() if "Timing checks are not supported" not in line]
for line in errors[:20]:
    print(f"  iverilog: {line}", flush=True)
if result.returncode != 0:
    fail("Icarus could not build the bench")

# Scale the watchdog with the work
# A shift takes 5 to 7 us of Icarus time a cell, so the top with its eight partition copies needs well over
# the half hour that the partition alone is allowed. The default allows 20 us a cell and shift.
timeout = args.timeout
if timeout is None:
    timeout = 1800.0
    if not args.full:
        timeout = max(timeout, 20e-6 * cone_cells(args.top, modules) * cycles)

# Shift
print(f"check_scan: shifting {cycles} cycles at {SHIFT_PERIOD_NS:.0f} ns on {', '.join(shift_clocks)}, "
      f"watchdog {timeout:.0f} s", flush=True)
log_path = os.path.join(args.out, "scan_flush.log")
start = time.time()
seen = []
with open(log_path, "w") as log:
    process = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    done = False
    for line in process.stdout:
        log.write(line)
        if line.startswith("SHIFT "):
            seen.append(line.split()[2])
        elif line.startswith("SCAN progress"):
            print(f"  {line.strip()}, {time.time() - start:.0f} s", flush=True)
        elif line.startswith("SCAN done"):
            done = True
    process.wait()
    watchdog.cancel()
if time.time() - start >= timeout:
    fail(f"shift timed out after {timeout:.0f} s")
if process.returncode != 0 or not done or len(seen) != cycles:
    fail(f"the simulation did not finish (exit {process.returncode}, {len(seen)} of {cycles} shifts), see {log_path}")
print(f"check_scan: shifted in {time.time() - start:.0f} s", flush=True)


# Find the shift count and polarity at which a chain's output follows its input
def find_delay(sent, received):
    for delay in range(1, cycles - MARGIN):
        for polarity in (0, 1):
            if all(received[cycle] == str(sent[cycle - delay + 1] ^ polarity) for cycle in range(delay - 1, cycles)):
                return delay, polarity
    return None


# Compare every chain's output with its pattern
# The bit seen after shift k left the input L - 1 shifts earlier, inverted once for each inverting stage.
failed = []
lines = []
for index in range(width):
    chain = chains[index]
    column = [sample[width - 1 - index] for sample in seen]
    sent = patterns[index]
    length = chain["length"]
    compared = range(length - 1, cycles)
    wrong = [cycle for cycle in compared if column[cycle] != str(sent[cycle - length + 1] ^ chain["inversions"])]
    unknown = sum(1 for cycle in compared if column[cycle] not in "01")
    kind = "inverting" if chain["inversions"] else "non-inverting"
    if wrong:
        found = find_delay(sent, column)
        seen_as = (f"returns after {found[0]} shifts {'inverted' if found[1] else 'true'}" if found
                   else "never returns its pattern")
        lines.append(f"FAIL chain {index} ({chain['source']}, {length} stages, {kind}): {len(wrong)} of {len(compared)} "
                     f"bits wrong, {unknown} unknown, first after shift {wrong[0]}; the chain {seen_as}")
        failed.append(index)
    else:
        lines.append(f"ok   chain {index} ({chain['source']}, {length} stages, {kind}): {len(compared)} of "
                     f"{len(compared)} bits returned")

# Print the figures and the verdict
for line in lines:
    print(line, flush=True)
print(f"check_scan: {width - len(failed)} of {width} chains return their pattern", flush=True)
print(f"check_scan: {'FAIL' if failed else 'PASS'}", flush=True)
sys.exit(1 if failed else 0)
