# =============================================================================
# swap_to_slvt.py -- SLVT share check on a database pushed past the limit
# =============================================================================

import os
import re
import subprocess
import sys

import odb

source = sys.argv[1] if len(sys.argv) > 1 else "build/are_port/4_place.odb"
work = os.environ.get("WORK", "build/tests/check_slvt")
copy = os.path.join(work, "slvt_heavy.odb")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")

# -----------------------------------------------------------------------------
# Faulty copy
# -----------------------------------------------------------------------------

# RVT and LVT cells take their SLVT twins, in name order, until 30% of the
# logic cells are SLVT, just past the limit of 28%.
if not os.path.exists(source):
    print(f"NOT RUN check_slvt test: {source} not found")
    sys.exit(2)
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

logic = []
slvt = 0
for inst in block.getInsts():
    master = inst.getMaster()
    match = KIT_CELL.match(master.getName())
    if master.isBlock() or not match or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if match.group(2) == "SL":
        slvt += 1
    else:
        logic.append((inst.getName(), inst, match.group(1)))

total = slvt + len(logic)
target = int(0.30 * total) + 1
swapped = 0
for name, inst, stem in sorted(logic, key=lambda entry: entry[0]):
    if slvt >= target:
        break
    twin = db.findMaster(f"{stem}_ASAP7_75t_SL")
    if twin is not None and inst.swapMaster(twin):
        slvt += 1
        swapped += 1
if slvt < target:
    print(f"NOT RUN check_slvt test: only {slvt} of {total} cells could be made SLVT")
    sys.exit(2)

os.makedirs(work, exist_ok=True)
odb.write_db(db, copy)
print(f"check_slvt test: {swapped} cells swapped, {slvt} of {total} SLVT in {copy}")

# -----------------------------------------------------------------------------
# Check on the copy
# -----------------------------------------------------------------------------

run = subprocess.run(["openroad", "-python", "-exit", "scripts/check_slvt.py", copy],
                     capture_output=True, text=True)
verdicts = [line for line in run.stdout.splitlines() if " slvt " in line]
for line in verdicts:
    print(line)
if run.returncode == 1 and len(verdicts) == 1 and verdicts[0].startswith("FAIL"):
    print("check_slvt test: the SLVT-heavy copy fails, as it must")
    sys.exit(0)
print(f"check_slvt test: the SLVT-heavy copy did not fail as expected (exit {run.returncode})")
sys.exit(1)
