# ============================================================================
# lef_moved_pin.py
# Top abstract with one north pin moved to the west edge
# ============================================================================
# expect: l2_req_valid side is N in the layout, W in LEF

import re
import sys
from pathlib import Path

view = Path(sys.argv[1]) / "wcb_top" / "wcb_top.lef"
text = view.read_text()
pin = re.search(r"PIN l2_req_valid\n.*?END l2_req_valid\n", text, re.S)
moved = re.sub(r"RECT\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s*;", "RECT  0 80.000 0.084 80.024 ;", pin.group(0))
view.unlink()
view.write_text(text[:pin.start()] + moved + text[pin.end():])
