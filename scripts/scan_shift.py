#!/usr/bin/env python3
"""Shift a pseudo-random sequence through every scan chain of a gate-level netlist."""
import argparse
import glob
import os
import re
import shutil
import signal
import subprocess
import sys
import time

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CHAINS = 8
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
FLAVOUR = re.compile(r"^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(?:SL|L)(\s)", re.M)


def plain(name):
    return name.strip().replace("\\", "")


def read_listing(path):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[0].isdigit():
                raise ValueError("%s:%d: expected 'CHAIN FLOP', found %r" % (path, number, line.strip()))
            chains.setdefault(int(words[0]), []).append(plain(words[1]))
    return chains


def read_netlist(path):
    """Loads of interest (buffer and inverter inputs, scan inputs) and aliases, by net."""
    with open(path) as netlist:
        text = netlist.read()
    loads = {}
    outputs = {}
    masters = {}
    for master, name, body in INSTANCE.findall(text):
        if master == "module":
            continue
        name = plain(name)
        masters[name] = master
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        if BUFFER.match(master) or INVERTER.match(master):
            loads.setdefault(pins.get("A"), []).append((name, "A"))
            outputs[name] = pins.get("Y")
        elif SCAN_FLOP.match(master):
            loads.setdefault(pins.get("SI"), []).append((name, "SI"))
            outputs[name] = pins.get("QN")
    aliases = {}
    for left, right in ASSIGN.findall(text):
        aliases.setdefault(plain(right), []).append(plain(left))
    return masters, loads, outputs, aliases


def reach(net, parity, masters, loads, outputs, aliases):
    """Scan inputs and scan output ports that a net drives through buffers and inverters."""
    inputs, ports, pending, seen = [], [], [(net, parity)], set()
    while pending:
        current, parity = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            ports.append((current, parity))
        for left in aliases.get(current, []):
            pending.append((left, parity))
        for inst, pin in loads.get(current, []):
            if pin == "SI":
                inputs.append((inst, parity))
            else:
                pending.append((outputs[inst], parity ^ bool(INVERTER.match(masters[inst]))))
    return inputs, ports


def trace_chain(index, netlist):
    """Flops from scan_in[index] to scan_out[index], and the chain's inversion parity."""
    masters, loads, outputs, aliases = netlist
    members, visited = [], set()
    net, parity = "scan_in[%d]" % index, 0
    while True:
        inputs, ports = reach(net, parity, *netlist)
        if len(inputs) == 1 and not ports:
            flop, parity = inputs[0]
            if flop in visited:
                return members, None, "loops back to %s" % flop
            visited.add(flop)
            members.append(flop)
            net, parity = outputs[flop], parity ^ 1
            continue
        if not inputs and [port for port, _ in ports] == ["scan_out[%d]" % index]:
            return members, ports[0][1], None
        where = members[-1] if members else "scan_in[%d]" % index
        found = [flop for flop, _ in inputs] + [port for port, _ in ports]
        return members, None, "%s drives %s" % (where, ", ".join(found[:4]) or "no scan input or scan output")


def prepare_netlist(source, target):
    """Copy of the netlist with every threshold flavour on the RVT cell models, which share its function."""
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as copy:
        copy.write(FLAVOUR.sub(r"\1R\2", text))


def run(command, log_path, timeout, cwd):
    """Exit code, or None when the command ran out of time and its process group was ended."""
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.time() - started


def tail(path, count=10):
    with open(path, errors="replace") as log:
        return "".join(log.readlines()[-count:])


def shift_delays(inputs, outputs, minimum):
    """Every delay and polarity at which the output repeats the input for the rest of the run."""
    flipped = inputs.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(1, len(outputs) - minimum + 1):
        shown = outputs[delay:]
        if shown == inputs[:len(shown)]:
            found.append((delay, 0))
        elif shown == flipped[:len(shown)]:
            found.append((delay, 1))
    return found


