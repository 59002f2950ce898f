#!/usr/bin/env python3
# Kit cell models for netlist simulation

import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser(description="Write run-time copies of the kit's cell models for every threshold flavour.")
parser.add_argument("output", help="folder for the copies, outside the repository")
args = parser.parse_args()

stdcell = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
sources = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_TT_*.v")))
sources.append(os.path.join(stdcell, "empty.v"))
if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
    sys.exit(f"cell_models: the kit's models are missing under {stdcell}")
os.makedirs(args.output, exist_ok=True)

# Only RVT models ship, so LVT and SLVT copies take the same function.
# Register and latch outputs get 10 ps, so that a flop behind a deeper
# zero-delay clock tree cannot take its neighbour's new value on the same edge.
written = []
for source in sources:
    text = open(source).read()
    text, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_\w+)\);", r"\1buf #0.01 (\2, \3);", text, flags=re.M)
    for flavour in ("R", "L", "SL"):
        copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        name = os.path.basename(source).replace("_RVT_", f"_{flavour}VT_").replace("empty.v", f"empty_{flavour}VT.v")
        path = os.path.join(args.output, name)
        with open(path, "w") as out:
            out.write(copy)
        written.append(path)
    if delayed:
        print(f"cell_models: {os.path.basename(source)}, {delayed} register outputs delayed")

with open(os.path.join(args.output, "cells.f"), "w") as out:
    for path in written:
        out.write(f"-v {path}\n")
print(f"cell_models: {len(written)} model files in {args.output}")
