#!/usr/bin/env python3
# ============================================================================
# moved_bump.py : deliberate test bug, one bump feed point moved
# ============================================================================

# The bump check must fail on the file this rewrites. The first VDD feed
# point moves 4 um north, so it no longer stands where the grid puts it.
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "signoff/marne_rpl.bumps.toml"
with open(path) as handle:
    text = handle.read()

point = re.search(r'\["M9", ([0-9.]+), ([0-9.]+)\]', text)
moved = f'["M9", {point.group(1)}, {float(point.group(2)) + 4.0:.3f}]'

with open(path, "w") as handle:
    handle.write(text[:point.start()] + moved + text[point.end():])
print(f"{point.group(0)} moved to {moved}")
