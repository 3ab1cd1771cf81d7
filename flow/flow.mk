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

.PHONY: synth floorplan place flow-place flow-check flow-final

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

# Any other ORFS target, such as orfs-do-2_4_floorplan_pdn or orfs-gui_floorplan
orfs-%:
	$(ORFS) $*

# An including makefile keeps its own default goal.
.DEFAULT_GOAL  := $(FLOW_GOAL)
