import pathlib
import sys

import klayout.db as db

# GDS layer/datatype pairs of the kit's layer map: Metal1, TopMetal1 and
# TopMetal2 drawing.
METAL1 = (8, 0)
TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)


# A top cell with one placed child, as a block holds its macros. The child of
# the bad case carries the single TopMetal2 box, so the check must look below
# the top cell to find it.
def write_case(path, with_topmetal2):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_case")
    child = layout.create_cell("topmetal2_case_macro")

    child.shapes(layout.layer(*METAL1)).insert(db.Box(0, 0, 10000, 2000))
    child.shapes(layout.layer(*TOPMETAL1)).insert(db.Box(0, 0, 10000, 5000))
    if with_topmetal2:
        child.shapes(layout.layer(*TOPMETAL2)).insert(db.Box(0, 0, 20000, 5000))
    top.shapes(layout.layer(*TOPMETAL1)).insert(db.Path([db.Point(0, 20000), db.Point(50000, 20000)], 2200))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(5000, 5000))))

    layout.write(str(path))
    print(f"wrote {path}")


def main(folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_case(folder / "topmetal2_bad.gds", True)
    write_case(folder / "topmetal2_clean.gds", False)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gen_topmetal2_case.py OUTPUT_FOLDER")
    sys.exit(main(sys.argv[1]))
