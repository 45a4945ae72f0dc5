"""DEF to GDS, with the cells' and macros' own layouts merged in."""

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's layout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(arguments.tech)), config.map_file)
    # Cells come from their GDS, never from the LEF's abstract geometry.
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


class Importer:
    """Copies library cells into the design layout, sharing cells by name."""

    def __init__(self, target):
        self.target = target
        self.filled = set()
        self.layers = {}

    def target_layer(self, source, index):
        info = source.get_info(index)
        key = (info.layer, info.datatype)
        if key not in self.layers:
            self.layers[key] = self.target.layer(info.layer, info.datatype)
        return self.layers[key]

    def copy(self, source, source_index):
        source_cell = source.cell(source_index)
        name = source_cell.name
        if name in self.filled:
            return self.target.cell(name).cell_index()
        existing = self.target.cell(name)
        # A cell that the DEF already drew, such as a via of the technology,
        # is the same in every library and is shared, never drawn twice.
        if existing is not None and not existing.is_empty():
            self.filled.add(name)
            return existing.cell_index()
        cell = existing if existing is not None else self.target.create_cell(name)
        for layer in source.layer_indexes():
            shapes = source_cell.shapes(layer)
            if not shapes.is_empty():
                cell.shapes(self.target_layer(source, layer)).insert(shapes)
        for instance in source_cell.each_inst():
            child = self.copy(source, instance.cell_index)
            array = instance.cell_inst.dup()
            array.cell_index = child
            cell.insert(array)
        self.filled.add(name)
        return cell.cell_index()


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    top = layout.top_cell()
    needed = {cell.name for cell in layout.each_cell()
              if cell.cell_index() != top.cell_index() and cell.is_empty()}

    importer = Importer(layout)
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        for name in sorted(needed - importer.filled):
            source = library.cell(name)
            if source is not None:
                importer.copy(library, source.cell_index())

    missing = sorted(needed - importer.filled)
    if missing:
        print(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}", file=sys.stderr)
        return 1
    # No timestamps, so that a rebuild from the same inputs is byte for byte the same
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"{arguments.out}: top {top.name}, {len(needed)} cells merged from {len(arguments.gds)} libraries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
