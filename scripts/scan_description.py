#!/usr/bin/env python3
import argparse
import json
import os
import sys
from collections import Counter

from scan_chains import Chains, Netlist, base_name, kind_of, read_directions

CLOCKS = ("clk_core", "ring_clk")

# values held on the ports while the chains run
SHIFT = {"test_mode": 1, "scan_en": 1, "trst_n": 0}
CAPTURE = {"test_mode": 1, "scan_en": 0, "trst_n": 0}


class Failure(Exception):
    pass


# port behind a scan enable pin, through buffers and inverters
def enable_source(netlist, net, cache):
    if net not in cache:
        driver = netlist.drivers.get(net)
        if driver is None:
            cache[net] = (net, 0)
        elif driver[0] == "port":
            cache[net] = (driver[1], 0)
        elif kind_of(netlist.master(driver[0])) in ("buffer", "inverter"):
            source, inverted = enable_source(netlist, netlist.pin_net(driver[0], "A"), cache)
            cache[net] = (source, inverted ^ (kind_of(netlist.master(driver[0])) == "inverter"))
        else:
            cache[net] = (f"{driver[0]}/{driver[1]}", 0)
    return cache[net]


def clock_of(netlist, chains, name):
    clock = chains.clock(name)
    if clock["root"] not in CLOCKS:
        raise Failure(f"{name} has no clock from {' or '.join(CLOCKS)} ({clock['root'] or 'undriven'})")
    master = base_name(netlist.master(name))
    kind = kind_of(netlist.master(name))
    if kind == "scan_flop":
        rising = master.startswith("SDFH") != bool(clock["inverted"])
        edge = "rise" if rising else "fall"
    else:
        open_low = master.startswith("DLL") != bool(clock["inverted"])
        edge = "open while low" if open_low else "open while high"
    return clock["root"], edge


def describe_chain(netlist, chains, chain, enables):
    elements, error = chains.trace(chain)
    if error:
        raise Failure(error)

    cells = []
    latches = []
    segments = []
    inverted = 0
    flops = 0
    for element in elements[:-1]:
        name = element["name"]
        master = netlist.master(name)
        inverted ^= element["inverters"] % 2
        clock, edge = clock_of(netlist, chains, name)
        flop = element["kind"] == "scan_flop"
        cell = {"position": len(cells), "name": name, "kind": "scan_flop" if flop else "lockup_latch",
                "cell": master, "clock": clock, "edge": edge, "inverted": bool(inverted)}

        if flop:
            source, enable_inverted = enable_source(netlist, netlist.pin_net(name, "SE"), enables)
            if source != "scan_en" or enable_inverted:
                raise Failure(f"scan enable of {name} comes from {'inverted ' if enable_inverted else ''}{source}")
            cell["shift_position"] = flops
            last = segments[-1] if segments else None
            if last is None or last["closed"] or (last["clock"], last["edge"]) != (clock, edge):
                segments.append({"clock": clock, "edge": edge, "first": flops, "last": flops, "closed": False})
            segments[-1]["last"] = flops
            flops += 1
            inverted ^= 1
        else:
            cell["after_flop"] = flops - 1
            latches.append({"name": name, "position": len(cells), "after_flop": flops - 1, "clock": clock})
            if segments:
                segments[-1]["closed"] = True
        cells.append(cell)

    inverted ^= elements[-1]["inverters"] % 2
    for segment in segments:
        del segment["closed"]
        segment["length"] = segment["last"] - segment["first"] + 1
    return {
        "chain": chain,
        "scan_in": f"scan_in[{chain}]",
        "scan_out": f"scan_out[{chain}]",
        "length": flops,
        "lockup_latches": latches,
        "scan_out_inverted": bool(inverted),
        "segments": segments,
        "cells": cells,
    }


