# Release 1.3: threshold swaps on release 1.2's routed levels. Included by
# the root Makefile after flow/patch.mk and flow/checks.mk.
#
# Each level's swap reads release 1.2's final database and sign-off's SS
# extraction of it, so sign-off of release 1.2 at that level comes first.
# Release 1.3 writes under build folders of its own and leaves release
# 1.2's build, views and sign-off as they are.

LOWLEAK_SIGNOFF_CHANNEL := $(BUILD)/signoff/csu_channel_lowleak
LOWLEAK_SIGNOFF_TOP := $(BUILD)/signoff/shendi_csu_lowleak
TWINS := $(BUILD)/lowleak/vt_twins_SS.tsv

# Release 1.2's sign-off runs, whose extraction the swap reads. They have
# names of their own, since make checks-lowleak sets SIGNOFF_CHANNEL and
# SIGNOFF_TOP to release 1.3's runs, which would otherwise make the swap's
# inputs look newer than its results and run it again after sign-off.
SWAP_SIGNOFF_CHANNEL ?= $(BUILD)/signoff/csu_channel
SWAP_SIGNOFF_TOP ?= $(BUILD)/signoff/shendi_csu

# Guards, in ps of setup at SS in the layout tool's timer, which reads
# both levels within 0.1 ps of sign-off on sign-off's extraction. Flat
# timing reads the partition's paths as sign-off does, and the top's ADC
# inputs 3.2 ps worse. So the partition's port paths, whose budgets the top
# replaces in flat timing, keep their cells and lose at most
# SWAP_PORT_LOSS_PS, while the top's may be swapped down to
# SWAP_TOP_PORT_GUARD_PS, which leaves the ADC inputs 5 ps or more in flat
# timing with that gap and 1.8 ps to spare. The top times the paths through
# the partitions' pins against the swapped partition's views, as sign-off
# does (SWAP_BLOCK_PINS=1 would hold them as port paths). The slew guard
# keeps 5 ps under the data limit.
SWAP_GUARD_PS ?= 6
SWAP_PORT_LOSS_PS ?= 1
SWAP_TOP_GUARD_PS ?= 6
SWAP_TOP_PORT_GUARD_PS ?= 10
SWAP_BLOCK_PINS ?= 0
SWAP_SLEW_PS ?= 65
SWAP_CLASSES ?= logic hold

