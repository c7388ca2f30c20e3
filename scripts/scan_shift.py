#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain tracing and shift simulation of a netlist
# ============================================================================

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from collections import defaultdict

CHAIN_COUNTS = {"wcb_bank": 8, "wcb_top": 40}
HARNESS = {"wcb_bank": "scan_shift_bank.sv", "wcb_top": "scan_shift_top.sv"}
BANK_CHAINS = 8
EXTRA_CYCLES = 128
MAX_CYCLES = 16384

# The sequential cells come from scan_cells.sv in place of the kit's file.
KIT_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v"]
MACRO_MODELS = ["models/tsense_env_pkg.sv", "models/fakeregfile_128x64.sv",
                "models/fakeram_32x46.sv", "models/thermal_sensor.sv"]

# Cells that carry a chain link unchanged or inverted
BUFFER_PATTERN = re.compile(r"^(BUF|HB)")
INVERTER_PATTERN = re.compile(r"^(INV|CKINV)")
PHYSICAL_PATTERN = re.compile(r"^(FILLER|DECAP|TAPCELL)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SYNCHRONIZER_PATTERN = re.compile(r"u_sync")
FIRST_STAGE_PATTERN = re.compile(r"u_sync.*sync_stage1")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,:=;#]")


# ============================================================================
# Netlist
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    size, value = token.split("'")
    base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
    number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
    width = int(size) if size else 32
    return ["1'b1" if (number >> index) & 1 else "1'b0" for index in range(width - 1, -1, -1)]


def parse_expression(tokens, position, module):
    """Bits of a net expression, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = token.lstrip("\\")
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        if tokens[position + 3] == ":":
            high, low = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 6
        return [f"{name}[{tokens[position + 2]}]"], position + 4
    return module.bits(name), position + 1


def parse_netlist(path, modules):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            width = None
            if statement and statement[0] == "[":
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if width:
                    module.widths[name] = width
                if token != "wire":
                    module.ports[name] = token
            position = end + 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1, module)
            right, position = parse_expression(tokens, position + 1, module)
            for target, source in zip(left, right):
                module.aliases[target] = source
            position += 1
        elif module is not None:
            master, name = token, tokens[position + 1].lstrip("\\")
            position += 2
            if tokens[position] == "#":
                raise SystemExit(f"{path}: parameterized instance {name} is not supported")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1].lstrip("\\")
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = parse_expression(tokens, position, module)
                position += 1
            module.instances.append((master, name, pins))
            position += 2
        else:
            position += 1
    return modules


def net_root(module, bit):
    seen = set()
    while bit in module.aliases and bit not in seen:
        seen.add(bit)
        bit = module.aliases[bit]
    return bit


def connectivity(module):
    """Net bit to its instance pins, with assign statements merged."""
    loads = defaultdict(list)
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                loads[net_root(module, bit)].append((master, name, pin_bit))
    ports = defaultdict(list)
    for port, direction in module.ports.items():
        for bit in module.bits(port):
            ports[net_root(module, bit)].append((bit, direction))
    return loads, ports


# ============================================================================
# Chain tracing
# ============================================================================

def instance_pins(module):
    return {name: (master, pins) for master, name, pins in module.instances}


def follow_link(module, loads, ports, pins_of, net):
    """Next element of a chain from a link net: a scan flop, a bank's chain,
    or the scan output the link reaches, with the inversions on the way."""
    pending = [(net_root(module, net), 0)]
    visited = set()
    found = []
    output = None
    while pending:
        net, inversions = pending.pop(0)
        if net in visited:
            continue
        visited.add(net)
        for master, name, pin in loads.get(net, []):
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", name, inversions))
            elif master == "wcb_bank" and pin.startswith("scan_in["):
                found.append(("bank", (name, int(pin[8:-1])), inversions))
            elif pin == "A" and (BUFFER_PATTERN.match(master) or INVERTER_PATTERN.match(master)):
                flip = 1 if INVERTER_PATTERN.match(master) else 0
                for bit in pins_of[name][1].get("Y", []):
                    pending.append((net_root(module, bit), inversions + flip))
        for bit, direction in ports.get(net, []):
            if direction == "output" and bit.startswith("scan_out[") and output is None:
                output = ("port", bit, inversions)
    if len(found) > 1:
        return ("fork", [item[1] for item in found], 0)
    if found:
        return found[0]
    return output or ("none", None, 0)


def trace_chains(module, chain_count, bank_chains):
    """Length, inversion count, members and end of each chain of a module."""
    loads, ports = connectivity(module)
    pins_of = instance_pins(module)
    chains = []
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        members = []
        seen = set()
        inversions = 0
        length = 0
        end = None
        while True:
            kind, item, flips = follow_link(module, loads, ports, pins_of, net)
            inversions += flips
            if kind == "flop":
                if item in seen:
                    end = f"loop at {item}"
                    break
                seen.add(item)
                members.append(item)
                length += 1
                inversions += 1
                net = pins_of[item][1]["QN"][0]
            elif kind == "bank":
                instance, bank_chain = item
                inner = bank_chains[bank_chain]
                if inner["end"] != f"scan_out[{bank_chain}]":
                    end = f"{instance} chain {bank_chain} broken"
                    break
                members.append(f"{instance}/chain{bank_chain}")
                length += inner["length"]
                inversions += inner["inversions"]
                net = pins_of[instance][1]["scan_out"][BANK_CHAINS - 1 - bank_chain]
            else:
                end = {"port": item, "fork": f"fork to {item}", "none": "none"}[kind]
                break
        chains.append({"chain": chain, "length": length, "inversions": inversions,
                       "members": members, "end": end})
    return chains


def synchronizer_faults(module, chains):
    """A synchronizer flop must stay off the chains, and its first stage must
    feed nothing but the second stage, so that no chain starts from it."""
    loads, ports = connectivity(module)
    pins_of = instance_pins(module)
    faults = []
    members = {}
    for chain in chains:
        for member in chain["members"]:
            members[member] = chain["chain"]
    for master, name, pins in module.instances:
        if not SYNCHRONIZER_PATTERN.search(name) or PHYSICAL_PATTERN.match(master):
            continue
        if name in members:
            faults.append(f"synchronizer {name} is on chain {members[name]}")
        if not FIRST_STAGE_PATTERN.search(name) or "QN" not in pins:
            continue
        pending = [net_root(module, pins["QN"][0])]
        while pending:
            net = pending.pop()
            for load_master, load_name, pin in loads.get(net, []):
                if pin in OUTPUT_PINS:
                    continue
                if pin == "A" and (BUFFER_PATTERN.match(load_master) or INVERTER_PATTERN.match(load_master)):
                    pending += [net_root(module, bit) for bit in pins_of[load_name][1].get("Y", [])]
                elif pin != "D" or "sync_stage2" not in load_name:
                    faults.append(f"synchronizer first stage {name} drives {load_name}/{pin}")
            for bit, direction in ports.get(net, []):
                faults.append(f"synchronizer first stage {name} drives port {bit}")
    return faults


def read_chain_report(path, chain_count):
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+) length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    # Older top reports number the spine chains from 0.
    if chain_count > BANK_CHAINS and lengths and max(lengths) < BANK_CHAINS:
        return {chain + chain_count - BANK_CHAINS: length for chain, length in lengths.items()}
    return lengths


# ============================================================================
# Simulation
# ============================================================================

def write_simulation_netlist(paths, target):
    """The kit has Verilog for its RVT cells only. The flavors share their
    function, so the copy names every cell by its RVT twin and drops the
    physical-only cells."""
    with open(target, "w") as copy:
        for path in paths:
            text = open(path).read()
            text = re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", text)
            text = re.sub(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
            copy.write(text)


def chain_pattern(chain, cycles):
    """A random bit stream of its own for each chain, with the chain number
    in its first byte."""
    generator = random.Random(0x5CA7 + 7919 * chain)
    bits = [(chain >> index) & 1 for index in range(8)]
    bits += [generator.getrandbits(1) for _ in range(cycles - 8)]
    return bits


def run_step(command, log, limit, step):
    """Run one step with its output in a log. A step that outlives its limit
    is stopped with every process it started and counts as a failure."""
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SystemExit(f"scan: {step} did not finish within {limit} s, see {log}")
    if status:
        raise SystemExit(f"scan: {step} failed, see {log}")
    print(f"scan: {step} took {time.time() - start:.0f} s", flush=True)


def simulate(top, netlists, work, cycles, chain_count, flow_home, threads, limit):
    os.makedirs(work, exist_ok=True)
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    netlist = os.path.join(work, "netlist.v")
    write_simulation_netlist(netlists, netlist)

    patterns = [chain_pattern(chain, cycles) for chain in range(chain_count)]
    pattern_file = os.path.join(work, "scan_in.mem")
    with open(pattern_file, "w") as vectors:
        for cycle in range(cycles):
            vectors.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")

    kit = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    harness = os.path.join(repository, "scripts", HARNESS[top])
    cells = os.path.join(repository, "scripts", "scan_cells.sv")
    sources = [harness, netlist, cells] + [os.path.join(kit, name) for name in KIT_FILES] \
        + [os.path.join(repository, name) for name in MACRO_MODELS]
    # The four banks share one compiled model.
    if top == "wcb_top":
        control = os.path.join(work, "scan_shift.vlt")
        with open(control, "w") as settings:
            settings.write('`verilator_config\nno_inline -module "wcb_bank"\n')
        sources.append(control)
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "--top-module", harness_name(harness), "-GMAX_CYCLES=%d" % MAX_CYCLES,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "-Wno-COMBDLY", "--x-assign", "0", "--x-initial", "0",
               "-j", str(threads), "--Mdir", build, "-o", "scan_shift", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
    run_step(command, os.path.join(work, "verilator.log"), limit, f"simulator build of {top}")

    result_file = os.path.join(work, "scan_out.txt")
    run_step([os.path.join(build, "scan_shift"), f"+patterns={pattern_file}",
              f"+results={result_file}", f"+cycles={cycles}"],
             os.path.join(work, "simulation.log"), limit, f"shift simulation of {cycles} cycles")
    rows = [line.strip() for line in open(result_file) if line.strip()]
    outputs = [[int(row[chain_count - 1 - chain]) for row in rows] for chain in range(chain_count)]
    return patterns, outputs


def harness_name(path):
    return os.path.splitext(os.path.basename(path))[0]


def measured_delay(pattern, output, window=64):
    """Shift delay and inversion at which the output repeats the pattern, if any."""
    cycles = len(output)
    for length in range(1, cycles - window + 2):
        for inverted in (0, 1):
            if all(output[cycle] == pattern[cycle - length + 1] ^ inverted
                   for cycle in range(length - 1, cycles)):
                return length, inverted
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="wcb_bank", choices=sorted(CHAIN_COUNTS))
    parser.add_argument("--bank-netlist", help="bank netlist, where the top's netlist has no wcb_bank")
    parser.add_argument("--report", help="chain report of the flow, whose lengths must agree")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=3600, help="seconds allowed for each step")
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    modules = parse_netlist(arguments.netlist, {})
    netlists = [arguments.netlist]
    if arguments.top == "wcb_top" and "wcb_bank" not in modules:
        if not arguments.bank_netlist:
            raise SystemExit("scan: the top netlist has no wcb_bank module; give --bank-netlist")
        parse_netlist(arguments.bank_netlist, modules)
        netlists.append(arguments.bank_netlist)
    if arguments.top not in modules:
        raise SystemExit(f"scan: no module {arguments.top} in {arguments.netlist}")

    faults = []
    bank_chains = None
    if "wcb_bank" in modules:
        bank_chains = trace_chains(modules["wcb_bank"], BANK_CHAINS, None)
        faults += [f"wcb_bank: {fault}" for fault in synchronizer_faults(modules["wcb_bank"], bank_chains)]
    chain_count = CHAIN_COUNTS[arguments.top]
    chains = bank_chains if arguments.top == "wcb_bank" else \
        trace_chains(modules[arguments.top], chain_count, bank_chains)
    if arguments.top == "wcb_top":
        faults += [f"wcb_top: {fault}" for fault in synchronizer_faults(modules["wcb_top"], chains)]

    # Traced chains
    expected = {}
    for chain in chains:
        number = chain["chain"]
        if chain["end"] != f"scan_out[{number}]":
            faults.append(f"chain {number} ends at {chain['end']} after {chain['length']} flops")
        else:
            expected[number] = (chain["length"], chain["inversions"] % 2)
    if arguments.report:
        reported = read_chain_report(arguments.report, chain_count)
        for number, length in sorted(reported.items()):
            if number in expected and expected[number][0] != length:
                faults.append(f"chain {number} has {expected[number][0]} flops, the flow reported {length}")
            elif number not in expected:
                # A broken chain is still simulated at the length the flow reported.
                expected[number] = (length, length % 2)
    lengths = [length for length, _ in expected.values()]

    # Shift
    cycles = max(lengths, default=0) + EXTRA_CYCLES
    if cycles > MAX_CYCLES:
        raise SystemExit(f"scan: chains of {max(lengths)} flops exceed the harness's {MAX_CYCLES} cycles")
    patterns, outputs = simulate(arguments.top, netlists, arguments.work, cycles, chain_count,
                                 flow_home, arguments.threads, arguments.limit)

    print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  {'measured':>8}  result")
    failed = 0
    for number in range(chain_count):
        found = measured_delay(patterns[number], outputs[number])
        seen = f"{found[0]}{'~' if found[1] else ''}" if found else "none"
        if number not in expected:
            print(f"{number:>5}  {'-':>6}  {'-':>8}  {seen:>8}  FAIL chain {number} not traced")
            failed += 1
            continue
        length, inverted = expected[number]
        pattern, output = patterns[number], outputs[number]
        good = all(output[cycle] == pattern[cycle - length + 1] ^ inverted
                   for cycle in range(length - 1, cycles))
        print(f"{number:>5}  {length:>6}  {'yes' if inverted else 'no':>8}  {seen:>8}  "
              + ("pass" if good else f"FAIL chain {number} does not shift its pattern"))
        failed += not good
    if lengths:
        print(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {cycles} shift cycles")

    for fault in faults:
        print(f"FAIL {fault}")
    if failed or faults:
        print(f"scan: {failed} chains failed to shift, {len(faults)} netlist faults")
        return 1
    print(f"scan: every one of the {chain_count} chains shifts its pattern")
    return 0


if __name__ == "__main__":
    sys.exit(main())
