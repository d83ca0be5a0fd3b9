#!/usr/bin/env python3
# ============================================================================
# scan_in_to_d.py : deliberate test bug, scan_in drives a D pin
# ============================================================================

# The scan chain trace must fail on the netlist this rewrites. One flip-flop
# of the lane 1 elastic buffer takes its D from the buffered scan_in[28], and
# the functional false path from scan_in would then hide a real path. The
# chains stay whole and shift as before, so only the load check can see it.
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.v"
with open(path) as handle:
    text = handle.read()

# Net behind the input buffer, or the port bit itself
port = "scan_in[28]"
scan = port
for found in re.finditer(r"\b(?:BUF|HB)\w*_ASAP7_75t_\w+\s+(?:\\\S+|\w+)\s*\(([^;]*?)\);", text, re.S):
    if re.search(r"\.A\(\s*" + re.escape(port) + r"\s*\)", found.group(1)):
        scan = re.search(r"\.Y\(([^()]*)\)", found.group(1)).group(1)
        break

# An elastic buffer flip-flop whose D is a net, not a constant
flops = [found for found in re.finditer(r"\bSDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S)
         if found.group(1).startswith("\\u_lane1_buffer/")
         and not re.search(r"\.D\(\s*\d+'b", found.group(2))]
target = flops[len(flops) // 2]
pins = re.sub(r"\.D\(([^()]*)\)", lambda found: f".D({scan})", target.group(2))

with open(path, "w") as handle:
    handle.write(text[:target.start(2)] + pins + text[target.end(2):])
print(f"{target.group(1).strip()}: D moved to {scan.strip()}, which {port} drives")
