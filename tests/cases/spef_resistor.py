#!/usr/bin/env python3
"""Fault: one resistor of a SPEF raised, the one that reaches PIN of the instance whose name starts with PREFIX.

spef_resistor.py SPEF_IN SPEF_OUT PREFIX PIN OHMS

SPEF_OUT may be SPEF_IN: the result is written beside it and then moved over it.
"""
import os
import re
import sys

source, target, prefix, pin, ohms = sys.argv[1:6]

indices = set()
raised = 0
partial = target + ".partial"
with open(source) as spef_in, open(partial, "w") as spef_out:
    section = None
    for line in spef_in:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS"):
            section = None
        elif line.startswith("*D_NET"):
            section = "net"
        elif section == "map" and line.startswith("*"):
            index, name = line.split(maxsplit=1)
            if re.sub(r"\\(.)", r"\1", name.strip()).startswith(prefix):
                indices.add(index)
        elif section == "net" and line.startswith("*RES"):
            section = "res"
        elif section == "res" and line.startswith("*END"):
            section = "net"
        elif section == "res":
            fields = line.split()
            if len(fields) == 4 and any(node in (f"{index}:{pin}" for index in indices) for node in fields[1:3]):
                line = f"{fields[0]} {fields[1]} {fields[2]} {ohms}\n"
                raised += 1
        spef_out.write(line)

if not indices or not raised:
    os.remove(partial)
    sys.exit(f"fault: no resistor reaches {prefix}*/{pin} ({len(indices)} instances matched)")
os.replace(partial, target)
print(f"fault: {raised} resistors to {prefix}*/{pin} raised to {ohms} ohm")
