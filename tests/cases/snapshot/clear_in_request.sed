# ============================================================================
# clear_in_request.sed
# Lets rst_sf_n clear the snapshot bank mid-command
# ============================================================================

s/(snapshot | (clear_due & cmd_idle))/(snapshot | clear_due)/
