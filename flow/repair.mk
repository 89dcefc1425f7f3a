# ==============================================================================
# repair.mk
# Timing and slew margins for the repair steps
# ==============================================================================

# The repair steps judge the tree and the wires by their estimates, which in
# run signoff-1 were optimistic against extraction. Each margin covers the
# difference that run measured between global-route estimates and extracted
# slacks and slews, as tabled in the specification's timing-closure section.

# Hold and setup, in ps
export HOLD_SLACK_MARGIN       =  25
export SETUP_SLACK_MARGIN      =  40

# Slew and load, in percent of the limit. No pin came within 20% of its
# load limit, so loads keep no margin.
export SLEW_MARGIN             =  25
export CAP_MARGIN              =  0
