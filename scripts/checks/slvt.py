# SLVT share of a level

import argparse
import os
import re
import sys

# The odb module exists only in OpenROAD's Python, so run this file with openroad -python -exit -no_splash
import odb

LIMIT_PCT = 25.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--level", required=True)
args = parser.parse_args()

# Load the level
print(f"Counting SLVT cells of {args.level} in {args.odb}", flush=True)
db = odb.dbDatabase.create()
if not os.path.isfile(args.odb) or odb.read_db(db, args.odb) is None or db.getChip() is None:
    print(f"FAIL slvt:read: {args.odb} is missing or holds no design", flush=True)
    sys.exit(1)
block = db.getChip().getBlock()
if block.getName() != args.level:
    print(f"FAIL slvt:level: the database holds {block.getName()}, not {args.level}", flush=True)
    sys.exit(1)

# Count standard cells by flavour
cells = 0
slvt = 0
skipped = {"macros": 0, "physical": 0}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        skipped["macros"] += 1
        continue
    if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(name):
        skipped["physical"] += 1
        continue
    if not re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", name):
        unknown.append(name)
    cells += 1
    if name.endswith(SLVT_SUFFIX):
        slvt += 1
print(f"Skipped {skipped['macros']} macros and tiles, {skipped['physical']} tap, fill and decap cells",
      flush=True)

# Judge the share
if unknown:
    print(f"FAIL slvt:masters: {len(unknown)} cells of no ASAP7 flavour, e.g. {sorted(set(unknown))[:3]}",
          flush=True)
    sys.exit(1)
if cells == 0:
    print(f"FAIL slvt:{args.level}: no standard cells to count", flush=True)
    sys.exit(1)
share = 100.0 * slvt / cells
passed = share <= LIMIT_PCT
print(f"{'PASS' if passed else 'FAIL'} slvt:{args.level}: {slvt} of {cells} cells SLVT, {share:.1f}% "
      f"(at most {LIMIT_PCT:.0f}%)", flush=True)
sys.exit(0 if passed else 1)
