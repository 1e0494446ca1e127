# Shendi-CSU: build, layout and checks from a clean checkout

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD   := build
GRADE   := $(BUILD)/grade/grade.tcl
CHANNEL := $(BUILD)/csu_channel
TOP     := $(BUILD)/shendi_csu
# release 1.3, threshold swaps on release 1.2's routed levels (flow/lowleak.mk)
LOWLEAK_CHANNEL := $(BUILD)/csu_channel_lowleak
LOWLEAK_TOP     := $(BUILD)/shendi_csu_lowleak
LOWLEAK_VIEWS   := $(LOWLEAK_CHANNEL)/views/routed

# The top reads the partition's routed views; CHANNEL_VIEWS=build/csu_channel/views
# gives it the placement views for a floorplan or placement trial.
CHANNEL_VIEWS ?= $(CHANNEL)/views/routed

CHANNEL_FILES ?= rtl/channel.f
TOP_FILES     ?= rtl/top.f
rtl_of = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(1))

.PHONY: all grade check-grade synth-channel equiv-channel synth-top floorplan-channel place-channel \
        cts-channel route-channel finish-channel gds-channel \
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
# From release 1.2 the top's netlist and layout are release 1.1's
# (flow/patch.mk); TOP_LAYOUT=flow synthesizes and lays it out afresh.
TOP_LAYOUT ?= release
ifeq ($(TOP_LAYOUT),flow)
$(TOP)/synth.v: tools/synth.tcl flow/cells.tcl constraints/shendi_csu.sdc $(GRADE) \
                $(TOP_FILES) $(call rtl_of,$(TOP_FILES)) $(CHANNEL_VIEWS)/csu_channel_SS.lib
	@mkdir -p $(TOP)/synth
	rm -f $(TOP)/synth/run.json
	$(call SYNTHESIZE,shendi_csu,$(TOP_FILES),$(TOP),$(CHANNEL_VIEWS)/csu_channel_SS.lib) 2>&1 | tee $(TOP)/synth/synth.log
endif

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
$(eval $(call channel_stage,7_place,place,$(CHANNEL)/6_scan_stitch.odb flow/spares.tcl))
$(eval $(call channel_stage,8_cts,cts,$(CHANNEL)/7_place.odb))
$(eval $(call channel_stage,8_hold,cts_hold,$(CHANNEL)/8_cts.odb))
$(eval $(call channel_stage,9_groute,groute,$(CHANNEL)/8_hold.odb))
$(eval $(call channel_stage,9_hold,groute_hold,$(CHANNEL)/9_groute.odb))
$(eval $(call channel_stage,10_droute,droute,$(CHANNEL)/9_hold.odb))
$(eval $(call channel_stage,11_eco_hold,eco_hold,$(CHANNEL)/10_droute.odb))
$(eval $(call channel_stage,12_eco,eco,$(CHANNEL)/11_eco_hold.odb))
# From release 1.2 the partition's final database is release 1.1's with the
# metal-only patch (flow/patch.mk). CHANNEL_LAYOUT=flow lays the RTL out
# afresh instead, for a trial or a release with new base layers.
CHANNEL_LAYOUT ?= patch
ifeq ($(CHANNEL_LAYOUT),flow)
$(eval $(call channel_stage,final,finish,$(CHANNEL)/12_eco.odb))
else
$(eval $(call channel_stage,final,patch_finish,$(CHANNEL)/13_patch.odb))
endif

floorplan-channel: $(CHANNEL)/3_power.odb

