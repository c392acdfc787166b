"""Usage: python3 scripts/scan_shift.py --top NAME --netlist FILE [--block FILE ...] --sdc SHIFT.sdc --out DIR"""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LIBERTY_FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+$")
OTHER_SEQUENTIAL = re.compile(r"(DFF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w+_ASAP7_75t_\w+$")

# bits that leave the longest traced chain, and the fewest that can fix a chain's delay
UNLOADED = 256
MARGIN = 64
SEED = 20240


class Failure(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} did not finish within {timeout} s, see {log}")
    if result.returncode:
        tail = "".join(Path(log).read_text(errors="replace").splitlines(True)[-15:])
        raise Failure(f"{command[0]} stopped with status {result.returncode}, see {log}:\n{tail}")


def liberty_files():
    files = []
    for threshold in THRESHOLDS:
        for family in LIBERTY_FAMILIES:
            found = sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{family}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise Failure(f"no {family} {threshold} Liberty file under {PLATFORM}/lib/NLDM")
            files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def clock_gate_models(libraries):
    """Yosys leaves the integrated clock gates out: a latch open while CLK is low holds ENA or SE."""
    models = []
    for library in libraries:
        text = read_text(library)
        for match in re.finditer(r"cell \((ICG\w+)\) \{", text):
            body = text[match.end():text.find("\n  cell (", match.end())]
            pins = set(re.findall(r"\n\s+pin \((\w+)\)", body)) - {"IQ"}
            if pins != {"CLK", "ENA", "SE", "GCLK"} or "L H H : - : H" not in body:
                raise Failure(f"{match.group(1)} is not the clock gate that the model describes")
            models.append(
                f"module {match.group(1)} (input CLK, input ENA, input SE, output GCLK);\n"
                "  reg enable;\n"
                "  always_latch if (!CLK) enable = ENA | SE;\n"
                "  assign GCLK = CLK & enable;\n"
                "endmodule\n")
    return models


def physical_models():
    """Taps, fillers and decaps: cells of the LEF with supply pins only."""
    models = []
    for threshold in THRESHOLDS.values():
        lef = PLATFORM / f"lef/asap7sc7p5t_28_{threshold}_1x_220121a.lef"
        if not lef.exists():
            raise Failure(f"no LEF {lef}")
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", lef.read_text(), re.M | re.S):
            uses = re.findall(r"^\s+USE (\w+)", body, re.M)
            pins = re.findall(r"^\s+PIN ", body, re.M)
            if all(use in ("POWER", "GROUND") for use in uses) and len(uses) >= len(pins):
                models.append(f"module {name} ();\nendmodule\n")
    return models


def build_models(out):
    """Behavioural cells from Liberty, clock gates, supply-only cells and the macros as black boxes."""
    models = out / "models"
    models.mkdir(parents=True, exist_ok=True)
    libraries = liberty_files()
    reads = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    run(["yosys", "-q", "-p", f"{reads} opt_merge; opt_clean -purge; write_verilog -noattr {models}/cells.v"], models / "cells.log", 600)
    (models / "clock_gates.v").write_text("\n".join(clock_gate_models(libraries)))
    (models / "physical.v").write_text("\n".join(physical_models()))
    macros = sorted((ROOT / "tb/macros").glob("*.sv"))
    if not macros:
        raise Failure("no macro models in tb/macros")
    run(["yosys", "-q", "-p", f"read_verilog -sv -lib {' '.join(map(str, macros))}; write_verilog -blackboxes -noattr {models}/macros.v"],
        models / "macros.log", 600)
    return [models / name for name in ("cells.v", "clock_gates.v", "physical.v", "macros.v")]


def read_netlists(out, top, netlists, models):
    design = out / "design.json"
    libraries = " ".join(f"read_verilog -sv -lib {model};" for model in models)
    designs = " ".join(f"read_verilog {netlist};" for netlist in netlists)
    run(["yosys", "-q", "-p", f"{libraries} {designs} hierarchy -check -top {top}; write_json {design}"],
        out / "read.log", 1200)
    return json.loads(design.read_text())["modules"]


