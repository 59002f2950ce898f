#!/usr/bin/env python3
# Broken scan chain netlist

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with one scan connection cut, or two swapped.")
parser.add_argument("netlist")
parser.add_argument("chains", help="chain list that placement wrote")
parser.add_argument("output")
parser.add_argument("--cut", type=int, metavar="CHAIN", help="leave the scan input of this chain's last flop open")
parser.add_argument("--swap", type=int, nargs=2, metavar="CHAIN", help="swap the scan inputs of these chains' last flops")
args = parser.parse_args()
if (args.cut is None) == (args.swap is None):
    sys.exit("break_chain: give --cut or --swap")

# Find each chain's last flop, whose name the chain list escapes
with open(args.chains) as handle:
    last = {int(row["chain"]): row["last"].replace("\\", "") for row in csv.DictReader(handle, delimiter="\t")}
text = open(args.netlist).read()

def scan_input(chain):
    if chain not in last:
        sys.exit(f"break_chain: no chain {chain} in {args.chains}")
    name = last[chain]
    cell = re.search(r"\\" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if cell is None:
        sys.exit(f"break_chain: no instance {name}")
    pin = re.search(r"\.SI\(([^()]*)\)", cell.group(1))
    if pin is None:
        sys.exit(f"break_chain: {name} has no SI pin")
    start = cell.start(1) + pin.start(1)
    return name, start, start + len(pin.group(1)), pin.group(1)

# Rewrite the SI connections, the later one first so that offsets hold
if args.cut is not None:
    name, start, end, net = scan_input(args.cut)
    edits = [(start, end, "")]
    print(f"break_chain: chain {args.cut}, {name} SI cut from {net}")
else:
    first = scan_input(args.swap[0])
    second = scan_input(args.swap[1])
    edits = [(first[1], first[2], second[3]), (second[1], second[2], first[3])]
    print(f"break_chain: chains {args.swap[0]} and {args.swap[1]}, SI of {first[0]} and {second[0]} swapped ({first[3]}, {second[3]})")
for start, end, net in sorted(edits, reverse=True):
    text = text[:start] + net + text[end:]
open(args.output, "w").write(text)
