# ============================================================================
# metal_spacing.py : planted M1 to M3 spacing faults and their clean twins
# ============================================================================

import sys

import klayout.db as db

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}

# Rule, layer, gap in the faulty layout, gap in the clean one (nm)
CASES = [
    ("M1.S.1", "M1", 17, 18),
    ("M1.S.2", "M1", 22, 25),
    ("M2.S.6", "M2", 19, 21),
    ("M3.S.1", "M3", 16, 18),
    ("M3.S.4", "M3", 26, 31),
    ("M1.gap", "M1", 16, 31),
]


def draw(layout, cell, layer, rule, gap, x):
    shapes = cell.shapes(layout.layer(*LAYERS[layer]))

    # Two long lines that end flush, the case the flow's deck drops
    if rule.endswith("S.1"):
        shapes.insert(db.Box(x, 0, x + 400, 18))
        shapes.insert(db.Box(x, 18 + gap, x + 400, 36 + gap))

    # Line end facing the side of a long line
    elif rule.endswith("S.2"):
        shapes.insert(db.Box(x, 0, x + 400, 18))
        shapes.insert(db.Box(x + 200, 18 + gap, x + 218, 300))

    # Two boxes that meet only across a corner (gap along the diagonal)
    elif rule.endswith("S.6"):
        step = round(gap / 2 ** 0.5)
        shapes.insert(db.Box(x, 0, x + 100, 18))
        shapes.insert(db.Box(x + 100 + step, 18 + step, x + 200, 36 + step))

    # Two line ends under 24 nm wide facing each other
    elif rule.endswith("S.4") or rule.endswith("gap"):
        shapes.insert(db.Box(x, 0, x + 18, 300))
        shapes.insert(db.Box(x, 300 + gap, x + 18, 600))


def write(path, faulty):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("metal_cases")

    # Each case stands 2 um from the next, drawn in a cell of its own, so
    # that the markers must come back flattened to the top cell's frame
    for index, (rule, layer, bad_gap, good_gap) in enumerate(CASES):
        case = layout.create_cell(f"case_{rule.replace('.', '_')}")
        draw(layout, case, layer, rule, bad_gap if faulty else good_gap, 0)
        top.insert(db.CellInstArray(case.cell_index(), db.Trans(2000 * index, 1000)))
    layout.write(path)


if __name__ == "__main__":
    write(sys.argv[1] + "/metal_faulty.gds", True)
    write(sys.argv[1] + "/metal_clean.gds", False)
    print(" ".join(rule for rule, *_ in CASES))
