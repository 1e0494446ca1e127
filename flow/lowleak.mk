# Release 1.3: threshold swaps on release 1.2's routed levels. Included by
# the root Makefile after flow/patch.mk and flow/checks.mk.
#
# Each level's swap reads release 1.2's final database and sign-off's SS
# extraction of it, so sign-off of release 1.2 at that level comes first.
# Release 1.3 writes under build folders of its own and leaves release
# 1.2's build, views and sign-off as they are.

LOWLEAK_CHANNEL := $(BUILD)/csu_channel_lowleak
LOWLEAK_TOP := $(BUILD)/shendi_csu_lowleak
LOWLEAK_VIEWS := $(LOWLEAK_CHANNEL)/views/routed
LOWLEAK_SIGNOFF_CHANNEL := $(BUILD)/signoff/csu_channel_lowleak
LOWLEAK_SIGNOFF_TOP := $(BUILD)/signoff/shendi_csu_lowleak
TWINS := $(BUILD)/lowleak/vt_twins_SS.tsv

# Guards, in ps of setup at SS in the layout tool's timer, which reads
# both levels within 0.1 ps of sign-off on sign-off's extraction. Flat
# timing reads the partition's paths as sign-off does, and the top's ADC
# inputs 3.2 ps worse, so the port paths keep their cells and lose at most
# SWAP_PORT_LOSS_PS. The slew guard keeps 5 ps under the data limit.
SWAP_GUARD_PS ?= 6
SWAP_PORT_LOSS_PS ?= 1
SWAP_SLEW_PS ?= 65
SWAP_CLASSES ?= logic hold