# GDS: the routed DEF with the kit's cell layouts. The SRAM model has no
# layout and stays an empty cell, a black box to the decks.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef,$(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef,$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(KIT)/lef/fakeram_256x64.lef
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds,$(KIT)/gds/asap7sc7p5t_28_R_220121a.gds,$(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
STREAM = klayout -zz -r flow/stream_gds.py -rd tech=$(KIT)/KLayout/asap7.lyt -rd empty='fakeram_256x64'

$(CHANNEL)/final.gds: flow/stream_gds.py $(CHANNEL)/final.odb
	$(STREAM) -rd def=$(CHANNEL)/final.def -rd out=$@ -rd lefs=$(KIT_LEFS) -rd cells=$(KIT_GDS) \
	    2>&1 | tee $(CHANNEL)/logs/gds.log

gds-channel: $(CHANNEL)/final.gds


place-channel: $(CHANNEL)/7_place.odb

cts-channel: $(CHANNEL)/8_cts.odb

route-channel: $(CHANNEL)/10_droute.odb

finish-channel: $(CHANNEL)/final.odb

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

# Routed hand-off views, from final.odb, one corner a session, which the top
# takes by default. The slow session also writes the SDC of each sign-off mode.
CORNERS := SS TT FF
ROUTED := $(CHANNEL)/views/routed
ROUTED_VIEWS := $(ROUTED)/csu_channel.lef $(ROUTED)/csu_channel_func.sdc $(ROUTED)/csu_channel_shift.sdc \
                $(foreach corner,$(CORNERS),$(ROUTED)/csu_channel_$(corner).lib $(ROUTED)/csu_channel_$(corner).spef)

$(ROUTED)/csu_channel.lef $(ROUTED)/csu_channel_SS.lib $(ROUTED)/csu_channel_SS.spef $(ROUTED)/csu_channel_func.sdc \
$(ROUTED)/csu_channel_shift.sdc &: flow/channel/views_routed.tcl $(CHANNEL_SETUP) $(CHANNEL)/final.odb
	FLOW_CORNER=SS CONSTRAINTS_NO_DRIVERS=1 $(LAYOUT) flow/channel/views_routed.tcl 2>&1 | tee $(CHANNEL)/logs/views_routed_SS.log

$(ROUTED)/csu_channel_%.lib $(ROUTED)/csu_channel_%.spef: flow/channel/views_routed.tcl $(CHANNEL_SETUP) $(CHANNEL)/final.odb
	FLOW_CORNER=$* CONSTRAINTS_NO_DRIVERS=1 $(LAYOUT) flow/channel/views_routed.tcl 2>&1 | tee $(CHANNEL)/logs/views_routed_$*.log

views: $(ROUTED_VIEWS) $(CHANNEL)/final.gds

# ---------------------------------------------------------------- top layout

include flow/top.mk
include flow/patch.mk

# ---------------------------------------------------------------- hand-off of both levels

# Each level's folder holds its GDS, abstract, netlist, the timing view and
# SPEF of every corner and the SDC of each sign-off mode. The grade set-up,
# which the SDCs source, and a manifest go beside them. The views are
# release 1.3's; HANDOFF_RELEASE=1.2 writes release 1.2's.
HANDOFF := $(BUILD)/handoff
HANDOFF_RELEASE ?= 1.3
ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_CHANNEL := $(LOWLEAK_CHANNEL)
HANDOFF_ROUTED := $(LOWLEAK_VIEWS)
HANDOFF_TOP := $(LOWLEAK_TOP)
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_CHANNEL := $(CHANNEL)
HANDOFF_ROUTED := $(CHANNEL)/views/routed
HANDOFF_TOP := $(TOP)
else
$(error HANDOFF_RELEASE is 1.3 or 1.2, not $(HANDOFF_RELEASE))
endif
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_spares.csv $(1)_func.sdc $(1)_shift.sdc \
    $(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef))
HANDOFF_FILES := $(call handoff_files,csu_channel) $(call handoff_files,shendi_csu) $(HANDOFF)/grade.tcl

# copy of a built file: SOURCE
define handoff_copy
	@test -s $(1) || { echo "make handoff: $(1) is missing or empty"; exit 1; }
	@mkdir -p $(@D)
	cp $(1) $@
endef

$(HANDOFF)/csu_channel/%: $(HANDOFF_ROUTED)/%
	$(call handoff_copy,$<)

$(HANDOFF)/csu_channel/csu_channel.gds: $(HANDOFF_CHANNEL)/final.gds
	$(call handoff_copy,$<)

$(HANDOFF)/csu_channel/csu_channel.v: $(HANDOFF_CHANNEL)/final.odb
	$(call handoff_copy,$(HANDOFF_CHANNEL)/final.v)

