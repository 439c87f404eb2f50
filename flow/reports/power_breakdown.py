#!/usr/bin/env python3
import argparse
import math
import re
import sys

LEVELS = ("lane_partition", "atrato_bf")
PARTITIONS = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
CLOCK = "atrato_tb.dut.clk_core"
CLASSES = ("clock tree", "flop clock", "register data", "combinational", "SRAMs", "total")
GATE_CELL = "sg13g2_slgcp_1"
REQUIRED_UNITS = ("u_config", "u_ve_store", "u_raw_history")


def fail(message):
    print(f"power_breakdown: {message}")
    print("POWER BREAKDOWN FAIL")
    sys.exit(1)


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[-1] != "POWER BREAKDOWN PASS":
        fail(f"{path} does not end in POWER BREAKDOWN PASS")
    units, banks, check = [], [], []
    section = None
    for line in lines:
        if line.startswith("section "):
            section = line.split()[1]
            continue
        if not line.strip() or section is None:
            continue
        if section == "units":
            if line.startswith("unit "):
                continue
            fields = line.rsplit(None, 6)
            if len(fields) != 7:
                fail(f"unparsed unit line in {path}: {line}")
            units.append((fields[0], [float(value) for value in fields[1:]]))
        elif section == "banks":
            if line.startswith("bank "):
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"unparsed bank line in {path}: {line}")
            banks.append((fields[0], int(fields[1]), float(fields[2]), float(fields[3])))
        elif section == "check":
            check.append(line)
    if not units or not banks or not check:
        fail(f"{path} lacks a section")
    return units, banks, check


# register loads

def strip_index(name):
    return re.sub(r"(\[[0-9]+\])+$", "", name)


def bank_signals(level, bank):
    path = bank.replace("/", ".")
    if level == "atrato_bf":
        return {"atrato_tb.dut." + path: None}
    return {f"atrato_tb.dut.{partition}.{path}": partition for partition in PARTITIONS}


def count_loads(vcd, wanted):
    """Core cycles in which each wanted signal group changes, and the cycle count."""
    scope = []
    groups_of = {}
    clock_id = None
    found = set()
    with open(vcd, "rb") as stream:
        for raw in stream:
            line = raw.decode("ascii", "replace").strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                identifier, name = fields[3], fields[4]
                full = ".".join(scope + [name])
                if full == CLOCK:
                    clock_id = identifier
                group = ".".join(scope + [strip_index(name)])
                if group in wanted:
                    groups_of.setdefault(identifier, []).append(group)
                    found.add(group)
            elif line.startswith("$enddefinitions"):
                break
        if clock_id is None:
            fail(f"{CLOCK} is not in {vcd}")

        counts = dict.fromkeys(found, 0)
        cycles = 0
        time = None
        changed = set()
        clock_rose = False

        def close_step():
            nonlocal cycles
            if clock_rose:
                cycles += 1
            if time:
                for group in changed:
                    counts[group] += 1

        for raw in stream:
            if raw[:1] == b"#":
                close_step()
                time = int(raw[1:])
                changed = set()
                clock_rose = False
                continue
            head = raw[:1]
            if head in b"01xzXZ" and head:
                identifier = raw[1:].strip().decode("ascii")
                value = head
            elif head in (b"b", b"B", b"r", b"R"):
                value, identifier = raw[1:].split()
                identifier = identifier.decode("ascii")
            else:
                continue
            if identifier == clock_id:
                clock_rose = value == b"1" and time is not None and time > 0
            for group in groups_of.get(identifier, ()):
                changed.add(group)
        close_step()
    if cycles == 0:
        fail(f"no rising edge of {CLOCK} in {vcd}")
    return counts, cycles


# Liberty tables

def liberty_cell(path, name):
    text = open(path).read()
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not match:
        fail(f"{name} is not in {path}")
    return parse_group(text, match.end())[0]


def parse_group(text, position):
    """Attributes and subgroups of the group whose body starts at position."""
    group = {"attributes": {}, "groups": []}
    token = re.compile(r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*(?:\(([^)]*)\)\s*(\{|;)?|:\s*("[^"]*"|[^;]*);))', re.S)
    while True:
        match = token.match(text, position)
        if not match:
            fail(f"unparsed Liberty text: {text[position:position + 60]!r}")
        position = match.end()
        close, key, arguments, opener, value = match.groups()
        if close:
            return group, position
        if opener == "{":
            child, position = parse_group(text, position)
            child["kind"] = key
            child["name"] = arguments.strip().strip('"')
            group["groups"].append(child)
        elif value is not None:
            group["attributes"][key] = value.strip().strip('"')
        else:
            group["attributes"][key] = arguments


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace("\\", ""))]


def table_value(table, slew, load=None):
    values = numbers(table["attributes"]["values"])
    if len(values) == 1:
        return values[0]
    first = numbers(table["attributes"]["index_1"])
    if "index_2" not in table["attributes"]:
        return interpolate(first, values, slew)
    second = numbers(table["attributes"]["index_2"])
    rows = [interpolate(second, values[row * len(second):(row + 1) * len(second)], load)
            for row in range(len(first))]
    return interpolate(first, rows, slew)


