#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

import klayout.db as db

CONFIG_NAMES = ["tech_lef", "cell_lefs", "sram_lef", "layer_tech", "cell_gds", "gds_allow_empty"]
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


class MergeError(Exception):
    pass


# INPUTS
def read_config(path):
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in CONFIG_NAMES)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise MergeError(f"{path}: {result.stderr.strip()}")
    config = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in CONFIG_NAMES if name not in config]
    if missing:
        raise MergeError(f"{path}: no setting {', '.join(missing)}")
    return config


def load_options(config):
    technology = db.Technology()
    technology.load(config["layer_tech"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [config["tech_lef"], *config["cell_lefs"].split(), config["sram_lef"]]
    # Cells take their layout from the kit's GDS, never from LEF geometry.
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = config["cell_gds"].split()
    options.lefdef_config = lefdef
    return options


# MERGE
def merge(def_path, config):
    layout = db.Layout()
    layout.read(def_path, load_options(config))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MergeError(f"{def_path}: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    allowed = re.compile(config["gds_allow_empty"])
    empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                    if layout.cell(inst.cell_index).bbox().empty()})
    missing = [name for name in empty if not allowed.fullmatch(name)]
    if missing:
        raise MergeError(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")

    # The router joins a port's wire to its pin shape, which the reader puts on
    # the pin datatype only. The shapes are copied to the drawn datatype, so
    # that the rule deck and the net trace see the whole pin.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        shapes = db.Region(top.shapes(index))
        top.shapes(drawn).insert(shapes)
        copied += shapes.count()
    return layout, top, empty, copied


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cell layouts into one GDS.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--config", default="flow/config.tcl")
    args = parser.parse_args()
    try:
        config = read_config(args.config)
        layout, top, empty, copied = merge(args.def_file, config)
    except (MergeError, RuntimeError) as error:
        print(f"gds_merge: {error}", file=sys.stderr)
        return 1
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    options.gds2_write_timestamps = False   # so that a rebuild repeats the file's digest
    top.write(args.gds_file, options)
    print(f"gds_merge: {top.name} with {top.child_instances()} instances, {copied} pin shapes drawn, "
          f"no layout for {', '.join(empty) if empty else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
