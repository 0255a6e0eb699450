import argparse
import glob
import os
import sys

import klayout.db as db


def layer_key(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


def layer_in(layout, key):
    """The layout's layer of this GDS layer and datatype, whatever its name."""
    for index in layout.layer_indexes():
        if layer_key(layout, index) == key:
            return index
    return layout.layer(*key)


def contents(cell):
    """The cell's own shapes by layer and its instances by cell name, as sorted text."""
    layout = cell.layout()
    shapes = {layer_key(layout, index): sorted(shape.to_s() for shape in cell.shapes(index).each())
              for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
    instances = sorted(f"{instance.cell.name} {instance.cell_inst.to_s()}" for instance in cell.each_inst())
    return shapes, instances


def copy_cell(layout, source, target, copied):
    """Copies the source cell's shapes into the target, and its instances onto cells of the same names."""
    for index in source.layout().layer_indexes():
        target.shapes(layer_in(layout, layer_key(source.layout(), index))).insert(source.shapes(index))
    for instance in source.each_inst():
        child = instance.cell
        if child.cell_index() not in copied:
            existing = layout.cell(child.name)
            if existing is None:
                existing = layout.create_cell(child.name)
                copy_cell(layout, child, existing, copied)
            elif existing.is_empty():
                copy_cell(layout, child, existing, copied)
            elif contents(existing) != contents(child):
                sys.exit(f"{child.name} differs between the block and the design")
            copied[child.cell_index()] = existing.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = copied[child.cell_index()]
        target.insert(array)


def merge_block(layout, name, path):
    """Fills the empty cell NAME with the block's own layout. Cells below it keep their names, and
    those that the design has too (standard cells and vias) must be the same there."""
    block = db.Layout()
    block.read(path)
    source = block.cell(name)
    if source is None:
        sys.exit(f"{path} has no cell {name}")
    target = layout.cell(name)
    if not target.is_empty():
        sys.exit(f"{name} already has a layout")
    if abs(block.dbu - layout.dbu) > 1e-9:
        sys.exit(f"{path} has a database unit of {block.dbu} um, the design {layout.dbu} um")
    copy_cell(layout, source, target, {})


def main():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts merged in.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", default=os.path.join(platform, "KLayout", "asap7.lyt"))
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--cell-lef", nargs="+",
                        default=sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))))
    parser.add_argument("--cell-gds", nargs="+",
                        default=sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))))
    parser.add_argument("--macro-lef", nargs="+", default=[], help="LEF of each macro that the DEF places")
    parser.add_argument("--block-gds", nargs="+", default=[], metavar="NAME=GDS",
                        help="a hardened block's own GDS, merged under its cell NAME")
    parser.add_argument("--black-box", nargs="+", default=[], metavar="NAME",
                        help="a macro that has no layout and stays an empty cell")
    args = parser.parse_args()

    # READER OPTIONS
    # The layer map and the LEF/DEF options are the platform's. The LEF files
    # are named here with full paths, because the technology file finds its
    # own relative to the DEF and would drop the vias without an error.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in [args.tech_lef] + args.cell_lef + args.macro_lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    options.lefdef_config = config

    # STREAM
    # Every macro comes in as an empty cell of its own name, which the cell
    # libraries then fill, so that the cells stay instances.
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    cells_options = db.LoadLayoutOptions()
    cells_options.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for path in args.cell_gds:
        layout.read(path, cells_options)

    # HARDENED BLOCKS
    for entry in args.block_gds:
        name, _, path = entry.partition("=")
        if name not in placed:
            sys.exit(f"{name} is not placed in {args.def_file}")
        merge_block(layout, name, path)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = sorted(name for name in placed if layout.cell(name).is_empty() and name not in args.black_box)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, first {missing[0]}")
    unused = sorted(set(args.black_box) - placed)
    if unused:
        sys.exit(f"black box {unused[0]} is not placed")

    layout.write(args.gds_file)
    print(f"{args.gds_file}: top {top.name}, {len(placed)} cell masters, dbu {layout.dbu} um")


if __name__ == "__main__":
    main()