def interpolate(index, values, point):
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            fraction = (point - index[low]) / (index[low + 1] - index[low])
            return values[low] + fraction * (values[low + 1] - values[low])
    return values[0]


def pin(cell, name):
    for group in cell["groups"]:
        if group["kind"] == "pin" and group["name"] == name:
            return group
    fail(f"no pin {name}")


def cycle_energy(power_group, slew, load=None):
    energy = 0.0
    for table in power_group["groups"]:
        if table["kind"] in ("rise_power", "fall_power"):
            energy += table_value(table, slew, load)
    return energy


def clock_pin_energy(cell, when_steady):
    """Internal energy per cycle of the clock pin under the given when conditions, averaged."""
    clock = pin(cell, "CLK")
    energies = [cycle_energy(group, SLEW) for group in clock["groups"]
                if group["kind"] == "internal_power" and group["attributes"].get("when") in when_steady]
    if len(energies) != len(when_steady):
        fail(f"{cell['name']}: when conditions {when_steady} not all found")
    return sum(energies) / len(energies), float(clock["attributes"]["capacitance"])


def gate_output_energy(cell, load):
    for group in pin(cell, "GCLK")["groups"]:
        if group["kind"] == "internal_power" and group["attributes"].get("related_pin") == "CLK":
            return cycle_energy(group, SLEW, load)
    fail("no GCLK internal power")


SLEW = 0.1
VOLTAGE = 1.2
FLOP_STEADY = ("(D * RESET_B * !SCE * Q)", "(!D * RESET_B * !SCE * !Q)")


def least_flops(share, gate_energy, gate_capacitance, flop_energy, flop_capacitance, gate_cell):
    per_flop = flop_energy + flop_capacitance * VOLTAGE ** 2
    for count in range(1, 100000):
        output = gate_output_energy(gate_cell, count * flop_capacitance)
        cost = gate_energy + gate_capacitance * VOLTAGE ** 2 + share * output
        if (1.0 - share) * count * per_flop > cost:
            return count
    return None