$(HANDOFF)/shendi_csu/%: $(HANDOFF_TOP)/views/%
	$(call handoff_copy,$<)

$(HANDOFF)/shendi_csu/shendi_csu.gds: $(HANDOFF_TOP)/final.gds
	$(call handoff_copy,$<)

$(HANDOFF)/shendi_csu/shendi_csu.v: $(HANDOFF_TOP)/final.odb
	$(call handoff_copy,$(HANDOFF_TOP)/final.v)

# spare cells of the final database, which a later metal-only fix reads
$(HANDOFF)/csu_channel/csu_channel_spares.csv: flow/spare_list.tcl $(HANDOFF_CHANNEL)/final.odb
	@mkdir -p $(@D)
	SPARES_DB=$(HANDOFF_CHANNEL)/final.odb SPARES_LIST=$@ $(LAYOUT) flow/spare_list.tcl > $(HANDOFF_CHANNEL)/logs/spare_list.log 2>&1 \
	    || { tail -3 $(HANDOFF_CHANNEL)/logs/spare_list.log; exit 1; }
	@grep '^spare list:' $(HANDOFF_CHANNEL)/logs/spare_list.log

$(HANDOFF)/shendi_csu/shendi_csu_spares.csv: flow/spare_list.tcl $(HANDOFF_TOP)/final.odb
	@mkdir -p $(@D)
	SPARES_DB=$(HANDOFF_TOP)/final.odb SPARES_LIST=$@ $(LAYOUT) flow/spare_list.tcl > $(HANDOFF_TOP)/logs/spare_list.log 2>&1 \
	    || { tail -3 $(HANDOFF_TOP)/logs/spare_list.log; exit 1; }
	@grep '^spare list:' $(HANDOFF_TOP)/logs/spare_list.log

# A bad input from tests/cases, which the list must refuse: a copy of the
# routed partition with one spare's inputs left floating.
spare-list-fault: $(CHANNEL)/final.odb
	CASE_DB=$(CHANNEL)/final.odb CASE_OUT=$(CHANNEL)/spare_floating.odb \
	    $(LAYOUT) tests/cases/spare_input_floating.tcl > $(CHANNEL)/logs/spare_floating.log 2>&1
	@if SPARES_DB=$(CHANNEL)/spare_floating.odb SPARES_LIST=$(CHANNEL)/spare_floating.csv \
	        $(LAYOUT) flow/spare_list.tcl > $(CHANNEL)/logs/spare_list_fault.log 2>&1; then \
	    echo "spare-list-fault: FAIL  the floating spare was listed"; exit 1; fi
	@grep -h 'spare list: .*unconnected' $(CHANNEL)/logs/spare_list_fault.log
	@echo "spare-list-fault: pass  the floating spare stops the list"

.PHONY: spare-list-fault

$(HANDOFF)/grade.tcl: $(GRADE)
	$(call handoff_copy,$<)

