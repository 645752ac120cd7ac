import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = "/opt/orfs/flow/platforms/asap7"
MACROS_WITHOUT_LAYOUT = re.compile(r"fakeram.*")


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cells.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="slb")
    args = parser.parse_args()

    # The platform's technology file names its LEF relative to the DEF's
    # folder. A DEF read from anywhere else loses the LEF's vias with only a
    # warning, so every LEF is given here by its absolute path.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256")]
    for lef in lefs:
        if not os.path.isfile(lef):
            sys.exit(f"missing LEF {lef}")
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # cells from the kit's GDS in place of their LEF outlines
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for flavor in ("L", "R", "SL"):
        layout.read(os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))

    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(args.top)
    final_top.copy_tree(top)

    # The fakeram macros have no layout and stay empty cells, which sign-off
    # takes as black boxes. Any other empty cell is an error.
    errors = 0
    vias = 0
    for cell in final.each_cell():
        if cell.name.startswith("VIA_"):
            vias += 1
        if cell.is_empty():
            if MACROS_WITHOUT_LAYOUT.fullmatch(cell.name):
                print(f"empty macro {cell.name}")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1

    # every via of the technology LEF that the DEF uses must be drawn
    tech_vias = set()
    with open(lefs[0]) as lef:
        for line in lef:
            match = re.match(r"\s*VIA\s+(\S+)", line)
            if match:
                tech_vias.add(match.group(1))
    used = set()
    with open(args.def_file) as def_file:
        for line in def_file:
            for word in line.split():
                if word in tech_vias:
                    used.add(word)
    drawn = {cell.name[len("VIA_"):] if cell.name.startswith("VIA_") else cell.name for cell in final.each_cell()}
    for via in sorted(used - drawn):
        print(f"error: via {via} of the DEF is not drawn")
        errors += 1
    print(f"{vias} via cells, {len(used)} technology vias used")

    if errors:
        sys.exit(f"{errors} errors, no GDS written")
    final.write(args.gds_file)


if __name__ == "__main__":
    main()
