# Shendi-CSU: build, layout and checks from a clean checkout

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD   := build
GRADE   := $(BUILD)/grade/grade.tcl
CHANNEL := $(BUILD)/csu_channel
TOP     := $(BUILD)/shendi_csu

# The top reads the partition's views from here: placement views now, the
# routed ones (views/routed) once the partition is routed.
CHANNEL_VIEWS ?= $(CHANNEL)/views

CHANNEL_FILES ?= rtl/channel.f
TOP_FILES     ?= rtl/top.f
rtl_of = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(1))

.PHONY: all grade check-grade synth-channel equiv-channel synth-top floorplan-channel place-channel \
        check-floorplan-channel early-channel views-placed views clean-channel

all: place-channel

# ---------------------------------------------------------------- grade

$(GRADE): flow/grade/build_grade.tcl
	tclsh $< $@

grade: $(GRADE)

# The check runs in a timing session of the placed partition.
check-grade: $(GRADE) $(CHANNEL)/7_place.odb
	@mkdir -p $(CHANNEL)/logs
	GRADE_STAGE=7_place $(LAYOUT) flow/grade/grade_session.tcl 2>&1 | tee $(CHANNEL)/logs/check_grade.log

# ---------------------------------------------------------------- synthesis

$(CHANNEL)/synth.v: tools/synth.tcl flow/cells.tcl constraints/csu_channel.sdc $(GRADE) \
                    $(CHANNEL_FILES) $(call rtl_of,$(CHANNEL_FILES))
	@mkdir -p $(CHANNEL)/synth
	rm -f $(CHANNEL)/synth/run.json
	$(call SYNTHESIZE,csu_channel,$(CHANNEL_FILES),$(CHANNEL)) 2>&1 | tee $(CHANNEL)/synth/synth.log

synth-channel: $(CHANNEL)/synth.v

# The synthesized netlist against the RTL, before scan.
equiv-channel: $(CHANNEL)/synth.v
	$(EQUIVALENCE) csu_channel $(CHANNEL_FILES) $(CHANNEL) 2>&1 | tee $(CHANNEL)/synth/equiv.log

# The top takes the hardened channel as a black box with its slow view.
$(TOP)/synth.v: tools/synth.tcl flow/cells.tcl constraints/shendi_csu.sdc $(GRADE) \
                $(TOP_FILES) $(call rtl_of,$(TOP_FILES)) $(CHANNEL_VIEWS)/csu_channel_SS.lib
	@mkdir -p $(TOP)/synth
	rm -f $(TOP)/synth/run.json
	$(call SYNTHESIZE,shendi_csu,$(TOP_FILES),$(TOP),$(CHANNEL_VIEWS)/csu_channel_SS.lib) 2>&1 | tee $(TOP)/synth/synth.log

synth-top: $(TOP)/synth.v

# ---------------------------------------------------------------- partition layout

# Each stage reads the database of the one before and writes its own, so a
# change reruns the flow from the stage that it touches.
CHANNEL_SETUP := flow/channel/setup.tcl flow/cells.tcl constraints/csu_channel.sdc $(GRADE)

define channel_stage
$(CHANNEL)/$(1).odb: flow/channel/$(2).tcl $(CHANNEL_SETUP) $(3)
	@mkdir -p $(CHANNEL)/logs
	$$(LAYOUT) flow/channel/$(2).tcl 2>&1 | tee $(CHANNEL)/logs/$(1).log
endef

$(eval $(call channel_stage,1_floorplan,floorplan,$(CHANNEL)/synth.v))
$(eval $(call channel_stage,2_taps,taps,$(CHANNEL)/1_floorplan.odb))
$(eval $(call channel_stage,3_power,power,$(CHANNEL)/2_taps.odb))
$(eval $(call channel_stage,4_scan_swap,scan_swap,$(CHANNEL)/3_power.odb))
$(eval $(call channel_stage,5_global_place,global_place,$(CHANNEL)/4_scan_swap.odb))
$(eval $(call channel_stage,6_scan_stitch,scan_stitch,$(CHANNEL)/5_global_place.odb))
$(eval $(call channel_stage,7_place,place,$(CHANNEL)/6_scan_stitch.odb))

