# ============================================================================
# views.sdc
# Functional constraints for the hand-off timing models
# ============================================================================

# write_timing_model folds the delay of a port's driving cell into every arc,
# and the top level then adds its own driver on top, so the models are written
# with ideal input drive. OpenSTA has no command that removes a driving cell,
# and a later set_drive does not override one, so set_driving_cell is ignored
# while the functional constraints are read. Loads and all budgets stay.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] func.sdc]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
