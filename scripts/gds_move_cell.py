# ==============================================================================
# gds_move_cell.py     Bad input for the GDS XOR: a copy with one cell moved
# ==============================================================================
# klayout -b -r scripts/gds_move_cell.py -rd input=A.gds -rd output=B.gds
#         [-rd cell=NAME] [-rd dx=UM]
# Moves the first instance of the named cell master (default: the first
# sg13g2 standard cell found) in the top cell by dx micrometres (default 4.8)
# and writes the copy. scripts/gds_xor.py must fail on A against B, on the
# front-end layers of that cell.

import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db


def fail(message):
    print(f"GDS MOVE FAIL: {message}", flush=True)
    sys.exit(1)


# klayout -rd NAME=VALUE defines NAME as a global of the script.
def setting(name, default=None):
    if name in globals():
        return str(globals()[name])
    if default is None:
        fail(f"no {name} given (-rd {name}=...)")
    return default


source = setting("input")
target = setting("output")
master = setting("cell", "")
shift = float(setting("dx", "4.8"))

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
chosen = None
for instance in top.each_inst():
    name = instance.cell.name
    if (master and name == master) or (not master and name.startswith("sg13g2_")
                                       and "fill" not in name and "decap" not in name):
        chosen = instance
        break
if chosen is None:
    fail("no matching instance in " + top.name)
before = chosen.dcplx_trans
chosen.transform(db.DCplxTrans(shift, 0.0))
print(f"GDS MOVE: {chosen.cell.name} from {before} to {chosen.dcplx_trans} in {top.name}")
layout.write(target)
