# ==============================================================================
# skiff_wld.power_mbist.toml : power and IR drop with MBIST group G1
# ==============================================================================

# The eight window macros run March C- together in G1, the heaviest group at
# GROUPS = 8. The window covers that group alone.
[power]
mode     = "mbist"
workload = "test=mbist"
from_ns  = "mbist_window_start_ns"
to_ns    = "mbist_window_end_ns"
