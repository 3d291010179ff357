#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);")
TILE_CHAINS = "build/dvs_tile/place/scan_chains.txt"
TOP_CHAINS = "build/dvs_top/place/scan_chains.txt"
MACRO_MODELS = ["tests/models/fakeram7_256x32.v", "tests/models/fakeram_256x128.v"]
MEMORY = re.compile(r"^\s*reg\s*\[(\d+):0\]\s*memory\s*\[0:(\d+)\]\s*;", re.M)
SRAM_BENCH = "tests/cases/dvs_sram_scan_tb.sv"
SRAM_RTL = ["rtl/dvs_clock_gate.sv", "rtl/dvs_sram_256x32.sv", "rtl/dvs_sram_256x128.sv"]


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.instances = {}
        self.ports = []
        self.model = False
        self.memory = None


# Read module headers, ports and instances
def read_netlist(path, modules):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("module "):
                name = stripped.split()[1].split("(")[0]
                if name in modules:
                    raise CheckError(f"module {name} is defined in {modules[name].path} and {path}")
                current = modules[name] = Module(name, path)
                continue
            if current is None:
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            declaration = DECLARATION.match(line)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for port in names.split(","):
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else None
                    current.ports.append((kind, port.strip(), width))
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in KEYWORDS:
                cell, name, rest = instance.groups()
                name = name[1:] if name.startswith("\\") else name
                connected = not re.match(r"\s*\)\s*;", rest)
                current.instances[name] = (cell, connected)


def model_names(path, modules):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        text = handle.read()
    names = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    for name in names:
        if name in modules:
            raise CheckError(f"module {name} is defined twice ({path})")
        modules[name] = Module(name, path)
        modules[name].model = True

    # Note the array of a single-module memory model, as (width, depth)
    memories = MEMORY.findall(text)
    if len(names) == 1 and len(memories) == 1:
        modules[names[0]].memory = (int(memories[0][0]) + 1, int(memories[0][1]) + 1)