KIT_LEF_FILES := $(foreach vt,SL L R,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(TWINS): scripts/vt_twins.py
	@mkdir -p $(@D)
	python3 scripts/vt_twins.py $(KIT_LEF_FILES) --corner SS --out $@

twins: $(TWINS)

# release 1.2's extraction, from its sign-off run
$(SIGNOFF_CHANNEL)/parasitics/SS.spef $(SIGNOFF_TOP)/parasitics/SS.spef:
	@echo "release 1.3: $@ is missing; the swap reads sign-off's extraction of release 1.2 (signoff run signoff/NAME.toml)"
	@exit 1

swap_settings = SWAP_GUARD_PS=$(SWAP_GUARD_PS) SWAP_PORT_LOSS_PS=$(SWAP_PORT_LOSS_PS) SWAP_SLEW_PS=$(SWAP_SLEW_PS) \
    SWAP_CLASSES="$(SWAP_CLASSES)" SWAP_TWINS=$(TWINS)

# ---------------------------------------------------------------- partition

$(LOWLEAK_CHANNEL)/final.odb: flow/lowleak/vt_swap.tcl flow/lowleak/swap.tcl $(CHANNEL_SETUP) $(TWINS) \
                              $(CHANNEL)/final.odb $(SIGNOFF_CHANNEL)/parasitics/SS.spef
	@mkdir -p $(LOWLEAK_CHANNEL)/logs
	SWAP_LEVEL=channel SWAP_RESULTS=$(LOWLEAK_CHANNEL) SWAP_START=$(CHANNEL)/final.odb \
	    SWAP_SPEF=$(SIGNOFF_CHANNEL)/parasitics/SS.spef $(swap_settings) \
	    $(LAYOUT) flow/lowleak/vt_swap.tcl > $(LOWLEAK_CHANNEL)/logs/swap.log 2>&1 \
	    || { tail -20 $(LOWLEAK_CHANNEL)/logs/swap.log; exit 1; }
	@grep -h '^swap_step\|^swapped\|^follow_fillers\|^port paths' $(LOWLEAK_CHANNEL)/logs/swap.log
	python3 scripts/vt_twins.py $(KIT_LEF_FILES) --corner SS --out $(LOWLEAK_CHANNEL)/reports/twins_used.tsv \
	    --used $(LOWLEAK_CHANNEL)/reports/swap_pairs.txt

$(LOWLEAK_CHANNEL)/final.gds: flow/stream_gds.py $(LOWLEAK_CHANNEL)/final.odb
	$(STREAM) -rd def=$(LOWLEAK_CHANNEL)/final.def -rd out=$@ -rd lefs=$(KIT_LEFS) -rd cells=$(KIT_GDS) \
	    > $(LOWLEAK_CHANNEL)/logs/gds.log 2>&1 || { tail -20 $(LOWLEAK_CHANNEL)/logs/gds.log; exit 1; }

LOWLEAK_CHANNEL_VIEWS := $(LOWLEAK_VIEWS)/csu_channel.lef $(LOWLEAK_VIEWS)/csu_channel_func.sdc \
    $(LOWLEAK_VIEWS)/csu_channel_shift.sdc \
    $(foreach corner,$(CORNERS),$(LOWLEAK_VIEWS)/csu_channel_$(corner).lib $(LOWLEAK_VIEWS)/csu_channel_$(corner).spef)

$(LOWLEAK_VIEWS)/csu_channel.lef $(LOWLEAK_VIEWS)/csu_channel_SS.lib $(LOWLEAK_VIEWS)/csu_channel_SS.spef \
$(LOWLEAK_VIEWS)/csu_channel_func.sdc $(LOWLEAK_VIEWS)/csu_channel_shift.sdc &: flow/channel/views_routed.tcl \
        $(CHANNEL_SETUP) $(LOWLEAK_CHANNEL)/final.odb
	CHANNEL_RESULTS=$(LOWLEAK_CHANNEL) FLOW_CORNER=SS CONSTRAINTS_NO_DRIVERS=1 $(LAYOUT) flow/channel/views_routed.tcl \
	    > $(LOWLEAK_CHANNEL)/logs/views_routed_SS.log 2>&1 || { tail -20 $(LOWLEAK_CHANNEL)/logs/views_routed_SS.log; exit 1; }

$(LOWLEAK_VIEWS)/csu_channel_%.lib $(LOWLEAK_VIEWS)/csu_channel_%.spef: flow/channel/views_routed.tcl $(CHANNEL_SETUP) \
        $(LOWLEAK_CHANNEL)/final.odb
	CHANNEL_RESULTS=$(LOWLEAK_CHANNEL) FLOW_CORNER=$* CONSTRAINTS_NO_DRIVERS=1 $(LAYOUT) flow/channel/views_routed.tcl \
	    > $(LOWLEAK_CHANNEL)/logs/views_routed_$*.log 2>&1 || { tail -20 $(LOWLEAK_CHANNEL)/logs/views_routed_$*.log; exit 1; }

lowleak-channel: $(LOWLEAK_CHANNEL)/final.gds $(LOWLEAK_CHANNEL_VIEWS)

# ---------------------------------------------------------------- top

$(LOWLEAK_TOP)/final.odb: flow/lowleak/vt_swap.tcl flow/lowleak/swap.tcl $(TOP_SETUP) $(TWINS) $(TOP)/final.odb \
                          $(SIGNOFF_TOP)/parasitics/SS.spef $(LOWLEAK_VIEWS)/csu_channel.lef $(LOWLEAK_VIEWS)/csu_channel_SS.lib
	@mkdir -p $(LOWLEAK_TOP)/logs
	SWAP_LEVEL=top TOP_RESULTS=$(LOWLEAK_TOP) CHANNEL_LEF=$(LOWLEAK_VIEWS)/csu_channel.lef \
	    CHANNEL_LIB=$(LOWLEAK_VIEWS)/csu_channel_SS.lib SWAP_RESULTS=$(LOWLEAK_TOP) SWAP_START=$(TOP)/final.odb \
	    SWAP_SPEF=$(SIGNOFF_TOP)/parasitics/SS.spef $(swap_settings) \
	    $(LAYOUT) flow/lowleak/vt_swap.tcl > $(LOWLEAK_TOP)/logs/swap.log 2>&1 \
	    || { tail -20 $(LOWLEAK_TOP)/logs/swap.log; exit 1; }
	@grep -h '^swap_step\|^swapped\|^follow_fillers\|^port paths' $(LOWLEAK_TOP)/logs/swap.log
	python3 scripts/vt_twins.py $(KIT_LEF_FILES) --corner SS --out $(LOWLEAK_TOP)/reports/twins_used.tsv \
	    --used $(LOWLEAK_TOP)/reports/swap_pairs.txt
	cp $(TOP)/synth.v $(LOWLEAK_TOP)/synth.v

$(LOWLEAK_TOP)/final.gds: flow/stream_gds.py $(LOWLEAK_TOP)/final.odb $(LOWLEAK_CHANNEL)/final.gds
	klayout -zz -r flow/stream_gds.py -rd tech=$(TOP_KIT)/KLayout/asap7.lyt -rd def=$(abspath $(LOWLEAK_TOP)/final.def) \
	    -rd out=$@ -rd lefs=$(TOP_GDS_LEFS:$(abspath $(CHANNEL_LEF))=$(abspath $(LOWLEAK_VIEWS)/csu_channel.lef)) \
	    -rd cells=$(TOP_GDS_CELLS) -rd blocks=$(abspath $(LOWLEAK_CHANNEL)/final.gds) -rd empty='' \
	    > $(LOWLEAK_TOP)/logs/gds.log 2>&1 || { tail -20 $(LOWLEAK_TOP)/logs/gds.log; exit 1; }

lowleak-top: $(LOWLEAK_TOP)/final.gds

# The top's views follow its sign-off run, whose extraction they take.
lowleak-top-views: $(LOWLEAK_TOP)/final.odb
	$(MAKE) --no-print-directory views-top TOP_RESULTS=$(LOWLEAK_TOP) CHANNEL_VIEWS=$(LOWLEAK_VIEWS) \
	    CHANNEL_LEF=$(LOWLEAK_VIEWS)/csu_channel.lef CHANNEL_LIB=$(LOWLEAK_VIEWS)/csu_channel_SS.lib \
	    TOP_VIEW_PARASITICS=$(LOWLEAK_SIGNOFF_TOP)/parasitics

.PHONY: twins lowleak-channel lowleak-top lowleak-top-views

# ---------------------------------------------------------------- checks of the swap

# A bad input for the twin check: the kit's LVT LEF with one pin rectangle of
# INVx1 moved by 1 nm, which must be refused for a swap that uses it
TWINS_FAULT := $(BUILD)/lowleak/twins_fault
twins-fault:
	@mkdir -p $(TWINS_FAULT)
	python3 tests/cases/lef_pin_moved.py $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TWINS_FAULT)/L_pin_moved.lef
	echo 'INVx1_ASAP7_75t_L INVx1_ASAP7_75t_R' > $(TWINS_FAULT)/used.txt
	@if python3 scripts/vt_twins.py $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TWINS_FAULT)/L_pin_moved.lef \
	        $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef --corner SS --out $(TWINS_FAULT)/twins.tsv \
	        --used $(TWINS_FAULT)/used.txt > $(TWINS_FAULT)/check.log 2>&1; then \
	    echo "twins-fault: FAIL  the moved pin was taken"; exit 1; fi
	@grep -h 'INVx1_ASAP7_75t_L' $(TWINS_FAULT)/check.log | head -2
	@echo "twins-fault: pass  the pair with the moved pin is refused"