def agreement(inputs, outputs, delay, parity):
    shown = outputs[delay:]
    agree = sum(1 for t, bit in enumerate(shown) if int(bit) ^ parity == int(inputs[t]))
    return agree, len(shown)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="candidates, the first that exists is used")
    parser.add_argument("--listing", required=True, help="scan chain listing of the stitch step")
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--margin", type=int, default=256, help="bits compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each of build and run")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()
    failures = []

    def fail(text):
        print("FAIL %s" % text)
        failures.append(text)

    def finish(passed=0):
        print("FIGURE scan_shift_chains_passed %d" % passed)
        print("SCAN SHIFT %s" % ("FAIL: %d failed checks" % len(failures) if failures else "PASS"))
        return 1 if failures else 0

    # inputs
    netlist_path = next((path for path in arguments.netlist if os.path.isfile(path)), None)
    if netlist_path is None:
        fail("no netlist: %s" % " ".join(arguments.netlist))
        return finish()
    if not os.path.isfile(arguments.listing):
        fail("no scan chain listing: %s" % arguments.listing)
        return finish()
    try:
        listing = read_listing(arguments.listing)
    except ValueError as error:
        fail(str(error))
        return finish()
    if sorted(listing) != list(range(CHAINS)):
        fail("the listing holds chains %s, not 0 to %d" % (sorted(listing), CHAINS - 1))
        return finish()
    print("netlist %s" % netlist_path)
    print("listing %s" % arguments.listing)
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    copy = os.path.join(work, "netlist.v")
    prepare_netlist(netlist_path, copy)

    # structure: order, length and inversion parity of each chain
    netlist = read_netlist(copy)
    parities = {}
    for index in range(CHAINS):
        members, parity, broken = trace_chain(index, netlist)
        if broken:
            fail("chain %d traced through %d flops: %s" % (index, len(members), broken))
        elif members != listing[index]:
            first = next((n for n, (a, b) in enumerate(zip(members, listing[index])) if a != b), min(len(members), len(listing[index])))
            fail("chain %d traced with %d flops differs from the listing's %d at position %d" % (index, len(members), len(listing[index]), first))
        else:
            parities[index] = parity

    # simulation
    stdcells = os.path.join(arguments.platform, "verilog", "stdcell")
    combinational = sorted(path for path in glob.glob(os.path.join(stdcells, "asap7sc7p5t_*_RVT_*.v")) if "_SEQ_" not in path)
    if not combinational:
        fail("no cell models in %s" % stdcells)
        return finish()
    sources = ([os.path.join(PROJECT_DIR, "tb", name) for name in ("scan_shift_tb.sv", "scan_macro_monitor.sv")]
               + sorted(glob.glob(os.path.join(PROJECT_DIR, "tb", "cells", "*.sv")))
               + sorted(glob.glob(os.path.join(PROJECT_DIR, "rtl", "models", "*.sv")))
               + combinational + [copy])
    build_dir = os.path.join(work, "obj")
    shutil.rmtree(build_dir, ignore_errors=True)
    build = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
             "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Mdir", build_dir] + sources
    code, seconds = run(build, os.path.join(work, "build.log"), arguments.timeout, work)
    print("build %.0f s" % seconds)
    if code != 0:
        fail("simulator build %s, see %s" % ("timed out" if code is None else "exit %d" % code, os.path.join(work, "build.log")))
        print(tail(os.path.join(work, "build.log")))
        return finish()

    longest = max(len(members) for members in listing.values())
    cycles = longest + arguments.margin
    trace_path = os.path.join(work, "trace.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    simulate = [os.path.join(build_dir, "Vscan_shift_tb"), "+cycles=%d" % cycles, "+seed=%d" % arguments.seed,
                "+trace=%s" % trace_path, "+verilator+rand+reset+2", "+verilator+seed+%d" % arguments.seed]
    log_path = os.path.join(work, "run.log")
    code, seconds = run(simulate, log_path, arguments.timeout, work)
    print("run %.0f s, %d cycles at 100 MHz" % (seconds, cycles))
    with open(log_path, errors="replace") as log:
        log_text = log.read()
    if code != 0 or "SCAN SHIFT DONE" not in log_text:
        fail("simulation %s, see %s" % ("timed out" if code is None else "exit %d without finishing" % code, log_path))
        print(tail(log_path))
        return finish()
    for line in log_text.splitlines():
        if line.startswith("FAIL macro"):
            fail(line[len("FAIL "):])

    # compare each output with its input, delayed by the chain's length
    with open(trace_path) as trace:
        rows = [line.split() for line in trace if line.strip()]
    if len(rows) != cycles:
        fail("trace has %d of %d cycles" % (len(rows), cycles))
        return finish()
    passed = 0
    for index in range(CHAINS):
        inputs = "".join(str(int(row[0], 16) >> index & 1) for row in rows)
        outputs = "".join(str(int(row[1], 16) >> index & 1) for row in rows)
        length = len(listing[index])
        expected = parities.get(index, length % 2)
        stated = "traced" if index in parities else "assumed from the flop count"
        found = shift_delays(inputs, outputs, min(arguments.margin, cycles - length))
        print("FIGURE scan_shift_chain_%d_flops %d" % (index, length))
        if found == [(length, expected)]:
            print("PASS chain %d: %d flops, scan_out repeats scan_in after %d cycles, %s, %d bits compared"
                  % (index, length, length, "inverted" if expected else "not inverted", cycles - length))
            passed += 1
            continue
        agree, compared = agreement(inputs, outputs, length, expected)
        shown = ", ".join("%d cycles %s" % (delay, "inverted" if parity else "not inverted") for delay, parity in found[:3])
        fail("chain %d: %d flops, parity %s %s; output agrees with the input delayed %d cycles on %d of %d bits; %s"
             % (index, length, "odd" if expected else "even", stated, length, agree, compared,
                "it matches at " + shown if found else "no delay matches"))
    return finish(passed)


if __name__ == "__main__":
    sys.exit(main())