handoff: $(HANDOFF_FILES)
	@for file in $^; do test -s $$file || { echo "make handoff: $$file is missing or empty"; exit 1; }; done
	@commit="$$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!runs/signoff.csv' || echo ' with uncommitted changes')"; \
	cd $(HANDOFF) && { echo "hand-off of csu_channel and shendi_csu, release $(HANDOFF_RELEASE), at $$commit"; echo "bytes sha256 file"; \
	    for file in $(HANDOFF_FILES:$(HANDOFF)/%=%); do \
	        echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file"; done; } > MANIFEST.txt
	@echo "make handoff: $(words $(HANDOFF_FILES)) files and MANIFEST.txt in $(HANDOFF)"

.PHONY: handoff

# ---------------------------------------------------------------- own sign-off checks

include flow/checks.mk
include flow/lowleak.mk

# ---------------------------------------------------------------- equivalence and CI

# The placed partition's netlist, scan included, against the RTL.
$(CHANNEL)/7_place.v: flow/write_netlist.tcl $(CHANNEL)/7_place.odb
	NETLIST_DB=$(CHANNEL)/7_place.odb NETLIST_OUT=$@ $(LAYOUT) flow/write_netlist.tcl

equiv-place-channel: $(CHANNEL)/7_place.v
	$(EQUIVALENCE) csu_channel $(CHANNEL_FILES) $(CHANNEL) $(CHANNEL)/7_place.v 2>&1 | tee $(CHANNEL)/logs/equiv_place.log

ci:
	scripts/ci.sh

# The routed netlists against the RTL, scan off. A patched partition's
# registers follow the synthesis of the release it was patched from, so its
# netlist is proved against the new RTL's synthesized netlist, which
# equiv-channel proves against the RTL.
ifeq ($(CHANNEL_LAYOUT),flow)
FINAL_GOLDEN :=
equiv-final-channel: $(CHANNEL)/final.odb
else
FINAL_GOLDEN := EQUIV_GOLDEN=$(abspath $(CHANNEL)/synth.v)
equiv-final-channel: $(CHANNEL)/final.odb equiv-channel
endif
	$(FINAL_GOLDEN) $(EQUIVALENCE) csu_channel $(CHANNEL_FILES) $(CHANNEL) $(CHANNEL)/final.v 2>&1 | tee $(CHANNEL)/logs/equiv_final.log

equiv-final-top: $(TOP)/final.odb
	BLOCK_LIB=$(CHANNEL_LIB) EQUIV_THREADS=$(THREADS) $(EQUIVALENCE) shendi_csu $(TOP_FILES) $(TOP) $(TOP)/final.v 2>&1 \
	    | tee $(TOP)/logs/equiv_final.log

# A bad input from tests/cases, which the check must fail: one copy of a
# clock gate takes another gate's enable.
equiv-final-channel-fault: $(CHANNEL)/final.odb
	python3 tests/cases/gate_copy_moved_enable.py $(CHANNEL)/final.v $(CHANNEL)/final_moved_enable.v
	@if $(FINAL_GOLDEN) $(EQUIVALENCE) csu_channel $(CHANNEL_FILES) $(CHANNEL) $(CHANNEL)/final_moved_enable.v \
	        > $(CHANNEL)/logs/equiv_fault.log 2>&1; then \
	    echo "equiv-final-channel-fault: FAIL  the moved enable was proved equivalent"; exit 1; fi; \
	grep -h 'merge_gate_copies\|Verdict' $(CHANNEL)/logs/equiv_fault.log; \
	echo "equiv-final-channel-fault: pass  the moved enable is not proved"

# A bad input for the patched partition: the code register's idle select
# takes the park register in place of cycle_count[14].
equiv-patch-fault: $(CHANNEL)/final.odb
	python3 tests/cases/patch_select_moved.py $(CHANNEL)/final.v $(CHANNEL)/final_select_moved.v
	@if $(FINAL_GOLDEN) $(EQUIVALENCE) csu_channel $(CHANNEL_FILES) $(CHANNEL) $(CHANNEL)/final_select_moved.v \
	        > $(CHANNEL)/logs/equiv_patch_fault.log 2>&1; then \
	    echo "equiv-patch-fault: FAIL  the moved select was proved equivalent"; exit 1; fi; \
	grep -h 'Verdict' $(CHANNEL)/logs/equiv_patch_fault.log | cut -c1-160; \
	echo "equiv-patch-fault: pass  the moved select is not proved"

.PHONY: equiv-place-channel equiv-final-channel equiv-final-top equiv-final-channel-fault equiv-patch-fault ci

# ---------------------------------------------------------------- scan shift and the top's equivalence

# Scan shift of each level's laid-out netlist. Without SCAN_NETLIST (and, for
# the top, SCAN_CHANNEL_NETLIST) the netlists are written from the last stage
# present, so the routed databases take over once they exist.
SCAN_NETLIST ?=
SCAN_CHANNEL_NETLIST ?=

scan-channel:
	SIM_THREADS=$(THREADS) $(PINNED) tools/sim/scan_shift.sh csu_channel $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST))

scan-top:
	SIM_THREADS=$(THREADS) $(PINNED) tools/sim/scan_shift.sh shendi_csu $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST)) \
	    $(if $(SCAN_CHANNEL_NETLIST),--channel-netlist $(SCAN_CHANNEL_NETLIST))

