#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design description of a patched copy
# ============================================================================
"""Usage: eco_design.py DESIGN.json SOURCE_DIR OUTPUT.json

Writes the design description with its RTL and testbench files taken from
SOURCE_DIR, the patched copy of rtl/ and tb/, and with every RTL file that
the patches added. Exits with 1 when a listed file is missing there.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    design_path, source, output = sys.argv[1:]
    design = json.load(open(design_path))

    def moved(path):
        if not path.startswith(("rtl/", "tb/")):
            return path
        copy = os.path.join(source, path)
        if not os.path.exists(copy):
            sys.exit(f"eco_design: {copy} is missing")
        return copy

    files = [moved(path) for path in design["files"]]
    listed = {os.path.basename(path) for path in files}
    added = sorted(name for name in os.listdir(os.path.join(source, "rtl"))
                   if name.endswith(".sv") and name not in listed)
    files[-1:-1] = [os.path.join(source, "rtl", name) for name in added]
    design["files"] = files
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {len(files)} RTL files, {len(added)} added by the patches: {' '.join(added) or 'none'}")


if __name__ == "__main__":
    main()
