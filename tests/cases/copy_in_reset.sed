# =============================================================================
# copy_in_reset.sed: status copy side blind to the core reset
# =============================================================================

/assign status_strobe/ s/ & ~core_reset_apb//
