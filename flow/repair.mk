# ==============================================================================
# repair.mk
# Timing and slew margins for the repair steps
# ==============================================================================

# The repair steps work on estimated parasitics, which in run signoff-1 read
# hold, setup and slew better than extraction did. Each margin covers that
# difference, endpoint by endpoint, between the global-route estimate and the
# extracted sign-off figures.

# Hold and setup, in ps. One hold margin serves all three corners. Above
# 10 ps the misses that it would remove are few (SS 26 to 7 at 25 ps), while
# the endpoints that it lifts grow fast (FF 13 at 10 ps, 5,590 at 15 ps,
# 20,592 at 25 ps), so the tail is left to the ECO on extracted parasitics.
# The setup difference at SS reached 40 ps at its 99th percentile, and that
# margin lifts 164 endpoints.
export HOLD_SLACK_MARGIN       =  10
export SETUP_SLACK_MARGIN      =  40

# Slew and load, in percent of the limit. Extracted slew near the 320 ps
# limit ran up to 30% over the estimate at the 95th percentile (SS). No load
# came within 20% of its limit, so loads keep no margin.
export SLEW_MARGIN             =  25
export CAP_MARGIN              =  0
