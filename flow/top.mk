# Layout of the top, shendi_csu, from the floorplan to the GDS. Included by
# the root Makefile, after tools/tools.mk, which gives LAYOUT.

TOP_RESULTS ?= build/shendi_csu
TOP_NETLIST ?= $(TOP_RESULTS)/synth.v
TOP_SDC ?= constraints/shendi_csu.sdc
# CHANNEL_VIEWS picks the partition's views: the routed ones, or the
# placement views (build/csu_channel/views) for a trial up to placement. The
# clock tree needs the routed ones, whose clock pin is the partition's own tree.
CHANNEL_VIEWS ?= build/csu_channel/views/routed
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/csu_channel.lef
CHANNEL_LIB ?= $(CHANNEL_VIEWS)/csu_channel_SS.lib
TOP_GRADE ?= build/grade/grade.tcl
export TOP_RESULTS TOP_NETLIST TOP_SDC CHANNEL_LEF CHANNEL_LIB

TOP_SETUP := flow/top/setup.tcl flow/cells.tcl $(TOP_SDC) $(TOP_GRADE)

.PHONY: floorplan-top place-top cts-top route-top finish-top gds-top views-top check-floorplan-top check-scan-top early-top

floorplan-top: $(TOP_RESULTS)/4_grid.odb

place-top: $(TOP_RESULTS)/8_place.odb

cts-top: $(TOP_RESULTS)/9_cts.odb

route-top: $(TOP_RESULTS)/11_droute.odb

finish-top: $(TOP_RESULTS)/final.odb

gds-top: $(TOP_RESULTS)/final.gds

# Each stage reads the database of the one before and writes its own
define top_stage
$(TOP_RESULTS)/$(1).odb: flow/top/$(2).tcl $(TOP_SETUP) $(3)
	@mkdir -p $(TOP_RESULTS)/logs
	$$(LAYOUT) flow/top/$(2).tcl > $(TOP_RESULTS)/logs/$(1).log 2>&1 || { tail -20 $(TOP_RESULTS)/logs/$(1).log; exit 1; }
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST) $(CHANNEL_LEF) $(CHANNEL_LIB)))
$(eval $(call top_stage,2_pins,pins,$(TOP_RESULTS)/1_floorplan.odb))
$(eval $(call top_stage,3_taps,taps,$(TOP_RESULTS)/2_pins.odb))
$(eval $(call top_stage,4_grid,grid,$(TOP_RESULTS)/3_taps.odb))
$(eval $(call top_stage,5_scan_swap,scan_swap,$(TOP_RESULTS)/4_grid.odb))
$(eval $(call top_stage,6_global_place,global_place,$(TOP_RESULTS)/5_scan_swap.odb))
$(eval $(call top_stage,7_scan_stitch,scan_stitch,$(TOP_RESULTS)/6_global_place.odb))
$(eval $(call top_stage,8_place,place,$(TOP_RESULTS)/7_scan_stitch.odb flow/spares.tcl))
$(eval $(call top_stage,9_cts,cts,$(TOP_RESULTS)/8_place.odb))
$(eval $(call top_stage,10_groute,groute,$(TOP_RESULTS)/9_cts.odb))
$(eval $(call top_stage,11_droute,droute,$(TOP_RESULTS)/10_groute.odb))
$(eval $(call top_stage,12_eco_hold,eco_hold,$(TOP_RESULTS)/11_droute.odb))
$(eval $(call top_stage,13_eco,eco,$(TOP_RESULTS)/12_eco_hold.odb))
ifeq ($(TOP_LAYOUT),flow)
$(eval $(call top_stage,final,finish,$(TOP_RESULTS)/13_eco.odb))
endif

