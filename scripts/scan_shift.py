#!/usr/bin/env python3
"""Judge the trace of a scan-shift simulation of kgen, chain by chain."""

import argparse
import sys

CHAINS = 16


def read_trace(path):
    inputs = []
    outputs = []
    with open(path) as trace:
        for line in trace:
            if line.startswith("#") or not line.strip():
                continue
            cycle, scan_in, scan_out = line.split()
            if int(cycle) != len(inputs) or len(scan_in) != CHAINS or len(scan_out) != CHAINS:
                raise ValueError(f"{path}: malformed line '{line.strip()}'")
            # Bit 0 is the last character
            inputs.append(scan_in[::-1])
            outputs.append(scan_out[::-1].lower())
    return inputs, outputs


def read_chain_list(path):
    lengths = {}
    with open(path) as chains:
        for line in chains:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            lengths[int(words[0])] = int(words[1])
    return lengths


def judge_chain(chain, inputs, outputs):
    """Length, inversion and compared bits of one chain, or the reason it is broken."""
    arrival = next((cycle for cycle, bits in enumerate(outputs) if bits[chain] != "x"), None)
    if arrival is None:
        return None, f"nothing known came out in {len(outputs)} cycles"
    if arrival == 0:
        return None, "scan_out is known before any bit was shifted in"

    # Each scan flop passes SI to QN inverted. Lockup latches and the output buffer keep the polarity.
    inverted = outputs[arrival][chain] != inputs[0][chain]
    for cycle in range(arrival, len(outputs)):
        expected = inputs[cycle - arrival][chain]
        if inverted:
            expected = "1" if expected == "0" else "0"
        seen = outputs[cycle][chain]
        if seen != expected:
            return None, (f"bit {cycle - arrival} of the pattern came out as {seen}, not {expected}, "
                          f"in cycle {cycle} (length {arrival})")
    result = {"length": arrival, "inverted": inverted, "bits": len(outputs) - arrival}
    if inverted != (arrival % 2 == 1):
        return result, f"{arrival} flops but the chain {'inverts' if inverted else 'does not invert'}"
    return result, None


def check(args):
    inputs, outputs = read_trace(args.trace)
    listed = read_chain_list(args.chains) if args.chains else {}
    failures = []
    lengths = {}

    print(f"{'chain':>5} {'length':>7} {'listed':>7} {'inverts':>8} {'bits':>6}  result")
    for chain in range(CHAINS):
        result, problem = judge_chain(chain, inputs, outputs)
        if result and problem is None and result["bits"] < args.min_bits:
            problem = f"only {result['bits']} pattern bits compared"
        if result and problem is None and listed and listed.get(chain) != result["length"]:
            problem = f"length {result['length']}, the chain list gives {listed.get(chain)}"
        if result:
            lengths[chain] = result["length"]
        length = result["length"] if result else "-"
        inverts = ("yes" if result["inverted"] else "no") if result else "-"
        bits = result["bits"] if result else "-"
        print(f"{chain:>5} {length:>7} {listed.get(chain, '-'):>7} {inverts:>8} {bits:>6}  "
              f"{problem or 'ok'}")
        if problem:
            failures.append(f"chain {chain}: {problem}")

    if lengths:
        shortest = min(lengths.values())
        longest = max(lengths.values())
        print(f"scan: {len(lengths)} chains measured, {sum(lengths.values())} flops, lengths {shortest} to {longest}")
        if longest - shortest > 1:
            failures.append(f"chains are unbalanced: lengths {shortest} to {longest}")

    for failure in failures:
        print(f"scan: FAIL: {failure}", file=sys.stderr)
    if failures:
        return 1
    print(f"scan: PASS: {CHAINS} chains shift their pattern intact, balanced within one flop")
    return 0


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--trace", required=True)
parser.add_argument("--chains", help="chain list of the layout flow, to compare the lengths with")
parser.add_argument("--min-bits", type=int, default=512)
sys.exit(check(parser.parse_args()))
