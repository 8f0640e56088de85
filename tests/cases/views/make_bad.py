# ==============================================================================
# make_bad.py
# Copies of the hand-off views with one fault each
# ==============================================================================

import re
import sys
from pathlib import Path

views, bad = Path(sys.argv[1]), Path(sys.argv[2])
bad.mkdir(parents=True, exist_ok=True)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

lef = (views / "atl.lef").read_text()

# line_start dropped, frame_start turned round, a pin that no port has
lef = re.sub(r"^  PIN line_start$.*?^  END line_start\n", "", lef, flags=re.S | re.M)
frame = re.search(r"^  PIN frame_start$.*?^  END frame_start\n", lef, re.S | re.M)
lef = lef[:frame.start()] + frame[0].replace("DIRECTION INPUT", "DIRECTION OUTPUT") + lef[frame.end():]
extra = frame[0].replace("frame_start", "bad_extra")
lef = lef.replace("  PIN VDD\n", extra + "  PIN VDD\n", 1)

# VSS on Metal5, and a TopMetal2 shape among the obstructions
vss = re.search(r"^  PIN VSS$.*?^  END VSS\n", lef, re.S | re.M)
lef = lef[:vss.start()] + vss[0].replace("LAYER TopMetal1", "LAYER Metal5") + lef[vss.end():]
lef = lef.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  100 100 200 200 ;\n", 1)
(bad / "atl.lef").write_text(lef)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

sdc = (views / "atl_func.sdc").read_text()
sdc += "\nsource /opt/signoff/sdc.tcl\nset_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports line_start]\n"
(bad / "atl_func.sdc").write_text(sdc)

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# tri_valid's setup 0.2 ns later at every point of the table
liberty = (views / "atl_slow.lib").read_text()
pin = re.search(r'pin\("tri_valid"\) \{', liberty)
setup = liberty.index("timing_type : setup_rising;", pin.end())
table = liberty.index("rise_constraint", setup)
values = liberty.index("values(", table)
end = liberty.index(");", values)
shifted = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number[0]) + 0.2:.5f}", liberty[values:end])
(bad / "atl_slow.lib").write_text(liberty[:values] + shifted + liberty[end:])

# A model cut off halfway, and a port timing file that is not there
(bad / "atl_cut.lib").write_text(liberty[:len(liberty) // 2])
(bad / "ports_missing.txt").unlink(missing_ok=True)
print(f"make_bad: faulty views in {bad}")