def read_chains(path, offset, scope):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            header = re.match(r"^chain (\d+) flops (\d+)\s*$", line)
            if header:
                chains.append({"port": offset + int(header.group(1)), "length": int(header.group(2)),
                               "flops": [], "scope": scope, "source": path})
            elif line.strip() and chains and line.startswith(" "):
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
            elif line.strip():
                raise CheckError(f"{path}:{number}: unreadable line {line.strip()!r}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['port'] - offset} lists {len(chain['flops'])} flops "
                             f"but its header says {chain['length']}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def resolve_scope(scope, top, modules):
    module = modules[top]
    for step in [part for part in scope.split("/") if part not in ("", ".")]:
        if step not in module.instances:
            raise CheckError(f"scope {scope}: no instance {step} in {module.name}")
        cell = module.instances[step][0]
        if cell not in modules:
            raise CheckError(f"scope {scope}: {step} is a {cell}, which has no netlist")
        module = modules[cell]
    return module


def evaluate(text, values):
    expression = liberty_models.translate(text, set(values)).replace("1'b0", "0").replace("1'b1", "1")
    return eval(expression, {}, dict(values)) & 1


# Find whether a scan flop's output inverts its scan input
def inverts(cell):
    register = cell.find("ff")[0]
    first, second = (register.args + [""])[:2]
    pins = [pin.args[0] for pin in cell.find("pin") if pin.attributes.get("direction") == "input"]
    output = next(pin for pin in cell.find("pin") if pin.attributes.get("direction") == "output")
    results = []
    for bit in (0, 1):
        values = {pin: 0 for pin in pins}
        values.update(SE=1, SI=bit)
        state = evaluate(register.attributes["next_state"], values)
        values[first] = state
        if second:
            values[second] = 1 - state
        results.append(evaluate(output.attributes["function"], values))
    if results not in ([0, 1], [1, 0]):
        raise CheckError(f"{cell.args[0]} does not pass SI to its output with SE high")
    return results == [1, 0]


def pattern(length, seed):
    generator = random.Random(seed)
    bits = [0] * 8 + [1] + [0] * 8 + [1] * 8 + [0]
    bits += [generator.randint(0, 1) for _ in range(max(0, length - len(bits)))]
    return bits[:length]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def dump(lines, label, probes, index):
    for port, groups in probes:
        references = groups[index]
        lines.append(f"        $fwrite(state, \"{label} {port} \");")
        for start in range(0, len(references), 32):
            group = references[start:start + 32]
            lines.append(f"        $fwrite(state, \"{'%b' * len(group)}\", {', '.join(group)});")
        lines.append("        $fwrite(state, \"\\n\");")


def testbench(top, ports, options, width, cycles, snapshot, probes, tables):
    lines = ["module scan_shift_tb;"]
    connections = []
    for kind, name, size in ports:
        vector = f"[{size - 1}:0] " if size else ""
        if kind == "input":
            value = "1'b1" if name == options.scan_enable else "0"
            lines.append(f"  reg {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  {top} dut ({', '.join(connections)});",
        "",
        f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer response;",
        "  integer state;",
        "",
        "  initial begin",
        "    $readmemb(\"stimulus.txt\", stimulus);",
        "    response = $fopen(\"response.txt\", \"w\");",
        "    state = $fopen(\"snapshot.txt\", \"w\");",
    ]
    for table in tables:
        lines.append(f"    $readmemh(\"{table['load']}\", {table['reference']});")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {options.scan_in} = stimulus[cycle];",
        f"      #4 $fdisplay(response, \"%b\", {options.scan_out});",
        f"      if (cycle == {snapshot}) begin",
    ]
    dump(lines, "state", probes, 0)
    dump(lines, "low", probes, 1)
    lines += [
        "      end",
        f"      #1 {options.clock} = 1'b1;",
        f"      if (cycle == {snapshot}) begin",
        "        #2;",
    ]
    dump(lines, "high", probes, 1)
    lines += [
        "        #3;",
        "      end else begin",
        "        #5;",
        "      end",
        f"      {options.clock} = 1'b0;",
        "      if (cycle % 250 == 0) begin",
        "        $display(\"scan_shift: cycle %0d\", cycle);",
        "        $fflush;",
        "      end",
        "    end",
    ]

    # Read the tables back with scan_en low, before any capture edge
    if tables:
        lines += [f"    {options.scan_enable} = 1'b0;", "    #1;"]
    for table in tables:
        lines.append(f"    $writememh(\"{table['dump']}\", {table['reference']});")
    lines += [
        "    $fclose(response);",
        "    $fclose(state);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def best_fit(stream, response, cycles):
    best = (-1, 0, 0)
    for delay in range(cycles):
        for parity in (0, 1):
            agree = 0
            for cycle in range(delay, min(cycles, delay + len(stream))):
                agree += response[cycle] == str(stream[cycle - delay] ^ parity)
            if agree > best[0]:
                best = (agree, delay, parity)
    return best


def find_tables(module, modules, path=()):
    tables = []
    for name, (cell, _) in sorted(module.instances.items()):
        if cell not in modules:
            continue
        if modules[cell].model:
            if not modules[cell].memory:
                raise CheckError(f"{'/'.join(path + (name,))}: model {cell} ({modules[cell].path}) has no "
                                 f"single memory array to load and read back")
            width, depth = modules[cell].memory
            tables.append({"path": path + (name,), "cell": cell, "width": width, "depth": depth})
        elif modules[cell].instances:
            tables += find_tables(modules[cell], modules, path + (name,))
    return tables


def table_words(table, seed):
    generator = random.Random(f"{seed}/{'/'.join(table['path'])}")
    return [generator.getrandbits(table["width"]) for _ in range(table["depth"])]


def read_dump(path, table):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}: the testbench wrote no table dump")
    with open(path) as handle:
        words = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    if len(words) != table["depth"]:
        raise CheckError(f"{path} has {len(words)} words, {table['depth']} expected")
    return words


