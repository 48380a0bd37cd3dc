#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_check import CheckError, Netlist, cell_directory, trace

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--defect", action="append", required=True, metavar="CHAIN:FLOP:KIND",
                    help="KIND is si or se (pin tied low) or clock (flop on the falling edge)")
arguments = parser.parse_args()

try:
    netlist = Netlist(Path(arguments.netlist))
    chains, _ = trace(netlist, cell_directory()[1], arguments.chains)
except CheckError as error:
    sys.exit(f"break: the netlist does not trace: {error}")
lines = netlist.text.splitlines(keepends=True)
added = []

for defect in arguments.defect:
    chain, position, kind = defect.split(":")
    cell, name, pins, line = chains[int(chain)]["flops"][int(position)]
    end = line - 1
    while ";" not in lines[end]:
        end += 1
    statement = "".join(lines[line - 1:end + 1])
    if kind == "clock":
        clock = f"break_clock_{chain}"
        added.append(f" INVx1_ASAP7_75t_R break_inverter_{chain} (.A({pins['CLK'][0]} ), .Y({clock}));\n")
        statement, count = re.subn(r"\.CLK\([^()]*\)", f".CLK({clock})", statement)
        change = "clocked on the falling edge"
    else:
        pin = kind.upper()
        statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", statement)
        change = f"{pin} tied low"
    if count != 1:
        sys.exit(f"break: {name} has no pin for the defect {kind}")
    lines[line - 1] = statement
    for index in range(line, end + 1):
        lines[index] = ""
    print(f"break: chain {chain} flop {position} ({name}) {change}")

# implicit nets carry the inverted clocks
closing = max(index for index, text in enumerate(lines) if text.strip() == "endmodule")
lines[closing:closing] = added
Path(arguments.output).write_text("".join(lines))