# The top against its RTL, with the six partitions as black boxes at their
# pins, through the Liberty view that the top was built with.
equiv-top: $(TOP)/synth.v
	BLOCK_LIB=$(CHANNEL_LIB) EQUIV_THREADS=$(THREADS) $(EQUIVALENCE) shendi_csu $(TOP_FILES) $(TOP) 2>&1 | tee $(TOP)/synth/equiv.log

$(TOP)/8_place.v: flow/write_netlist.tcl $(TOP)/8_place.odb
	NETLIST_DB=$(TOP)/8_place.odb NETLIST_OUT=$@ $(LAYOUT) flow/write_netlist.tcl

equiv-place-top: $(TOP)/8_place.v
	BLOCK_LIB=$(CHANNEL_LIB) EQUIV_THREADS=$(THREADS) $(EQUIVALENCE) shendi_csu $(TOP_FILES) $(TOP) $(TOP)/8_place.v 2>&1 \
	    | tee $(TOP)/logs/equiv_place.log

.PHONY: scan-channel scan-top equiv-top equiv-place-top

# ---------------------------------------------------------------- sign-off of both levels

# Rebuilds both levels of release 1.2 to GDS, signs off the partition and
# then the top in this tree (the top's levels check reads the partition's
# own run under build/signoff), runs the own checks and shifts every scan
# chain of both routed netlists. It then swaps thresholds on both levels
# for release 1.3 (flow/lowleak.mk), signs off both swapped levels, runs
# the own checks, the scan shift and the leakage table on them, and writes
# release 1.3's hand-off views. It stops at the first step that fails, and
# writes what it saw, with the commit, to $(SIGNOFF_SUMMARY).
SIGNOFF_SUMMARY ?= $(BUILD)/signoff/summary.txt
SIGNOFF_CHECKS = $(addprefix $(CHECKS)/,flat_timing.txt scan_ports.txt clock_insertion.txt utilization.txt \
    top_channels.txt slvt_share.txt ir_drop_sum.txt clock_layers_csu_channel.txt clock_layers_shendi_csu.txt \
    clock_transition.txt top_unchanged.txt)

define signoff_level
	@echo "make signoff: sign-off of $(1)"
	@signoff run signoff/$(1).toml --record 2>&1 | tee $(BUILD)/signoff/$(1).log; \
	verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(BUILD)/signoff/$(1).log | tail -1); \
	echo "$(1): $${verdict:-no verdict}" >> $(SIGNOFF_SUMMARY); \
	if [ "$$verdict" = "SIGNOFF OPEN" ]; then \
	    echo "make signoff: $(1) is OPEN: what failed stands in signoff/pending, and the run goes on"; \
	elif [ "$$verdict" != "SIGNOFF PASS" ]; then \
	    echo "make signoff: $(1) ended in '$${verdict:-no verdict}', not SIGNOFF PASS (build/signoff/$(1)/report.json)"; exit 1; fi
endef

