#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_race.py  Reset terms in the register-port completion cones
# ----------------------------------------------------------------------------
import json
import os
import re
import sys

TOP = "dawn_grf"
ACK_NET = "regs_ack_level"
HOLD_GATE = "u_regs.u_hold_clock_gate.u_icg"
HOLD_ENABLE_PIN = "ENA"
COMPLETE_NET = "u_regs.access_complete"
RESET_SYNC = "u_core_reset_sync.u_stage2"
RESET_SYNC_PIN = "QN"
RESET_PORT = "rst_n"
CLOCK_PINS = {"C", "CLK"}

INTERNAL_STATE = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH|DLATCHSR|SR)_")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
LIBERTY_STATE = re.compile(r"^\s*(ff|latch|statetable|memory)\s*\(|clock_gating_integrated_cell", re.M)


class CheckError(Exception):
    pass


# ============================================================================
# Cell kinds
# ============================================================================
def liberty_kinds(work):
    kinds = {}
    with open(os.path.join(work, "libraries.txt")) as listing:
        paths = [line.strip() for line in listing if line.strip()]
    for path in paths:
        with open(os.path.join(work, path)) as library:
            text = library.read()
        heads = list(LIBERTY_CELL.finditer(text))
        for index, head in enumerate(heads):
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            kinds[head.group(1)] = bool(LIBERTY_STATE.search(text, head.end(), end))
    if not kinds:
        raise CheckError("no Liberty cells read")
    return kinds


def is_state(cell_type, kinds):
    if cell_type.startswith("$_"):
        return bool(INTERNAL_STATE.match(cell_type))
    if cell_type in kinds:
        return kinds[cell_type]
    raise CheckError(f"cell type {cell_type} is neither a Yosys gate nor a Liberty cell")


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path, kinds):
        with open(path) as source:
            self.module = json.load(source)["modules"][TOP]
        self.kinds = kinds
        self.cells = self.module["cells"]
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = name
        self.names = {}
        for name, net in self.module["netnames"].items():
            for bit in net["bits"]:
                if not net["hide_name"] and (bit not in self.names or len(name) < len(self.names[bit])):
                    self.names[bit] = name

    def net_bits(self, name):
        if name not in self.module["netnames"]:
            raise CheckError(f"net {name} not found")
        bits = [bit for bit in self.module["netnames"][name]["bits"] if isinstance(bit, int)]
        if not bits:
            raise CheckError(f"net {name} is a constant")
        return bits

    def pin_bits(self, cell_name, pin):
        if cell_name not in self.cells:
            raise CheckError(f"cell {cell_name} not found")
        bits = self.cells[cell_name]["connections"].get(pin, [])
        if not bits or not all(isinstance(bit, int) for bit in bits):
            raise CheckError(f"pin {cell_name}/{pin} is not connected to a net")
        return bits

    def label(self, cell_name):
        cell = self.cells[cell_name]
        names = [self.names[bit] for pin, bits in cell["connections"].items()
                 if cell["port_directions"].get(pin) == "output" for bit in bits if bit in self.names]
        return re.sub(r"\[\d+\]$", "", names[0] if names else cell_name.split("$")[0])

    def data_pins(self, cell_name):
        cell = self.cells[cell_name]
        return sorted(pin for pin, direction in cell["port_directions"].items()
                      if direction == "input" and pin not in CLOCK_PINS)

    # The generic netlist keeps the flop on the acknowledge net. After mapping
    # the flop has only QN, and the flow names it after that net instead.
    def ack_flop(self):
        found = set()
        for bit in self.net_bits(ACK_NET):
            driver = self.drivers.get(bit)
            if driver and is_state(self.cells[driver]["type"], self.kinds):
                found.add(driver)
        for name, cell in self.cells.items():
            if name.split("$")[0] in (ACK_NET, "u_regs." + ACK_NET) and is_state(cell["type"], self.kinds):
                found.add(name)
        if len(found) != 1:
            raise CheckError(f"{len(found)} acknowledge flip-flops found, one expected")
        return found.pop()

    # Walk back from the start bits and stop at the output of every state
    # element and at the ports
    def cone(self, start_bits):
        nets = set()
        leaves = set()
        pending = list(start_bits)
        while pending:
            bit = pending.pop()
            if not isinstance(bit, int) or bit in nets:
                continue
            nets.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                continue
            cell = self.cells[driver]
            if is_state(cell["type"], self.kinds):
                leaves.add(driver)
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    pending += bits
        return nets, leaves


# ============================================================================
# Check
# ============================================================================
def check_level(level, path, kinds):
    netlist = Netlist(path, kinds)
    ack_flop = netlist.ack_flop()

    # Every pin but the clock, because the generic flop has its enable and
    # synchronous reset apart from D
    ack_pins = netlist.data_pins(ack_flop)
    ack_bits = [bit for pin in ack_pins for bit in netlist.cells[ack_flop]["connections"][pin]]
    ack_start = f"{ack_flop} ({netlist.cells[ack_flop]['type']}) {' '.join(ack_pins)}"
    gate_bits = netlist.pin_bits(HOLD_GATE, HOLD_ENABLE_PIN)
    gate_start = f"{HOLD_GATE}/{HOLD_ENABLE_PIN}"
    cones = {
        "acknowledge": (ack_start, netlist.cone(ack_bits)),
        "hold gate": (gate_start, netlist.cone(gate_bits)),
    }

    resets = {
        "core_reset_n": netlist.pin_bits(RESET_SYNC, RESET_SYNC_PIN),
        RESET_PORT: netlist.net_bits(RESET_PORT),
    }

    failures = []
    for cone_name, (start, (nets, leaves)) in cones.items():
        reached = [name for name, bits in resets.items() if set(bits) & nets]
        flops = sorted({netlist.label(leaf) for leaf in leaves})
        print(f"{level:8s} {cone_name:12s} {start}")
        print(f"{'':21s} {len(nets)} nets, {len(leaves)} flip-flops, reset terms: {', '.join(reached) or 'none'}")
        print(f"{'':21s} flip-flops: {' '.join(flops)}")
        if not leaves:
            failures.append(f"{level}: the {cone_name} cone holds no flip-flop")
        for name in reached:
            failures.append(f"{level}: {name} reaches the {cone_name} cone")

    # Only the generic netlist still names access_complete
    if level == "generic":
        complete = set(netlist.net_bits(COMPLETE_NET))
        for cone_name, (_, (nets, _)) in cones.items():
            if not complete <= nets:
                failures.append(f"{level}: {COMPLETE_NET} is not in the {cone_name} cone")
    return failures


def main():
    work = sys.argv[1]
    try:
        kinds = liberty_kinds(work)
        failures = []
        for level in ("generic", "mapped"):
            failures += check_level(level, os.path.join(work, level + ".json"), kinds)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL reset_race: {error}")
        return 1

    for failure in failures:
        print(f"FAIL reset_race: {failure}")
    if failures:
        return 1
    print("PASS reset_race")
    return 0


if __name__ == "__main__":
    sys.exit(main())
