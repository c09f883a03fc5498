# =============================================================================
# check_slvt.py -- SLVT share of the standard cells
# =============================================================================

import os
import re
import sys
from collections import Counter

# No bytecode in the source tree
sys.dont_write_bytecode = True
import verilog_netlist  # noqa: E402

# The specification's limit on SLVT cells
LIMIT_PERCENT = 28.0

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")

# Physical-only cells carry no logic and are left out, as are macros and
# partitions, which are blocks with their own database.
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


class CannotRun(Exception):
    pass


def classify(counts, excluded, master, is_block, physical_type=False):
    match = KIT_CELL.match(master)
    if physical_type or master.startswith(PHYSICAL_PREFIXES):
        excluded[master] += 1
    elif match:
        counts[FLAVOURS[match.group(2)]] += 1
    elif is_block and "_ASAP7_" not in master:
        excluded[master] += 1
    else:
        raise CannotRun(f"cell {master} is neither a kit cell nor a block")


# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

def count_database(path):
    import odb

    if not os.path.exists(path):
        raise CannotRun(f"{path} not found")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise CannotRun(f"{path} holds no design")
    block = db.getChip().getBlock()
    counts = Counter()
    excluded = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        classify(counts, excluded, master.getName(), master.isBlock(), master.getType() in PHYSICAL_TYPES)
    return counts, excluded


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def count_netlist(path):
    try:
        modules = verilog_netlist.read(path)
        top = verilog_netlist.top_of(modules)
    except verilog_netlist.NetlistError as error:
        raise CannotRun(f"{path}: {error}")

    counts = Counter()
    excluded = Counter()

    def walk(name, copies):
        for inst in modules[name].instances:
            if inst.master in modules:
                walk(inst.master, copies)
                continue
            for _ in range(copies):
                classify(counts, excluded, inst.master, is_block=True)

    walk(top, 1)
    return counts, excluded


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def check(path):
    if path.endswith(".odb"):
        counts, excluded = count_database(path)
    elif path.endswith((".v", ".vg")):
        counts, excluded = count_netlist(path)
    else:
        raise CannotRun(f"{path} is neither a database (.odb) nor a netlist (.v)")
    total = sum(counts.values())
    if total == 0:
        raise CannotRun(f"{path} holds no standard cell")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    left_out = ", ".join(f"{number} {name}" for name, number in sorted(excluded.items())) or "none"
    print(f"{verdict:7} slvt {path} {share:.1f}% SLVT, limit {LIMIT_PERCENT:.0f}% "
          f"(SLVT {counts['SLVT']}, LVT {counts['LVT']}, RVT {counts['RVT']} of {total} cells; "
          f"left out: {left_out})")
    return verdict == "PASS"


def main(paths):
    if not paths:
        print("NOT RUN slvt: no database or netlist given")
        return 2
    passed = True
    for path in paths:
        try:
            passed = check(path) and passed
        except (CannotRun, OSError, ImportError) as error:
            print(f"NOT RUN slvt {path}: {error}")
            return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
