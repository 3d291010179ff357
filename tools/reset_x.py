#!/usr/bin/env python3
# Four-state simulation after reset

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

BENCH = "tests/reset/dvs_reset_tb.sv"
MACRO_MODELS = ["tests/models/fakeram7_256x32.v", "tests/models/fakeram_256x128.v"]
DIAGNOSTIC = re.compile(r"^(?P<file>[^:\s]+):(?P<line>\d+): (?P<kind>error|sorry|warning): (?P<message>.*)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"reset_x: {text}", flush=True)


def stream(command, log, timeout, cwd=None):
    started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        lines = []
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("reset_x:"):
                print(line, end="", flush=True)
        process.wait()
        watchdog.cancel()
    if time.time() - started >= timeout:
        raise CheckError(f"{command[0]} was stopped after {timeout} s")
    return process.returncode, lines


def elaborate(files, output, log):
    # Blackbox the cells and macros so that the simulation uses their models
    stubs = os.path.join(os.path.dirname(output), "blackboxes.v")
    with open(stubs, "w") as handle:
        handle.write("module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
        for name, width in (("fakeram7_256x32", 32), ("fakeram_256x128", 128)):
            handle.write(f"module {name} (output [{width - 1}:0] rd_out, input [7:0] addr_in, input we_in, "
                         f"input [{width - 1}:0] wd_in, input clk, input ce_in);\nendmodule\n")
    script = (f"read_slang --top dvs_top --empty-blackboxes {' '.join(files)} {stubs}; "
              f"hierarchy -top dvs_top; proc; bwmuxmap; opt_clean; write_verilog -noattr {output}")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        raise CheckError(f"Yosys could not elaborate the RTL, see {log}")


def run(options):
    started = time.time()
    os.makedirs(options.out, exist_ok=True)

    # Collect the RTL, with any copies in place of their originals
    with open("design.json") as handle:
        files = json.load(handle)["files"]
    for replacement in options.replace:
        original, copy = replacement.split("=", 1)
        if original not in files:
            raise CheckError(f"{original} is not in the design's file list")
        if not os.path.isfile(copy):
            raise CheckError(f"missing file {copy}")
        files[files.index(original)] = copy
        say(f"compiling {copy} in place of {original}")
    for path in files + MACRO_MODELS + [BENCH]:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    # Look for the readout crossing port
    top = next(path for path in files if os.path.basename(path) == "dvs_top.sv")
    with open(top) as handle:
        text = handle.read()
    header = text[text.index("module dvs_top"):text.index(");", text.index("module dvs_top"))]
    defines = []
    if re.search(r"\boutput\b[^,]*\bro_bx\b", header):
        defines.append("-DDVS_RO_BX")
        say("ro_bx is a port of dvs_top and is checked")
    else:
        say("ro_bx is not a port of dvs_top, not checked")

    # Model the kit cells that the RTL instantiates
    cells = set()
    for path in files:
        with open(path) as handle:
            cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+", handle.read(), re.M))
    models = os.path.join(options.out, "cells.v")
    liberty_models.write_models(sorted(cells), models)
    say(f"cell models for {', '.join(sorted(cells))} in {models}")

    sources = files
    if options.via_yosys:
        elaborated = os.path.join(options.out, "dvs_top_elaborated.v")
        say("elaborating the RTL with Yosys (read_slang, proc)")
        elaborate(files, elaborated, os.path.join(options.out, "yosys.log"))
        sources = [elaborated]

    # Compile
    binary = os.path.join(options.out, "reset_x.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "dvs_reset_tb"] + defines + sources + [models] + \
        MACRO_MODELS + [BENCH]
    say(f"compiling {len(sources)} design files with iverilog -g2012")
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=options.timeout)
    with open(os.path.join(options.out, "iverilog.log"), "w") as handle:
        handle.write(compiled.stdout + compiled.stderr)
    diagnostics = [DIAGNOSTIC.match(line) for line in (compiled.stdout + compiled.stderr).splitlines()]
    blocking = [match for match in diagnostics if match and match.group("kind") in ("error", "sorry")]
    if compiled.returncode != 0:
        say("iverilog cannot compile the design:")
        print(f"{'file':<28} {'line':>5}  {'kind':<6} message")
        seen = set()
        for match in blocking:
            key = (match.group("file"), match.group("line"), match.group("message"))
            if key in seen:
                continue
            seen.add(key)
            print(f"{match.group('file'):<28} {match.group('line'):>5}  {match.group('kind'):<6} {match.group('message')}")
        other = [line for line, match in zip((compiled.stdout + compiled.stderr).splitlines(), diagnostics)
                 if not match and line.strip()]
        for line in other:
            print(f"  {line}")
        raise CheckError(f"iverilog exit code {compiled.returncode}, {len(seen)} distinct errors; "
                         f"the design was not simulated")
    for match in blocking:
        say(f"iverilog {match.group('kind')} (compiled anyway): {match.group('file')}:{match.group('line')}: "
            f"{match.group('message')}")

    # Simulate
    say("simulating")
    code, lines = stream(["vvp", "-n", os.path.abspath(binary)], os.path.join(options.out, "vvp.log"),
                         options.timeout, cwd=options.out)
    if code != 0:
        raise CheckError(f"vvp exit code {code}")
    verdicts = [line for line in lines if line.startswith("reset_x: total ")]
    if len(verdicts) != 1:
        raise CheckError("the testbench printed no verdict")
    say(f"finished in {time.time() - started:.0f} s")
    return verdicts[0] == "reset_x: total PASS"


def main():
    parser = argparse.ArgumentParser(description="Check that dvs_top's outputs are known after reset")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="compile COPY in place of the design file RTL")
    parser.add_argument("--via-yosys", action="store_true",
                        help="simulate Yosys's elaboration of the RTL instead of the RTL itself")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", default="build/scan_sim/reset")
    options = parser.parse_args()
    try:
        passed = run(options)
    except (CheckError, liberty_models.ModelError, subprocess.TimeoutExpired, OSError, ValueError) as error:
        say(f"error: {error}")
        say("total FAIL: the check could not run")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
