#!/usr/bin/env python3
# ============================================================================
# column_registers.py
# Bare registers at both ends of the flush and descriptor column
# ============================================================================

"""Usage: column_registers.py OUTPUT_DIR [DESIGN_JSON]

Elaborates the top's RTL as listed in its design description, with the
partition as a black box, and follows each partition's flush_req, cfg_valid,
cfg_region_log2 and flush_done pins bit by bit. Every input bit must be
driven by a register whose D input is another register's output, and every
flush_done bit must load only registers whose outputs load only registers,
so that the column between the strip and the relay holds no logic and has
one cycle in the top's constraints.
"""

import json
import os
import subprocess
import sys

INPUT_PINS = ["flush_req", "cfg_valid", "cfg_region_log2"]
OUTPUT_PINS = ["flush_done"]
REGISTERS = {"$dff", "$adff", "$sdff", "$dffe", "$sdffe", "$adffe"}


def fail(text):
    print(f"FAIL  column_registers: {text}")
    sys.exit(1)


def elaborate(root, design, output):
    """Top netlist as Yosys JSON, the partition a black box"""
    with open(design) as file:
        files = [os.path.join(root, name) for name in json.load(file)["files"]]
    libs = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    netlist = os.path.join(output, "top.json")
    script = (
        f"read_liberty -lib {libs}/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib "
        f"{libs}/fakeregfile_128x64.lib {libs}/fakeregfile_32x46.lib; "
        f"read_slang {' '.join(files)} --top sfb_top --blackboxed-module sfb_partition; "
        f"hierarchy -top sfb_top; proc; flatten; opt_clean; write_json {netlist}"
    )
    with open(os.path.join(output, "yosys.log"), "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"elaboration failed (see {output}/yosys.log)")
    with open(netlist) as file:
        return json.load(file)["modules"]["sfb_top"]


def connectivity(top):
    """Driver and loads of every bit"""
    drivers = {}
    loads = {}
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, port, index)
                elif directions.get(port) == "input":
                    loads.setdefault(bit, []).append((name, port, index))
    return drivers, loads


def main():
    if len(sys.argv) < 2:
        fail("no output folder given")
    output = sys.argv[1]
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    design = sys.argv[2] if len(sys.argv) > 2 else os.path.join(root, "design.json")
    os.makedirs(output, exist_ok=True)
    top = elaborate(root, design, output)
    cells = top["cells"]
    drivers, loads = connectivity(top)

    def is_register(name):
        return cells[name]["type"] in REGISTERS

    def register_input_bit(name, index):
        bits = cells[name]["connections"]["D"]
        return bits[index]

    def register_output_bit(name, index):
        return cells[name]["connections"]["Q"][index]

    partitions = sorted(name for name, cell in cells.items() if cell["type"] == "sfb_partition")
    if len(partitions) != 8:
        fail(f"{len(partitions)} partition instances, not 8")

    checked = 0
    wrong = []
    for partition in partitions:
        connections = cells[partition]["connections"]
        for pin in INPUT_PINS + OUTPUT_PINS:
            if pin not in connections:
                fail(f"{partition} has no pin {pin}")
            for index, bit in enumerate(connections[pin]):
                checked += 1
                label = f"{partition}/{pin}[{index}]"
                if isinstance(bit, str):
                    wrong.append(f"{label} tied to {bit}")
                    continue
                if pin in INPUT_PINS:
                    driver = drivers.get(bit)
                    if driver is None or not is_register(driver[0]) or driver[1] != "Q":
                        wrong.append(f"{label} not driven by a register")
                        continue
                    upstream = drivers.get(register_input_bit(driver[0], driver[2]))
                    if upstream is None or not is_register(upstream[0]) or upstream[1] != "Q":
                        wrong.append(f"{label}: register {driver[0]} takes logic, not a register")
                else:
                    near = loads.get(bit, [])
                    if not near or any(not is_register(name) or port != "D" for name, port, _ in near):
                        wrong.append(f"{label} loads logic, not registers alone")
                        continue
                    for name, _, position in near:
                        far = loads.get(register_output_bit(name, position), [])
                        if not far or any(not is_register(other) or port != "D" for other, port, _ in far):
                            wrong.append(f"{label}: register {name} drives logic, not a register")

    if wrong:
        for text in wrong[:8]:
            print(f"info  column_registers: {text}")
        fail(f"{len(wrong)} of {checked} pin bits without a bare register at both ends of the column")
    print(f"pass  column_registers: {checked} pin bits of {len(partitions)} partitions, "
          "each with a bare register at both ends of the column")


if __name__ == "__main__":
    main()