KIT_LEF_FILES := $(foreach vt,SL L R,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(TWINS): scripts/vt_twins.py
	@mkdir -p $(@D)
	python3 scripts/vt_twins.py $(KIT_LEF_FILES) --corner SS --out $@

twins: $(TWINS)

# release 1.2's extraction, from its sign-off run
$(SWAP_SIGNOFF_CHANNEL)/parasitics/SS.spef $(SWAP_SIGNOFF_TOP)/parasitics/SS.spef:
	@echo "release 1.3: $@ is missing; the swap reads sign-off's extraction of release 1.2 (signoff run signoff/NAME.toml)"
	@exit 1

swap_settings = SWAP_PORT_LOSS_PS=$(SWAP_PORT_LOSS_PS) SWAP_SLEW_PS=$(SWAP_SLEW_PS) \
    SWAP_CLASSES="$(SWAP_CLASSES)" SWAP_TWINS=$(TWINS)

# ---------------------------------------------------------------- partition

# Flat timing of both levels reads some of the partition's paths slower in
# some copies than the partition's own session does (where a gate's inputs
# switch together, which hangs on when the top's signals arrive). So the
# swap runs again, up to four times, with every partition cell on a flat
# path under SWAP_FLAT_FLOOR_PS kept at its old flavour, until no new cell
# is kept. Flat timing here takes release 1.2's top.
SWAP_FLAT_FLOOR_PS ?= 6
LOWLEAK_KEEP := $(LOWLEAK_CHANNEL)/reports/flat_keep.txt

$(LOWLEAK_CHANNEL)/final.odb: flow/lowleak/vt_swap.tcl flow/lowleak/swap.tcl flow/lowleak/flat_keep.tcl \
                              flow/checks/flat_session.tcl $(CHANNEL_SETUP) $(TWINS) $(CHANNEL)/final.odb \
                              $(SWAP_SIGNOFF_CHANNEL)/parasitics/SS.spef $(SWAP_SIGNOFF_TOP)/parasitics/SS.spef
	@mkdir -p $(LOWLEAK_CHANNEL)/logs $(LOWLEAK_CHANNEL)/reports
	@rm -f $(LOWLEAK_KEEP) $(LOWLEAK_CHANNEL)/logs/swap_*.log $(LOWLEAK_CHANNEL)/logs/flat_keep_*.log; \
	touch $(LOWLEAK_KEEP); \
	for pass in 1 2 3 4; do \
	    SWAP_LEVEL=channel SWAP_RESULTS=$(LOWLEAK_CHANNEL) SWAP_START=$(CHANNEL)/final.odb \
	        SWAP_SPEF=$(SWAP_SIGNOFF_CHANNEL)/parasitics/SS.spef SWAP_GUARD_PS=$(SWAP_GUARD_PS) SWAP_KEEP=$(LOWLEAK_KEEP) \
	        $(swap_settings) $(LAYOUT) flow/lowleak/vt_swap.tcl > $(LOWLEAK_CHANNEL)/logs/swap_$$pass.log 2>&1 \
	        || { tail -20 $(LOWLEAK_CHANNEL)/logs/swap_$$pass.log; exit 1; }; \
	    grep -h '^kept cells\|^swap_step\|^swapped\|^follow_fillers' $(LOWLEAK_CHANNEL)/logs/swap_$$pass.log \
	        | sed "s/^/pass $$pass: /"; \
	    CHECK_MODE=func CHECK_CORNER=SS FLAT_TOP_NETLIST=$(SWAP_SIGNOFF_TOP)/layout/final.v \
	        FLAT_TOP_SPEF=$(SWAP_SIGNOFF_TOP)/parasitics/SS.spef FLAT_CHANNEL_NETLIST=$(LOWLEAK_CHANNEL)/final.v \
	        FLAT_CHANNEL_SPEF=$(SWAP_SIGNOFF_CHANNEL)/parasitics/SS.spef KEEP_FLOOR_PS=$(SWAP_FLAT_FLOOR_PS) \
	        KEEP_IN=$(LOWLEAK_KEEP) KEEP_OUT=$(LOWLEAK_KEEP).new \
	        $(LAYOUT) flow/lowleak/flat_keep.tcl > $(LOWLEAK_CHANNEL)/logs/flat_keep_$$pass.log 2>&1 \
	        || { tail -20 $(LOWLEAK_CHANNEL)/logs/flat_keep_$$pass.log; exit 1; }; \
	    grep -h '^flat_keep' $(LOWLEAK_CHANNEL)/logs/flat_keep_$$pass.log | sed "s/^/pass $$pass: /"; \
	    if cmp -s $(LOWLEAK_KEEP) $(LOWLEAK_KEEP).new; then rm $(LOWLEAK_KEEP).new; break; fi; \
	    mv $(LOWLEAK_KEEP).new $(LOWLEAK_KEEP); \
	    if [ $$pass = 4 ]; then echo "release 1.3: the kept cells still grew after four passes"; exit 1; fi; \
	done
	cp $(LOWLEAK_CHANNEL)/logs/swap_$$(ls $(LOWLEAK_CHANNEL)/logs/swap_*.log | wc -l).log $(LOWLEAK_CHANNEL)/logs/swap.log
	python3 scripts/vt_twins.py $(KIT_LEF_FILES) --corner SS --out $(LOWLEAK_CHANNEL)/reports/twins_used.tsv \
	    --used $(LOWLEAK_CHANNEL)/reports/swap_pairs.txt

$(LOWLEAK_CHANNEL)/final.gds: flow/stream_gds.py $(LOWLEAK_CHANNEL)/final.odb
	$(STREAM) -rd def=$(LOWLEAK_CHANNEL)/final.def -rd out=$@ -rd lefs=$(KIT_LEFS) -rd cells=$(KIT_GDS) \
	    > $(LOWLEAK_CHANNEL)/logs/gds.log 2>&1 || { tail -20 $(LOWLEAK_CHANNEL)/logs/gds.log; exit 1; }

LOWLEAK_CHANNEL_VIEWS := $(LOWLEAK_VIEWS)/csu_channel.lef $(LOWLEAK_VIEWS)/csu_channel_func.sdc \
    $(LOWLEAK_VIEWS)/csu_channel_shift.sdc \
    $(foreach corner,$(CORNERS),$(LOWLEAK_VIEWS)/csu_channel_$(corner).lib $(LOWLEAK_VIEWS)/csu_channel_$(corner).spef)

# The views take sign-off's extraction of the swapped partition, as the
# top's do, so its sign-off run comes first. The flow's extraction read
# the partition's worst path 9.6 ps slower than sign-off's, and the view's
# minimum period with it (712.6 ps against 709 ps, where sign-off has
# 6.0 ps of setup).
$(LOWLEAK_SIGNOFF_CHANNEL)/parasitics/%.spef:
	@echo "release 1.3: $@ is missing; the partition's views take sign-off's extraction (signoff run signoff/csu_channel_lowleak.toml)"
	@exit 1

$(LOWLEAK_VIEWS)/csu_channel.lef $(LOWLEAK_VIEWS)/csu_channel_SS.lib $(LOWLEAK_VIEWS)/csu_channel_SS.spef \
$(LOWLEAK_VIEWS)/csu_channel_func.sdc $(LOWLEAK_VIEWS)/csu_channel_shift.sdc &: flow/channel/views_routed.tcl \
        $(CHANNEL_SETUP) $(LOWLEAK_CHANNEL)/final.odb $(LOWLEAK_SIGNOFF_CHANNEL)/parasitics/SS.spef
	CHANNEL_RESULTS=$(LOWLEAK_CHANNEL) CHANNEL_VIEW_SPEF=$(LOWLEAK_SIGNOFF_CHANNEL)/parasitics/SS.spef FLOW_CORNER=SS \
	    CONSTRAINTS_NO_DRIVERS=1 $(LAYOUT) flow/channel/views_routed.tcl \
	    > $(LOWLEAK_CHANNEL)/logs/views_routed_SS.log 2>&1 || { tail -20 $(LOWLEAK_CHANNEL)/logs/views_routed_SS.log; exit 1; }

$(LOWLEAK_VIEWS)/csu_channel_%.lib $(LOWLEAK_VIEWS)/csu_channel_%.spef: flow/channel/views_routed.tcl $(CHANNEL_SETUP) \
        $(LOWLEAK_CHANNEL)/final.odb $(LOWLEAK_SIGNOFF_CHANNEL)/parasitics/%.spef
	CHANNEL_RESULTS=$(LOWLEAK_CHANNEL) CHANNEL_VIEW_SPEF=$(LOWLEAK_SIGNOFF_CHANNEL)/parasitics/$*.spef FLOW_CORNER=$* \
	    CONSTRAINTS_NO_DRIVERS=1 $(LAYOUT) flow/channel/views_routed.tcl \
	    > $(LOWLEAK_CHANNEL)/logs/views_routed_$*.log 2>&1 || { tail -20 $(LOWLEAK_CHANNEL)/logs/views_routed_$*.log; exit 1; }

lowleak-channel-layout: $(LOWLEAK_CHANNEL)/final.gds

lowleak-channel: lowleak-channel-layout $(LOWLEAK_CHANNEL_VIEWS)

# ---------------------------------------------------------------- top

$(LOWLEAK_TOP)/final.odb: flow/lowleak/vt_swap.tcl flow/lowleak/swap.tcl $(TOP_SETUP) $(TWINS) $(TOP)/final.odb \
                          $(SWAP_SIGNOFF_TOP)/parasitics/SS.spef $(LOWLEAK_VIEWS)/csu_channel.lef $(LOWLEAK_VIEWS)/csu_channel_SS.lib
	@mkdir -p $(LOWLEAK_TOP)/logs
	SWAP_LEVEL=top TOP_RESULTS=$(LOWLEAK_TOP) CHANNEL_LEF=$(LOWLEAK_VIEWS)/csu_channel.lef \
	    CHANNEL_LIB=$(LOWLEAK_VIEWS)/csu_channel_SS.lib SWAP_RESULTS=$(LOWLEAK_TOP) SWAP_START=$(TOP)/final.odb \
	    SWAP_SPEF=$(SWAP_SIGNOFF_TOP)/parasitics/SS.spef SWAP_GUARD_PS=$(SWAP_TOP_GUARD_PS) SWAP_BLOCK_PINS=$(SWAP_BLOCK_PINS) \
	    SWAP_PORT_GUARD_PS=$(SWAP_TOP_PORT_GUARD_PS) \
	    $(swap_settings) \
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

.PHONY: twins lowleak-channel-layout lowleak-channel lowleak-top lowleak-top-views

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

# ---------------------------------------------------------------- own checks of release 1.3

# The checks of flow/checks.mk on release 1.3's databases, views and
# sign-off runs, in a folder of their own. The top's GDS comparison takes
# the place of release 1.2's check that the top is release 1.1's.
LOWLEAK_CHECKS := $(BUILD)/checks_lowleak
LOWLEAK_CHECK_VARS := CHECKS=$(LOWLEAK_CHECKS) CHECK_CHANNEL=$(LOWLEAK_CHANNEL) CHECK_TOP=$(LOWLEAK_TOP) \
    SIGNOFF_CHANNEL=$(LOWLEAK_SIGNOFF_CHANNEL) SIGNOFF_TOP=$(LOWLEAK_SIGNOFF_TOP) CHANNEL_VIEWS=$(LOWLEAK_VIEWS) \
    CHECK_CHANNEL_LEF=$(LOWLEAK_VIEWS)/csu_channel.lef SIGNOFF_SUFFIX=_lowleak
LOWLEAK_CHECK_FILES = $(addprefix $(LOWLEAK_CHECKS)/,flat_timing.txt scan_ports.txt clock_insertion.txt utilization.txt \
    top_channels.txt slvt_share.txt ir_drop_sum.txt clock_layers_csu_channel.txt clock_layers_shendi_csu.txt \
    clock_transition.txt gds_layers.txt)

checks-lowleak:
	@mkdir -p $(LOWLEAK_CHECKS)
	@$(MAKE) --no-print-directory -k check-flat-timing check-scan-ports check-clock-insertion check-utilization \
	    check-top-channels check-slvt check-ir-drop check-clock-layers check-clock-transition check-lowleak-gds \
	    $(LOWLEAK_CHECK_VARS)

# Every metal and via layer of release 1.3's GDS equals release 1.2's at
# each level; the threshold implants alone may differ.
check-lowleak-gds: $(LOWLEAK_CHANNEL)/final.gds $(LOWLEAK_TOP)/final.gds
	@mkdir -p $(CHECKS)
	@status=0; \
	$(PYTHON_EXE) scripts/gds_layers.py $(CHANNEL)/final.gds $(LOWLEAK_CHANNEL)/final.gds --top csu_channel \
	    --report $(CHECKS)/gds_layers_csu_channel.txt > /dev/null 2>&1 || status=1; \
	$(PYTHON_EXE) scripts/gds_layers.py $(TOP)/final.gds $(LOWLEAK_TOP)/final.gds --top shendi_csu \
	    --report $(CHECKS)/gds_layers_shendi_csu.txt > /dev/null 2>&1 || status=1; \
	for level in csu_channel shendi_csu; do \
	    line=$$(tail -1 $(CHECKS)/gds_layers_$$level.txt 2>/dev/null); \
	    case "$$line" in "gds_layers: pass"*|"gds_layers: FAIL"*) echo "$$line  ($$level)";; \
	        *) echo "gds_layers: FAIL  $$level: no verdict in $(CHECKS)/gds_layers_$$level.txt";; esac; \
	done | tee $(CHECKS)/gds_layers.txt; exit $$status

