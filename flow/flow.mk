# ==============================================================================
# flow.mk : implementation targets through OpenROAD-flow-scripts
# ==============================================================================

FLOW_GOAL      := $(.DEFAULT_GOAL)

FLOW_HOME      ?= /opt/orfs/flow
FLOW_WORK      ?= build/flow
FLOW_CORES     ?= 4
FLOW_VARIANT   ?= base
FLOW_RESULTS    = $(FLOW_WORK)/results/asap7/skiff_wld/$(FLOW_VARIANT)
FLOW_ODB       ?= $(FLOW_RESULTS)/3_place.odb

# The platform sets its own DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan equivalent.
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=flow/config.mk \
         WORK_HOME=$(FLOW_WORK) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(FLOW_CORES) \
         DONT_USE_CELLS='$(FLOW_DONT_USE)' \
         $(FLOW_ARGS)

FLOW_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
         RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(abspath $(FLOW_ODB)) CHECK_PENDING=$(abspath signoff/pending)

.PHONY: synth floorplan place flow-place flow-check flow-final flow-grt flow-eco flow-eco-clock flow-eco-setup flow-eco-hold

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

flow-place:
	$(ORFS) place
	$(FLOW_CHECK)

flow-check:
	$(FLOW_CHECK)

# Through routing, fill and the final report to the GDS
flow-final:
	$(ORFS) finish

# Through global routing, where the ECO stages start
flow-grt:
	$(ORFS) grt

# ------------------------------------------------------------------------------
# ECO: timing repair on the routed database, then fill, final report and GDS
# ------------------------------------------------------------------------------

ECO_VARIANT      ?= eco
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN  ?= 5
ECO_RESULTS       = $(FLOW_WORK)/results/asap7/skiff_wld/$(ECO_VARIANT)