def compare_table(table, words, seed):
    digits = (table["width"] + 3) // 4
    changed = 0
    unknown = 0
    first = None
    for address, (word, expected) in enumerate(zip(words, table_words(table, seed))):
        if not re.fullmatch(r"[0-9a-fA-F]+", word):
            unknown += 1
        elif int(word, 16) != expected:
            changed += 1
        else:
            continue
        if first is None:
            first = f"entry {address} reads {word}, {expected:0{digits}x} loaded"
    return changed, unknown, first


def run(options):
    started = time.time()
    os.makedirs(options.out, exist_ok=True)

    # Read the netlists and models
    modules = {}
    for path in options.netlist:
        say(f"reading {path}")
        read_netlist(path, modules)
    for path in options.model:
        model_names(path, modules)
    if options.top not in modules:
        raise CheckError(f"no module {options.top} in {', '.join(options.netlist)}")

    # Model the cells that no netlist or model defines
    used = {}
    for module in modules.values():
        for cell, connected in module.instances.values():
            if cell not in modules:
                used[cell] = used.get(cell, False) or connected
    say(f"{len(used)} cell types used, reading their Liberty")
    cells = liberty_models.read_cells(used)
    physical = sorted(cell for cell in used if cell not in cells and not used[cell])
    unknown = sorted(cell for cell in used if cell not in cells and used[cell])
    if unknown:
        raise CheckError("unknown cell type: " + ", ".join(unknown))
    models = os.path.join(options.out, "cells.v")
    liberty_models.write_models(sorted(cells), models)
    with open(models, "a") as handle:
        for cell in physical:
            handle.write(f"// {cell} has no Liberty and no connection in the netlist\nmodule {cell};\nendmodule\n\n")
    if physical:
        say(f"cells without Liberty and without connections, left empty: {', '.join(physical)}")
    say(f"{len(cells)} cell models in {models}")

    # Collect the chains
    chains = []
    for entry in options.chains:
        if len(entry) not in (2, 3):
            raise CheckError(f"--chains takes FILE OFFSET [SCOPE], not {' '.join(entry)}")
        path, offset = entry[0], int(entry[1])
        scope = entry[2] if len(entry) == 3 else "."
        chains += read_chains(path, offset, scope)
    ports = modules[options.top].ports
    widths = {name: size or 1 for _, name, size in ports}
    for name in (options.clock, options.scan_enable, options.scan_in, options.scan_out):
        if name not in widths:
            raise CheckError(f"{options.top} has no port {name}")
    width = widths[options.scan_in]
    if widths[options.scan_out] != width:
        raise CheckError(f"{options.scan_in} and {options.scan_out} differ in width")
    seen = set()
    for chain in chains:
        if not 0 <= chain["port"] < width or chain["port"] in seen:
            raise CheckError(f"chain on {options.scan_in}[{chain['port']}] is out of range or given twice")
        seen.add(chain["port"])
    chains.sort(key=lambda chain: chain["port"])
    say(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} flops")

    # Load every SRAM model with known words, to be read back after the shift
    tables = find_tables(modules[options.top], modules)
    for number, table in enumerate(tables):
        table["name"] = "/".join(table["path"])
        table["reference"] = "dut" + "".join(f".{escaped(step)}" for step in table["path"]) + ".memory"
        table["load"] = f"table_{number}.hex"
        table["dump"] = f"table_{number}_after.hex"
        digits = (table["width"] + 3) // 4
        with open(os.path.join(options.out, table["load"]), "w") as handle:
            for word in table_words(table, options.seed):
                handle.write(f"{word:0{digits}x}\n")
    if tables:
        say(f"{len(tables)} SRAM models loaded with known words: {', '.join(table['name'] for table in tables)}")
    else:
        say(f"no SRAM model under {options.top}, so no table is read back")

    # Place every recorded flop and count the scan flops it should cover
    failures = []
    failed = set()
    probes = []
    inverting = {}
    for scope in sorted({chain["scope"] for chain in chains} - {"-"}):
        module = resolve_scope(scope, options.top, modules)
        prefix = "dut" + "".join(f".{escaped(step)}" for step in scope.split("/") if step not in ("", "."))
        listed = set()
        for chain in [chain for chain in chains if chain["scope"] == scope]:
            references = []
            clocks = []
            inversions = []
            for flop in chain["flops"]:
                if flop not in module.instances:
                    raise CheckError(f"{chain['source']}: {flop} is not an instance of {module.name}")
                cell = module.instances[flop][0]
                outputs = [pin.args[0] for pin in cells[cell][0].find("pin")
                           if pin.attributes.get("direction") == "output"] if cell in cells else []
                registers = cells[cell][0].find("ff") if cell in cells else []
                if len(outputs) != 1 or len(registers) != 1:
                    raise CheckError(f"{flop} is a {cell}, not a single-output scan flop")
                clock = re.findall(r"[A-Za-z_]\w*", registers[0].attributes["clocked_on"])
                references.append(f"{prefix}.{escaped(flop)}.{outputs[0]}")
                clocks.append(f"{prefix}.{escaped(flop)}.{clock[0]}")
                if cell not in inverting:
                    inverting[cell] = inverts(cells[cell][0])
                inversions.append(inverting[cell])
                listed.add(flop)
            chain["inversions"] = inversions
            probes.append((chain["port"], (references, clocks)))
        scan_flops = {name for name, (cell, _) in module.instances.items() if cell in cells
                      and {"SE", "SI"} <= {pin.args[0] for pin in cells[cell][0].find("pin")}}
        say(f"{module.name} at {scope}: {len(scan_flops)} scan flops, {len(listed)} on recorded chains")

        # Leave out the spare flops, which the stitching keeps off the chains
        spares = {name for name in scan_flops - listed if name.startswith("spare_")}
        missing = scan_flops - listed - spares
        say(f"{module.name} at {scope}: {len(spares)} spare scan flops left off the chains")
        if missing:
            failures.append(f"{module.name}: {len(missing)} scan flops on no recorded chain, "
                            f"first {sorted(missing)[0]}")
    for chain in chains:
        if "inversions" not in chain:
            chain["inversions"] = [True] * chain["length"]

    # Write the stimulus and the testbench
    longest = max(chain["length"] for chain in chains)
    span = longest + options.margin
    cycles = longest + span
    streams = {chain["port"]: pattern(span, options.seed * 1000 + chain["port"]) for chain in chains}
    with open(os.path.join(options.out, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            bits = ["0"] * width
            for port, stream in streams.items():
                if cycle < span:
                    bits[width - 1 - port] = str(stream[cycle])
            handle.write("".join(bits) + "\n")
    bench = os.path.join(options.out, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(options.top, ports, options, width, cycles, longest, probes, tables))

    # Compile and run
    binary = os.path.join(options.out, "scan_shift.vvp")
    sources = [bench, models] + options.model + options.netlist
    say(f"compiling {len(sources)} files with iverilog")
    mark = time.time()
    compiled = subprocess.run(["iverilog", "-g2005", "-o", binary, "-s", "scan_shift_tb"] + sources,
                              capture_output=True, text=True, timeout=options.timeout)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr, end="")
        raise CheckError(f"iverilog failed with exit code {compiled.returncode}")
    say(f"compiled in {time.time() - mark:.0f} s, shifting {cycles} cycles")
    mark = time.time()
    for name in ["response.txt", "snapshot.txt"] + [table["dump"] for table in tables]:
        if os.path.exists(os.path.join(options.out, name)):
            os.remove(os.path.join(options.out, name))
    with open(os.path.join(options.out, "vvp.log"), "w") as handle:
        process = subprocess.Popen(["vvp", "-n", os.path.abspath(binary)], cwd=options.out,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(options.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan_shift:"):
                print(line, end="", flush=True)
        process.wait()
        watchdog.cancel()
    if time.time() - mark >= options.timeout:
        raise CheckError(f"vvp was stopped after {options.timeout} s")
    if process.returncode != 0:
        raise CheckError(f"vvp failed with exit code {process.returncode}, see {options.out}/vvp.log")
    say(f"simulated in {time.time() - mark:.0f} s")

    # Compare the responses
    with open(os.path.join(options.out, "response.txt")) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != width for row in rows):
        raise CheckError(f"response.txt has {len(rows)} rows, {cycles} expected")
    snapshots = {}
    with open(os.path.join(options.out, "snapshot.txt")) as handle:
        for line in handle:
            label, port, bits = line.split()
            snapshots[label, int(port)] = bits

    print(f"{'chain':>5}  {'order file':<50} {'flops':>6}  {'shift':<34} {'order':<18} clocks")
    for chain in chains:
        port = chain["port"]
        length = chain["length"]
        parity = sum(chain["inversions"]) % 2
        stream = streams[port]
        response = "".join(row[width - 1 - port] for row in rows)
        window = response[length:length + span]
        unknown = sum(bit not in "01" for bit in window)
        wrong = sum(bit in "01" and int(bit) != stream[index] ^ parity for index, bit in enumerate(window))
        if unknown or wrong:
            agree, delay, polarity = best_fit(stream, response, cycles)
            shift = f"FAIL {wrong} wrong, {unknown} unknown of {span}"
            failed.add(port)
            failures.append(f"chain {port}: {wrong} wrong and {unknown} unknown bits; the best fit is "
                            f"{delay} flops {'inverting' if polarity else 'non-inverting'} "
                            f"({agree} of {span} bits), {length} recorded "
                            f"{'inverting' if parity else 'non-inverting'}")
        else:
            shift = f"pass, {'inverting' if parity else 'non-inverting'}"
        order = "not checked"
        clocks = "not checked"
        if ("state", port) in snapshots:
            clocks = "known"
            for phase in ("low", "high"):
                bad = [index for index, bit in enumerate(snapshots[phase, port]) if bit not in "01"]
                if bad:
                    clocks = "FAIL"
                    failed.add(port)
                    failures.append(f"chain {port}: {len(bad)} flop clocks unknown with {options.clock} {phase}, "
                                    f"first {chain['flops'][bad[0]]}")
            state = snapshots["state", port]
            expected = []
            flips = 0
            for position in range(1, length + 1):
                flips ^= chain["inversions"][position - 1]
                expected.append(stream[longest - position] ^ flips)
            misses = [index for index, bit in enumerate(state) if bit not in "01" or int(bit) != expected[index]]
            if misses:
                order = f"FAIL at {len(misses)} flops"
                failed.add(port)
                failures.append(f"chain {port}: flop {misses[0] + 1} of {length} "
                                f"({chain['flops'][misses[0]]}) holds {state[misses[0]]}, "
                                f"{expected[misses[0]]} expected; {len(misses)} flops differ")
            else:
                order = "pass"
        source = chain["source"]
        if chain["scope"] not in (".", "-"):
            source += f" in {chain['scope']}"
        print(f"{port:>5}  {source:<50} {length:>6}  {shift:<34} {order:<18} {clocks}")
    unchecked = sorted(set(range(width)) - {chain["port"] for chain in chains})
    if unchecked:
        say(f"{options.scan_out} bits in no chain, not checked: {', '.join(map(str, unchecked))}")

    # Compare the tables read back after the shift
    kept = 0
    if tables:
        print(f"{'SRAM':<32} {'cell':<18} {'words':>6}  after {cycles} shift cycles")
    for table in tables:
        words = read_dump(os.path.join(options.out, table["dump"]), table)
        changed, unknown, first = compare_table(table, words, options.seed)
        if changed or unknown:
            result = f"FAIL {changed} changed, {unknown} unknown"
            failures.append(f"SRAM {table['name']}: {changed} words changed and {unknown} unknown after the "
                            f"shift; {first}")
        else:
            result = "unchanged"
            kept += 1
        print(f"{table['name']:<32} {table['cell']:<18} {table['depth']:>6}  {result}")

    for failure in failures:
        say(failure)
    verdict = "FAIL" if failures else "PASS"
    tally = f", {kept} of {len(tables)} SRAMs unchanged" if tables else ""
    say(f"total {verdict}: {len(chains) - len(failed)} of {len(chains)} chains passed{tally}, "
        f"{time.time() - started:.0f} s")
    return not failures


def run_rtl(options):
    started = time.time()
    os.makedirs(options.out, exist_ok=True)

    # Collect the wrappers' RTL, with any copies in place of their originals
    files = list(SRAM_RTL)
    for replacement in options.replace:
        original, copy = replacement.split("=", 1)
        if original not in files:
            raise CheckError(f"{original} is not one of {', '.join(SRAM_RTL)}")
        files[files.index(original)] = copy
        say(f"compiling {copy} in place of {original}")
    for path in files + MACRO_MODELS + [SRAM_BENCH]:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    # Model the clock gate cell
    cells = set()
    for path in files:
        with open(path) as handle:
            cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+", handle.read(), re.M))
    models = os.path.join(options.out, "cells.v")
    liberty_models.write_models(sorted(cells), models)
    say(f"cell models for {', '.join(sorted(cells))} in {models}")

    # Compile and run
    binary = os.path.join(options.out, "sram_scan.vvp")
    sources = files + [models] + MACRO_MODELS + [SRAM_BENCH]
    say(f"compiling {len(sources)} files with iverilog -g2012")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "dvs_sram_scan_tb"] + sources,
                              capture_output=True, text=True, timeout=options.timeout)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr, end="")
        raise CheckError(f"iverilog failed with exit code {compiled.returncode}")
    result = subprocess.run(["vvp", "-n", os.path.abspath(binary), f"+seed={options.seed}"], cwd=options.out,
                            capture_output=True, text=True, timeout=options.timeout)
    with open(os.path.join(options.out, "vvp.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("sram_scan:"):
            print(line, flush=True)
    if result.returncode != 0:
        raise CheckError(f"vvp failed with exit code {result.returncode}, see {options.out}/vvp.log")
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("sram_scan: total ")]
    if len(verdicts) != 1:
        raise CheckError("the testbench printed no verdict")
    say(f"SRAM wrappers through a shift: {verdicts[0].split()[-1]}, {time.time() - started:.0f} s")
    return verdicts[0] == "sram_scan: total PASS"


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate netlist")
    parser.add_argument("--top", default="dvs_tile")
    parser.add_argument("--netlist", action="append", help="netlist file, repeated for each (default by --top)")
    parser.add_argument("--model", action="append", help="behavioural model file of a macro")
    parser.add_argument("--chains", action="append", nargs="+", metavar="FILE OFFSET [SCOPE]",
                        help="chain order file, the scan_in bit of its chain 0, and the instance path that "
                             "holds its flops, separated by / ('.' for the top, the default, or '-' to skip "
                             "the order check)")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out")
    parser.add_argument("--rtl", action="store_true",
                        help="shift the RTL of the SRAM wrappers with random write enables instead of a netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="with --rtl, compile COPY in place of the wrapper file RTL")
    options = parser.parse_args()

    # Check the SRAM wrappers alone
    if options.rtl:
        options.out = options.out or "build/scan_sim/sram_rtl"
        try:
            passed = run_rtl(options)
        except (CheckError, liberty_models.ModelError, subprocess.TimeoutExpired, OSError, ValueError) as error:
            say(f"error: {error}")
            say("total FAIL: the check could not run")
            return 1
        return 0 if passed else 1

    # Fill in each level's defaults
    if options.top == "dvs_top":
        options.netlist = options.netlist or ["build/dvs_top/final/dvs_top.v", "build/dvs_tile/final/dvs_tile.v"]
        options.model = options.model if options.model is not None else MACRO_MODELS
        options.chains = options.chains or [[TOP_CHAINS, "0"]] + [
            [TILE_CHAINS, str(4 + 4 * tile), f"u_tile_{tile}"] for tile in range(8)]
    else:
        options.netlist = options.netlist or [f"build/{options.top}/final/{options.top}.v"]
        options.model = options.model or []
        options.chains = options.chains or [[f"build/{options.top}/place/scan_chains.txt", "0"]]
    options.out = options.out or f"build/scan_sim/{options.top}"

    try:
        passed = run(options)
    except (CheckError, liberty_models.ModelError, subprocess.TimeoutExpired, OSError, ValueError) as error:
        say(f"error: {error}")
        say("total FAIL: the check could not run")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
