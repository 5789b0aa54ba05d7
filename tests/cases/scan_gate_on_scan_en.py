#!/usr/bin/env python3
"""Copy of a gate netlist in which the output gate of chain 7 takes scan_en in place of test_mode."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()

# the instance statement of the gate, up to its closing semicolon
instance = re.compile(r"(AND2x\d+_ASAP7_75t_(?:L|R|SL)\s+\\?scan_out_gate_7\s*\(.*?\);)", re.S)
found = instance.findall(text)
if len(found) != 1:
    sys.exit(f"expected one instance scan_out_gate_7 in {source}, found {len(found)}")
changed, count = re.subn(r"\.B\s*\([^)]*\)", ".B(scan_en)", found[0])
if count != 1:
    sys.exit(f"expected one B connection on scan_out_gate_7 in {source}, found {count}")
text = text.replace(found[0], changed)

with open(target, "w") as stream:
    stream.write(text)
print(f"{target}: scan_out_gate_7 takes scan_en on its B input")
