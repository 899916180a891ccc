#!/usr/bin/env python3
# ============================================================================
# b0_design.py      Design file of the B0 copy for sign-off
# ============================================================================

import json
import sys
from pathlib import Path

# The copy's RTL and flow settings are B0's and are named from the copy. The
# bench, its golden vectors, the model and the specification are the
# project's own, unpatched, so that B0 runs exactly the bench that A0 runs.
copy = sys.argv[1].rstrip("/")
design = json.loads(Path(copy, "design.json").read_text())


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

Path(copy, "signoff.json").write_text(json.dumps(design, indent=2) + "\n")
