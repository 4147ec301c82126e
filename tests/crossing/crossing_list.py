#!/usr/bin/env python3
# ============================================================================
# crossing_list.py  clk_rx launch bits read by divided-clock registers
# ============================================================================
import json
import re
import sys
import threading
from collections import defaultdict

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# A clock net is traced back through buffers, the functional input of each
# clock mux and the clock pin of each gate, to a port or a divider flop.
ROOTS = {
    "port clk_rx": "clk_rx",
    "port pclk": "pclk",
    "port scan_clk": "scan_clk",
    "flop u_clkrst.div2_q": "clk_div2",
    "flop u_clkrst.div4_q": "clk_div4",
}
CLOCK_THROUGH = {
    "BUFx4f_ASAP7_75t_L": ("Y", "A"),
    "AO22x2_ASAP7_75t_L": ("Y", "A1"),
    "ICGx1_ASAP7_75t_L": ("GCLK", "CLK"),
}
MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64")
DIVIDED = ("clk_div2", "clk_div4")

# Cells whose output bit i reads only bit i of each data input
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}


def fail(message):
    sys.exit(f"crossing_list: {message}")


def main():
    if len(sys.argv) != 5:
        fail("usage: crossing_list.py DESIGN.json CROSSINGS.txt SIZES.svh MONITORS.svh")
    design_file, table_file, sizes_file, monitor_file = sys.argv[1:]
    design = json.load(open(design_file))
    top = design["modules"].get("rxdsp")
    if top is None:
        fail(f"no module rxdsp in {design_file}")
    cells = top["cells"]

    # ------------------------------------------------------------------------
    # Drivers
    # ------------------------------------------------------------------------
    driver = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                driver[bit] = ("port", name, index)
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} of type {cell['type']} has no port directions")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        driver[bit] = ("cell", name, pin, index)

    # Register names from the proc drivers, for example $driver$u_burst.wb_gain
    # or $driver$u_slicer.dec_hi[3:3]
    def register_bit(cell_name, index):
        name = cell_name
        if name.startswith("$driver$"):
            name = name[len("$driver$"):]
        part = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
        if part:
            return part.group(1), int(part.group(3)) + index
        return name, index

    netnames = top["netnames"]

    # Verilog name of one bit, with no select on a one-bit register
    def bit_name(register, index):
        entry = netnames.get(register)
        if entry is not None and len(entry["bits"]) == 1:
            return register
        offset = int(entry.get("offset", 0)) if entry is not None else 0
        return f"{register}[{index + offset}]"

    # ------------------------------------------------------------------------
    # Clock of each register, gate and macro
    # ------------------------------------------------------------------------
    def clock_root(bit):
        seen = 0
        while True:
            seen += 1
            if seen > 32 or bit not in driver:
                return None
            source = driver[bit]
            if source[0] == "port":
                return ROOTS.get(f"port {source[1]}")
            cell = cells[source[1]]
            if cell["type"] == "$dff":
                return ROOTS.get(f"flop {register_bit(source[1], 0)[0]}")
            through = CLOCK_THROUGH.get(cell["type"])
            if through is None or through[0] != source[2]:
                return None
            bit = cell["connections"][through[1]][0]

    sequential = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "$dff":
            pin = "CLK"
        elif kind in MACROS:
            pin = "clk"
        elif kind == "ICGx1_ASAP7_75t_L":
            pin = "CLK"
        elif kind.startswith("$") and ("dff" in kind or "latch" in kind or kind.startswith("$mem")):
            fail(f"cell {name} of type {kind} is not handled")
        else:
            continue
        root = clock_root(cell["connections"][pin][0])
        if root is None:
            fail(f"{name} has a clock that leads to no known root")
        sequential[name] = root

    # ------------------------------------------------------------------------
    # Launch bits behind each net bit
    # ------------------------------------------------------------------------
    # A launch bit is (register, bit) of a clk_rx register. Other clocks'
    # registers and the ports end the walk without adding a bit.
    memo = {}

    def launches(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            return memo[bit] or frozenset()
        memo[bit] = None
        source = driver.get(bit)
        found = frozenset()
        if source is not None and source[0] == "cell":
            name, pin, index = source[1], source[2], source[3]
            cell = cells[name]
            if name in sequential:
                if cell["type"] == "$dff" and sequential[name] == "clk_rx":
                    found = frozenset([register_bit(name, index)])
            else:
                collected = set()
                for source_bit in cell_inputs(cell, pin, index):
                    collected |= launches(source_bit)
                found = frozenset(collected)
        memo[bit] = found
        return found

    def cell_inputs(cell, pin, index):
        connections = cell["connections"]
        directions = cell["port_directions"]
        width = len(connections[pin])
        bits = []
        for input_pin, input_bits in connections.items():
            if directions[input_pin] != "input":
                continue
            if cell["type"] in BITWISE and input_pin in ("A", "B") and len(input_bits) == width:
                bits.append(input_bits[index])
            else:
                bits.extend(input_bits)
        return bits

    # ------------------------------------------------------------------------
    # Capture side
    # ------------------------------------------------------------------------
    readers = defaultdict(set)
    for name, root in sequential.items():
        if root not in DIVIDED:
            continue
        cell = cells[name]
        kind = cell["type"]
        if kind == "$dff":
            pins = ["D"]
            capture = register_bit(name, 0)[0]
        elif kind in MACROS:
            pins = [pin for pin, way in cell["port_directions"].items() if way == "input" and pin != "clk"]
            capture = name
        else:
            pins = ["ENA"]
            capture = name
        for pin in pins:
            for bit in cell["connections"][pin]:
                for launch in launches(bit):
                    readers[(launch[0], launch[1], root)].add(capture)

    if not readers:
        fail("no clk_rx register is read by a divided clock")

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------
    # A crossing is one capture register with one launch register. Every
    # launch bit is monitored once per capture clock.
    keys = sorted(readers, key=lambda key: (key[2], key[0], key[1]))
    crossings = defaultdict(list)
    for number, (register, index, clock) in enumerate(keys):
        for capture in readers[(register, index, clock)]:
            crossings[(clock, capture, register)].append(number)
    names = sorted(crossings)

    with open(table_file, "w") as table:
        table.write("# Generated by tests/crossing/crossing_list.py\n")
        table.write(f"# {len(names)} crossings, {len(keys)} launch bits\n")
        for clock, capture, register in names:
            table.write(f"clk_rx>{clock} {capture} <- {register} "
                        f"({len(crossings[(clock, capture, register)])} bits)\n")

    members = [(crossing, number) for crossing, name in enumerate(names) for number in crossings[name]]
    with open(sizes_file, "w") as sizes:
        sizes.write("// Generated by tests/crossing/crossing_list.py\n")
        sizes.write(f"localparam int LAUNCH_BITS = {len(keys)};\n")
        sizes.write(f"localparam int CROSSINGS   = {len(names)};\n")
        sizes.write(f"localparam int MEMBERS     = {len(members)};\n")

    with open(monitor_file, "w") as monitors:
        monitors.write("// Generated by tests/crossing/crossing_list.py\n")
        monitors.write("initial begin\n")
        for number, (register, index, clock) in enumerate(keys):
            monitors.write(f'  launch_name[{number}] = "{bit_name(register, index)}";\n')
            monitors.write(f"  launch_clock[{number}] = {DIVIDED.index(clock) + 1};\n")
        for crossing, (clock, capture, register) in enumerate(names):
            monitors.write(f'  crossing_name[{crossing}] = "{clock} {capture} <- {register}";\n')
        for member, (crossing, number) in enumerate(members):
            monitors.write(f"  member_crossing[{member}] = {crossing};\n")
            monitors.write(f"  member_bit[{member}] = {number};\n")
        monitors.write("end\n")
        for number, (register, index, clock) in enumerate(keys):
            signal = "dut." + bit_name(register, index)
            monitors.write(f"always @({signal}) launch_changed({number}, {signal});\n")

    print(f"crossing_list: {len(names)} crossings, {len(keys)} launch bits from "
          f"{len(set(key[0] for key in keys))} clk_rx registers into "
          f"{len(set(name[1] for name in names))} capture registers")


# The walk is recursive, so it runs on a thread with a large stack. The
# thread's exit status is handed back, since an exit or an exception in a
# thread would otherwise leave the process with status 0.
def run(status):
    try:
        main()
        status.append(0)
    except SystemExit as error:
        print(error.code if isinstance(error.code, str) else f"crossing_list: exit {error.code}")
        status.append(1 if error.code else 0)
    except Exception as error:
        print(f"crossing_list: {type(error).__name__}: {error}")
        status.append(1)


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    worker = threading.Thread(target=run, args=(status,))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
