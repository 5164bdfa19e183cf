#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import write_models
from power_groups import TableError, order, read_kinds, read_table

PROJECT = Path(__file__).resolve().parent.parent
SCOPE = "power_trace.tb.dut"


def fail(message):
    print(f"locked_power: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment, cwd=PROJECT)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode:
        print(Path(log).read_text()[-2000:])
        fail(f"{' '.join(str(part) for part in command[:3])} exited with {result.returncode}, see {log}")
    return time.time() - start


def build(netlist, out, timeout):
    sources = [PROJECT / "scripts" / "power_trace.sv", PROJECT / "tb" / "batam_pcs_tb.sv", Path(netlist)]
    binary = out / "obj" / "power_trace"
    # the cell models are written again on every call, so the netlist stands for them
    models = [Path(path) for path in write_models(netlist, out / "models")]
    if binary.exists() and all(binary.stat().st_mtime > path.stat().st_mtime for path in sources + models[1:]):
        return binary
    sources += models
    # cell names that start with an underscore are traced only on request, and the timer needs every pin
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", "4", "--build-jobs", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--timescale", "1ns/1ps", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O1", "--output-split-cfuncs", "1000",
               "--top-module", "power_trace", "-Mdir", str(out / "obj"), "-o", "power_trace"]
    seconds = run(command + [str(path) for path in sources], out / "build.log", timeout)
    print(f"locked_power: bench built on the netlist in {seconds:.0f} s")
    return binary


def simulate(binary, out, period_ns, timeout):
    trace = out / "trace.vcd"
    log = out / "bench.log"
    seconds = run([str(binary), "+test=workload", f"+period_ns={period_ns}", f"+cases={PROJECT / 'tests' / 'cases'}/",
                   f"+vcd={trace}"], log, timeout)
    text = log.read_text()
    if not re.search(r"^BENCH PASS", text, re.M):
        fail(f"the workload did not pass on the netlist, see {log}")
    ready = re.search(r"^POWER lanes_ready_ns ([\d.]+)", text, re.M)
    end = re.search(r"^POWER end_ns ([\d.]+)", text, re.M)
    if not ready or not end:
        fail(f"no lanes_ready or end time in {log}")
    for line in text.splitlines():
        if re.match(r"^\[\d+\] (lanes ready|release|\d+ words)", line) or line.startswith("POWER"):
            print(f"  {line}")
    print(f"locked_power: workload simulated in {seconds:.0f} s")
    return trace, float(ready.group(1)), float(end.group(1))


def first_rise(trace, signal, after_ns):
    path = []
    code = None
    unit = None
    with open(trace) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                match = re.match(r"(\d+)(\w+)", "".join(words[1:-1]))
                unit = int(match.group(1)) * {"ps": 1e-3, "ns": 1.0, "fs": 1e-6}[match.group(2)]
            elif words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var" and ".".join(path) == SCOPE and words[4] == signal:
                code = words[3]
            elif words[0] == "$enddefinitions":
                break
        if code is None or unit is None:
            fail(f"no {signal} in scope {SCOPE} of {trace}")
        now = 0
        value = None
        for line in source:
            if line.startswith("#"):
                now = int(line[1:])
                continue
            text = line.rstrip("\n")
            if text[1:] != code:
                continue
            if text[0] == "1" and value == "0" and now * unit > after_ns:
                return now * unit
            value = text[0]
    fail(f"{signal} never rises after {after_ns} ns in {trace}")


def power(name, trace, start_ns, arguments, out, environment):
    pins_vcd = out / f"{name}.vcd"
    command = [sys.executable, str(PROJECT / "scripts" / "power_vcd.py"), str(trace), str(pins_vcd),
               "--netlist", arguments.netlist, "--scope", SCOPE]
    if start_ns is not None:
        command += ["--start-ns", str(start_ns)]
    run(command, out / f"{name}_vcd.log", arguments.timeout)
    print((out / f"{name}_vcd.log").read_text().strip())

    table = out / f"{name}_instances.tsv"
    environment = dict(environment, POWER_DB=arguments.db, POWER_SPEF=arguments.spef, POWER_VCD=str(pins_vcd),
                       POWER_SCOPE=SCOPE.replace(".", "/"), POWER_TABLE=str(table),
                       POWER_PERIOD=str(arguments.period_ns * 1000.0))
    seconds = run(["openroad", "-no_init", "-exit", "-threads", "4", str(PROJECT / "scripts" / "locked_power.tcl")],
                  out / f"{name}_power.log", arguments.timeout, environment)
    annotated = re.search(r"^locked_power: .*", (out / f"{name}_power.log").read_text(), re.M)
    print(f"{annotated.group(0) if annotated else 'locked_power: no annotation line'} ({name}, {seconds:.0f} s)")
    pins_vcd.unlink()
    return table


