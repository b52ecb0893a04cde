#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# RTL of a level: the design description's file list where it exists, else
# the common wrappers and the level's own folders. Memory models stay out,
# because the memories are black boxes with the kit's views.
root = Path(__file__).resolve().parent.parent
design = sys.argv[1]
folders = {"pbc_slice": ["common", "slice"], "graupel_pbc": ["common", "slice", "top"]}[design]
description = root / "designs" / f"{design}.json"
if description.is_file():
    files = json.loads(description.read_text())["files"]
else:
    files = [str(path.relative_to(root)) for folder in folders for path in sorted((root / "rtl" / folder).glob("*.sv"))]
print(" ".join(name for name in files if not name.startswith("rtl/models/")))
