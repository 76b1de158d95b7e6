#!/usr/bin/env python3
"""TopMetal2 test layouts for scripts/check_topmetal2_space.py, one GDS per case.

    python3 tests/drc/topmetal2_cases.py OUT_DIR

Each case is two parallel TopMetal2 lines; the name says what the check has to
say of it (fail_* or pass_*). Prints one line per case: NAME FILE.
"""
import pathlib
import sys

import klayout.db as kdb

# name: (width of line 1, width of line 2, space, parallel run, in a subcell), um
CASES = {
    "fail_wide_wide_2um": (10.0, 10.0, 2.0, 100.0, False),
    "fail_wide_narrow_2um": (10.0, 2.2, 2.0, 100.0, False),
    "fail_wide_wide_4.9um": (20.0, 10.0, 4.9, 51.0, False),
    "fail_wide_wide_2um_in_subcell": (10.0, 10.0, 2.0, 100.0, True),
    "pass_wide_wide_5um": (10.0, 10.0, 5.0, 100.0, False),
    "pass_narrow_narrow_2um": (4.0, 4.0, 2.0, 100.0, False),
    "pass_wide_wide_2um_run_50um": (10.0, 10.0, 2.0, 50.0, False),
}


def write(path, width1, width2, space, run, in_subcell):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_case")
    holder = layout.create_cell("lines") if in_subcell else top
    layer = layout.layer(134, 0)
    holder.shapes(layer).insert(kdb.DBox(0.0, 0.0, run, width1))
    holder.shapes(layer).insert(kdb.DBox(0.0, width1 + space, run, width1 + space + width2))
    if in_subcell:
        top.insert(kdb.DCellInstArray(holder.cell_index(), kdb.DTrans(kdb.DTrans.R90, kdb.DVector(500.0, 100.0))))
    layout.write(str(path))


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, case in CASES.items():
        path = out / f"{name}.gds"
        write(path, *case)
        print(name, path)


if __name__ == "__main__":
    main()
