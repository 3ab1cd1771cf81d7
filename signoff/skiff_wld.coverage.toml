# ==============================================================================
# skiff_wld.coverage.toml : coverage exclusions with their reasons
# ==============================================================================