# Every metal and via layer of release 1.3's GDS equals release 1.2's at
# each level; the threshold implants alone may differ.
check-lowleak-gds: $(LOWLEAK_CHANNEL)/final.gds $(LOWLEAK_TOP)/final.gds
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/gds_layers.py $(CHANNEL)/final.gds $(LOWLEAK_CHANNEL)/final.gds --top csu_channel \
	    --report $(CHECKS)/gds_layers_csu_channel.txt | tail -1
	$(PYTHON_EXE) scripts/gds_layers.py $(TOP)/final.gds $(LOWLEAK_TOP)/final.gds --top shendi_csu \
	    --report $(CHECKS)/gds_layers_shendi_csu.txt | tail -1

# A bad input: release 1.2's partition GDS with one M2 shape moved by one
# database unit, which the layer comparison must fail
gds-layers-fault: $(CHANNEL)/final.gds
	@mkdir -p $(CHECKS)/gds_variants
	$(PYTHON_EXE) tests/cases/gds_variants.py $(CHANNEL)/final.gds $(CHECKS)/gds_variants --top csu_channel --only faulty
	@if $(PYTHON_EXE) scripts/gds_layers.py $(CHANNEL)/final.gds $(CHECKS)/gds_variants/faulty.gds --top csu_channel \
	        > $(CHECKS)/gds_layers_fault.txt 2>&1; then \
	    echo "gds-layers-fault: FAIL  the moved M2 shape went unseen"; exit 1; fi
	@grep -q 'FAIL.*20/0 M2' $(CHECKS)/gds_layers_fault.txt || { tail -3 $(CHECKS)/gds_layers_fault.txt; exit 1; }
	@tail -1 $(CHECKS)/gds_layers_fault.txt
	@echo "gds-layers-fault: pass  the moved M2 shape fails the comparison"

.PHONY: twins-fault check-lowleak-gds gds-layers-fault
