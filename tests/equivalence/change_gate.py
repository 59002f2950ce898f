#!/usr/bin/env python3
# One-gate netlist change

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with one two-input AND gate made an OR gate.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--skip", type=int, default=100, help="AND gates to pass over before the changed one")
args = parser.parse_args()

# Find the gate, past the first few so that it is not a tie-off or a port buffer
text = open(args.netlist).read()
gates = list(re.finditer(r"^(\s*)AND2x2_ASAP7_75t_(R|L|SL)(\s+)(\S+)(\s*\()", text, re.M))
if len(gates) <= args.skip:
    sys.exit(f"change_gate: only {len(gates)} AND2x2 gates in {args.netlist}")
gate = gates[args.skip]

# Swap the cell, which keeps the pins A, B and Y
changed = text[:gate.start()] + f"{gate.group(1)}OR2x2_ASAP7_75t_{gate.group(2)}{gate.group(3)}{gate.group(4)}{gate.group(5)}" + text[gate.end():]
open(args.output, "w").write(changed)
print(f"change_gate: {gate.group(4)} is now OR2x2_ASAP7_75t_{gate.group(2)} in {args.output}")
