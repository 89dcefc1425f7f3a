# ==============================================================================
# route.mk
# Detailed-route settings for snoop_filter
# ==============================================================================

# The router's first three iterations each reroute the whole block (39, 51
# and 40 minutes at 14 threads in run signoff-1), and later ones only where
# markers stand.
# The run stops after iteration 6 so that routing, the final stage and
# sign-off fit one working session; the markers left over are sign-off
# failures and stand in signoff/pending.
FLOW_ROUTE_END_ITERATION ?= 6
