# ============================================================================
# liberty_late_output.py
# Func model at SS with one output 20 ps late
# ============================================================================
# expect: l2_req_ready late on clk

import re
import sys
from pathlib import Path

view = Path(sys.argv[1]) / "wcb_top" / "wcb_top_func_slow.lib"
text = view.read_text()
pin = re.search(r'pin\("l2_req_ready"\) \{.*?\n    \}\n', text, re.S)


def later(values):
    return re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 20:.2f}", values.group(0))


edited = re.sub(r"(?<=cell_rise\(template_\d\) \{\n) values\(.*?\);", later, pin.group(0), flags=re.S)
edited = re.sub(r"(?<=cell_fall\(template_\d\) \{\n) values\(.*?\);", later, edited, flags=re.S)
assert edited != pin.group(0)
view.unlink()
view.write_text(text[:pin.start()] + edited + text[pin.end():])