floorplan-channel: $(CHANNEL)/3_power.odb

place-channel: $(CHANNEL)/7_place.odb

check-floorplan-channel: $(CHANNEL)/7_place.odb flow/check_floorplan.tcl
	CHECK_STAGE=7_place $(LAYOUT) flow/check_floorplan.tcl 2>&1 | tee $(CHANNEL)/logs/check_floorplan.log

# Constraints and taps of the placed partition, before any routing.
early-channel: $(CHANNEL)/7_place.odb
	signoff run signoff/csu_channel.toml --early $(CHANNEL)/7_place.def

clean-channel:
	rm -rf $(CHANNEL)

# ---------------------------------------------------------------- hand-off views

# Placement views come from the placed partition, with estimated wires and
# the planned clock insertion, and serve the top until the partition is
# routed. Each corner is written in a session of its own, from the SDC
# without its driving cells. The slow session also writes the abstract.
PLACED_VIEWS := $(CHANNEL)/views/csu_channel.lef $(CHANNEL)/views/csu_channel_SS.lib \
                $(CHANNEL)/views/csu_channel_TT.lib $(CHANNEL)/views/csu_channel_FF.lib

$(CHANNEL)/views/csu_channel.lef $(CHANNEL)/views/csu_channel_SS.lib &: flow/channel/views.tcl $(CHANNEL_SETUP) $(CHANNEL)/7_place.odb
	@mkdir -p $(CHANNEL)/logs
	FLOW_CORNER=SS CONSTRAINTS_NO_DRIVERS=1 $(LAYOUT) flow/channel/views.tcl 2>&1 | tee $(CHANNEL)/logs/views_SS.log

$(CHANNEL)/views/csu_channel_%.lib: flow/channel/views.tcl $(CHANNEL_SETUP) $(CHANNEL)/7_place.odb
	@mkdir -p $(CHANNEL)/logs
	FLOW_CORNER=$* CONSTRAINTS_NO_DRIVERS=1 $(LAYOUT) flow/channel/views.tcl 2>&1 | tee $(CHANNEL)/logs/views_$*.log

views-placed: $(PLACED_VIEWS)

# The routed hand-off views will come from final.odb, which the clock tree
# and routing stages write, into views/routed. The top then takes them with
# CHANNEL_VIEWS=build/csu_channel/views/routed. Until then this target fails.
ROUTED_VIEWS := $(CHANNEL)/views/routed/csu_channel.lef $(CHANNEL)/final.gds $(CHANNEL)/final.v \
                $(CHANNEL)/views/routed/csu_channel_SS.lib $(CHANNEL)/views/routed/csu_channel_TT.lib \
                $(CHANNEL)/views/routed/csu_channel_FF.lib $(CHANNEL)/views/routed/csu_channel.spef \
                $(CHANNEL)/views/routed/csu_channel.sdc

views: $(ROUTED_VIEWS)

$(ROUTED_VIEWS): $(CHANNEL)/final.odb

$(CHANNEL)/final.odb:
	@echo "the partition is not routed yet: $@ comes from the clock tree and routing stages" >&2
	@exit 1

# ---------------------------------------------------------------- top layout

include flow/top.mk

# ---------------------------------------------------------------- equivalence and CI

# The placed partition's netlist, scan included, against the RTL.
$(CHANNEL)/7_place.v: flow/write_netlist.tcl $(CHANNEL)/7_place.odb
	NETLIST_DB=$(CHANNEL)/7_place.odb NETLIST_OUT=$@ $(LAYOUT) flow/write_netlist.tcl

equiv-place-channel: $(CHANNEL)/7_place.v
	$(EQUIVALENCE) csu_channel $(CHANNEL_FILES) $(CHANNEL) $(CHANNEL)/7_place.v 2>&1 | tee $(CHANNEL)/logs/equiv_place.log

ci:
	scripts/ci.sh

.PHONY: equiv-place-channel ci
