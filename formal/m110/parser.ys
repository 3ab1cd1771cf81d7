# ==============================================================================
# parser.ys : idles after a flush or reset change no output
# ==============================================================================

read_slang --top parser_harness -G ALTERNATE=0 ../../rtl/skiff_pkg.sv ../../rtl/sync_2ff.sv ../../rtl/core_control.sv ../../rtl/code_reader.sv ../../rtl/table_builder.sv ../../rtl/header_parser.sv parser_harness.sv
prep -flatten -top parser_harness
memory_map
chformal -remove
rename parser_harness gold
design -stash gold

read_slang --top parser_harness -G ALTERNATE=1 ../../rtl/skiff_pkg.sv ../../rtl/sync_2ff.sv ../../rtl/core_control.sv ../../rtl/code_reader.sv ../../rtl/table_builder.sv ../../rtl/header_parser.sv parser_harness.sv
prep -flatten -top parser_harness
memory_map
chformal -remove
rename parser_harness gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
async2sync
equiv_make -blacklist parser.blacklist gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 6
equiv_status -assert
