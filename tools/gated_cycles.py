#!/usr/bin/env python3
# Clock gating on the sustained workload

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

OUT = "build/flat_sta/gating"
TARGET = 85.0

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


# Clock pin of every flop, back through buffers to a clock gate or a port.
# Any other cell on the way leaves the flop untraced. A spare flop, named
# spare_* and clocked by a tie cell, is listed apart.
FLOP_CLOCKS = r"""
read_db $::env(INPUT)
set block [ord::get_db_block]
puts "flop clocks: [$block getName] from $::env(INPUT)"

proc tie_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [string match TIE* [[[$candidate getInst] getMaster] getName]]} {
      return [$candidate getInst]
    }
  }
  return ""
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "untraced unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "untraced undriven [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return "gate [regsub {\.u_icg$} [string map {\\ {}} [$driver getName]] {}]"
    }
    if {![string match BUF* $master]} {
      return "untraced through $master [string map {\\ {}} [$driver getName]]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "untraced deeper than 64 cells"
}

set channel [open $::env(OUTPUT) w]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    set pin [$inst findITerm clk]
    if {$pin ne "NULL"} {
      puts $channel "macro $name $kind [clock_source $pin]"
    }
  } elseif {[string match spare_* $name] && [regexp {^(DFF|SDF)} $kind] && [tie_driver [$inst findITerm CLK]] ne ""} {
    set tie [tie_driver [$inst findITerm CLK]]
    puts $channel "spare $name $kind tied to [[$tie getMaster] getName] [$tie getName]"
    dict incr counts spare
  } elseif {[string match DFFH* $kind] || [string match SDFH* $kind]} {
    set source [clock_source [$inst findITerm CLK]]
    puts $channel "flop $name $source"
    dict incr counts [lindex $source 0]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $kind]} {
    puts $channel "flop $name untraced $kind is not a rising-edge flop"
    dict incr counts untraced
  }
}
close $channel
puts "flop clocks: $counts"
"""


class CheckFailed(Exception):
    pass


def say(message):
    print(f"gated cycles: {message}", flush=True)


def run(command, log, timeout, **options):
    say("running " + " ".join(str(part) for part in command))
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, **options)
    except FileNotFoundError:
        raise CheckFailed(f"no {command[0]} on the path")
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{command[0]} was stopped after {timeout} s, see {log}")
    say(f"  exit {result.returncode} after {time.time() - start:.0f} s, log {log}")
    if result.returncode != 0:
        raise CheckFailed(f"{command[0]} exited {result.returncode}, see {log}")


def openroad_level(script, database, path, extra):
    if not Path(database).is_file():
        raise CheckFailed(f"missing database {database}")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)]
    environment = dict(os.environ, INPUT=str(database), OUTPUT=str(path), **extra)
    run(command, path.with_suffix(path.suffix + ".log"), 600, env=environment)


def read_gates(path):
    """Gate table of one level, as written by tools/gate_flops.tcl."""
    if not Path(path).is_file():
        raise CheckFailed(f"missing gate list {path}")
    level = {"gates": {}, "enables": [], "macros": {}, "free": None, "flops": None, "spare": None}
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
        elif fields[:1] == ["spare"] and len(fields) == 3:
            level["spare"] = (int(fields[1]), int(fields[2]))
        else:
            raise CheckFailed(f"{path}:{number}: unparsed line '{line}'")
    if level["flops"] is None or level["free"] is None or level["spare"] is None or not level["enables"]:
        raise CheckFailed(f"{path} lacks its flop totals, spare totals or enable registers")
    behind = sum(flops for flops, _ in level["gates"].values())
    if behind + level["free"] != level["flops"]:
        raise CheckFailed(f"{path}: {behind} gated and {level['free']} free flops do not add up to {level['flops']}")
    return level


