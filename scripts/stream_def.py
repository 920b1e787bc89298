#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

import klayout.db as db

SETTINGS_DUMP = "source flow/settings.tcl\nputs [join [concat [list $tech_lef] $cell_lefs] \\n]\n"


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS through the LEF views, for checks before the final GDS exists.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.def_file):
        sys.exit(f"stream_def: no layout {arguments.def_file}")
    result = subprocess.run(["tclsh"], input=SETTINGS_DUMP, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"stream_def: the flow settings can't be read: {result.stderr.strip()}")
    lefs = result.stdout.split()
    map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    for path in lefs + [map_file]:
        if not os.path.exists(path):
            sys.exit(f"stream_def: missing {path}")

    # Cells come from their LEF views alone; the layer map is the kit's.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_file
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    if layout.top_cell() is None:
        sys.exit(f"stream_def: {arguments.def_file} gives no top cell")
    layout.write(arguments.gds_file)
    print(f"streamed {arguments.def_file} to {arguments.gds_file}, top cell {layout.top_cell().name}")


if __name__ == "__main__":
    main()
