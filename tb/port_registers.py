#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# PORT BITS HELD TO A REGISTER
# lb_data[63:40] is ignored by the design and has no register.
PORTS = [
    ("desc_valid", None),
    ("desc_data", None),
    ("recon_valid", None),
    ("recon_data", None),
    ("recon_addr", None),
    ("recon_first", None),
    ("lb_valid", None),
    ("lb_data", (39, 0)),
    ("lb_addr", None),
    ("lb_last", None),
]

# pred_ready passes the reset gate's AND before the output register's load decision, so it must drive
# exactly one two-input AND whose other input is a register's output.
GATED = "pred_ready"
ANDS = ("$and", "$logic_and")

# A sync reset or an enable shows as a $mux in front of a $dff after proc, so only plain flops pass. The
# frontend gives an asynchronous reset as $aldff with a constant load value.
FLOPS = ("$dff", "$adff", "$aldff")

# In the same cycle pred_ready may reach only the registers of the output FIFO (the port register, its
# pointers, count and write stage, and the latches of its clock gates), which make the load decision.
OUT_FIFO = "u_blend.u_fifo"
OUT_FIFO_SOURCE = "rtl/timd_out_fifo.sv"
# The cone is followed through these cells and ends at those of SEQUENTIAL. Any other kind of cell in
# the cone stops the check, so that a cell it does not know is never walked past or taken as an end.
COMBINATIONAL = ("$and", "$or", "$xor", "$xnor", "$not", "$neg", "$pos", "$logic_and", "$logic_or", "$logic_not",
                 "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$mux", "$pmux",
                 "$bmux", "$bwmux", "$demux", "$add", "$sub", "$mul", "$div", "$mod", "$shl", "$shr", "$sshl",
                 "$sshr", "$shift", "$shiftx", "$eq", "$ne", "$lt", "$le", "$gt", "$ge", "$eqx", "$nex")
SEQUENTIAL = FLOPS + ("$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$dlatch",
                      "$adlatch", "$dlatchsr", "$memwr_v2", "$memrd_v2", "$mem_v2")


def read_design(design_file, out):
    with open(design_file) as handle:
        design = json.load(handle)
    top = design["top"]
    files = [os.path.join(ROOT, name) for name in design["files"]]
    models = sorted(os.path.join(ROOT, "tb", "models", name) for name in os.listdir(os.path.join(ROOT, "tb", "models"))
                    if name.endswith(".sv"))
    netlist = os.path.join(out, f"{top}.json")
    script = (f"read_slang {' '.join(files + models)} --top {top}; hierarchy -top {top}; proc; flatten; "
              f"opt_clean; write_json {netlist}")
    log = os.path.join(out, "yosys.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-20:]))
        raise SystemExit(f"PORT REGISTERS FAIL: yosys ended with status {status}, see {log}")
    with open(netlist) as handle:
        return top, json.load(handle)["modules"][top]


def plant_gate(module, port):
    """Put an AND gate between bit 0 of the port and every load, for the check's own fault test."""
    bit = module["ports"][port]["bits"][0]
    spare = 1 + max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int))
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = [spare if b == bit else b for b in bits]
    module["cells"]["planted_gate"] = {
        "type": "$and",
        "attributes": {"src": "planted"},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [bit], "B": [bit], "Y": [spare]},
    }


def plant_register(module):
    """Hang a plain register outside the output FIFO on pred_ready's AND gate, for the cone's fault test."""
    bit = module["ports"][GATED]["bits"][0]
    gate = [cell for cell in module["cells"].values() if cell["type"] in ANDS
            and any(bit in bits for pin, bits in cell["connections"].items() if cell["port_directions"].get(pin) == "input")]
    if len(gate) != 1:
        raise SystemExit(f"PORT REGISTERS FAIL: {len(gate)} AND gates on {GATED} to plant a register behind")
    gated = gate[0]["connections"]["Y"][0]
    spare = 1 + max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int))
    clock = module["ports"]["clk"]["bits"]
    module["cells"]["planted_register"] = {
        "type": "$dff",
        "attributes": {"src": "planted"},
        "parameters": {"WIDTH": 1, "CLK_POLARITY": 1},
        "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
        "connections": {"CLK": clock, "D": [gated], "Q": [spare]},
    }
    module["netnames"]["planted_register"] = {"bits": [spare], "attributes": {}}