def read_clocks(path, gates):
    """Clock source of each flop of one level, checked against its gate list."""
    if not Path(path).is_file():
        raise CheckFailed(f"missing flop clock list {path}")
    flops = {}
    macros = {}
    untraced = []
    spares = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["spare"] and len(fields) == 7:
            spares += 1
        elif fields[:1] == ["flop"] and len(fields) >= 4:
            name, kind, source = fields[1], fields[2], " ".join(fields[3:])
            if kind == "untraced" or kind not in ("gate", "port") or len(fields) != 4:
                untraced.append(f"{name}: {kind} {source}")
            flops[name] = (kind, source)
        elif fields[:1] == ["macro"] and len(fields) >= 5:
            macros[fields[1]] = (fields[2], fields[3], " ".join(fields[4:]))
        else:
            raise CheckFailed(f"{path}:{number}: unparsed line '{line}'")
    if untraced:
        for entry in untraced[:10]:
            say(f"FAIL clock pin of {entry}")
        raise CheckFailed(f"{path}: {len(untraced)} flops whose clock pin is not traced to a gate or a port")
    if not flops:
        raise CheckFailed(f"{path} lists no flops")

    # Check against the gate list, which traces the same database its own way
    behind = {}
    on_port = 0
    for kind, source in flops.values():
        if kind == "gate":
            behind[source] = behind.get(source, 0) + 1
        else:
            on_port += 1
    for gate, (number, _) in gates["gates"].items():
        if behind.get(gate, 0) != number:
            raise CheckFailed(f"{path}: {behind.get(gate, 0)} flops behind {gate}, the gate list has {number}")
    if on_port != gates["free"] or len(flops) != gates["flops"]:
        raise CheckFailed(f"{path}: {len(flops)} flops, {on_port} on a port, "
                          f"the gate list has {gates['flops']} and {gates['free']}")
    if spares != gates["spare"][0]:
        raise CheckFailed(f"{path}: {spares} spare flops tied off, the gate list has {gates['spare'][0]}")
    ports = {source for kind, source in flops.values() if kind == "port"}
    if ports - {"clk"}:
        raise CheckFailed(f"{path}: flops clocked from ports {sorted(ports - {'clk'})}")
    return flops, macros


def snapshot(design, out, commit):
    """Copy the sources that the bench builds from, so that edits during the run do not mix in."""
    source = out / "src"
    files = design["files"] + design["bench"]["files"]
    for name in files:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if commit:
            result = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True)
            if result.returncode != 0:
                raise CheckFailed(f"no {name} at {commit}")
            target.write_bytes(result.stdout)
        elif Path(name).is_file():
            target.write_bytes(Path(name).read_bytes())
        else:
            raise CheckFailed(f"missing source {name}")
    stamp = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime())
    if commit:
        revision = subprocess.run(["git", "rev-parse", "--short", commit], capture_output=True, text=True).stdout.strip()
        note = f"commit {revision}, taken from the commit {stamp}"
    else:
        revision = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--short", "--", *files], capture_output=True, text=True).stdout
        changed = [line.strip() for line in changed.split("\n") if line.strip()]
        note = f"commit {revision}, copied {stamp}, uncommitted: {', '.join(changed) if changed else 'none'}"
    (source / "SNAPSHOT").write_text(note + "\n")
    say(f"sources snapshot {note}")
    return [source / name for name in files]


def models(out):
    """The clock gate cell and the kit's SRAM models, with the SRAM write corrected."""
    folder = out / "models"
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


def simulate(design, sources, out, trace, log):
    model_files, config = models(out)
    binary = out / "obj" / "dvs_tb"
    command = ["verilator", "--binary", "--timing", "--trace", "-j", "1", "-Wno-fatal",
               "--top-module", design["bench"]["top"], "--Mdir", str(out / "obj"), "-o", "dvs_tb",
               str(config), *map(str, sources), *map(str, model_files)]
    run(command, out / "build.log", 1800)
    period = design["clocks"][0]["period_ns"]
    run([str(binary), "+test=workload", f"+gating_vcd={trace}", f"+period_ns={period}"], log, 600)


def bench_window(log):
    """Power window of the workload run, and the bench's verdict."""
    text = Path(log).read_text() if Path(log).is_file() else ""
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise CheckFailed(f"the workload run did not pass, see {log}")
    marks = dict(re.findall(r"^FIGURE (workload_start_ns|workload_end_ns) ([0-9.]+)$", text, re.MULTILINE))
    if len(marks) != 2:
        raise CheckFailed(f"no workload_start_ns and workload_end_ns figures in {log}")
    held = re.search(r"windows active (\d+) held (\d+) drain (\d+)", text)
    return float(marks["workload_start_ns"]), float(marks["workload_end_ns"]), held.groups() if held else None


