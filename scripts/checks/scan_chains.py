#!/usr/bin/env python3
# Traces every scan chain of a level in its netlist, the banks' own netlists included
# at the top, and writes the lengths and inversions that the shift bench expects
import argparse
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--bank-netlist")
parser.add_argument("--models", nargs="+", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--plusargs", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL scan {arguments.top}: {message}")
    sys.exit(1)


directions = {}
for path in arguments.models:
    directions.update(netlist.read_directions(path))

try:
    modules = netlist.read_modules(arguments.netlist)
    bank = None
    if arguments.bank_netlist:
        bank_modules = netlist.read_modules(arguments.bank_netlist)
        if "dict_bank" not in bank_modules:
            fail(f"{arguments.bank_netlist} holds no module dict_bank")
        bank = netlist.Level(bank_modules["dict_bank"], directions)
        directions["dict_bank"] = bank.module.directions
    if arguments.top not in modules:
        fail(f"{arguments.netlist} holds no module {arguments.top}")
    level = netlist.Level(modules[arguments.top], directions)
except netlist.NetlistError as error:
    fail(str(error))


# A clamp's chain input comes, through buffers, from a flop, a bank or a scan input.
# Its other input is a control (scan_en or pwr_iso_en).
def from_chain(view, net):
    while True:
        if net not in view.driver:
            return net.startswith("scan_in[")
        instance, pin, index, width = view.driver[net]
        if instance == "assign":
            net = pin
            continue
        cell, pins = view.module.instances[instance]
        if cell.startswith(("BUF", "HB", "INV")):
            net = pins["A"][0]
            continue
        return cell.startswith("SDFH") or cell == "dict_bank"


def pin_net(view, instance, pin, bit=0):
    bits = view.module.instances[instance][1].get(pin, [])
    if len(bits) <= bit:
        fail(f"{instance} has no connection on {pin}")
    return bits[bit]


def bus_index(module, pin, index, width):
    msb, lsb = module.widths.get(pin, (width - 1, 0))
    return msb - index if msb >= lsb else msb + index


# Walks back from a port of the view to a scan input port. Returns the port bit
# reached, the flops in order from input to output and the inversions.
def trace(view, start, flops_seen, prefix=""):
    net = start
    flops = []
    inversions = 0
    steps = 0
    while True:
        steps += 1
        if steps > 200000:
            fail(f"chain from {start} does not end")
        if net not in view.driver:
            if net.startswith("scan_in["):
                flops.reverse()
                return net, flops, inversions
            fail(f"chain into {prefix}{start} starts at {net}, which is no scan input")
        instance, pin, index, width = view.driver[net]
        if instance == "assign":
            net = pin
            continue
        cell, pins = view.module.instances[instance]
        if cell.startswith("SDFH"):
            if instance in flops_seen:
                fail(f"flop {prefix}{instance} is on two chains or a loop")
            flops_seen.add(instance)
            flops.append(prefix + instance)
            inversions += 1
            net = pin_net(view, instance, "SI")
        elif cell.startswith(("BUF", "HB")):
            net = pin_net(view, instance, "A")
        elif cell.startswith("INV"):
            inversions += 1
            net = pin_net(view, instance, "A")
        elif cell.startswith("AND2"):
            inputs = [pin_net(view, instance, name) for name in ("A", "B")]
            chain_inputs = [bit for bit in inputs if from_chain(view, bit)]
            if len(chain_inputs) != 1:
                fail(f"clamp {prefix}{instance} on the chain into {start} has no single data input")
            net = chain_inputs[0]
        elif cell == "dict_bank" and bank is not None:
            port = f"{pin}[{bus_index(bank.module, pin, index, width)}]"
            bank_input, bank_flops, bank_inversions = trace(bank, port, set(), prefix + instance + ".")
            flops = flops + list(reversed(bank_flops))
            inversions += bank_inversions
            position = bank.module.port_bits("scan_in").index(bank_input)
            net = pin_net(view, instance, "scan_in", position)
        else:
            fail(f"cell {cell} ({prefix}{instance}) on the chain into {start}")


flops_seen = set()
chains = []
for chain in range(arguments.chains):
    output = f"scan_out[{chain}]"
    if output not in level.module.port_bits("scan_out"):
        fail(f"no port {output}")
    scan_input, flops, inversions = trace(level, output, flops_seen)
    if scan_input != f"scan_in[{chain}]":
        fail(f"{output} is fed from {scan_input}")
    chains.append((len(flops), inversions % 2, flops))

all_flops = {name for name, (cell, pins) in level.module.instances.items() if cell.startswith("SDFH")}
left_out = sorted(all_flops - flops_seen)
if left_out:
    fail(f"{len(left_out)} scan flops of {arguments.top} are on no chain, such as {left_out[0]}")

# Flop order of each chain, from scan_in to scan_out, to find a break
with open(arguments.plusargs.replace(".plusargs", ".chains.txt"), "w") as handle:
    for chain, (length, invert, flops) in enumerate(chains):
        handle.writelines(f"{chain} {flop}\n" for flop in flops)

with open(arguments.plusargs, "w") as handle:
    for chain, (length, invert, flops) in enumerate(chains):
        handle.write(f"+length{chain}={length} +invert{chain}={invert}\n")
        print(f"scan {arguments.top}: chain {chain}, {length} flops, {'inverting' if invert else 'not inverting'}, "
              f"{flops[0]} to {flops[-1]}")
print(f"scan {arguments.top}: {len(all_flops)} flops of its own on {arguments.chains} chains")