# document

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--command", default="make power-breakdown")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    reports = {level: read_report(f"{arguments.reports}/power_breakdown_{level}.txt") for level in LEVELS}

    wanted = {}
    for level in LEVELS:
        for bank, *_ in reports[level][1]:
            wanted.update(bank_signals(level, bank))
    counts, cycles = count_loads(arguments.vcd, wanted)

    lines = ["Power breakdown", "===============", ""]
    clock_share = []
    for level in LEVELS:
        totals = dict(reports[level][0])["total"]
        clock_share.append(f"{totals[0] + totals[1]:.1f} of {totals[5]:.1f} mW in ``{level}``")
    lines += [
        "In the workload, the clock trees and the flops' clock pins take " + " and ".join(clock_share) + ",",
        "most of it in flops that hold their value in nearly every cycle. The power of each level is broken",
        "down here by unit and by class, the register banks are listed with the share of cycles in which",
        "they load, and the Liberty energies give the least bank for which a clock gate saves power.",
        "",
        f"The figures come from {arguments.run}. They are those of sign-off's power session at the typical",
        "corner (1.20 V, 25 C), with the extracted parasitics and the pin activity of the gate-level workload",
        "run. Every figure rests on typical-only models, and the SRAM figures on the SRAM's typical Liberty",
        f"view, so all are estimates. The tables are generated by ``{arguments.command}``",
        "(``flow/reports/power_breakdown.tcl`` and ``flow/reports/power_breakdown.py``) and are not edited by hand.",
        "",
        "Classes",
        "-------",
        "",
        "The clock tree is every buffer, inverter and clock gate between a clock root and the register, SRAM",
        "and partition clock pins, with its internal power and the switching of the nets it drives. Its power",
        "is shared among the units by the clock pins that each cell reaches. The flop clock class is each",
        "flop's internal power when only its clock pin toggles, found by a second power computation in the same",
        "session with every other flop pin at zero density and its own duty, so the state-dependent clock",
        "energy is weighted exactly as in the first. Register data is the rest of the flops' power, their",
        "leakage included, and every other class carries its own leakage. Note that the power session weights",
        "a flop's state-dependent clock energy by the product of its D and Q duties, as if they were",
        "independent, and at the flop's own clock slew, so the flop clock class is not exactly the flop count",
        "times the Liberty energy per cycle given further down.",
        "",
    ]
    for level in LEVELS:
        units, banks, check = reports[level]
        title = {"lane_partition": "Partition (one of four)", "atrato_bf": "Top, own cells"}[level]
        lines += [title, "-" * len(title), ""]
        total_line = next((line for line in check if line.startswith("total ")), "")
        match = re.match(r"total ([0-9.]+) mW, sign-off ([0-9.]+) mW, difference ([0-9.]+)%", total_line)
        if not match:
            fail(f"{level}: no total in the check section")
        lines += [f"Power of ``{level}`` in mW by unit and class. The units add up to {match[1]} mW against"
                  f" sign-off's {match[2]} mW (difference {match[3]}%)."
                  + (" The rows ``u_lane0`` to ``u_lane3`` are the share of the top's clock tree that"
                     " drives the partitions' clock pins." if level == "atrato_bf" else ""), ""]
        lines += table(["unit"] + list(CLASSES), [[unit] + [f"{value:.3f}" for value in values] for unit, values in units])
        lines += [""]

        rows = []
        missing = []
        untraced = []
        quiet = [0, 0, 0.0]
        for bank, flops, clock, data in banks:
            signals = bank_signals(level, bank)
            shares = [counts[signal] / cycles for signal in signals if signal in counts]
            listed = flops >= 32 or bank.split("/")[0] in REQUIRED_UNITS
            if len(shares) != len(signals):
                (missing if listed else untraced).append(bank)
                continue
            share = sum(shares) / len(shares)
            if share < 0.01:
                quiet[0] += 1
                quiet[1] += flops
                quiet[2] += clock
            if listed:
                rows.append([f"``{bank}``", str(flops), f"{100 * share:.3f}", f"{clock:.4f}", f"{data:.4f}"])
        if missing:
            fail(f"{level}: banks without an RTL signal in the trace: {', '.join(missing)}")
        lines += [f"Register banks of ``{level}`` with 32 or more flops, and every bank of",
                  "``u_config``, ``u_ve_store`` and ``u_raw_history``. The load share is the share of core",
                  f"cycles in which any bit of the bank changes in the RTL workload run ({cycles:,} core cycles)"
                  + (", the mean of the four partitions." if level == "lane_partition" else "."),
                  "Clock and data are the flops' clock-pin and remaining power in mW.", ""]
        lines += table(["bank", "flops", "load share (%)", "clock (mW)", "data (mW)"], rows)
        text = (f"Over all banks of ``{level}``, {quiet[0]} banks with {quiet[1]} flops load in fewer than"
                f" 1% of the core cycles, and their flops' clock pins take {quiet[2]:.3f} mW.")
        if untraced:
            text += (f" {len(untraced)} small banks have no RTL signal of the same name in the trace"
                     f" ({', '.join('``' + bank + '``' for bank in untraced)}).")
        lines += ["", text, ""]

    cell = liberty_cell(arguments.liberty, GATE_CELL)
    gate_clock = pin(cell, "CLK")
    gate_energy = sum(cycle_energy(group, SLEW) for group in gate_clock["groups"] if group["kind"] == "internal_power")
    gate_capacitance = float(gate_clock["attributes"]["capacitance"])
    flop_rows = []
    flop_data = {}
    for name in ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"):
        energy, capacitance = clock_pin_energy(liberty_cell(arguments.liberty, name), FLOP_STEADY)
        flop_data[name] = (energy, capacitance)
        flop_rows.append([f"``{name}`` ``CLK``, D steady", f"{1000 * energy:.2f}", f"{1000 * capacitance:.3f}",
                          f"{1000 * capacitance * VOLTAGE ** 2:.2f}"])
    rows = [[f"``{GATE_CELL}`` ``CLK``, enable steady", f"{1000 * gate_energy:.2f}",
             f"{1000 * gate_capacitance:.3f}", f"{1000 * gate_capacitance * VOLTAGE ** 2:.2f}"]] + flop_rows
    load = 8 * flop_data["sg13g2_sdfrbpq_1"][1]
    lines += ["Clock energies", "--------------", ""]
    lines += [f"Energies per clock cycle (rise and fall) from the typical Liberty view at a clock slew of {1000 * SLEW:.0f} ps.",
              "A flop's clock-pin energy is the mean of its two states with D equal to Q and scan enable low.",
              f"When enabled, the gate adds {1000 * gate_output_energy(cell, load):.2f} fJ a cycle on ``GCLK`` at a load of eight flops.", ""]
    lines += table(["pin", "internal (fJ)", "capacitance (fF)", "C V2 (fJ)"], rows)
    flop_energy, flop_capacitance = flop_data["sg13g2_sdfrbpq_1"]
    lines += ["",
              "A gate in front of N flops that load in a share s of the cycles saves power when",
              "",
              "   (1 - s) N (E_ff + C_ff V\\ :sup:`2`) > E_g + C_g V\\ :sup:`2` + s E_gclk(N C_ff)",
              "",
              "with E_ff and C_ff the flop clock pin's energy and capacitance, E_g and C_g the gate clock pin's,",
              "and E_gclk the gate's output energy in an enabled cycle. C_g V\\ :sup:`2` is the extra load on the",
              "tree above the gate. The wire of the gated net and the enable multiplexers that the gate removes",
              "are left out. For ``sg13g2_sdfrbpq_1``:", ""]
    shares = (0.0, 0.01, 0.1, 0.5)
    lines += table(["s", "least N"], [[f"{share:g}", str(least_flops(share, gate_energy, gate_capacitance, flop_energy,
                                                                         flop_capacitance, cell))] for share in shares])
    lines += ["", "These figures rest on the typical-only corner of the power session."]
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{arguments.output}: {cycles} core cycles")
    print("POWER BREAKDOWN PASS")


if __name__ == "__main__":
    main()
