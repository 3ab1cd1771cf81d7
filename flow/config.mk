# ==============================================================================
# config.mk : OpenROAD-flow-scripts settings for skiff_wld
# ==============================================================================

PROJECT_DIR                    := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR                       := $(PROJECT_DIR)/flow

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME             =  skiff_wld
export PLATFORM                =  asap7

RTL_DIR                        ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES           ?= $(RTL_DIR)/skiff_pkg.sv \
                                  $(filter-out %/skiff_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

export SDC_FILE                =  $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE           =  $(SDC_FILE)

export NUM_CORES               ?= 4
export OR_SEED                 =  7

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first Vt listed gives the flip-flops, clock buffers, taps and fill.
export ASAP7_USE_VT            =  LVT RVT SLVT

SRAM_MASTERS                   =  fakeram_256x128 fakeram7_2048x39 fakeram7_256x32
export ADDITIONAL_LEFS         =  $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS         =  $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The SRAMs ship one typical view, so both corners read it and the SDC
# derates it by 10%.
export CORNER                  =  WC
export CORNERS                 =  slow fast
export SLOW_LIB_FILES          =  $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          =  $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      =  slang
export SYNTH_HIERARCHICAL      =  0
export ABC_CLOCK_PERIOD_IN_PS  =  1250

# The stock full- and half-adder map and ABC's generic pass inside synth give
# slow carry chains at this clock, so both are left out. State machines keep
# the RTL's encoding, and the hook keeps every RTL register (see the file),
# so that the netlist can be matched to the RTL register by register.
export ADDER_MAP_FILE          :=
export SYNTH_ARGS              =  -noabc -nofsm
export SYNTH_CANONICALIZE_TCL  =  $(FLOW_DIR)/synth_keep.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die 1.6 times as wide as tall, core inset by four rows on every side,
# derived by make outline from run P8's synthesis: 52% of the SRAMs
# (29,018 um2) and the cells expected at the end (11,447 um2: 9,326
# synthesized, 894 for scan flip-flops and taps, 12% for tree and repair).
export DIE_AREA                =  0 0 355.968 222.480
export CORE_AREA               =  1.080 1.080 354.888 221.400

export POST_FLOORPLAN_TCL      =  $(FLOW_DIR)/scan_replace.tcl

export MACRO_PLACEMENT_TCL     =  $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO        =  2 2
export MACRO_ROWS_HALO_X       =  2
export MACRO_ROWS_HALO_Y       =  2

export IO_CONSTRAINTS          =  $(FLOW_DIR)/pins.tcl
export IO_PLACER_H             =  M4
export IO_PLACER_V             =  M5

export PDN_TCL                 =  $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL            =  $(FLOW_DIR)/m7_tracks.tcl

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER       =  M2
export MIN_CLK_ROUTING_LAYER   =  M4
export MAX_ROUTING_LAYER       =  M7
export FASTROUTE_TCL           =  $(FLOW_DIR)/fastroute.tcl

# The symbol loop's SRAM read-data wires ran on M2 and M3 in P6 (103 ps on
# the first wire). Layer assignment by resistance moves critical nets up.
export ENABLE_RESISTANCE_AWARE =  1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY           =  0.45

export POST_GLOBAL_PLACE_TCL   =  $(FLOW_DIR)/global_place_post.tcl

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

export PRE_CTS_TCL             =  $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING  =  1
export POST_CTS_TCL            =  $(FLOW_DIR)/cts_repair.tcl
# Margins over what extraction took from the global-route estimates in runs
# P5 and P6: 4 ps of setup on the symbol loop, up to 17 ps of hold on shift
# paths, and up to 12% of slew on long nets (fanout 123 at 0.322 ns in P6).
# Scan links inside one leaf have their own hold margin in the hook.
export HOLD_SLACK_MARGIN       =  20
export SETUP_SLACK_MARGIN      =  20
export SLEW_MARGIN             =  20
export CAP_MARGIN              =  20

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# Line ends on M1 to M3 keep the design rules' 25 nm from a side (see the
# file); the ECO stages' routes read it too.
export PRE_DETAIL_ROUTE_TCL    =  $(FLOW_DIR)/route_rules.tcl

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL    =  $(FLOW_DIR)/final_report.tcl
