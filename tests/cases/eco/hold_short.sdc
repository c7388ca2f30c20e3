# ============================================================================
# hold_short.sdc
# Top SDC with hold uncertainty raised by 10 ps
# ============================================================================

# With the extra uncertainty the routed top misses hold on many ends. The
# case runs the ECO stage with a hold margin far below zero, so that it
# mends none of them, and the stage must then stop on the miss.
# expect: ps, hold -
source constraints/wcb_top.sdc
set_clock_uncertainty -hold 18.0 [all_clocks]
