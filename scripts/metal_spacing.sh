#!/usr/bin/env bash
# ============================================================================
# metal_spacing.sh : M1 to M3 spacing check of a whole layout
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

level="${1:-}"
case "$level" in
  rpl_sublink) gds=build/rpl_sublink/results/asap7/rpl_sublink/base/6_final.gds ;;
  marne_rpl)   gds=build/marne_rpl/results/asap7/marne_rpl/base/6_final.gds ;;
  *)
    echo "usage: scripts/metal_spacing.sh rpl_sublink|marne_rpl [GDS [TOP_CELL]]" >&2
    exit 2
    ;;
esac
gds="${2:-$gds}"
top_cell="${3:-$level}"
if [ ! -f "$gds" ]; then
  echo "metal_spacing: FAIL: $gds is missing"
  exit 1
fi

out="${METAL_SPACING_DIR:-build/metal_spacing}/$level"
rm -rf "$out"
mkdir -p "$out"
# The deck resolves a relative report path from the layout's folder
report="$(cd "$out" && pwd)/metal_spacing.lyrdb"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------------

if ! klayout -b -r scripts/metal_spacing.drc -rd input="$gds" -rd top_cell="$top_cell" \
     -rd report="$report" -rd stock=1 -rd threads="${METAL_SPACING_THREADS:-4}" >"$out/klayout.log" 2>&1; then
  tail -n 20 "$out/klayout.log"
  echo "metal_spacing: FAIL: klayout stopped on $gds"
  exit 1
fi
echo "metal_spacing: $gds, top cell $top_cell, $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Markers by rule
# ----------------------------------------------------------------------------

python3 - "$report" "$top_cell" <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as ET

report, top_cell = sys.argv[1], sys.argv[2]
rules = [f"M{layer}.{rule}" for layer in (1, 2, 3) for rule in ("S.1", "S.2", "S.3", "S.4", "S.5", "S.6", "gap")]

number = r"(-?[0-9.]+(?:e-?[0-9]+)?)"
point = number + "," + number
edge_pair = re.compile(r"^edge-pair: \(" + point + ";" + point + r"\)[/|]\(" + point + ";" + point + r"\)$")

try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    print(f"metal_spacing: FAIL: report {report} unreadable ({error})")
    sys.exit(1)

read = [category.findtext("name") for category in root.find("categories")]
stock = {category.findtext("name") for category in root.find("categories")
         if category.findtext("description").startswith("stock:")}
if sorted(read) != sorted(rules):
    print(f"metal_spacing: FAIL: report rules {read} differ from {rules}")
    sys.exit(1)

places = {rule: set() for rule in rules}
markers = {rule: 0 for rule in rules}
for item in root.find("items"):
    rule = item.findtext("category").strip("'")
    if item.findtext("cell") != top_cell:
        print(f"metal_spacing: FAIL: marker of {rule} in cell {item.findtext('cell')}, not flattened")
        sys.exit(1)
    value = item.find("values")[0].text
    match = edge_pair.match(value)
    if rule not in markers or not match:
        print(f"metal_spacing: FAIL: unparsed item {rule} {value}")
        sys.exit(1)
    x = [float(match.group(index)) for index in (1, 3, 5, 7)]
    y = [float(match.group(index)) for index in (2, 4, 6, 8)]
    markers[rule] += 1
    places[rule].add((round((min(x) + max(x)) / 2, 3), round((min(y) + max(y)) / 2, 3)))

print(f"{'rule':<8} {'class':<6} {'markers':>8} {'places':>7}  first places (um)")
for rule in rules:
    first = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in sorted(places[rule])[:4])
    kind = "stock" if rule in stock else "judged"
    print(f"{rule:<8} {kind:<6} {markers[rule]:>8} {len(places[rule]):>7}  {first}")

broken = [rule for rule in rules if markers[rule] and rule not in stock]
if broken:
    count = sum(markers[rule] for rule in broken)
    print(f"metal_spacing: FAIL: {count} markers in {len(broken)} judged rules ({', '.join(broken)})")
    sys.exit(1)
print("metal_spacing: PASS")
PYTHON
