# ==============================================================================
# skiff_wld.power_func.toml : power and IR drop on the decode workload
# ==============================================================================

# The supplies are fed over the M9 block pins, where the SoC grid joins.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
