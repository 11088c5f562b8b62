# Stream the top's DEF and merge the cell libraries' and the hardened partition's GDS into one layout
#
# Run by KLayout: klayout -zz -rd design_name=... -rd in_def=... -rd tech_file=... -rd lib_files="..."
#   -rd macro_files="..." -rd out_file=... -r scripts/top_gds.py
# GDS_ALLOW_EMPTY in the environment names, as a regular expression, the cells that may stay empty.
#
# The flow's stock merge reads every GDS into the one layout, and KLayout joins cells of the same name. The
# top's own via cells then took the partition's via shapes of the same name (VIA_VIA56_2_2_66_58 has an M6
# enclosure of 344 database units at the top and 268 in the partition), so the partition was no longer drawn
# as in its own GDS, and every standard cell was drawn twice, once from the libraries and once from the
# partition. Here the top's via cells are renamed after the design before the partition's GDS is read, and
# the partition's copies of the library cells are left out, so the partition's cell tree is its own GDS's.
import os
import re
import sys
import tempfile

import pya


def main():
    errors = 0
    technology = pya.Technology()
    technology.load(tech_file)  # noqa: F821 (set by klayout -rd)
    layout = pya.Layout()
    layout.read(in_def, technology.load_layout_options)  # noqa: F821
    top = layout.cell(design_name)  # noqa: F821

    # Rename the top's via cells and clear the cells that the GDS files fill
    renamed = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.endswith("_DEF_FILL"):
            continue
        if cell.name.startswith("VIA_"):
            cell.name = f"{design_name}_{cell.name}"  # noqa: F821
            renamed += 1
        else:
            cell.clear()
    print(f"[INFO] {renamed} via cells of the top renamed")

    # The libraries
    for name in lib_files.split():  # noqa: F821
        print(f"[INFO] reading {name}")
        layout.read(name)
    library_cells = set()
    for name in lib_files.split():  # noqa: F821
        library = pya.Layout()
        library.read(name)
        library_cells.update(cell.name for cell in library.each_cell())

    # The hardened blocks, without their copies of the library cells
    for name in macro_files.split():  # noqa: F821
        block = pya.Layout()
        block.read(name)
        if abs(block.dbu - layout.dbu) > 1e-12:
            print(f"[ERROR] {name} has a database unit of {block.dbu}, the top {layout.dbu}")
            return 1
        dropped = 0
        for cell in block.each_cell():
            if cell.name in library_cells:
                cell.clear()
                dropped += 1
            elif cell.name.startswith("VIA_") and layout.cell(cell.name) is not None:
                print(f"[ERROR] via cell {cell.name} of {name} is also the top's")
                errors += 1
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "block.gds")
            block.write(copy)
            layout.read(copy)
        print(f"[INFO] merged {name}, {dropped} library cells left to the libraries")

    # Copy the top's tree alone, and check that every cell has a layout and a parent
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design_name).copy_tree(top)  # noqa: F821
    allowed = os.environ.get("GDS_ALLOW_EMPTY", "")
    pattern = re.compile(allowed) if allowed else None
    for cell in result.each_cell():
        if cell.is_empty():
            if pattern is not None and pattern.match(cell.name):
                print(f"[WARNING] cell {cell.name} stays empty (GDS_ALLOW_EMPTY)")
            else:
                print(f"[ERROR] cell {cell.name} has no layout")
                errors += 1
        if cell.name != design_name and cell.parent_cells() == 0:  # noqa: F821
            print(f"[ERROR] orphan cell {cell.name}")
            errors += 1
    result.write(out_file)  # noqa: F821
    print(f"[INFO] wrote {out_file} with {errors} errors")  # noqa: F821
    return errors


sys.exit(1 if main() else 0)
