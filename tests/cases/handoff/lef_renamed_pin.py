# ============================================================================
# lef_renamed_pin.py
# Top abstract with one pin renamed
# ============================================================================
# expect: LEF lacks 1 pins of the layout: l2_req_valid

import sys
from pathlib import Path

view = Path(sys.argv[1]) / "wcb_top" / "wcb_top.lef"
text = view.read_text()
edited = text.replace("PIN l2_req_valid\n", "PIN l2_req_vld\n").replace("END l2_req_valid\n", "END l2_req_vld\n")
assert edited != text
view.unlink()
view.write_text(edited)
