# ==============================================================================
# skiff_wld.toml : sign-off configuration of the flat block
# ==============================================================================

include = ["signoff/skiff_wld.limits.toml", "signoff/skiff_wld.coverage.toml",
           "signoff/skiff_wld.$activity.toml"]
design  = "design.json"

# Activity for power and IR drop: power_func (the workload) or power_mbist
# (the heaviest MBIST group), as -D activity=... selects.
[vars]
activity = "power_func"

[files]
synth = "build/flow/results/asap7/skiff_wld/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/skiff_wld/base/6_final.odb"
gds   = "build/flow/results/asap7/skiff_wld/base/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v", "models/sram_model.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v", "models/sram_model.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v", "models/sram_model.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { test_mode = 0, test_se = 0 }
ports  = ["test_si*", "test_so*"]
stage  = "layout"
reason = "scan flip-flops and chains are stitched after placement"

# ------------------------------------------------------------------------------
# Reset release budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name     = ["fabric_rst_n"]
modes    = ["func", "mbist"]
input_ns = [0.0, 1.1]
