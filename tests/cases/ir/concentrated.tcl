# ============================================================================
# concentrated.tcl
# Drop check with the solver's own bank model
# ============================================================================

set spread_banks 0
set rails        {VDD}
