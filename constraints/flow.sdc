# ==============================================================================
# flow.sdc : functional constraints for implementation, scan inputs free
# ==============================================================================

source constraints/func.sdc

# ------------------------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------------------------

# The flow times one mode. Leaving the scan enable and test mode free lets
# repair buffer their fan-out and fix hold on the shift paths, which the
# functional case analysis would hide.
unset_case_analysis [get_ports {test_mode test_se}]

# Scan setup is timed in shift at 10 ns, so these paths carry no 1.25 ns
# setup requirement here. Their hold stays.
set_false_path -setup -from [get_ports {test_mode test_se test_si[*]}]
set_false_path -setup -to   [get_ports {test_so[*]}]
