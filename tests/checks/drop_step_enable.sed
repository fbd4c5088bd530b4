# =============================================================================
# drop_step_enable.sed: NCO step gate without its own enable
# =============================================================================

# Gates on the root clock
s/\.enable    (lane_run \&\& ((step_load \&\& !hold_step) || release_step))/.enable    (lane_run)/

# Gates behind the lane gate
s/\.enable    ((step_load \&\& !hold_step) || release_step)/.enable    (1'b1)/
