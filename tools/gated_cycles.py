#!/usr/bin/env python3
# Gated flop cycles on the sustained workload
#
# A flop-cycle is one flop at one rising edge of clk. A gate is controlled by
# the global enable when tools/gate_flops.tcl finds its enable cone reaching the
# level's enable registers (the rule of tools/check_shares.tcl), and a gate is
# closed in a cycle when its gated clock does not rise on that edge. With F the
# flops of a level, N the cycles counted and f(g) the flops behind gate g:
#
#   gated off  = sum over controlled gates of closed(g) * f(g), over F * N
#   by enable  = the same, counting only cycles whose captured enable is low
#   clocked    = (sum over all gates of open(g) * f(g) + free flops * N), over F * N
#
# The headline counts the cycles from the first crossing of the workload's
# orbit 0 to the end of the run, and the whole run is printed beside it. The top
# counts its own flops and gates plus every tile instance with its own trace.

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

OUT = Path("build/flat_sta/gating")

ICG_MODEL = """\
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""

DUMP_MODULE = """\
module dvs_gating_dump;

  string path;

  initial begin
    if (!$value$plusargs("gating_vcd=%s", path))
      path = "gating.vcd";
    $dumpfile(path);
    $dumpvars(0, dvs_tb);
  end

endmodule

bind dvs_tb dvs_gating_dump u_gating_dump ();
"""

# Trace the bench's own signals, the captured enables and the gates alone
TRACE_CONFIG = """\
`verilator_config
tracing_off -scope "dvs_tb.dut.*"
tracing_on -scope "dvs_tb.dut" -levels 1
tracing_on -scope "dvs_tb.dut.u_tile_*" -levels 1
tracing_on -scope "dvs_tb.dut.*_gate" -levels 1
"""


class CheckFailed(Exception):
    pass


def say(message):
    print(f"gated cycles: {message}", flush=True)


def run(command, log, **options):
    say("running " + " ".join(str(part) for part in command))
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    except FileNotFoundError:
        raise CheckFailed(f"no {command[0]} on the path")
    say(f"  exit {result.returncode} after {time.time() - start:.0f} s, log {log}")
    if result.returncode != 0:
        raise CheckFailed(f"{command[0]} exited {result.returncode}, see {log}")


def read_gates(path):
    """Gate table of one level, as written by tools/gate_flops.tcl."""
    if not Path(path).is_file():
        raise CheckFailed(f"missing gate list {path}")
    level = {"gates": {}, "enables": [], "macros": {}, "free": None, "flops": None}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["gate"] and len(fields) == 4:
            level["gates"][fields[1]] = (int(fields[2]), fields[3] == "1")
        elif fields[:1] == ["enable"] and len(fields) == 2:
            level["enables"].append(fields[1])
        elif fields[:1] == ["macro"] and len(fields) == 3:
            level["macros"][fields[1]] = fields[2]
        elif fields[:1] in (["free"], ["flops"]) and len(fields) == 2:
            level[fields[0]] = int(fields[1])
        else:
            raise CheckFailed(f"{path}:{number}: unparsed line '{line}'")
    if level["flops"] is None or level["free"] is None or not level["enables"]:
        raise CheckFailed(f"{path} lacks its flop totals or enable registers")
    behind = sum(flops for flops, _ in level["gates"].values())
    if behind + level["free"] != level["flops"]:
        raise CheckFailed(f"{path}: {behind} gated and {level['free']} free flops do not add up to {level['flops']}")
    return level


def gate_list(level, name, path):
    say(f"writing the gate list of {name}")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "tools/gate_flops.tcl"]
    environment = dict(os.environ, INPUT=str(level), OUTPUT=str(path))
    if name == "dvs_tile":
        environment["ENABLE_PORT"] = "pipe_en"
    else:
        environment["ENABLE_REGISTER"] = "enable_*"
    run(command, path.with_suffix(".log"), env=environment)


def snapshot(design):
    """Copy the sources that the bench builds from, so that edits during the run do not mix in."""
    source = OUT / "src"
    files = design["files"] + design["bench"]["files"]
    for name in files:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if not Path(name).is_file():
            raise CheckFailed(f"missing source {name}")
        target.write_bytes(Path(name).read_bytes())
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--short", "--", *files], capture_output=True, text=True).stdout.split("\n")
    changed = [line.strip() for line in changed if line.strip()]
    stamp = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime())
    note = f"commit {commit}, copied {stamp}, uncommitted: {', '.join(changed) if changed else 'none'}"
    (source / "SNAPSHOT").write_text(note + "\n")
    say(f"sources snapshot {note}")
    return [source / name for name in files]


def models():
    """The clock gate cell and the kit's SRAM models, with the SRAM write corrected."""
    folder = OUT / "models"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "icg.sv").write_text(ICG_MODEL)
    paths = [folder / "icg.sv"]
    if "FLOW_HOME" not in os.environ:
        raise CheckFailed("FLOW_HOME is not set")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog"
    for macro in ("fakeram7_256x32", "fakeram_256x128"):
        text = (kit / f"{macro}.v").read_text()
        # The kit's model ORs new data into the old word; a write replaces it.
        fixed, count = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
        if count != 1:
            raise CheckFailed(f"the write of {kit / macro}.v was not found to correct")
        (folder / f"{macro}.v").write_text(fixed)
        paths.append(folder / f"{macro}.v")
    (folder / "dump.sv").write_text(DUMP_MODULE)
    (folder / "trace.vlt").write_text(TRACE_CONFIG)
    return paths + [folder / "dump.sv"], folder / "trace.vlt"


def simulate(design, sources, trace, log):
    model_files, config = models()
    binary = OUT / "obj" / "dvs_tb"
    command = ["verilator", "--binary", "--timing", "--trace", "-j", "2", "-Wno-fatal",
               "--top-module", design["bench"]["top"], "--Mdir", str(OUT / "obj"), "-o", "dvs_tb",
               str(config), *map(str, sources), *map(str, model_files)]
    run(command, OUT / "build.log")
    period = design["clocks"][0]["period_ns"]
    run([str(binary), "+test=workload", f"+gating_vcd={trace}", f"+period_ns={period}"], log)


def bench_window(log):
    """First cycle of the sustained traffic, and the bench's verdict."""
    text = Path(log).read_text() if Path(log).is_file() else ""
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise CheckFailed(f"the workload run did not pass, see {log}")
    match = re.search(r"^\[(\d+)\] workload: orbit 0, ", text, re.MULTILINE)
    if not match:
        raise CheckFailed(f"no start of orbit 0 in {log}")
    held = re.search(r"windows active (\d+) held (\d+) drain (\d+)", text)
    return int(match.group(1)), held.groups() if held else None


class Counter:
    def __init__(self):
        self.open = 0
        self.closed = 0
        self.closed_low = 0
        self.open_low = 0


def read_trace(trace, scopes, start_cycle):
    """Count, for each gate scope, the edges its clock passed and the edges it stopped."""
    if not Path(trace).is_file() or Path(trace).stat().st_size == 0:
        raise CheckFailed(f"missing trace {trace}")
    say(f"reading {trace} ({Path(trace).stat().st_size / 1e6:.0f} MB)")
    names = {}
    stack = []
    handle = open(trace)
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            stack.append(fields[2])
        elif fields[0] == "$upscope":
            stack.pop()
        elif fields[0] == "$var" and fields[2] == "1":
            names.setdefault(".".join(stack + [fields[4]]), fields[3])
        elif fields[0] == "$enddefinitions":
            break

    # Gate scopes in the trace are those with a gated clock
    traced = {name[: -len(".gated_clk")] for name in names if name.endswith(".gated_clk")}
    clock = names.get("dvs_tb.clk")
    if clock is None:
        raise CheckFailed("no dvs_tb.clk in the trace")
    gate_codes = set()
    watched = {clock}
    for level, (gates, enables) in scopes.items():
        for enable in enables:
            if enable not in names:
                raise CheckFailed(f"no enable register {enable} in the trace")
            watched.add(names[enable])
        for gate in gates:
            if gate + ".gated_clk" in names:
                gate_codes.add(names[gate + ".gated_clk"])
    gate_codes.discard(clock)
    watched |= gate_codes

    values = {code: "x" for code in watched}
    window = {}
    whole = {}
    cycles = {"window": 0, "whole": 0}
    enable_low = {level: {"window": 0, "whole": 0} for level in scopes}
    negedges = 0
    changes = {}
    stray = 0

    def settle():
        nonlocal negedges, stray
        clock_before = values[clock]
        clock_after = changes.get(clock, clock_before)
        rising = clock_before == "0" and clock_after == "1"
        if clock_before == "1" and clock_after == "0":
            negedges += 1
        if rising:
            in_window = negedges >= start_cycle
            cycles["whole"] += 1
            if in_window:
                cycles["window"] += 1
            for level, (gates, enables) in scopes.items():
                low = all(values[names[enable]] == "0" for enable in enables)
                enable_low[level]["whole"] += low
                if in_window:
                    enable_low[level]["window"] += low
                for gate in gates:
                    code = names.get(gate + ".gated_clk")
                    if code is None:
                        continue
                    opened = values[code] == "0" and changes.get(code) == "1"
                    for table, counted in ((whole, True), (window, in_window)):
                        if not counted:
                            continue
                        count = table.setdefault(gate, Counter())
                        if opened:
                            count.open += 1
                            count.open_low += low
                        else:
                            count.closed += 1
                            count.closed_low += low
        else:
            for code, value in changes.items():
                if code in gate_codes and value == "1" and values[code] == "0":
                    stray += 1
        values.update(changes)
        changes.clear()

    for line in handle:
        head = line[0] if line else ""
        if head == "#":
            settle()
        elif head in "01xzXZ" and len(line) > 1:
            code = line[1:].strip()
            if code in values:
                changes[code] = line[0]
    settle()
    handle.close()
    if stray:
        raise CheckFailed(f"{stray} gated clock edges off the edges of clk in {trace}")
    return traced, window, whole, cycles, enable_low


def main():
    parser = argparse.ArgumentParser(description="Gated flop cycles on the sustained workload")
    parser.add_argument("--tile-db", default="build/dvs_tile/place/dvs_tile.odb")
    parser.add_argument("--top-db", default="build/dvs_top/place/dvs_top.odb")
    parser.add_argument("--tile-gates", help="gate list of the tile, instead of writing one from --tile-db")
    parser.add_argument("--top-gates", help="gate list of the top, instead of writing one from --top-db")
    parser.add_argument("--trace", help="a workload trace to read, instead of simulating")
    parser.add_argument("--log", help="the workload run's log that goes with --trace")
    options = parser.parse_args()
    OUT.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path("design.json").read_text())

    # Gate lists
    levels = {}
    for name, given, database in (("dvs_tile", options.tile_gates, options.tile_db),
                                  ("dvs_top", options.top_gates, options.top_db)):
        path = Path(given) if given else OUT / f"{name}.gates"
        if not given:
            if not Path(database).is_file():
                raise CheckFailed(f"missing database {database}")
            gate_list(database, name, path)
        levels[name] = read_gates(path)
        say(f"{name}: {len(levels[name]['gates'])} gates, {levels[name]['flops']} flops from {path}")
    tiles = sorted(inst for inst, master in levels["dvs_top"]["macros"].items() if master == "dvs_tile")
    if not tiles:
        raise CheckFailed("the top's gate list names no dvs_tile instance")

    # Workload trace
    if options.trace:
        trace = Path(options.trace)
        log = Path(options.log) if options.log else trace.with_suffix(".log")
    else:
        trace = OUT / "workload.vcd"
        log = OUT / "workload.log"
        simulate(design, snapshot(design), trace.resolve(), log)
    start_cycle, windows = bench_window(log)
    if windows:
        say(f"workload windows: active {windows[0]}, held {windows[1]}, drain {windows[2]}")

    # Gate scopes of each level instance in the trace
    scopes = {"dvs_top": ([f"dvs_tb.dut.{gate}" for gate in levels["dvs_top"]["gates"]],
                          [f"dvs_tb.dut.{enable}" for enable in levels["dvs_top"]["enables"]])}
    for tile in tiles:
        scopes[tile] = ([f"dvs_tb.dut.{tile}.{gate}" for gate in levels["dvs_tile"]["gates"]],
                        [f"dvs_tb.dut.{tile}.{enable}" for enable in levels["dvs_tile"]["enables"]])
    traced, window, whole, cycles, enable_low = read_trace(trace, scopes, start_cycle)

    # Match the gates of the netlists with those of the trace
    listed = {gate for gates, _ in scopes.values() for gate in gates}
    problems = [f"gate {gate} is in the netlist but not in the trace" for gate in sorted(listed - traced)]
    problems += [f"gate {gate} is in the trace but not in the netlist's gate list" for gate in sorted(traced - listed)]
    if cycles["window"] == 0:
        problems.append("no cycles in the sustained window")
    for level in scopes:
        low = enable_low[level]["window"]
        if low == 0 or low == cycles["window"]:
            problems.append(f"{level}: the captured enable is {'never' if low == 0 else 'always'} low in the sustained window")
    say(f"cycles: {cycles['window']} sustained from cycle {start_cycle}, {cycles['whole']} in the whole run")

    # A gate that the netlist puts under the enable must stop when the enable is low
    for level, (gates, _) in scopes.items():
        netlist = levels["dvs_top" if level == "dvs_top" else "dvs_tile"]["gates"]
        prefix = "dvs_tb.dut." if level == "dvs_top" else f"dvs_tb.dut.{level}."
        for gate in gates:
            count = window.get(gate)
            if count and netlist[gate[len(prefix):]][1] and count.closed_low == 0 and count.open_low > 0:
                problems.append(f"{gate} never stops while the enable is low ({count.open_low} cycles open)")

    if problems:
        for problem in problems:
            print(f"gated cycles: FAIL {problem}")
        raise CheckFailed(f"{len(problems)} problems")

    # Sum by level
    def figures(table, span):
        rows = {}
        for level, (gates, _) in scopes.items():
            kind = "dvs_top" if level == "dvs_top" else "dvs_tile"
            prefix = "dvs_tb.dut." if level == "dvs_top" else f"dvs_tb.dut.{level}."
            netlist = levels[kind]
            total = netlist["flops"] * cycles[span]
            off = off_low = clocked = 0
            for gate in gates:
                flops, controlled = netlist["gates"][gate[len(prefix):]]
                count = table.get(gate, Counter())
                clocked += count.open * flops
                if controlled:
                    off += count.closed * flops
                    off_low += count.closed_low * flops
            clocked += netlist["free"] * cycles[span]
            rows[level] = {"flops": netlist["flops"], "total": total, "off": off, "off_low": off_low,
                           "clocked": clocked, "enable_low": enable_low[level][span]}
        return rows

    def share(row, key):
        return 100.0 * row[key] / row["total"] if row["total"] else 0.0

    for span, table, label in (("whole", whole, "whole run"), ("window", window, "sustained")):
        rows = figures(table, span)
        say(f"{label}, {cycles[span]} cycles:")
        say(f"  {'level':10} {'flops':>6} {'enable low':>10} {'gated off':>9} {'by enable':>9} {'clocked':>8}")
        for level, row in rows.items():
            say(f"  {level:10} {row['flops']:6d} {100.0 * row['enable_low'] / max(cycles[span], 1):9.1f}% "
                f"{share(row, 'off'):8.1f}% {share(row, 'off_low'):8.1f}% {share(row, 'clocked'):7.1f}%")
        block = {key: sum(row[key] for row in rows.values()) for key in ("flops", "total", "off", "off_low", "clocked")}
        tile_shares = [share(rows[tile], "off") for tile in tiles]
        say(f"  {'block':10} {block['flops']:6d} {'':10} {share(block, 'off'):8.1f}% {share(block, 'off_low'):8.1f}% "
            f"{share(block, 'clocked'):7.1f}%")
        if span == "window":
            one = rows[tiles[0]]
            controlled = sum(f for f, c in levels["dvs_tile"]["gates"].values() if c)
            top_controlled = sum(f for f, c in levels["dvs_top"]["gates"].values() if c)
            flops = levels["dvs_top"]["flops"] + len(tiles) * levels["dvs_tile"]["flops"]
            say(f"flops behind enable-controlled gates: tile {100.0 * controlled / levels['dvs_tile']['flops']:.1f}%, "
                f"block {100.0 * (top_controlled + len(tiles) * controlled) / flops:.1f}% (netlist share, at least 85%)")
            print(f"GATED CYCLES tile {tiles[0]}: {share(one, 'off'):.1f}% of flop-cycles gated off "
                  f"({share(one, 'off_low'):.1f}% with the enable low), {share(one, 'clocked'):.1f}% clocked; "
                  f"tiles {min(tile_shares):.1f}% to {max(tile_shares):.1f}%")
            print(f"GATED CYCLES block: {share(block, 'off'):.1f}% of flop-cycles gated off "
                  f"({share(block, 'off_low'):.1f}% with the enable low), {share(block, 'clocked'):.1f}% clocked, "
                  f"over {cycles['window']} sustained cycles")

    # Gates of one tile
    say(f"gates of {tiles[0]}, sustained:")
    say(f"  {'gate':40} {'flops':>5} {'enable':>6} {'closed':>7} {'closed, enable low':>18} {'open, enable low':>16}")
    prefix = f"dvs_tb.dut.{tiles[0]}."
    for gate, (flops, controlled) in sorted(levels["dvs_tile"]["gates"].items()):
        count = window.get(prefix + gate, Counter())
        say(f"  {gate:40} {flops:5d} {'yes' if controlled else 'no':>6} {count.closed:7d} {count.closed_low:18d} {count.open_low:16d}")
    print("gated cycles: measured")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"gated cycles: FAIL {error}", flush=True)
        sys.exit(1)
