# DEF case into a database

import os
import sys

# The odb module exists only in OpenROAD's Python: openroad -python -exit -no_splash load_def.py DEF ODB
import odb

case, out = sys.argv[1], sys.argv[2]
if "FLOW_HOME" not in os.environ:
    sys.exit("FLOW_HOME is not set, so the kit's LEF files cannot be found")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef")]

# Read the libraries, then the case
db = odb.dbDatabase.create()
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit(f"cannot read {lef}")
    odb.read_lef(db, lef)
chip = odb.read_def(db.getTech(), case)
if chip is None:
    sys.exit(f"cannot read {case}")
odb.write_db(db, out)
print(f"wrote {out} from {case}: {len(chip.getBlock().getInsts())} instances", flush=True)
