# ============================================================================
# aoa_threshold_eco.except.toml   Cells the threshold ECO removed and added
# ============================================================================

[frozen]
except = []