def main():
    parser = argparse.ArgumentParser(description="power of the workload on the netlist, whole run and locked window")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--kinds", required=True, help="clock, port and hold cells from scripts/power_groups.tcl")
    parser.add_argument("--period-ns", type=float, default=1.04167)
    parser.add_argument("--limits", default=str(PROJECT / "signoff" / "batam_pcs.limits.toml"))
    parser.add_argument("--signoff-mw", type=float, help="sign-off power_mw of the same revision, for comparison")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in (arguments.netlist, arguments.db, arguments.spef, arguments.kinds, arguments.limits):
        if not Path(path).exists():
            fail(f"{path} is missing")
    environment = dict(os.environ, PROJECT_ROOT=str(PROJECT))
    for name in ("PLATFORM_DIR", "FLOW_DIR", "ASAP7_USE_VT", "CLOCK_VT"):
        if name not in environment:
            fail(f"{name} is not set")

    binary = build(arguments.netlist, out, arguments.timeout)
    trace, ready_ns, end_ns = simulate(binary, out, arguments.period_ns, arguments.timeout)
    released_ns = first_rise(trace, "cw_aligned", ready_ns)
    print(f"locked_power: lanes_ready read at {ready_ns:.3f} ns, cw_aligned first high at {released_ns:.3f} ns")
    windows = [("whole", None, 0.0), ("locked", ready_ns, ready_ns), ("released", released_ns, released_ns)]
    tables = {name: power(name, trace, start, arguments, out, environment) for name, start, unused in windows}

    with open(arguments.limits, "rb") as channel:
        macro_mw = tomllib.load(channel).get("power", {}).get("macro_mw", {})
    try:
        kinds = read_kinds(arguments.kinds)
        results = {name: read_table(table, kinds) for name, table in tables.items()}
    except TableError as error:
        fail(str(error))

    added = 0.0
    for cell, count in results["whole"][2].items():
        if cell not in macro_mw:
            fail(f"{arguments.limits} gives no [power] macro_mw for {cell}")
        added += count * macro_mw[cell]

    print()
    print(f"workload on the netlist at {arguments.period_ns} ns, power in mW")
    print(f"{'window':<34} {'from ns':>9} {'to ns':>9} {'cycles':>7} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'total':>9} {'+SRAM mW':>9}")
    for name, unused, start_ns in windows:
        sums = results[name][1]
        cycles = (end_ns - start_ns) / arguments.period_ns
        label = {"whole": "whole run", "locked": "after lanes_ready (locked)",
                 "released": "after deskew release (cw_aligned)"}[name]
        print(f"{label:<34} {start_ns:>9.1f} {end_ns:>9.1f} {cycles:>7.0f} {sums[0] * 1e3:>9.3f} {sums[1] * 1e3:>9.3f} "
              f"{sums[2] * 1e3:>9.3f} {sums[3] * 1e3:>9.3f} {sums[3] * 1e3 + added:>9.3f}")
    if arguments.signoff_mw is not None:
        whole = results["whole"][1][3] * 1e3 + added
        print(f"sign-off power_mw {arguments.signoff_mw:.3f}, whole run here {whole:.3f} "
              f"({(whole - arguments.signoff_mw) / arguments.signoff_mw:+.2%})")
    print(f"+SRAM adds the limits' macro_mw ({added:.1f} mW) as sign-off does")

    print()
    print(f"{'group, total mW':<36} {'whole':>9} {'locked':>9} {'released':>9}")
    groups = results["whole"][0]
    for group in sorted(groups, key=order):
        values = [results[name][0].get(group, [0, 0, 0, 0, 0])[4] * 1e3 for name, unused, start in windows]
        print(f"{group:<36} {values[0]:>9.3f} {values[1]:>9.3f} {values[2]:>9.3f}")


if __name__ == "__main__":
    main()
