#!/usr/bin/env python3
# ==============================================================================
# cones.py : asynchronous reset cones into storage inputs
# ==============================================================================

import collections
import json
import sys

RESET_PORTS = ("fab_rst_n", "clu_rst_n")
MINIMUM_STORAGE_BITS = 10000

# Synchronizer stages that sample an asynchronous reset by design
DECLARED_STAGES = {
    "u_rst_fab.stable":              "second stage of the fab_clk reset synchronizer",
    "u_rst_clu.stable":              "second stage of the clu_clk reset synchronizer",
    "u_fifo.u_sync_clu_reset.meta":  "first stage taking the cluster reset into fab_clk",
}

ASYNCHRONOUS_PINS = ("ARST", "SET", "CLR", "ALOAD", "AD")
FLOP_CHECKED_PINS = ("D", "EN", "SRST")
LATCH_CHECKED_PINS = ("D", "EN")


def fail(message):
    print(message)
    print("RESET CONES FAIL")
    sys.exit(1)


def display_name(cell_name):
    name = cell_name
    if name.startswith("$flatten\\"):
        name = name[len("$flatten\\"):]
    if name.endswith("_reg"):
        name = name[:-len("_reg")]
    return name


def is_storage(cell_type):
    return cell_type.startswith("$") and any(
        key in cell_type for key in ("dff", "dlatch", "$sr", "$ff"))


def bits(connection):
    return [bit for bit in connection if isinstance(bit, int)]


# ==============================================================================
# Netlist
# ==============================================================================

if len(sys.argv) != 3:
    fail("usage: cones.py NETLIST_JSON TOP")
netlist_file, top = sys.argv[1:]

try:
    with open(netlist_file) as handle:
        netlist = json.load(handle)
    module = netlist["modules"][top]
except (OSError, ValueError, KeyError) as error:
    fail(f"no netlist of {top} in {netlist_file}: {error}")

black_boxes = {
    name for name, body in netlist["modules"].items()
    if str(body.get("attributes", {}).get("blackbox", "0")).strip("0") != ""
}

loads = collections.defaultdict(list)
storage = {}
combinational = {}
macros = collections.Counter()

for name, cell in module["cells"].items():
    cell_type = cell["type"]
    if cell_type.startswith("$mem"):
        fail(f"memory {display_name(name)} was left unmapped")
    if cell_type == "$scopeinfo":
        continue
    if is_storage(cell_type):
        storage[name] = cell
    elif cell_type in black_boxes:
        macros[cell_type] += 1
        continue
    elif cell_type in netlist["modules"] or not cell_type.startswith("$"):
        fail(f"cell {display_name(name)} of type {cell_type} has no function")
    else:
        combinational[name] = cell
    directions = cell.get("port_directions", {})
    for pin, connection in cell["connections"].items():
        if directions.get(pin) == "input":
            for bit in bits(connection):
                loads[bit].append((name, pin))

storage_bits = sum(len(cell["connections"]["Q"]) for cell in storage.values())
latches = sum(1 for cell in storage.values() if "dlatch" in cell["type"])
print(f"examined {len(storage)} storage cells ({storage_bits} bits): "
      f"{len(storage) - latches} flops, {latches} latches, "
      f"{sum(macros.values())} macros left as black boxes")
if storage_bits < MINIMUM_STORAGE_BITS:
    fail(f"only {storage_bits} storage bits, fewer than {MINIMUM_STORAGE_BITS}: "
         "the netlist is incomplete")

display_names = {display_name(name): name for name in storage}
for stage in DECLARED_STAGES:
    if stage not in display_names:
        fail(f"declared stage {stage} is not in the netlist")

# ==============================================================================
# Asynchronous cones
# ==============================================================================

# Each bit keeps the first source that reaches it. A storage cell cleared or
# preset from a source becomes a source itself, with the port it derives from.
origin = {}
seen = {}
queue = collections.deque()

for port in RESET_PORTS:
    if port not in module["ports"] or module["ports"][port]["direction"] != "input":
        fail(f"no input port {port}")
    origin[port] = port
    for bit in bits(module["ports"][port]["bits"]):
        seen[bit] = port
        queue.append(bit)

asynchronous = {}
violations = {}
declared_reached = set()

while queue:
    bit = queue.popleft()
    source = seen[bit]
    for name, pin in loads[bit]:
        if name in combinational:
            cell = combinational[name]
            for out_pin, connection in cell["connections"].items():
                if cell["port_directions"].get(out_pin) != "output":
                    continue
                for out_bit in bits(connection):
                    if out_bit not in seen:
                        seen[out_bit] = source
                        queue.append(out_bit)
            continue

        cell = storage[name]
        flop_name = display_name(name)
        checked = LATCH_CHECKED_PINS if "dlatch" in cell["type"] else FLOP_CHECKED_PINS
        if pin in ASYNCHRONOUS_PINS and name not in asynchronous:
            asynchronous[name] = source
            origin[flop_name] = origin[source]
            for out_bit in bits(cell["connections"]["Q"]):
                if out_bit not in seen:
                    seen[out_bit] = flop_name
                    queue.append(out_bit)
        elif pin in checked:
            if flop_name in DECLARED_STAGES:
                declared_reached.add(flop_name)
            else:
                violations.setdefault((flop_name, pin), source)

for port in RESET_PORTS:
    if not any(origin[source] == port for source in asynchronous.values()):
        fail(f"{port} reaches no asynchronous clear or preset")

# ==============================================================================
# Report
# ==============================================================================

print(f"asynchronous sources: {len(RESET_PORTS)} ports and "
      f"{len(asynchronous)} storage cells cleared or preset from them")
print("declared synchronizer stages:")
width = max(len(stage) for stage in DECLARED_STAGES)
for stage, reason in DECLARED_STAGES.items():
    state = "reached" if stage in declared_reached else "not reached"
    print(f"  {stage:<{width}}  {state:<11}  {reason}")

flops = collections.defaultdict(list)
for (flop_name, pin), source in violations.items():
    flops[flop_name].append((pin, source))

if flops:
    print("storage inputs reached from an asynchronous source:")
    width = max(len(name) for name in flops)
    for flop_name in sorted(flops):
        pins = ",".join(pin for pin, _ in sorted(flops[flop_name]))
        source = sorted(flops[flop_name])[0][1]
        print(f"  {flop_name:<{width}}  {pins:<9}  from {source} ({origin[source]})")
print(f"violations: {len(flops)}")
print("RESET CONES PASS" if not flops else "RESET CONES FAIL")
sys.exit(1 if flops else 0)
