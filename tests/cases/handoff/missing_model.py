# ============================================================================
# missing_model.py
# Hand-off without the func model at FF
# ============================================================================
# expect: cannot read

import sys
from pathlib import Path

(Path(sys.argv[1]) / "wcb_top" / "wcb_top_func_fast.lib").unlink()
