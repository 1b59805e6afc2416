#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

SOURCES = ["fmt_sync.sv", "fmt_reset_sync.sv", "fmt_reset_cross.sv", "fmt_clock_gate.sv", "fmt_reg_bridge.sv"]

# One more vec_clk flop ahead of the synchronizer of request_level, which lets a dropped write be strobed a
# cycle later, or ahead of that of reg_req, which lets the bridge see the low a cycle later.
STAGES = {
    "request": ("request_level", "request_level_late", "u_request_sync"),
    "reg-req": ("reg_req", "reg_req_late", "u_reg_req_sync"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--stage", choices=sorted(STAGES), required=True)
parser.add_argument("rtl")
parser.add_argument("output")
args = parser.parse_args()

os.makedirs(args.output, exist_ok=True)
for name in SOURCES:
    shutil.copy(os.path.join(args.rtl, name), os.path.join(args.output, name))

# EXTRA STAGE
source, late, instance = STAGES[args.stage]
path = os.path.join(args.output, "fmt_reg_bridge.sv")
text = open(path).read()
old = f"  fmt_sync {instance} (\n    .clk   (vec_clk),\n    .rst_n (vec_side_rst_n),\n    .d     ({source}),\n"
new = (f"  logic {late};\n\n"
       f"  always_ff @(posedge vec_clk or negedge vec_side_rst_n) begin\n"
       f"    if (!vec_side_rst_n) {late} <= 1'b0;\n"
       f"    else {late} <= {source};\n"
       f"  end\n\n"
       f"  fmt_sync {instance} (\n    .clk   (vec_clk),\n    .rst_n (vec_side_rst_n),\n    .d     ({late}),\n")
if text.count(old) != 1:
    sys.exit(f"no single synchronizer {instance} of {source} in {path}")
open(path, "w").write(text.replace(old, new))
