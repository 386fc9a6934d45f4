#!/usr/bin/env python3
"""Rename spare flip-flops of a netlist to the RTL registers that they hold."""
import re
import sys

names_file, netlist = sys.argv[1:3]
pairs = [line.split() for line in open(names_file) if line.strip()]
if not pairs:
    sys.exit("rename: no register names in " + names_file)
text = open(netlist).read()
for spare, register in pairs:
    pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
    text, count = pattern.subn(lambda m: m.group(1) + "\\" + register + " " + m.group(2).lstrip(), text)
    if count != 1:
        sys.exit(f"rename: {spare} found {count} times in {netlist}")
    print(f"rename: {spare} holds {register}")
open(netlist, "w").write(text)
