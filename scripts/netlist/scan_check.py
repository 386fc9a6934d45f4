#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vcu_netlist import Netlist, NetlistError, run_tool

sys.stdout.reconfigure(line_buffering=True)

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


def fail(message):
    print(f"scan: FAIL, {message}")
    sys.exit(1)


# Scan inputs and the chain output reached from a net through buffers and inverters
def scan_targets(netlist, net, inverted, so_port, seen):
    targets = []
    if net == so_port:
        targets.append(("port", so_port, inverted))
    for cell, pin in netlist.readers.get(net, []):
        if cell == "assign":
            targets += scan_targets(netlist, pin, inverted, so_port, seen)
            continue
        if cell in seen:
            continue
        master, pins = netlist.cells[cell]
        if SCAN_FLOP.match(master) and pin == "SI":
            targets.append(("flop", cell, inverted))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            seen.add(cell)
            targets += scan_targets(netlist, pins.get("Y", ""), inverted ^ bool(INVERTER.match(master)),
                                    so_port, seen)
    return targets


# The clock port behind a flop's clock pin, through buffers, inverters and clock gates
def clock_port(netlist, net):
    for _ in range(64):
        if net in netlist.ports:
            return net
        if re.sub(r"\[\d+\]$", "", net) in netlist.ports:
            return net
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        cell, pin = driver
        if cell == "assign":
            net = pin
            continue
        master, pins = netlist.cells[cell]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK", "")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A", "")
        else:
            return None
    return None


def trace_chain(netlist, index):
    si_port = f"test_si[{index}]"
    so_port = f"test_so[{index}]"
    flops = []
    seen = set()
    net = si_port
    inverted = False
    while True:
        targets = scan_targets(netlist, net, inverted, so_port, seen)
        if len(targets) != 1:
            where = flops[-1] if flops else si_port
            found = ", ".join(f"{kind} {name}" for kind, name, _ in targets) or "nothing"
            return None, f"after {where} ({len(flops)} flops) the scan path reaches {found}"
        kind, name, inverted = targets[0]
        if kind == "port":
            break
        if name in seen:
            return None, f"loop at {name}"
        seen.add(name)
        flops.append(name)
        inverted = not inverted
        net = netlist.cells[name][1].get("QN", "")
    clocks = {clock_port(netlist, netlist.cells[flop][1].get("CLK", "")) for flop in flops}
    return {"length": len(flops), "inverting": inverted, "clocks": clocks, "first": flops[0],
            "last": flops[-1]}, None


def run(command, timeout, label, log):
    print(f"scan: {label}", flush=True)
    start = time.time()
    try:
        status = run_tool(command, timeout, log, lambda line: line.startswith(("shifted", "CHAIN", "SCAN")))
    except OSError as error:
        fail(f"{label}: {error}")
    if status is None:
        fail(f"{label} timed out after {timeout} s")
    print(f"scan: {label} took {time.time() - start:.0f} s")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--apb-chain", type=int, default=15)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no netlist at {args.netlist}")
    for path in args.cells + [args.harness] + args.macros:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)

    # Work on a copy, since the layout flow may write the netlist again meanwhile
    source = args.netlist
    args.netlist = os.path.join(args.work, "netlist.v")
    shutil.copyfile(source, args.netlist)
    print(f"scan: reading {source}, copied to {args.netlist}")
    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        fail(str(error))
    scan_flops = sum(1 for master, _ in netlist.cells.values() if SCAN_FLOP.match(master))
    print(f"scan: {len(netlist.cells)} instances, {scan_flops} scan flops")
    chains = {}
    problems = []
    for index in range(args.chains):
        chain, problem = trace_chain(netlist, index)
        if chain is None:
            print(f"scan: chain {index:2d} trace FAIL, {problem}")
            problems.append(f"chain {index} does not trace: {problem}")
            continue
        chains[index] = chain
        clocks = ",".join(sorted(str(clock) for clock in chain["clocks"]))
        print(f"scan: chain {index:2d} traced, {chain['length']} flops on {clocks}, "
              f"{'inverting' if chain['inverting'] else 'not inverting'}")
        wanted = "clk_apb" if index == args.apb_chain else "clk_core"
        if chain["clocks"] != {wanted}:
            problems.append(f"chain {index} is clocked from {clocks}, not {wanted}")
    in_chains = sum(chain["length"] for chain in chains.values())
    if not problems and in_chains != scan_flops:
        problems.append(f"{in_chains} flops in chains, {scan_flops} scan flops in the netlist")

    # Shift twice the longest chain, so that every chain shows at least as many bits again
    longest = max([chain["length"] for chain in chains.values()], default=0)
    cycles = 2 * max(longest, 1200) + 64

    # Shift and compare in the simulator
    log = os.path.join(args.work, "shift.log")
    command = [args.simulator, "vcu_scan_tb", args.work, log] + args.cells + args.macros + \
              [args.netlist, args.harness, f"+cycles={cycles}"]
    status = run(command, args.timeout, f"shifting {cycles} cycles at 10 ns", log)
    if not os.path.isfile(log):
        fail(f"the simulator left no log at {log}")
    measured = {}
    for line in open(log, errors="replace"):
        found = re.match(r"CHAIN (\d+) length (\d+) inverting (\d)", line)
        if found:
            measured[int(found.group(1))] = (int(found.group(2)), found.group(3) == "1")
        found = re.match(r"CHAIN (\d+) BROKEN", line)
        if found:
            problems.append(f"chain {found.group(1)} shifts no copy of its input")
    if status != 0:
        problems.append(f"shift simulation exited {status}")
    if not any(line.startswith("SCAN ") for line in open(log)):
        problems.append("the simulation ended without a verdict")

    # Compare the simulated chains with the trace
    for index in range(args.chains):
        if index in measured and index in chains:
            length, inverting = measured[index]
            chain = chains[index]
            if (length, inverting) != (chain["length"], chain["inverting"]):
                problems.append(f"chain {index} shifts as {length} flops, inverting {inverting}, "
                                f"traced as {chain['length']}, inverting {chain['inverting']}")
        elif index not in measured:
            problems.append(f"chain {index} has no result from the simulation")
    if problems:
        for problem in problems:
            print(f"scan: {problem}")
        fail(f"{len(problems)} problems on {source}")
    print(f"scan: PASS, {args.chains} chains, {in_chains} flops, longest {longest}, on {source}")


if __name__ == "__main__":
    main()