# GDS: the routed DEF with the kit's cell layouts and the partition's own,
# which takes the place of its abstract. CHANNEL_GDS empty and csu_channel
# in TOP_GDS_EMPTY stream the top with the partition as an empty cell, for
# a trial before the partition is routed. KLayout finds the LEFs from the
# DEF's folder, so every path is made absolute.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
CHANNEL_GDS ?= build/csu_channel/final.gds
TOP_GDS_EMPTY ?=
TOP_GDS_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef,$(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(TOP_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef,$(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(abspath $(CHANNEL_LEF))
TOP_GDS_CELLS := $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds,$(TOP_KIT)/gds/asap7sc7p5t_28_R_220121a.gds,$(TOP_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TOP_RESULTS)/final.gds: flow/stream_gds.py $(TOP_RESULTS)/final.odb $(CHANNEL_GDS)
	klayout -zz -r flow/stream_gds.py -rd tech=$(TOP_KIT)/KLayout/asap7.lyt -rd def=$(abspath $(TOP_RESULTS)/final.def) \
	    -rd out=$@ -rd lefs=$(TOP_GDS_LEFS) -rd cells=$(TOP_GDS_CELLS) -rd blocks=$(abspath $(CHANNEL_GDS)) \
	    -rd empty='$(TOP_GDS_EMPTY)' \
	    > $(TOP_RESULTS)/logs/gds.log 2>&1 || { tail -20 $(TOP_RESULTS)/logs/gds.log; exit 1; }

# Hand-off views of the routed top, one corner a session, from the SDC
# without its driving cells, with the partitions' routed views of the same
# corner and sign-off's extraction of that corner, so a sign-off run of the
# top comes first. The slow session also writes the abstract and the SDC of
# each sign-off mode.
TOP_VIEWS := $(TOP_RESULTS)/views
TOP_VIEW_PARASITICS ?= build/signoff/shendi_csu/parasitics
TOP_VIEW_FILES := $(TOP_VIEWS)/shendi_csu.lef $(TOP_VIEWS)/shendi_csu_func.sdc $(TOP_VIEWS)/shendi_csu_shift.sdc \
    $(foreach corner,SS TT FF,$(TOP_VIEWS)/shendi_csu_$(corner).lib $(TOP_VIEWS)/shendi_csu_$(corner).spef)

$(TOP_VIEWS)/shendi_csu.lef $(TOP_VIEWS)/shendi_csu_SS.lib $(TOP_VIEWS)/shendi_csu_SS.spef $(TOP_VIEWS)/shendi_csu_func.sdc \
$(TOP_VIEWS)/shendi_csu_shift.sdc &: flow/top/views.tcl $(TOP_SETUP) $(TOP_RESULTS)/final.odb $(CHANNEL_LEF) $(CHANNEL_LIB) \
        $(TOP_VIEW_PARASITICS)/SS.spef
	FLOW_CORNER=SS CONSTRAINTS_NO_DRIVERS=1 TOP_VIEW_SPEF=$(TOP_VIEW_PARASITICS)/SS.spef $(LAYOUT) flow/top/views.tcl > $(TOP_RESULTS)/logs/views_SS.log 2>&1 \
	    || { tail -20 $(TOP_RESULTS)/logs/views_SS.log; exit 1; }

$(TOP_VIEWS)/shendi_csu_%.lib $(TOP_VIEWS)/shendi_csu_%.spef: flow/top/views.tcl $(TOP_SETUP) $(TOP_RESULTS)/final.odb \
        $(CHANNEL_LEF) $(CHANNEL_VIEWS)/csu_channel_%.lib $(TOP_VIEW_PARASITICS)/%.spef
	FLOW_CORNER=$* CONSTRAINTS_NO_DRIVERS=1 TOP_VIEW_SPEF=$(TOP_VIEW_PARASITICS)/$*.spef $(LAYOUT) flow/top/views.tcl > $(TOP_RESULTS)/logs/views_$*.log 2>&1 \
	    || { tail -20 $(TOP_RESULTS)/logs/views_$*.log; exit 1; }

views-top: $(TOP_VIEW_FILES)

check-floorplan-top: $(TOP_RESULTS)/8_place.odb flow/check_top_floorplan.tcl
	CHECK_STAGE=8_place $(LAYOUT) flow/check_top_floorplan.tcl 2>&1 | tee $(TOP_RESULTS)/logs/check_floorplan.log

check-scan-top: $(TOP_RESULTS)/8_place.odb flow/top/check_scan.tcl
	CHECK_STAGE=8_place $(LAYOUT) flow/top/check_scan.tcl 2>&1 | tee $(TOP_RESULTS)/logs/check_scan.log

# Constraints and taps of the placed top, before any routing
early-top: $(TOP_RESULTS)/8_place.odb
	signoff run signoff/shendi_csu.toml --early $(TOP_RESULTS)/8_place.def

# The bump plan's feed points for sign-off: generated with the grid,
# committed beside the configuration that includes them.
bumps: $(TOP_RESULTS)/4_grid.odb
	cp $(TOP_RESULTS)/bumps.toml signoff/shendi_csu.bumps.toml

check-bumps: $(TOP_RESULTS)/4_grid.odb
	cmp $(TOP_RESULTS)/bumps.toml signoff/shendi_csu.bumps.toml

.PHONY: bumps check-bumps
