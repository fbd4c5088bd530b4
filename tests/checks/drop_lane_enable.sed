# =============================================================================
# drop_lane_enable.sed: NCO symbol registers without the lane enable
# =============================================================================

# Gates on the root clock
s/\.enable    (lane_run \&\& symbol_start)/.enable    (symbol_start)/

# Gates behind the lane gate
/prd_nco nco (/,/);/s/\.clk          (lane_clk)/.clk          (clk)/
