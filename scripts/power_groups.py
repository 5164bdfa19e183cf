#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["internal", "switching", "leakage", "total"]
TOLERANCE = 0.001

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL|SRAM)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL|SRAM)$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
FILL_TAP = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL|SRAM)$")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
SPARE_NAME = re.compile(r"^spare_\d+_")


class TableError(Exception):
    pass


def read_kinds(path):
    kinds = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[1] not in ("clock", "divider", "port", "hold"):
                raise TableError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            kinds[fields[0]] = fields[1]
    return kinds


def unit_of(instance):
    if "/" not in instance:
        return None
    return re.sub(r"\[\d+\]", "[*]", instance.split("/")[0])


def classify(instance, cell, kind):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if kind in ("clock", "divider"):
        return "clock tree and clock gates"
    if FILL_TAP.match(cell):
        return "fill and tap cells"
    if SPARE_NAME.match(instance):
        return "spare cells"
    if HOLD_NAME.match(instance) and cell.startswith(("BUF", "HB")):
        return "hold buffers"
    if kind == "hold":
        raise TableError(f"{instance} ({cell}) was added by hold repair but is not named holdN")
    if PORT_NAME.match(instance):
        if kind != "port" or not cell.startswith("BUF"):
            raise TableError(f"{instance} ({cell}) is named as a port buffer but is no buffer on a port")
        return "port buffers"
    if CLOCK_GATE.match(cell):
        raise TableError(f"clock gate {instance} ({cell}) is not on the clock network")
    if REGISTER.match(cell):
        unit = unit_of(instance)
        if unit is None:
            raise TableError(f"register {instance} ({cell}) has no unit prefix")
        return f"registers {unit}"
    if STANDARD_CELL.match(cell):
        return "combinational logic"
    raise TableError(f"{instance}: cell {cell} fits no group")


def read_table(path, kinds):
    groups = {}
    column_sums = [0.0] * 4
    macros = {}
    seen = set()
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise TableError(f"{path}:1: header {header}, expected {HEADER}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise TableError(f"{path}:{number}: unparsed line, {len(fields)} columns: {line.rstrip()[:120]}")
            instance, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise TableError(f"{path}:{number}: unparsed line, a power is not a number: {line.rstrip()[:120]}")
            if not instance or not cell:
                raise TableError(f"{path}:{number}: empty instance or cell name")
            if instance in seen:
                raise TableError(f"{path}:{number}: {instance} is listed twice")
            seen.add(instance)
            if any(value < 0 for value in values):
                raise TableError(f"{path}:{number}: negative power for {instance}")
            parts = sum(values[:3])
            if abs(parts - values[3]) > TOLERANCE * values[3] + 1e-15:
                raise TableError(f"{path}:{number}: {instance} internal, switching and leakage add to {parts:.6g} W, total {values[3]:.6g} W")
            try:
                group = classify(instance, cell, kinds.get(instance))
            except TableError as error:
                raise TableError(f"{path}:{number}: {error}")
            if group == "SRAMs":
                macros[cell] = macros.get(cell, 0) + 1
            entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
                column_sums[index] += value
    if not seen:
        raise TableError(f"{path}: no instance rows")
    missing = sorted(name for name in kinds if name not in seen)
    if missing:
        raise TableError(f"{path}: {len(missing)} clock, port or hold cells of the database are not in the table, first {missing[0]}")
    return groups, column_sums, macros


def order(group):
    ranks = ["SRAMs", "clock tree and clock gates", "registers", "hold buffers", "port buffers", "combinational logic", "spare cells",
             "fill and tap cells"]
    for rank, prefix in enumerate(ranks):
        if group.startswith(prefix):
            return (rank, group)
    return (len(ranks), group)


def check_sum(label, value, reference):
    if abs(value - reference) > TOLERANCE * abs(reference) + 1e-9:
        raise TableError(f"{label}: {value:.4f} mW against {reference:.4f} mW, more than {TOLERANCE:.1%} apart")


def main():
    parser = argparse.ArgumentParser(description="power by group and kind from a per-instance power table")
    parser.add_argument("table")
    parser.add_argument("--kinds", required=True, help="clock, divider, port and hold cells from scripts/power_groups.tcl")
    parser.add_argument("--report", help="sign-off report.json, whose power figures the table must reproduce")
    parser.add_argument("--limits", help="limits file with [power] macro_mw, added per macro by sign-off")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    try:
        kinds = read_kinds(arguments.kinds)
        groups, column_sums, macros = read_table(arguments.table, kinds)

        totals = [0.0] * 4
        for entry in groups.values():
            for index in range(4):
                totals[index] += entry[index + 1]
        for index, kind in enumerate(KINDS):
            check_sum(f"{kind} power over the groups", totals[index] * 1e3, column_sums[index] * 1e3)
        check_sum("internal, switching and leakage power over the table", sum(column_sums[:3]) * 1e3, column_sums[3] * 1e3)

        print(f"power by group{': ' + arguments.title if arguments.title else ''}  ({arguments.table})")
        print(f"{'group':<36} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
        grand = totals[3] * 1e3
        for group in sorted(groups, key=order):
            count, *values = groups[group]
            values = [value * 1e3 for value in values]
            print(f"{group:<36} {count:>7} {values[0]:>9.3f} {values[1]:>9.3f} {values[2]:>9.3f} {values[3]:>9.3f} {values[3] / grand:>7.1%}")
        cells = sum(entry[0] for entry in groups.values())
        print(f"{'table total':<36} {cells:>7} {totals[0] * 1e3:>9.3f} {totals[1] * 1e3:>9.3f} {totals[2] * 1e3:>9.3f} {grand:>9.3f}")

        if arguments.report:
            with open(arguments.report) as channel:
                figures = json.load(channel)["figures"]
            for kind in ("internal", "switching", "leakage"):
                name = f"{kind}_power_mw"
                if name not in figures:
                    raise TableError(f"{arguments.report} has no {name}")
                check_sum(f"{kind} power against sign-off's {name}", totals[KINDS.index(kind)] * 1e3, figures[name])
            added = 0.0
            if arguments.limits:
                with open(arguments.limits, "rb") as channel:
                    macro_mw = tomllib.load(channel).get("power", {}).get("macro_mw", {})
                for cell, count in macros.items():
                    if cell not in macro_mw:
                        raise TableError(f"{arguments.limits} gives no [power] macro_mw for {cell}")
                    added += count * macro_mw[cell]
                print(f"{'SRAM power assumed by the limits':<36} {'':>7} {'':>9} {'':>9} {'':>9} {added:>9.3f}")
            if "clock_power_mw" in figures:
                print(f"{'sign-off clock_power_mw':<36} {'':>7} {'':>9} {'':>9} {'':>9} {figures['clock_power_mw']:>9.3f}")
            if "power_mw" not in figures:
                raise TableError(f"{arguments.report} has no power_mw")
            print(f"{'total with the assumed SRAM power':<36} {'':>7} {'':>9} {'':>9} {'':>9} {grand + added:>9.3f}")
            print(f"{'sign-off power_mw':<36} {'':>7} {'':>9} {'':>9} {'':>9} {figures['power_mw']:>9.3f}")
            check_sum("table total with the assumed SRAM power against sign-off's power_mw", grand + added, figures["power_mw"])
    except (TableError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_groups: FAIL {error}", file=sys.stderr)
        return 1
    print("power_groups: table and totals agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