flow-eco:
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/reports/asap7/skiff_wld/$(ECO_VARIANT)
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	cp $(FLOW_WORK)/reports/asap7/skiff_wld/$(FLOW_VARIANT)/scan_chains.txt \
	  $(FLOW_WORK)/reports/asap7/skiff_wld/$(ECO_VARIANT)/
	$(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# ------------------------------------------------------------------------------
# ECO stages on the routed database, in this order: clock, setup, hold
# ------------------------------------------------------------------------------

# Clock: core_clk registers on port paths later than ECO_PORT_AIM after the
# mean arrival get their leaves moved to a copy of their branch buffer at
# their centre, fed by a relay from one level up (flow/eco_clock.tcl), on
# the main flow's globally routed database, which
# the main flow's detailed route then routes. The check fails when a port
# register lies more than ECO_PORT_LIMIT, the specification's 5% of the
# core_clk period, from the mean. Each ECO stage writes a database of its
# own (5_2_eco_clock.odb, 5_2_eco_setup.odb, then 5_2_route.odb), so that
# any stage can run again from its input.
ECO_PORT_AIM    ?= 40
ECO_PORT_LIMIT  ?= 62.5
ECO_CLOCK_SPEF   = $(abspath $(ECO_RESULTS))/5_2_eco_clock.spef
ECO_CLOCK_RUN    = $(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl \
                     ECO_SPEF=$(ECO_CLOCK_SPEF) ECO_PORT_AIM=$(ECO_PORT_AIM) ECO_PORT_LIMIT=$(ECO_PORT_LIMIT)

flow-eco-clock:
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/reports/asap7/skiff_wld/$(ECO_VARIANT)
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	cp $(FLOW_WORK)/reports/asap7/skiff_wld/$(FLOW_VARIANT)/scan_chains.txt \
	  $(FLOW_WORK)/reports/asap7/skiff_wld/$(ECO_VARIANT)/
	rm -f $(ECO_CLOCK_SPEF)
	$(ECO_CLOCK_RUN) RUN_LOG_NAME_STEM=5_1_eco_clock_split ECO_STEP=split \
	  ECO_ODB=$(abspath $(ECO_RESULTS))/5_1_grt.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-5_2_route
	cp $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_2_eco_clock.odb
	$(ECO_CLOCK_RUN) RUN_LOG_NAME_STEM=5_2_eco_clock_check ECO_STEP=check \
	  ECO_ODB=$(abspath $(ECO_RESULTS))/5_2_eco_clock.odb

# Setup: what the clock stage took from the paths into those registers comes
# back by threshold swaps, with a hold guard at the fast corner
# (flow/eco_setup.tcl). No wire changes.
ECO_SETUP_MODES ?= func shift mbist
ECO_SETUP_AIM   ?= 10
ECO_HOLD_GUARD  ?= 15
ECO_SETUP_RUN    = $(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco_setup.tcl \
                     ECO_ODB=$(abspath $(ECO_RESULTS))/5_2_eco_setup.odb ECO_SPEF=$(ECO_CLOCK_SPEF) \
                     ECO_GUARD_FILE=$(abspath $(ECO_RESULTS))/5_2_eco_hold_guard.txt \
                     ECO_HOLD_GUARD=$(ECO_HOLD_GUARD) ECO_SETUP_AIM=$(ECO_SETUP_AIM)

flow-eco-setup:
	cp $(ECO_RESULTS)/5_2_eco_clock.odb $(ECO_RESULTS)/5_2_eco_setup.odb
	rm -f $(abspath $(ECO_RESULTS))/5_2_eco_hold_guard.txt
	for step in guard:fast speed:slow; do \
	  for mode in $(ECO_SETUP_MODES); do \
	    $(ECO_SETUP_RUN) RUN_LOG_NAME_STEM=5_2_eco_setup_$${step%%:*}_$$mode \
	      ECO_STEP=$${step%%:*} ECO_CORNER=$${step##*:} ECO_MODE=$$mode || exit 1; \
	  done; \
	done

# Hold, on the database that the clock and setup stages leave: a setup guard
# at the slow corner, threshold swaps at the fast corner in each mode, a
# setup check at the slow corner, then fill, final report and GDS. No wire
# is rerouted. The swaps aim at 12 ps of hold, since
# at 5 ps (P16) sign-off read +5.2 ps, under the +5.7 ps of P7 that the hold
# margin must keep. The stage's own timing can differ from sign-off's on
# port paths: in P17 its worst, core_rst_n, read 8.3 ps and sign-off 19.6 ps.
ECO_HOLD_MODES  ?= func shift mbist
ECO_SETUP_GUARD ?= 20
ECO_SWAP_MARGIN ?= 12
ECO_HOLD_SPEF    = $(abspath $(ECO_RESULTS))/5_2_eco.spef
ECO_GUARD_FILE   = $(abspath $(ECO_RESULTS))/5_2_eco_guard.txt
ECO_HOLD_RUN     = $(ORFS) run FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl \
                     ECO_ODB=$(abspath $(ECO_RESULTS))/5_2_route.odb ECO_SPEF=$(ECO_HOLD_SPEF) \
                     ECO_GUARD_FILE=$(ECO_GUARD_FILE) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) \
                     ECO_HOLD_MARGIN=$(ECO_SWAP_MARGIN)

flow-eco-hold:
	cp $(ECO_RESULTS)/5_2_eco_setup.odb $(ECO_RESULTS)/5_2_route.odb
	rm -f $(ECO_HOLD_SPEF) $(ECO_GUARD_FILE)
	for step in guard:slow swap:fast check:slow; do \
	  for mode in $(ECO_HOLD_MODES); do \
	    $(ECO_HOLD_RUN) RUN_LOG_NAME_STEM=5_2_eco_hold_$${step%%:*}_$$mode \
	      ECO_STEP=$${step%%:*} ECO_CORNER=$${step##*:} ECO_MODE=$$mode || exit 1; \
	  done; \
	done
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# ------------------------------------------------------------------------------
# Outline, pin table and hold buffers
# ------------------------------------------------------------------------------

OUTLINE_STAT ?= $(FLOW_WORK)/reports/asap7/skiff_wld/$(FLOW_VARIANT)/synth_stat.txt
PIN_ODB      ?= $(FLOW_RESULTS)/3_place.odb
PIN_CSV      ?= build/pin_table.csv
HOLD_ODB     ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: outline pin-table hold-buffers

outline:
	tclsh scripts/outline.tcl $(OUTLINE_STAT) $(FLOW_HOME)/platforms/asap7 flow/config.mk signoff/skiff_wld.limits.toml

pin-table:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/pin_table.tcl RUN_LOG_NAME_STEM=pin_table \
	  PIN_ODB=$(abspath $(PIN_ODB)) PIN_CSV=$(abspath $(PIN_CSV))

hold-buffers:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers \
	  HOLD_ODB=$(abspath $(HOLD_ODB)) HOLD_CSV=$(abspath build/hold_buffers.csv)

# Any other ORFS target, such as orfs-do-2_4_floorplan_pdn or orfs-gui_floorplan
orfs-%:
	$(ORFS) $*

# An including makefile keeps its own default goal.
.DEFAULT_GOAL  := $(FLOW_GOAL)