def register_name(module, name, cell, names):
    """The name of the register or memory that a sequential cell holds, without its bit index."""
    if cell["type"].startswith("$mem"):
        return str(cell.get("parameters", {}).get("MEMID", name)).lstrip("\\")
    # The frontend names a register's cell after the variable that it drives.
    if name.startswith("$driver$"):
        return name[len("$driver$"):]
    # Other cells, such as the latch of a clock gate model, go by the deepest name on their output.
    found = {alias for b in cell["connections"].get("Q", []) if isinstance(b, int) for alias in names.get(b, [])}
    if not found:
        raise SystemExit(f"PORT REGISTERS FAIL: register cell {name} ({cell['attributes'].get('src', '')}) "
                         "has no named output")
    return max(sorted(found), key=lambda alias: alias.count("."))


def same_cycle_registers(module, loads):
    """Follow pred_ready through logic to the first registers; return {register name: source}."""
    names = {}
    for net, entry in sorted(module["netnames"].items()):
        if net.startswith("$"):
            continue
        for bit in entry["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(net)
    front = [module["ports"][GATED]["bits"][0]]
    seen = set(front)
    reached = {}
    while front:
        bit = front.pop()
        for name, kind, pin, src in loads.get(bit, []):
            if kind == "output port":
                reached[f"output port {name}"] = ""
                continue
            cell = module["cells"][name]
            if kind in SEQUENTIAL:
                reached[register_name(module, name, cell, names)] = src
                continue
            if kind not in COMBINATIONAL:
                raise SystemExit(f"PORT REGISTERS FAIL: cell {name} of kind {kind} ({src}) in the cone of {GATED} "
                                 "is neither logic nor a register that the check knows")
            for out_pin, bits in cell["connections"].items():
                if cell["port_directions"].get(out_pin) != "output":
                    continue
                for out_bit in bits:
                    if isinstance(out_bit, int) and out_bit not in seen:
                        seen.add(out_bit)
                        front.append(out_bit)
    return reached


def cone_miss(module, loads):
    """Return what is wrong with the registers that pred_ready reaches in the same cycle, or None."""
    prefix = OUT_FIFO + "."
    fifo_sources = [cell["attributes"].get("src", "") for name, cell in module["cells"].items()
                    if cell["type"] in SEQUENTIAL and cell["attributes"].get("src", "").startswith(OUT_FIFO_SOURCE)]
    if not fifo_sources:
        return f"no register of {OUT_FIFO_SOURCE} in the design, so the output FIFO at {OUT_FIFO} is not found"
    reached = same_cycle_registers(module, loads)
    inside = sorted(name for name in reached if name.startswith(prefix))
    outside = sorted(name for name in reached if not name.startswith(prefix))
    if not inside:
        return f"{GATED} reaches no register of the output FIFO {OUT_FIFO}"
    print(f"    {GATED} reaches in the same cycle {len(inside)} registers of {OUT_FIFO}: "
          + ", ".join(name[len(prefix):] for name in inside))
    if outside:
        listed = ", ".join(f"{name} ({reached[name]})" if reached[name] else name for name in outside)
        return f"{GATED} reaches in the same cycle {len(outside)} registers outside the output FIFO: {listed}"
    return None


def loads_of(module):
    loads = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin, "input") == "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((name, cell["type"], pin, cell["attributes"].get("src", "")))
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((name, "output port", name, ""))
    return loads


