# ============================================================================
# liberty_renamed_pin.py
# Scan shift model at TT with one pin renamed
# ============================================================================
# expect: wcb_top_scan_shift_typical.lib lacks 1 pins of the layout: mc_req_ready

import sys
from pathlib import Path

view = Path(sys.argv[1]) / "wcb_top" / "wcb_top_scan_shift_typical.lib"
text = view.read_text()
edited = text.replace('pin("mc_req_ready")', 'pin("mc_req_rdy")')
assert edited != text
view.unlink()
view.write_text(edited)