class Counter:
    def __init__(self):
        self.open = 0
        self.closed = 0
        self.closed_low = 0
        self.open_low = 0


def read_trace(trace, scopes, first_ps, last_ps):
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
        if fields[0] == "$timescale":
            if fields[1:3] != ["1ps", "$end"]:
                raise CheckFailed(f"{trace}: timescale {' '.join(fields[1:])}, expected 1ps")
        elif fields[0] == "$scope":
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
    low_edges = {level: [] for level in scopes}
    changes = {}
    stray = 0
    now = 0
    edges = 0

    # A gate's enable is latched while clk is low, so the values just before
    # a rising edge of clk decide whether the gated clock rises on it.
    def settle():
        nonlocal stray, edges
        clock_before = values[clock]
        clock_after = changes.get(clock, clock_before)
        if clock_before == "0" and clock_after == "1":
            edges += 1
            in_window = first_ps <= now <= last_ps
            cycles["whole"] += 1
            if in_window:
                cycles["window"] += 1
            for level, (gates, enables) in scopes.items():
                low = all(values[names[enable]] == "0" for enable in enables)
                enable_low[level]["whole"] += low
                if in_window:
                    enable_low[level]["window"] += low
                    if low:
                        low_edges[level].append(edges)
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
            now = int(line[1:])
        elif head in "01xzXZ" and len(line) > 1:
            code = line[1:].strip()
            if code in values:
                changes[code] = line[0]
    settle()
    handle.close()
    if stray:
        raise CheckFailed(f"{stray} gated clock edges off the edges of clk in {trace}")
    if now < last_ps:
        raise CheckFailed(f"{trace} ends at {now / 1000:.1f} ns, before the end of the window")
    return traced, window, whole, cycles, enable_low, low_edges


