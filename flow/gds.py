#!/usr/bin/env python3
# ==========================================================================
# gds.py
# Final DEF merged with the cell layouts into GDS
# ==========================================================================

import argparse
import re
import sys
import tkinter

import klayout.db as db

# Placeholder cells of the SRAM's bit kit, empty in its own layout
EMPTY_CELLS = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                         r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def read_settings(paths):
    """Views named in the layout settings, read by a Tcl interpreter."""
    tcl = tkinter.Tcl()
    for path in paths:
        tcl.eval("source {%s}" % path)
    value = tcl.getvar
    return {
        "top": value("top_name"),
        "lef": [value("tech_lef"), value("cell_lef"), value("sram_lef")],
        "gds": tcl.splitlist(value("cell_gds")),
        "map": value("layer_map"),
        "tech": value("klayout_tech"),
    }


def main():
    parser = argparse.ArgumentParser(description="Streams the routed DEF out as GDS.")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow/settings.tcl, then a derivative's settings, which win")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    views = read_settings(args.settings)

    # ----------------------------------------------------------------------
    # DEF with the LEF views
    # ----------------------------------------------------------------------
    # LEF paths are given whole, since the technology file would look for
    # them beside the DEF and drop every via that it cannot find.
    technology = db.Technology()
    technology.load(views["tech"])
    options = technology.load_layout_options
    options.lefdef_config.map_file = views["map"]
    options.lefdef_config.lef_files = views["lef"]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(views["top"])
    if top is None:
        print("gds: no cell %s in %s" % (views["top"], args.def_file))
        return 1

    # ----------------------------------------------------------------------
    # Cell layouts
    # ----------------------------------------------------------------------
    # The abstracts of the LEF give way to the cells' own layouts. Via
    # cells made from the LEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in views["gds"]:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(views["top"])
    merged_top.copy_tree(top)

    # ----------------------------------------------------------------------
    # Checks
    # ----------------------------------------------------------------------
    failures = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not EMPTY_CELLS.match(cell.name):
            print("gds: cell %s has no layout" % cell.name)
            failures += 1
        elif cell.name != views["top"] and cell.parent_cells() == 0:
            print("gds: cell %s is placed nowhere" % cell.name)
            failures += 1
    if failures:
        return 1

    merged.write(args.out)
    box = merged_top.dbbox()
    print("gds: %s, %d cells, %.2f x %.2f um" % (args.out, merged.cells(), box.width(), box.height()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
