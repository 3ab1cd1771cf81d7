# ==============================================================================
# skiff_wld.coverage.toml : coverage exclusions with their reasons
# ==============================================================================

# ------------------------------------------------------------------------------
# Unused state codes
# ------------------------------------------------------------------------------

# Each state register resets to IDLE and every assignment to it names a state
# of its enumeration, so the codes left over in its width never occur and the
# default arm that returns them to IDLE is reached by no input.

[[coverage.exclude]]
module = "code_reader"
text   = ["default: state <= IDLE;"]
reason = "13 states in 4 bits: the state register only takes named states, so no input reaches the default arm"

[[coverage.exclude]]
module = "header_parser"
text   = ["default: state <= IDLE;"]
reason = "24 states in 5 bits: state and after_multiply only take named states, so no input reaches the default arm"

[[coverage.exclude]]
module = "table_builder"
text   = ["default: state <= IDLE;"]
reason = "11 states in 4 bits: the state register only takes named states, so no input reaches the default arm"