class Module:
    def __init__(self, name, data):
        self.name = name
        self.ports = data["ports"]
        self.cells = data["cells"]
        self.drivers = {}
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.drive(bit, ("port", port, index))
        for cell, info in self.cells.items():
            directions = info.get("port_directions", {})
            for pin, bits in info["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.drive(bit, ("cell", cell, pin, index))

    def drive(self, bit, driver):
        if isinstance(bit, int):
            self.drivers.setdefault(bit, []).append(driver)

    def chain_count(self):
        if "scan_in" not in self.ports or "scan_out" not in self.ports:
            return 0
        count = len(self.ports["scan_in"]["bits"])
        if len(self.ports["scan_out"]["bits"]) != count:
            raise Failure(f"{self.name}: scan_in and scan_out differ in width")
        return count

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}[{driver[2]}]"
        return f"{self.cells[driver[1]]['type']} {driver[1]} pin {driver[2]}"


def hierarchical(modules, kind):
    return kind in modules and not int(modules[kind].get("attributes", {}).get("blackbox", "0"), 2)


def input_bit(cell, pin, position):
    bits = cell["connections"].get(pin, [])
    return bits[position] if position < len(bits) else None


def trace_chains(modules, name, traced):
    """Each chain followed back from its scan_out through flops, buffers, inverters and partitions."""
    if name in traced:
        return traced[name]
    module = Module(name, modules[name])
    blocks = {cell for cell, info in module.cells.items() if hierarchical(modules, info["type"])}
    chains = []
    on_chain = set()
    used_blocks = set()
    for index in range(module.chain_count()):
        chain = {"index": index, "flops": 0, "inverted": False, "start": None, "error": None}
        bit = module.ports["scan_out"]["bits"][index]
        seen = set()
        while chain["error"] is None and chain["start"] is None:
            if bit is None:
                chain["error"] = f"open at {cell_name} after {chain['flops']} flops"
                break
            if not isinstance(bit, int):
                chain["error"] = f"tied to constant {bit} after {chain['flops']} flops"
                break
            drivers = module.drivers.get(bit, [])
            if len(drivers) != 1:
                chain["error"] = f"net with {len(drivers)} drivers after {chain['flops']} flops"
                break
            driver = drivers[0]
            if driver[0] == "port":
                if driver[1] == "scan_in":
                    chain["start"] = driver[2]
                    if driver[2] != index:
                        chain["error"] = f"starts at scan_in[{driver[2]}]"
                else:
                    chain["error"] = f"reaches {module.describe(driver)}"
                break
            cell_name, pin, position = driver[1:]
            if driver in seen:
                chain["error"] = f"loops at {cell_name}"
                break
            seen.add(driver)
            cell = module.cells[cell_name]
            kind = cell["type"]
            if SCAN_FLOP.match(kind) and pin == "QN":
                chain["flops"] += 1
                chain["inverted"] = not chain["inverted"]
                on_chain.add(cell_name)
                bit = input_bit(cell, "SI", 0)
            elif (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "Y":
                chain["inverted"] ^= bool(INVERTER.match(kind))
                bit = input_bit(cell, "A", 0)
            elif cell_name in blocks and pin == "scan_out":
                inner = trace_chains(modules, kind, traced)["chains"]
                if position >= len(inner) or inner[position]["error"]:
                    chain["error"] = f"runs into {cell_name} scan_out[{position}], which is not a chain"
                    break
                used_blocks.add((cell_name, position))
                chain["flops"] += inner[position]["flops"]
                chain["inverted"] ^= inner[position]["inverted"]
                bit = input_bit(cell, "scan_in", position)
            else:
                chain["error"] = f"breaks at {module.describe(driver)} after {chain['flops']} flops"
        chains.append(chain)

    scan_flops = [cell for cell, info in module.cells.items() if SCAN_FLOP.match(info["type"])]
    others = [cell for cell, info in module.cells.items() if OTHER_SEQUENTIAL.match(info["type"])]
    unused = []
    for block in blocks:
        count = trace_chains(modules, module.cells[block]["type"], traced)["count"]
        unused += [f"{block} scan_out[{position}]" for position in range(count) if (block, position) not in used_blocks]
    result = {
        "chains": chains,
        "count": len(chains),
        "scan_flops": len(scan_flops),
        "off_chain": sorted(set(scan_flops) - on_chain),
        "unscanned": len(others),
        "unused_block_chains": unused,
    }
    traced[name] = result
    return result


def read_constraints(sdc):
    """Clock ports and held inputs of the shift mode."""
    clocks, held = [], {}
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if line.startswith("create_clock"):
            found = re.search(r"\[get_ports \{?([\w\[\] ]+?)\}?\]$", line)
            if not found:
                raise Failure(f"{sdc}:{number}: clock not on a port")
            clocks += found.group(1).split()
        elif "set_case_analysis" in line:
            found = re.fullmatch(r"set_case_analysis ([01]) \[get_ports \{?([\w\[\] ]+?)\}?\]", line)
            if not found:
                raise Failure(f"{sdc}:{number}: unread case analysis")
            for port in found.group(2).split():
                held[port] = found.group(1)
    if not clocks:
        raise Failure(f"{sdc} defines no clock")
    return clocks, held


def write_bench(out, top, ports, clocks, held, cycles):
    for port in list(clocks) + list(held):
        if port not in ports or ports[port]["direction"] != "input" or len(ports[port]["bits"]) != 1:
            raise Failure(f"{top} has no one-bit input {port}")
    lines = ["module scan_shift_bench;"]
    connections = []
    for port, info in ports.items():
        if info.get("offset", 0) or info.get("upto", 0):
            raise Failure(f"{top}: port {port} is not numbered down to 0")
        width = len(info["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "reg" if info["direction"] == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
        connections.append(f".{port}({port})")
    chains = len(ports["scan_in"]["bits"])
    lines += [
        f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle, response;",
        "",
        f"  {top} dut ({', '.join(connections)});",
        "",
        "  initial begin",
        '    $readmemb("stimulus.txt", stimulus);',
        '    response = $fopen("response.txt", "w");',
    ]
    lines += [f"    {clock} = 1'b0;" for clock in clocks]
    lines += [f"    {port} = 1'b{value};" for port, value in held.items()]
    lines += [
        "    #10;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        "      #2 $fdisplay(response, \"%b\", scan_out);",
    ]
    lines += [f"      #3 {' '.join(f'{clock} = 1;' for clock in clocks)}",
              f"      #5 {' '.join(f'{clock} = 0;' for clock in clocks)}"]
    lines += ["    end", "    $fclose(response);", "    $finish;", "  end", "endmodule", ""]
    (out / "bench.v").write_text("\n".join(lines))


def as_bits(text, symbol):
    """Bit t of the result is set where cycle t holds symbol."""
    return int("".join("1" if value in symbol else "0" for value in reversed(text)), 2)


def mismatches(sent, response, delay, inverted):
    """Cycles, as bits, at which the output is unknown or differs from the input delay cycles earlier."""
    ones, known, cycles = response
    every = (1 << cycles) - 1
    window = every & ~((1 << delay) - 1)
    expected = (sent << delay) ^ (every if inverted else 0)
    return (((ones ^ expected) & known) | ~known) & window


def fit(sent, response):
    """The delay and polarity at which a scan_in's pattern reappears whole at a scan_out."""
    for delay in range(response[2] - MARGIN + 1):
        for inverted in (False, True):
            if not mismatches(sent, response, delay, inverted):
                return delay, inverted
    return None


def compare(patterns, index, text, chain):
    """The chain's own input must reappear at its output, else the bits wrong at the traced length."""
    sent = [as_bits(pattern, "1") for pattern in patterns]
    response = (as_bits(text, "1"), as_bits(text, "01"), len(text))
    found = fit(sent[index], response)
    if found:
        return found + (None,)
    delay = min(chain["flops"], len(text) - 1)
    wrong = mismatches(sent[index], response, delay, chain["inverted"])
    first = (wrong & -wrong).bit_length() - 1
    problem = (f"no delay and polarity fit; at the traced {delay} cycles, {wrong.bit_count()} of "
               f"{len(text) - delay} bits are wrong, first at cycle {first} ({text[first]})")
    for other in range(len(patterns)):
        found = fit(sent[other], response) if other != index else None
        if found:
            problem += f"; carries scan_in[{other}] after {found[0]} cycles"
    return None, None, problem


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    misses = []

    netlists = [Path(args.netlist)] + [Path(block) for block in args.block]
    for netlist in netlists:
        if not netlist.is_file():
            raise Failure(f"no netlist {netlist}")
    # the shift mode times scan_en, so the SDC leaves it free; the shift itself holds it at 1
    clocks, held = read_constraints(args.sdc)
    if held.setdefault("scan_en", "1") != "1":
        raise Failure(f"{args.sdc} holds scan_en at {held['scan_en']}")
    models = build_models(out)
    modules = read_netlists(out, args.top, netlists, models)

    # structure
    traced = {}
    result = trace_chains(modules, args.top, traced)
    if not result["count"]:
        raise Failure(f"{args.top} has no scan_in and scan_out ports")
    for name, found in traced.items():
        print(f"{name}: {found['count']} chains, {found['scan_flops']} scan flops, "
              f"{found['unscanned']} other flops, latches and clock gates")
        if found["off_chain"]:
            misses.append(f"{name}: {len(found['off_chain'])} scan flops on no chain, first {found['off_chain'][0]}")
        for block_chain in found["unused_block_chains"]:
            misses.append(f"{name}: {block_chain} reaches no scan_out")
    chains = result["chains"]
    for chain in chains:
        if chain["error"]:
            misses.append(f"chain {chain['index']}: {chain['error']}")
    longest = max(chain["flops"] for chain in chains)

    # simulation
    cycles = longest + UNLOADED
    generator = random.Random(SEED)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in chains]
    lines = ["".join(patterns[index][cycle] for index in reversed(range(len(chains)))) for cycle in range(cycles)]
    (out / "stimulus.txt").write_text("\n".join(lines) + "\n")
    response_file = out / "response.txt"
    response_file.unlink(missing_ok=True)
    write_bench(out, args.top, modules[args.top]["ports"], clocks, held, cycles)
    sources = [str(path.resolve()) for path in [out / "bench.v", *netlists, *models]]
    compile_start = time.monotonic()
    run(["iverilog", "-g2012", "-o", str(out / "bench.vvp"), "-s", "scan_shift_bench", *sources], out / "compile.log", 1800)
    simulation_start = time.monotonic()
    with open(out / "simulate.log", "w") as log:
        try:
            status = subprocess.run(["vvp", "-n", "bench.vvp"], cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"simulation did not finish within {args.timeout} s")
    if status:
        raise Failure(f"vvp stopped with status {status}, see {out}/simulate.log")
    responses = response_file.read_text().split()
    if len(responses) != cycles or any(len(line) != len(chains) for line in responses):
        raise Failure(f"{response_file} holds {len(responses)} of {cycles} cycles")
    finished = time.monotonic()

    compared = 0
    for chain in chains:
        index = chain["index"]
        response = "".join(line[len(chains) - 1 - index] for line in responses)
        delay, inverted, problem = compare(patterns, index, response, chain)
        if problem:
            misses.append(f"chain {index}: {problem}")
            print(f"chain {index}: {chain['flops']} flops traced, {problem}")
            continue
        compared += cycles - delay
        polarity = "inverted" if inverted else "true"
        print(f"chain {index}: {chain['flops']} flops traced, {delay} cycles {polarity}, {cycles - delay} bits compared")
        if delay != chain["flops"]:
            misses.append(f"chain {index}: shifts through {delay} flops, {chain['flops']} traced")
        if inverted != chain["inverted"]:
            misses.append(f"chain {index}: comes out {polarity}, traced {'inverted' if chain['inverted'] else 'true'}")

    print(f"{len(chains)} chains, {sum(chain['flops'] for chain in chains)} flops, {cycles} shift cycles, "
          f"{compared} bits compared; compile {simulation_start - compile_start:.0f} s, "
          f"simulation {finished - simulation_start:.0f} s, "
          f"all {finished - start:.0f} s")
    for text in misses:
        print(f"MISS {text}")
    print(f"scan shift {args.top}: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, json.JSONDecodeError) as error:
        print(f"scan shift: FAIL, {error}")
        sys.exit(1)