# The laid-out netlists against the RTL, scan off: the partition through
# release 1.2's synthesized netlist, as for release 1.2, and the top with
# the swapped partition's timing view for its black boxes.
# The proofs take their hints from the synthesis runs of release 1.2.
equiv-final-lowleak: $(LOWLEAK_CHANNEL)/final.odb $(LOWLEAK_TOP)/final.odb equiv-channel
	@mkdir -p $(LOWLEAK_CHANNEL)/logs $(LOWLEAK_TOP)/logs
	rm -rf $(LOWLEAK_CHANNEL)/synth $(LOWLEAK_TOP)/synth
	mkdir -p $(LOWLEAK_CHANNEL)/synth $(LOWLEAK_TOP)/synth
	cp -r $(CHANNEL)/synth/stages $(LOWLEAK_CHANNEL)/synth/stages
	cp -r $(TOP)/synth/stages $(LOWLEAK_TOP)/synth/stages
	EQUIV_GOLDEN=$(abspath $(CHANNEL)/synth.v) $(EQUIVALENCE) csu_channel $(CHANNEL_FILES) $(LOWLEAK_CHANNEL) \
	    $(LOWLEAK_CHANNEL)/final.v 2>&1 | tee $(LOWLEAK_CHANNEL)/logs/equiv_final.log
	BLOCK_LIB=$(LOWLEAK_VIEWS)/csu_channel_SS.lib EQUIV_THREADS=$(THREADS) $(EQUIVALENCE) shendi_csu $(TOP_FILES) \
	    $(LOWLEAK_TOP) $(LOWLEAK_TOP)/final.v 2>&1 | tee $(LOWLEAK_TOP)/logs/equiv_final.log

