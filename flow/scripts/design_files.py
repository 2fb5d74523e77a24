#!/usr/bin/env python3
# ============================================================================
# design_files.py  Source list of the design, from design.json
# ============================================================================

import json
import pathlib
import sys

design = pathlib.Path(sys.argv[1]).resolve()
files = [design.parent / name for name in json.loads(design.read_text())["files"]]
missing = [str(path) for path in files if not path.is_file()]
if missing:
    sys.exit("missing sources: " + " ".join(missing))
print(" ".join(str(path) for path in files))
