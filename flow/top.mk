# Floorplan, scan and placement of the top, shendi_csu. Included by the root
# Makefile, after tools/tools.mk, which gives LAYOUT.

TOP_RESULTS ?= build/shendi_csu
TOP_NETLIST ?= $(TOP_RESULTS)/synth.v
TOP_SDC ?= constraints/shendi_csu.sdc
CHANNEL_VIEWS ?= build/csu_channel/views
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/csu_channel.lef
CHANNEL_LIB ?= $(CHANNEL_VIEWS)/csu_channel_SS.lib
TOP_GRADE ?= build/grade/grade.tcl
export TOP_RESULTS TOP_NETLIST TOP_SDC CHANNEL_LEF CHANNEL_LIB

TOP_SETUP := flow/top/setup.tcl flow/cells.tcl $(TOP_SDC) $(TOP_GRADE)

.PHONY: floorplan-top place-top check-floorplan-top check-scan-top early-top

floorplan-top: $(TOP_RESULTS)/4_grid.odb

place-top: $(TOP_RESULTS)/8_place.odb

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
$(eval $(call top_stage,8_place,place,$(TOP_RESULTS)/7_scan_stitch.odb))

check-floorplan-top: $(TOP_RESULTS)/8_place.odb flow/check_top_floorplan.tcl
	CHECK_STAGE=8_place $(LAYOUT) flow/check_top_floorplan.tcl 2>&1 | tee $(TOP_RESULTS)/logs/check_floorplan.log

check-scan-top: $(TOP_RESULTS)/8_place.odb flow/top/check_scan.tcl
	CHECK_STAGE=8_place $(LAYOUT) flow/top/check_scan.tcl 2>&1 | tee $(TOP_RESULTS)/logs/check_scan.log

# Constraints and taps of the placed top, before any routing
early-top: $(TOP_RESULTS)/8_place.odb
	signoff run signoff/shendi_csu.toml --early $(TOP_RESULTS)/8_place.def