def describe(netlist, count):
    chains = Chains(netlist)
    ports = [name for name in netlist.ports if name.startswith(("scan_in[", "scan_out["))]
    if len(ports) != 2 * count:
        raise Failure(f"{len(ports)} scan ports, {2 * count} expected for {count} chains")

    enables = {}
    described = [describe_chain(netlist, chains, chain, enables) for chain in range(count)]

    # every scan flop on exactly one chain
    on_chain = {cell["name"] for chain in described for cell in chain["cells"]}
    missing = sorted(name for name, (master, _) in netlist.insts.items()
                     if kind_of(master) == "scan_flop" and name not in on_chain)
    if missing:
        raise Failure(f"{len(missing)} scan flop{'s' if len(missing) > 1 else ''} on no chain ({', '.join(missing[:3])})")

    # storage left off the chains, by unit
    unscanned = Counter()
    for name, (master, _) in netlist.insts.items():
        if kind_of(master) in ("flop", "latch") and name not in on_chain:
            unscanned[(name.split(".")[0], base_name(master))] += 1
    return described, unscanned


def summary(description):
    chains = description["chains"]
    lengths = [chain["length"] for chain in chains]
    latches = sum(len(chain["lockup_latches"]) for chain in chains)
    lines = [
        f"Scan chains of {description['design']}, written by {description['generator']} from {description['source']}.",
        f"{len(chains)} chains, {sum(lengths)} scan flops, {latches} lockup latches, "
        f"lengths {min(lengths)} to {max(lengths)} ({max(lengths) / min(lengths):.4f}).",
        "Shift: " + ", ".join(f"{port} {value}" for port, value in description["shift"].items())
        + ". Capture: " + ", ".join(f"{port} {value}" for port, value in description["capture"].items()) + ".",
        "",
        f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'length':>6} {'lockup':>6} "
        f"{'clk_core':>8} {'ring_clk':>8}  {'in':<8} {'out':<8} scan_out",
    ]
    for chain in chains:
        flops = Counter()
        for segment in chain["segments"]:
            flops[segment["clock"]] += segment["length"]
        lines.append(
            f"{chain['chain']:>5}  {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['length']:>6} "
            f"{len(chain['lockup_latches']):>6} {flops['clk_core']:>8} {flops['ring_clk']:>8}  "
            f"{chain['segments'][0]['clock']:<8} {chain['segments'][-1]['clock']:<8} "
            f"{'inverted' if chain['scan_out_inverted'] else 'true'}")
    lines.append("")
    lines.append("Not scanned: " + ", ".join(f"{unit} {count} ({cell})"
                                             for (unit, cell), count in sorted(description["unscanned"].items())) + ".")
    return "\n".join(lines) + "\n"


# one cell a line
def dump(value, indent=""):
    inner = indent + "  "
    if isinstance(value, dict) and any(isinstance(item, (dict, list)) for item in value.values()):
        items = [f"{inner}{json.dumps(key)}: {dump(item, inner)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + f"\n{indent}}}"
    if isinstance(value, list) and value and isinstance(value[0], dict):
        items = [inner + dump(item, inner) for item in value]
        return "[\n" + ",\n".join(items) + f"\n{indent}]"
    return json.dumps(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--source", help="what the netlist was written from, as the description names it")
    parser.add_argument("--json", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    # an older description must not outlive a failed one
    for path in (args.json, args.summary):
        if os.path.exists(path):
            os.remove(path)

    try:
        netlist = Netlist(args.netlist, read_directions(args.models))
        chains, unscanned = describe(netlist, args.chains)
    except (Failure, SystemExit, OSError) as error:
        print(f"scan_description: FAIL {str(error).removeprefix('error: ')}", file=sys.stderr)
        return 1

    description = {
        "design": "holme_ibp",
        "generator": "scripts/scan_description.py",
        "source": args.source or os.path.basename(args.netlist),
        "shift": SHIFT,
        "capture": CAPTURE,
        "scan_flop_output": "QN",
        "unscanned": [{"unit": unit, "cell": cell, "count": count} for (unit, cell), count in sorted(unscanned.items())],
        "chains": chains,
    }
    with open(args.json, "w") as handle:
        handle.write(dump(description) + "\n")

    description["unscanned"] = unscanned
    text = summary(description)
    with open(args.summary, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
