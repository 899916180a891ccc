#!/usr/bin/env python3
# ============================================================================
# a1_design.py      Design file of the A1 copy for sign-off
# ============================================================================

import json
import sys
from pathlib import Path

# The copy's design.json names its files from the copy, as the flow reads
# them, and sign-off reads them from the project's root. Specification and
# flow settings are not copied and keep their paths.
copy = sys.argv[1].rstrip("/")
design = json.loads(Path(copy, "design.json").read_text())


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])

bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
bench["plusargs"] = [" ".join(f"+golden={moved(word[8:])}" if word.startswith("+golden=") else word
                              for word in run.split())
                     for run in bench["plusargs"]]

Path(copy, "signoff.json").write_text(json.dumps(design, indent=2) + "\n")
