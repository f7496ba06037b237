# Implementation flow targets, included by the project Makefile

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/vsd/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS from the design's configuration, so it goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

ORFS = env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ARGS)

# The ECO on the routed block leaves its database as the routed one of a variant of its own,
# where the stock final stage runs.
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/vsd/$(ECO_VARIANT)
# The threshold-voltage stage after it works in a variant of its own, and so do the stage that
# mends port skew and hold on its extracted wires and the final stage after that.
VT_VARIANT ?= eco_vt
VT_RESULTS = $(FLOW_WORK)/results/asap7/vsd/$(VT_VARIANT)
POST_VARIANT ?= eco_post
POST_RESULTS = $(FLOW_WORK)/results/asap7/vsd/$(POST_VARIANT)
# The check of eco-post's routes and the final stage after it work in a variant of their own.
FINAL_VARIANT ?= eco_check
FINAL_RESULTS = $(FLOW_WORK)/results/asap7/vsd/$(FINAL_VARIANT)

# Stage inputs
# Each stage hashes the flow configuration up to the section of the next stage, so that a
# clock-tree or routing setting reruns only the stages from there on.
FLOW_CONFIG = $(FLOW_ROOT)/flow/config.mk
config_before = $(shell awk '/^# $(1)$$/ { exit } { print }' $(FLOW_CONFIG) | sha256sum | cut -c1-32)
FLOW_RTL ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv $(FLOW_ROOT)/rtl/*.svh))
SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_ROOT)/constraints/vsd_func.sdc \
  $(FLOW_ROOT)/flow/synth.tcl $(FLOW_ROOT)/flow/vsd_icg_map.v
FLOORPLAN_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,outline.tcl floorplan.tcl scan_swap.tcl tapcell.tcl pdn.tcl)
GPL_INPUTS = $(FLOW_ROOT)/flow/scan_stitch.tcl
PLACE_INPUTS = $(FLOW_ROOT)/flow/supply_connect.tcl
CTS_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,cts_pre.tcl cts_post.tcl vt_recover.tcl) $(FLOW_ROOT)/constraints/vsd_func.sdc
GRT_INPUTS =
ROUTE_INPUTS =
ECO_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,eco_extract.tcl eco.tcl eco_clock.tcl eco_shift.tcl eco_slew.tcl eco_swaps.tcl) \
  $(FLOW_ROOT)/constraints/vsd_shift.sdc
ECO_VT_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,eco_vt.tcl eco_swaps.tcl) $(FLOW_ROOT)/constraints/vsd_func.sdc
ECO_POST_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,eco_post.tcl eco_post_round.tcl eco_route_nets.tcl eco_route_pass.tcl eco_route_check.tcl eco_recover.tcl def_patches.py eco_clock.tcl eco_swaps.tcl eco_extract.tcl eco_shift.tcl) \
  $(FLOW_ROOT)/constraints/vsd_func.sdc $(FLOW_ROOT)/constraints/vsd_shift.sdc
ECO_CHECK_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,eco_check.tcl eco_route_nets.tcl eco_route_pass.tcl eco_route_check.tcl def_patches.py)
FINAL_INPUTS = $(FLOW_ROOT)/flow/final_pre.tcl

# Stage hashes
# ORFS decides by file dates, which a fresh checkout resets. Each stage keeps a hash of its inputs
# and of the stage before it in a stamp file, and ORFS is only called, through its do- targets,
# when that hash has changed or the stage's database is missing.
# Paths are hashed relative to the checkout, so that a checkout elsewhere reuses its stages.
flow_hash = $(shell (echo '$(subst $(FLOW_ROOT)/,,$(1)) $(FLOW_DONT_USE) $(FLOW_ARGS)'; cat $(2) /dev/null) | sha256sum | cut -c1-32)
SYNTH_HASH := $(call flow_hash,synth $(FLOW_RTL) $(call config_before,Floorplan),$(SYNTH_INPUTS))
FLOORPLAN_HASH := $(call flow_hash,floorplan $(SYNTH_HASH) $(call config_before,Clock tree),$(FLOORPLAN_INPUTS))
GPL_HASH := $(call flow_hash,gpl $(FLOORPLAN_HASH),$(GPL_INPUTS))
PLACE_HASH := $(call flow_hash,place $(GPL_HASH),$(PLACE_INPUTS))
CTS_HASH := $(call flow_hash,cts $(PLACE_HASH) $(call config_before,Global route),$(CTS_INPUTS))
GRT_HASH := $(call flow_hash,grt $(CTS_HASH) $(call config_before,Final report),$(GRT_INPUTS))
ROUTE_HASH := $(call flow_hash,route $(GRT_HASH),$(ROUTE_INPUTS))
ECO_HASH := $(call flow_hash,eco $(ROUTE_HASH) $(word 1,$(shell sha256sum $(FLOW_CONFIG))),$(ECO_INPUTS))
ECO_VT_HASH := $(call flow_hash,eco_vt $(ECO_HASH),$(ECO_VT_INPUTS))
ECO_POST_HASH := $(call flow_hash,eco_post $(ECO_VT_HASH),$(ECO_POST_INPUTS))
ECO_CHECK_HASH := $(call flow_hash,eco_check $(ECO_POST_HASH),$(ECO_CHECK_INPUTS))
FINAL_HASH := $(call flow_hash,final $(ECO_CHECK_HASH) $(word 1,$(shell sha256sum $(FLOW_CONFIG))),$(FINAL_INPUTS))

# $(1) stage, $(2) hash, $(3) database that the stage leaves, $(4) ORFS targets, $(5) variant
# when not FLOW_VARIANT (a later FLOW_VARIANT among the targets then passes it to ORFS)
stage_results = $(FLOW_WORK)/results/asap7/vsd/$(or $(5),$(FLOW_VARIANT))
stage_stamps = $(FLOW_WORK)/stamps/$(or $(5),$(FLOW_VARIANT))
define flow_stage
	@mkdir -p $(stage_stamps)
	@if [ -f $(stage_results)/$(3) ] && [ "$$(cat $(stage_stamps)/$(1) 2>/dev/null)" = "$(2)" ]; then \
	  echo "flow: $(1) is up to date ($(stage_results)/$(3))"; \
	else \
	  rm -f $(stage_stamps)/$(1) && \
	  echo "flow: running $(1)" && \
	  $(ORFS) $(4) && \
	  test -f $(stage_results)/$(3) && \
	  echo "$(2)" > $(stage_stamps)/$(1); \
	fi
endef

GPL_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
PLACE_ODB = $(FLOW_RESULTS)/3_place.odb
FLOW_OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: synth floorplan gpl place cts grt route eco eco-vt eco-post eco-check final clean-flow gpl-check floorplan-check

synth:
	$(call flow_stage,synth,$(SYNTH_HASH),1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOORPLAN_HASH),2_floorplan.odb,do-floorplan)

gpl: floorplan
	$(call flow_stage,gpl,$(GPL_HASH),3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: gpl
	$(call flow_stage,place,$(PLACE_HASH),3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call flow_stage,cts,$(CTS_HASH),4_cts.odb,do-4_1_cts do-4_cts)

grt: cts
	$(call flow_stage,grt,$(GRT_HASH),5_1_grt.odb,do-5_1_grt)

route: grt
	$(call flow_stage,route,$(ROUTE_HASH),5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair on the extracted wires, threshold-voltage swaps first, then clock edits, repair and a
# routing round for new and resized cells unless VSD_ECO_ROUTE is 0 (flow/config.mk).
eco: route
	$(call flow_stage,eco,$(ECO_HASH),5_route.odb,FLOW_VARIANT=$(ECO_VARIANT) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  VSD_ECO_ODB=$(FLOW_RESULTS)/5_route.odb VSD_ECO_SPEF=$(FLOW_WORK)/objects/asap7/vsd/$(ECO_VARIANT)/5_4_eco_routed.spef,$(ECO_VARIANT))

# Threshold-voltage rules and the last hold misses by same-footprint swaps on the ECO's routed
# database (flow/eco_vt.tcl), so nothing is routed again
eco-vt: eco
	$(call flow_stage,eco_vt,$(ECO_VT_HASH),5_route.odb,FLOW_VARIANT=$(VT_VARIANT) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt \
	  VSD_ECO_ODB=$(ECO_RESULTS)/5_route.odb VSD_ECO_SPEF=$(FLOW_WORK)/objects/asap7/vsd/$(ECO_VARIANT)/5_4_eco.spef,$(VT_VARIANT))

# Port skew and hold on the extracted wires of the swapped database (flow/eco_post.tcl): clock
# moves and hold cells, whose own nets alone are routed, in rounds of extraction and timing
eco-post: eco-vt
	$(call flow_stage,eco_post,$(ECO_POST_HASH),5_route.odb,FLOW_VARIANT=$(POST_VARIANT) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_post.tcl RUN_LOG_NAME_STEM=5_6_eco_post \
	  VSD_ECO_ODB=$(VT_RESULTS)/5_route.odb,$(POST_VARIANT))

# The router's own check around every net that eco-post routed, and a route of the nets of each
# marker (flow/eco_check.tcl)
eco-check: eco-post
	$(call flow_stage,eco_check,$(ECO_CHECK_HASH),5_route.odb,FLOW_VARIANT=$(FINAL_VARIANT) run \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_check.tcl RUN_LOG_NAME_STEM=5_7_eco_check \
	  VSD_ECO_ODB=$(POST_RESULTS)/5_route.odb VSD_POST_REPORTS=$(FLOW_WORK)/reports/asap7/vsd/$(POST_VARIANT),$(FINAL_VARIANT))

final: eco-check
	$(call flow_stage,final,$(FINAL_HASH),6_final.gds,FLOW_VARIANT=$(FINAL_VARIANT) do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc do-6_report do-gds,$(FINAL_VARIANT))

gpl-check: gpl
	VSD_ODB=$(GPL_ODB) VSD_SDC=$(FLOW_ROOT)/constraints/vsd_func.sdc $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_gpl.tcl
	VSD_ODB=$(GPL_ODB) VSD_SDC=$(FLOW_ROOT)/constraints/vsd_shift.sdc $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_gpl.tcl

# The detailed placement when it is current, else the global one
floorplan-check: gpl
	VSD_ODB=$$(if [ "$$(cat $(FLOW_STAMPS)/place 2>/dev/null)" = "$(PLACE_HASH)" ]; then echo $(PLACE_ODB); else echo $(GPL_ODB); fi) \
	  $(FLOW_OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_WORK)