# Scan shift of both laid-out netlists
scan-lowleak: $(LOWLEAK_CHANNEL)/final.odb $(LOWLEAK_TOP)/final.odb
	$(MAKE) --no-print-directory scan-channel SCAN_NETLIST=$(LOWLEAK_CHANNEL)/final.v
	$(MAKE) --no-print-directory scan-top SCAN_NETLIST=$(LOWLEAK_TOP)/final.v SCAN_CHANNEL_NETLIST=$(LOWLEAK_CHANNEL)/final.v

# Leakage by flavour and class before and after, from both releases'
# sign-off power and the swap stage's cell tables; it fails if a level's
# swappable leakage fell by less than 40%.
lowleak-leakage:
	@mkdir -p $(LOWLEAK_CHECKS)
	python3 scripts/leakage_table.py \
	    --channel $(LOWLEAK_SIGNOFF_CHANNEL)/power/instances.tsv $(LOWLEAK_CHANNEL)/reports/cells_after.tsv \
	    --top $(LOWLEAK_SIGNOFF_TOP)/power/instances.tsv $(LOWLEAK_TOP)/reports/cells_after.tsv \
	    --channel-before $(SWAP_SIGNOFF_CHANNEL)/power/instances.tsv $(LOWLEAK_CHANNEL)/reports/cells_before.tsv \
	    --top-before $(SWAP_SIGNOFF_TOP)/power/instances.tsv $(LOWLEAK_TOP)/reports/cells_before.tsv \
	    --report $(LOWLEAK_CHECKS)/leakage.txt > /dev/null
	@sed -n '/^change of the cells/,/hold buffers came/p' $(LOWLEAK_CHECKS)/leakage.txt