signoff:
	@mkdir -p $(BUILD)/signoff
	@{ echo "make signoff at $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!runs/signoff.csv' || echo ' with uncommitted changes')"; \
	   echo "started $$(date -u '+%Y-%m-%d %H:%M UTC')"; } > $(SIGNOFF_SUMMARY)
	@$(MAKE) --no-print-directory gds-channel views || { echo "make signoff: the partition's layout failed"; exit 1; }
	$(call signoff_level,csu_channel)
	@$(MAKE) --no-print-directory gds-top || { echo "make signoff: the top's layout failed"; exit 1; }
	$(call signoff_level,shendi_csu)
	@$(MAKE) --no-print-directory -k checks 2>&1 | tee $(BUILD)/signoff/checks.log; status=$${PIPESTATUS[0]}; \
	grep -h ': \(pass\|FAIL\|OPEN\)' $(SIGNOFF_CHECKS) >> $(SIGNOFF_SUMMARY); \
	if [ $$status -ne 0 ]; then echo "make signoff: an own check failed (build/checks)"; exit 1; fi
	@$(MAKE) --no-print-directory scan-channel scan-top 2>&1 | tee $(BUILD)/signoff/scan.log; status=$${PIPESTATUS[0]}; \
	grep -h '^SCAN \(PASS\|FAIL\)' $(BUILD)/signoff/scan.log | sed 's/^/scan shift: /' >> $(SIGNOFF_SUMMARY); \
	if [ $$status -ne 0 ]; then echo "make signoff: the scan shift of a level failed (build/scan)"; exit 1; fi
	@$(MAKE) --no-print-directory lowleak-channel-layout || { echo "make signoff: the partition's swap failed"; exit 1; }
	$(call signoff_level,csu_channel_lowleak)
	@$(MAKE) --no-print-directory lowleak-channel || { echo "make signoff: the partition's release 1.3 views failed"; exit 1; }
	@$(MAKE) --no-print-directory lowleak-top || { echo "make signoff: the top's swap failed"; exit 1; }
	$(call signoff_level,shendi_csu_lowleak)
	@$(MAKE) --no-print-directory lowleak-top-views || { echo "make signoff: the top's release 1.3 views failed"; exit 1; }
	@$(MAKE) --no-print-directory checks-lowleak 2>&1 | tee $(BUILD)/signoff/checks_lowleak.log; status=$${PIPESTATUS[0]}; \
	grep -h ': \(pass\|FAIL\|OPEN\)' $(LOWLEAK_CHECK_FILES) | sed 's/^/release 1.3 /' >> $(SIGNOFF_SUMMARY); \
	if [ $$status -ne 0 ]; then echo "make signoff: an own check of release 1.3 failed ($(LOWLEAK_CHECKS))"; exit 1; fi
	@$(MAKE) --no-print-directory timer-correlation 2>&1 | tee $(BUILD)/signoff/timers.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ]; then echo "make signoff: the timer correlation of release 1.3 failed"; exit 1; fi
	@$(MAKE) --no-print-directory scan-lowleak 2>&1 | tee $(BUILD)/signoff/scan_lowleak.log; status=$${PIPESTATUS[0]}; \
	grep -h '^SCAN \(PASS\|FAIL\)' $(BUILD)/signoff/scan_lowleak.log | sed 's/^/release 1.3 scan shift: /' >> $(SIGNOFF_SUMMARY); \
	if [ $$status -ne 0 ]; then echo "make signoff: the scan shift of a release 1.3 level failed"; exit 1; fi
	@$(MAKE) --no-print-directory lowleak-leakage 2>&1 | tee $(BUILD)/signoff/leakage.log; status=$${PIPESTATUS[0]}; \
	grep -h '%.*lower\|^leakage_table' $(BUILD)/signoff/leakage.log | sed 's/^ */release 1.3 leakage: /' >> $(SIGNOFF_SUMMARY); \
	if [ $$status -ne 0 ]; then echo "make signoff: release 1.3's leakage table failed or missed its target"; exit 1; fi
	@$(MAKE) --no-print-directory handoff 2>&1 | tee $(BUILD)/signoff/handoff.log; status=$${PIPESTATUS[0]}; \
	tail -1 $(BUILD)/signoff/handoff.log >> $(SIGNOFF_SUMMARY); \
	if [ $$status -ne 0 ]; then echo "make signoff: the hand-off views failed"; exit 1; fi
	@echo "finished $$(date -u '+%Y-%m-%d %H:%M UTC'): sign-off of both releases' levels as above, own checks passed or open in signoff/pending as above, scan shift passed, release 1.3's views written" | tee -a $(SIGNOFF_SUMMARY)

.PHONY: signoff

# ---------------------------------------------------------------- pictures

# The README's pictures of both routed levels, each with its clock trunk
PYTHON_EXE ?= python3

pictures:
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP)/final.def doc/images/shendi_csu_routed.png --size 1400 520 \
	    --block $(ROUTED)/csu_channel.lef --partitions 'u_channel\d+' --trunk '^clk$$|^clk_'
	$(PYTHON_EXE) scripts/layout_picture.py $(CHANNEL)/final.def doc/images/csu_channel_routed.png --size 400 800 \
	    --trunk '^clk$$|^clk_trunk_'

.PHONY: pictures
