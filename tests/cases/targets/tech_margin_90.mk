# =============================================================================
# tech_margin_90.mk: stage margins with placement above 8%
# =============================================================================

export CLOCK_PERIOD_PS        = 1000
export PLACE_SETUP_MARGIN_PS  = 90
export CTS_SETUP_MARGIN_PS    = 40
export GRT_SETUP_MARGIN_PS    = 20