def drivers_of(module):
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, cell["type"], pin)
    return drivers


def gated_miss(module, loads, drivers):
    """Return what is wrong with the gated port, or None when it has exactly the stated AND gate."""
    if GATED not in module["ports"] or module["ports"][GATED]["direction"] != "input":
        return f"no input port {GATED}"
    bits = module["ports"][GATED]["bits"]
    if len(bits) != 1:
        return f"{GATED} has {len(bits)} bits, not 1"
    bit_loads = loads.get(bits[0], [])
    if len(bit_loads) != 1:
        listed = ", ".join(f"{kind} {name} pin {pin} ({src})" for name, kind, pin, src in bit_loads[:6])
        return f"{GATED} drives {len(bit_loads)} loads, not one AND gate: {listed}"
    name, kind, pin, src = bit_loads[0]
    if kind not in ANDS:
        return f"{GATED} drives {kind} pin {pin} of {name} ({src}), not an AND gate"
    cell = module["cells"][name]
    other = [b for p, bs in cell["connections"].items() if p != pin and cell["port_directions"].get(p) == "input"
             for b in bs]
    sources = [drivers.get(b) for b in other]
    if len(other) != 1 or not sources[0] or sources[0][1] not in FLOPS:
        return f"the other input of {name} ({src}) is not a register output: {sources}"
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description="hold every data input bit to a plain register at the port")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "port_registers"))
    parser.add_argument("--plant", help="put a gate behind bit 0 of this port first")
    parser.add_argument("--plant-register", action="store_true",
                        help=f"hang a register outside the output FIFO on the AND gate of {GATED} first")
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)

    top, module = read_design(args.design, args.out)
    if args.plant:
        if args.plant not in module["ports"]:
            raise SystemExit(f"PORT REGISTERS FAIL: no port {args.plant} to plant a gate behind")
        plant_gate(module, args.plant)
        print(f"planted an AND gate behind {args.plant}[0]")
    if args.plant_register:
        plant_register(module)
        print(f"planted a register behind the AND gate of {GATED}")
    loads = loads_of(module)
    drivers = drivers_of(module)

    missed = []
    for port, span in PORTS:
        if port not in module["ports"] or module["ports"][port]["direction"] != "input":
            raise SystemExit(f"PORT REGISTERS FAIL: {top} has no input port {port}")
        bits = module["ports"][port]["bits"]
        high, low = span if span else (len(bits) - 1, 0)
        bad = []
        for index in range(low, high + 1):
            bit_loads = loads.get(bits[index], [])
            wrong = [load for load in bit_loads if load[1] not in FLOPS or load[2] != "D"]
            if not bit_loads or wrong:
                bad.append((index, bit_loads, wrong))
        width = high - low + 1
        if not bad:
            print(f"pass {port}{f'[{high}:{low}]' if width > 1 else ''}: every bit drives only flop D pins")
            continue
        missed.append(port)
        print(f"MISS {port}: {len(bad)} of {width} bits drive more than register D pins")
        index, bit_loads, wrong = bad[0]
        if not bit_loads:
            print(f"    {port}[{index}] drives nothing")
        for name, kind, pin, src in wrong[:6]:
            print(f"    {port}[{index}] -> {kind} pin {pin} of {name} ({src})")
        if len(wrong) > 6:
            print(f"    {port}[{index}] -> {len(wrong) - 6} more")

    problem = gated_miss(module, loads, drivers)
    if not problem:
        problem = cone_miss(module, loads)
    if problem:
        missed.append(GATED)
        print(f"MISS {problem}")
    else:
        print(f"pass {GATED}: one AND gate with a register output, and in the same cycle only the output FIFO's "
              "registers")

    total = len(PORTS) + 1
    if missed:
        print(f"PORT REGISTERS FAIL: {len(missed)} of {total} ports: {' '.join(missed)}")
        return 1
    print(f"PORT REGISTERS PASS: {total} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