# A bad input: release 1.2's tables given as the release after too, a 0%
# change, which the table must fail
lowleak-leakage-fault:
	@mkdir -p $(LOWLEAK_CHECKS)
	@if python3 scripts/leakage_table.py \
	        --channel $(SWAP_SIGNOFF_CHANNEL)/power/instances.tsv $(LOWLEAK_CHANNEL)/reports/cells_before.tsv \
	        --top $(SWAP_SIGNOFF_TOP)/power/instances.tsv $(LOWLEAK_TOP)/reports/cells_before.tsv \
	        --channel-before $(SWAP_SIGNOFF_CHANNEL)/power/instances.tsv $(LOWLEAK_CHANNEL)/reports/cells_before.tsv \
	        --top-before $(SWAP_SIGNOFF_TOP)/power/instances.tsv $(LOWLEAK_TOP)/reports/cells_before.tsv \
	        --report $(LOWLEAK_CHECKS)/leakage_fault.txt > $(LOWLEAK_CHECKS)/leakage_fault.log 2>&1; then \
	    echo "lowleak-leakage-fault: FAIL  an unchanged release passed the 40% target"; exit 1; fi
	@grep -h 'MISSED\|FAIL' $(LOWLEAK_CHECKS)/leakage_fault.log | head -3
	@echo "lowleak-leakage-fault: pass  an unchanged release misses the target"

.PHONY: checks-lowleak equiv-final-lowleak scan-lowleak lowleak-leakage lowleak-leakage-fault

# ---------------------------------------------------------------- timer correlation

