# ============================================================================
# resets.sdc
# sf_top bounds on the asynchronous reset inputs
# ============================================================================

# ---------------------------------------------------------------- resets
# Both resets are asserted asynchronously and released through their
# synchronisers. rst_sf_n also gates the fabric readies and valids and
# bi_valid, so its assertion path gets the same one-period bound and no hold
# check. hresetn reaches only its synchroniser.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_sf_n hresetn}]
set_false_path -hold -from [get_ports {rst_sf_n hresetn}]