def main():
    parser = argparse.ArgumentParser(description="Clock gating on the sustained workload")
    parser.add_argument("--tile-db", default="build/dvs_tile/place/dvs_tile.odb")
    parser.add_argument("--top-db", default="build/dvs_top/place/dvs_top.odb")
    parser.add_argument("--tile-gates", help="gate list of the tile, instead of writing one from --tile-db")
    parser.add_argument("--top-gates", help="gate list of the top, instead of writing one from --top-db")
    parser.add_argument("--trace", help="a workload trace to read, instead of simulating")
    parser.add_argument("--log", help="the workload run's log that goes with --trace")
    parser.add_argument("--commit", help="simulate the sources of this commit, not the working tree")
    parser.add_argument("--from-ns", type=float, help="start of the window, instead of the bench's workload_start_ns")
    parser.add_argument("--to-ns", type=float, help="end of the window, instead of the bench's workload_end_ns")
    parser.add_argument("--out", default=OUT)
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    if options.commit:
        shown = subprocess.run(["git", "show", f"{options.commit}:design.json"], capture_output=True, text=True)
        if shown.returncode != 0:
            raise CheckFailed(f"no design.json at {options.commit}")
        design = json.loads(shown.stdout)
    else:
        design = json.loads(Path("design.json").read_text())

    # Gate lists and flop clocks
    levels = {}
    clocks = {}
    (out / "flop_clocks.tcl").write_text(FLOP_CLOCKS)
    for name, given, database in (("dvs_tile", options.tile_gates, options.tile_db),
                                  ("dvs_top", options.top_gates, options.top_db)):
        path = Path(given) if given else out / f"{name}.gates"
        if not given:
            say(f"writing the gate list of {name}")
            enable = {"ENABLE_PORT": "pipe_en"} if name == "dvs_tile" else {"ENABLE_REGISTER": "enable_*"}
            openroad_level("tools/gate_flops.tcl", database, path, enable)
        levels[name] = read_gates(path)
        say(f"{name}: {len(levels[name]['gates'])} gates, {levels[name]['flops']} flops from {path}")
        say(f"tracing the clock pin of every flop of {name}")
        openroad_level(out / "flop_clocks.tcl", database, out / f"{name}.clocks", {})
        clocks[name] = read_clocks(out / f"{name}.clocks", levels[name])
        say(f"{name}: {len(clocks[name][0])} flops traced to a gate or the clock port")
        say(f"{name}: {levels[name]['spare'][0]} spare flops and {levels[name]['spare'][1]} spare clock gates "
            f"left out, their clock pins tied off")
    tiles = sorted(inst for inst, master in levels["dvs_top"]["macros"].items() if master == "dvs_tile")
    if not tiles:
        raise CheckFailed("the top's gate list names no dvs_tile instance")
    for tile in tiles:
        _, kind, source = clocks["dvs_top"][1].get(tile, (None, "untraced", "no clk pin"))
        if (kind, source) != ("port", "clk"):
            raise CheckFailed(f"the clock pin of {tile} is not on the clock port: {kind} {source}")

    # Workload trace
    if options.trace:
        trace = Path(options.trace)
        log = Path(options.log) if options.log else trace.with_suffix(".log")
    else:
        trace = out / "workload.vcd"
        log = out / "workload.log"
        simulate(design, snapshot(design, out, options.commit), out, trace.resolve(), log)
    first_ns, last_ns, windows = bench_window(log)
    first_ns = first_ns if options.from_ns is None else options.from_ns
    last_ns = last_ns if options.to_ns is None else options.to_ns
    if last_ns <= first_ns:
        raise CheckFailed(f"window {first_ns:.1f} to {last_ns:.1f} ns is empty")
    if windows:
        say(f"workload windows: active {windows[0]}, held {windows[1]}, drain {windows[2]}")
    say(f"window {first_ns:.1f} to {last_ns:.1f} ns")

    # Gate scopes of each level instance in the trace
    scopes = {"dvs_top": ([f"dvs_tb.dut.{gate}" for gate in levels["dvs_top"]["gates"]],
                          [f"dvs_tb.dut.{enable}" for enable in levels["dvs_top"]["enables"]])}
    for tile in tiles:
        scopes[tile] = ([f"dvs_tb.dut.{tile}.{gate}" for gate in levels["dvs_tile"]["gates"]],
                        [f"dvs_tb.dut.{tile}.{enable}" for enable in levels["dvs_tile"]["enables"]])
    traced, window, whole, cycles, enable_low, low_edges = read_trace(
        trace, scopes, round(first_ns * 1000), round(last_ns * 1000))

    # Match the gates of the netlists with those of the trace
    listed = {gate for gates, _ in scopes.values() for gate in gates}
    problems = [f"gate {gate} is in the netlist but not in the trace" for gate in sorted(listed - traced)]
    problems += [f"gate {gate} is in the trace but not in the netlist's gate list" for gate in sorted(traced - listed)]
    if cycles["window"] == 0:
        problems.append("no cycles in the window")
    for level in scopes:
        low = enable_low[level]["window"]
        if low == 0 or low == cycles["window"]:
            problems.append(f"{level}: the captured enable is {'never' if low == 0 else 'always'} low in the window")
        elif low_edges[level] != low_edges["dvs_top"]:
            problems.append(f"{level}: the captured enable is low in other cycles than the top's")
    say(f"cycles: {cycles['window']} in the window, {enable_low['dvs_top']['window']} of them with the enable low, "
        f"{cycles['whole']} in the whole run")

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
            say(f"FAIL {problem}")
        raise CheckFailed(f"{len(problems)} problems")

    # Flops whose clock pin has no rising edge in any enable-low cycle of the window
    held = {}
    opened = {}
    for level in scopes:
        kind = "dvs_top" if level == "dvs_top" else "dvs_tile"
        prefix = "dvs_tb.dut." if level == "dvs_top" else f"dvs_tb.dut.{level}."
        held[level] = 0
        for source_kind, source in clocks[kind][0].values():
            if source_kind != "gate":
                continue
            count = window.get(prefix + source)
            if count is None:
                raise CheckFailed(f"no cycles counted for {prefix + source}")
            if count.open_low == 0:
                held[level] += 1
            else:
                opened[level, source] = opened.get((level, source), 0) + 1
    low_cycles = enable_low["dvs_top"]["window"]
    say(f"flops with no clock edge in the {low_cycles} enable-low cycles of the window:")
    say(f"  {'level':10} {'flops':>6} {'held':>6} {'share':>6}")
    for level in scopes:
        flops = levels["dvs_top" if level == "dvs_top" else "dvs_tile"]["flops"]
        say(f"  {level:10} {flops:6d} {held[level]:6d} {100.0 * held[level] / flops:5.1f}%")
    block_flops = levels["dvs_top"]["flops"] + len(tiles) * levels["dvs_tile"]["flops"]
    block_held = sum(held.values())
    say(f"  {'block':10} {block_flops:6d} {block_held:6d} {100.0 * block_held / block_flops:5.1f}%")
    say("gates that pass an edge in an enable-low cycle:")
    say(f"  {'gate':48} {'flops':>5} {'enable':>6} {'cycles':>6}")
    for (level, gate), flops in sorted(opened.items()):
        kind = "dvs_top" if level == "dvs_top" else "dvs_tile"
        prefix = "dvs_tb.dut." if level == "dvs_top" else f"dvs_tb.dut.{level}."
        controlled = levels[kind]["gates"][gate][1]
        name = gate if level == "dvs_top" else f"{level}.{gate}"
        say(f"  {name:48} {flops:5d} {'yes' if controlled else 'no':>6} {window[prefix + gate].open_low:6d}")

    # Activity for power: flop-cycles gated off and clocked
    # With F the flops of a level, N the cycles and f(g) the flops behind gate g,
    # gated off is the sum over enable-controlled gates of closed(g) * f(g) over
    # F * N, by enable the same in enable-low cycles alone, and clocked the sum
    # over all gates of open(g) * f(g) plus free flops * N, over F * N.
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

    for span, table, label in (("whole", whole, "whole run"), ("window", window, "window")):
        rows = figures(table, span)
        say(f"activity, {label}, {cycles[span]} cycles:")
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
            say(f"flops behind enable-controlled gates: tile {100.0 * controlled / levels['dvs_tile']['flops']:.1f}%, "
                f"block {100.0 * (top_controlled + len(tiles) * controlled) / block_flops:.1f}% (netlist)")
            print(f"GATED CYCLES tile {tiles[0]}: {share(one, 'off'):.1f}% of flop-cycles gated off "
                  f"({share(one, 'off_low'):.1f}% with the enable low), {share(one, 'clocked'):.1f}% clocked; "
                  f"tiles {min(tile_shares):.1f}% to {max(tile_shares):.1f}% (activity)")
            print(f"GATED CYCLES block: {share(block, 'off'):.1f}% of flop-cycles gated off "
                  f"({share(block, 'off_low'):.1f}% with the enable low), {share(block, 'clocked'):.1f}% clocked, "
                  f"over {cycles['window']} cycles (activity)")

    # Gates of one tile
    say(f"gates of {tiles[0]}, window:")
    say(f"  {'gate':40} {'flops':>5} {'enable':>6} {'closed':>7} {'closed, enable low':>18} {'open, enable low':>16}")
    prefix = f"dvs_tb.dut.{tiles[0]}."
    for gate, (flops, controlled) in sorted(levels["dvs_tile"]["gates"].items()):
        count = window.get(prefix + gate, Counter())
        say(f"  {gate:40} {flops:5d} {'yes' if controlled else 'no':>6} {count.closed:7d} {count.closed_low:18d} {count.open_low:16d}")

    # Target
    block_share = 100.0 * block_held / block_flops
    print(f"CLOCK GATING block: {block_held} of {block_flops} flops ({block_share:.1f}%) with no clock edge in the "
          f"{low_cycles} enable-low cycles of {cycles['window']}, window {first_ns:.1f} to {last_ns:.1f} ns "
          f"(at least {TARGET:.0f}%)")
    if block_share < TARGET:
        raise CheckFailed(f"clock-gating share {block_share:.1f}% is below {TARGET:.0f}%")
    print("gated cycles: passed")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"gated cycles: FAIL {error}", flush=True)
        sys.exit(1)