# The layout tool's worst setup and hold and its 20 worst endpoints at SS
# and FF, on sign-off's extraction of that corner, before and after the
# swap at each level, against sign-off's timing tables and the flat check.
# The swap times the partition in the flow's mode and the top in sign-off's
# functional mode; the partition is also reported in the functional mode.
LOWLEAK_TIMERS := $(LOWLEAK_CHECKS)/timers
# report of one level, mode, corner and release, from the shell variables
# level, mode, corner, db, spef, out and, at the top, views
timer_report = env REPORT_LEVEL=$$level REPORT_MODE=$$mode REPORT_DB=$$db REPORT_SPEF=$$spef REPORT_FILE=$$out \
    FLOW_CORNER=$$corner $${views:+CHANNEL_LEF=$$views/csu_channel.lef CHANNEL_LIB=$$views/csu_channel_SS.lib} \
    $(LAYOUT) flow/lowleak/timing_report.tcl > $${out%.txt}.log 2>&1 || { tail -5 $${out%.txt}.log; exit 1; }

timer-reports:
	@mkdir -p $(LOWLEAK_TIMERS)
	@set -e; views=; level=channel; for mode in flow func; do for corner in SS FF; do \
	    db=$(CHANNEL)/final.odb; spef=$(SWAP_SIGNOFF_CHANNEL)/parasitics/$$corner.spef; \
	    out=$(LOWLEAK_TIMERS)/channel_$${mode}_before_$$corner.txt; $(timer_report); head -1 $$out; \
	    db=$(LOWLEAK_CHANNEL)/final.odb; spef=$(LOWLEAK_SIGNOFF_CHANNEL)/parasitics/$$corner.spef; \
	    out=$(LOWLEAK_TIMERS)/channel_$${mode}_after_$$corner.txt; $(timer_report); head -1 $$out; \
	done; done
	@set -e; level=top; mode=func; for corner in SS FF; do \
	    db=$(TOP)/final.odb; spef=$(SWAP_SIGNOFF_TOP)/parasitics/$$corner.spef; views=$(CHANNEL)/views/routed; \
	    out=$(LOWLEAK_TIMERS)/top_func_before_$$corner.txt; $(timer_report); head -1 $$out; \
	    db=$(LOWLEAK_TOP)/final.odb; spef=$(LOWLEAK_SIGNOFF_TOP)/parasitics/$$corner.spef; views=$(LOWLEAK_VIEWS); \
	    out=$(LOWLEAK_TIMERS)/top_func_after_$$corner.txt; $(timer_report); head -1 $$out; \
	done

# correlation: LEVEL LABEL TIMER_PREFIX SIGNOFF_RUN FLAT_CHECKS
define correlation
	python3 scripts/timer_correlation.py --level $(1) --label '$(2)' --tool $(3)_SS.txt $(3)_FF.txt \
	    --signoff $(4)/timing/func/SS/sta.tsv $(4)/timing/func/FF/sta.tsv \
	    --flat $(5)/flat_timing_func_SS.txt $(5)/flat_timing_func_FF.txt --report $(3).txt > /dev/null
endef

CORRELATIONS := channel_flow_before channel_flow_after channel_func_before channel_func_after top_func_before top_func_after
timer-correlation: timer-reports
	$(call correlation,channel,release 1.2 flow mode,$(LOWLEAK_TIMERS)/channel_flow_before,$(SWAP_SIGNOFF_CHANNEL),$(CHECKS))
	$(call correlation,channel,release 1.3 flow mode,$(LOWLEAK_TIMERS)/channel_flow_after,$(LOWLEAK_SIGNOFF_CHANNEL),$(LOWLEAK_CHECKS))
	$(call correlation,channel,release 1.2 func mode,$(LOWLEAK_TIMERS)/channel_func_before,$(SWAP_SIGNOFF_CHANNEL),$(CHECKS))
	$(call correlation,channel,release 1.3 func mode,$(LOWLEAK_TIMERS)/channel_func_after,$(LOWLEAK_SIGNOFF_CHANNEL),$(LOWLEAK_CHECKS))
	$(call correlation,top,release 1.2 func mode,$(LOWLEAK_TIMERS)/top_func_before,$(SWAP_SIGNOFF_TOP),$(CHECKS))
	$(call correlation,top,release 1.3 func mode,$(LOWLEAK_TIMERS)/top_func_after,$(LOWLEAK_SIGNOFF_TOP),$(LOWLEAK_CHECKS))
	@for table in $(CORRELATIONS); do sed -n 1,6p $(LOWLEAK_TIMERS)/$$table.txt; done

.PHONY: timer-reports timer-correlation
