# Checks of the routed chip for the targets that sign-off does not measure

CHECKS ?= build/checks
CHECK_CHANNEL ?= build/csu_channel
CHECK_TOP ?= build/shendi_csu
SIGNOFF_CHANNEL ?= build/signoff/csu_channel
SIGNOFF_TOP ?= build/signoff/shendi_csu

# The top places the partition through this abstract.
CHECK_CHANNEL_LEF ?= $(CHANNEL_VIEWS)/csu_channel.lef

# Flat timing reads the netlists and parasitics of the sign-off runs
# (FLAT_SOURCE=signoff, a SPEF for each corner) or of the flow's final
# stage (FLAT_SOURCE=flow, one SPEF for every corner).
FLAT_SOURCE ?= signoff
ifeq ($(FLAT_SOURCE),signoff)
flat_inputs = FLAT_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v FLAT_TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$(1).spef \
    FLAT_CHANNEL_NETLIST=$(SIGNOFF_CHANNEL)/layout/final.v FLAT_CHANNEL_SPEF=$(SIGNOFF_CHANNEL)/parasitics/$(1).spef
else ifeq ($(FLAT_SOURCE),flow)
flat_inputs = FLAT_TOP_NETLIST=$(CHECK_TOP)/final.v FLAT_TOP_SPEF=$(CHECK_TOP)/final.spef \
    FLAT_CHANNEL_NETLIST=$(CHECK_CHANNEL)/final.v FLAT_CHANNEL_SPEF=$(CHECK_CHANNEL)/final.spef
else
$(error FLAT_SOURCE is signoff or flow, not $(FLAT_SOURCE))
endif

# A layout session that writes $(CHECKS)/NAME.txt: NAME SCRIPT SETTINGS
define layout_check
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/$(1).txt
	@$(3) CHECK_REPORT=$(CHECKS)/$(1).txt $(LAYOUT) $(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	    cat $(CHECKS)/$(1).txt 2>/dev/null || tail -3 $(CHECKS)/$(1).log; exit $$status
endef

# A script of scripts/checks that writes $(CHECKS)/NAME.txt: NAME SCRIPT OPTIONS
define python_check
	@rm -f $(CHECKS)/$(1).txt
	python3 scripts/checks/$(2) $(3) --report $(CHECKS)/$(1).txt
endef

# Each check writes $(CHECKS)/NAME.txt and fails on a miss or on an input
# that it can't read. `make -k checks` runs them all.
.PHONY: checks check-flat-timing check-scan-ports check-clock-insertion check-utilization check-top-channels \
        check-slvt check-ir-drop check-clock-layers check-clock-transition check-top-unchanged

checks: check-flat-timing check-scan-ports check-clock-insertion check-utilization check-top-channels \
        check-slvt check-ir-drop check-clock-layers check-clock-transition check-top-unchanged

# Setup at SS, hold at SS and FF, a session for each mode and corner. All
# four run, and the target fails after them if any missed.
FLAT_RUNS := func_SS shift_SS func_FF shift_FF
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

check-flat-timing: $(GRADE)
	@status=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory flat-timing-$$run > /dev/null || status=1; done; \
	for run in $(FLAT_RUNS); do \
	    grep -h '^flat_timing: \(pass\|FAIL\)' $(CHECKS)/flat_timing_$$run.txt 2>/dev/null \
	        || echo "flat_timing: FAIL  $$run did not run, see $(CHECKS)/flat_timing_$$run.log"; \
	done | tee $(CHECKS)/flat_timing.txt; exit $$status

flat-timing-%: $(GRADE)
	$(call layout_check,flat_timing_$*,flow/checks/flat_timing.tcl,\
	    CHECK_MODE=$(call flat_mode,$*) CHECK_CORNER=$(call flat_corner,$*) $(call flat_inputs,$(call flat_corner,$*)))

# In func no path may start at a scan input or end at a scan output, which
# the top's false paths assume. SCAN_PORTS_MODE=shift shows the check fail.
SCAN_PORTS_MODE ?= func
check-scan-ports: $(GRADE)
	$(call layout_check,scan_ports,flow/checks/scan_ports.tcl,CHECK_MODE=$(SCAN_PORTS_MODE) CHECK_CORNER=SS $(call flat_inputs,SS))

check-clock-insertion: $(GRADE)
	$(call layout_check,clock_insertion,flow/checks/clock_insertion.tcl,CHECK_MODE=func CHECK_CORNER=SS $(call flat_inputs,SS))

# The top's layout and netlists are release 1.1's (flow/patch.mk)
check-top-unchanged:
	@mkdir -p $(CHECKS)
	$(call python_check,top_unchanged,top_unchanged.py,--base $(BASE_TOP) --final $(CHECK_TOP))

# A bad input, which the check must fail: the top's DEF with one cell moved
# by one database unit
check-top-unchanged-fault:
	@mkdir -p $(CHECKS)/top_moved
	perl -pe 'if (!$$moved && s/\+ PLACED \( (\d+) /"+ PLACED ( " . ($$1 + 1) . " "/e) { $$moved = 1 }' \
	    $(CHECK_TOP)/final.def > $(CHECKS)/top_moved/final.def
	cp $(CHECK_TOP)/final.v $(CHECK_TOP)/synth.v $(CHECKS)/top_moved/
	@if python3 scripts/checks/top_unchanged.py --base $(BASE_TOP) --final $(CHECKS)/top_moved \
	        --report $(CHECKS)/top_unchanged_fault.txt; then \
	    echo "check-top-unchanged-fault: FAIL  the moved cell went unseen"; exit 1; fi
	@echo "check-top-unchanged-fault: pass  the moved cell is seen"

.PHONY: check-top-unchanged-fault

check-utilization:
	$(call layout_check,utilization,flow/checks/utilization.tcl,CHECK_DB=$(CHECK_CHANNEL)/final.odb)

check-top-channels:
	$(call python_check,top_channels,top_channels.py,--top-def $(CHECK_TOP)/final.def \
	    --channel-lef $(CHECK_CHANNEL_LEF) --channel-def $(CHECK_CHANNEL)/final.def)

check-slvt:
	$(call python_check,slvt_share,slvt_share.py,--channel-def $(CHECK_CHANNEL)/final.def --top-def $(CHECK_TOP)/final.def)

check-ir-drop:
	$(call python_check,ir_drop_sum,ir_drop_sum.py,--channel-report $(SIGNOFF_CHANNEL)/report.json \
	    --top-report $(SIGNOFF_TOP)/report.json $(if $(SIGNOFF_SUFFIX),--suffix $(SIGNOFF_SUFFIX)))

# Both levels run, and the target fails after them if either missed.
check-clock-layers: $(GRADE)
	@status=0; for level in csu_channel shendi_csu; do \
	    $(MAKE) --no-print-directory clock-layers-$$level || status=1; done; exit $$status

# Neither level meets the clock-routing condition, and signoff/pending
# lists the miss under clock_layers with each level's trunk wire off its
# layers. A level then ends OPEN if its report shows nothing but that wire,
# and no more of it than the row gives. A row that names a level which
# passes must go.
define pending_clock_layers
	row=$$(grep '^clock_layers[[:space:]]' signoff/pending); \
	listed=$$(echo "$$row" | grep -o "$(1) [0-9.]* um" | head -1 | cut -d' ' -f2); \
	if [ -z "$$listed" ]; then exit $$status; fi; \
	if [ $$status -eq 0 ]; then echo "clock_layers: FAIL  $(1) passes, and signoff/pending still lists it"; exit 1; fi; \
	measured=$$(sed -n 's/^clock_layers: FAIL  \([0-9.]*\) um of trunk wire off .* on [0-9]* nets, 0 unrouted, 0 odd sinks$$/\1/p' $(2)); \
	if [ -n "$$measured" ] && awk "BEGIN { exit !($$measured <= $$listed) }"; then \
	    echo "clock_layers: OPEN  $(1) has $$measured um of trunk wire off its layers; signoff/pending lists $$listed um" | tee -a $(2); exit 0; fi; \
	echo "clock_layers: FAIL  $(1) misses beyond what signoff/pending lists ($$listed um)" | tee -a $(2); exit 1
endef

clock-layers-%: $(GRADE)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/clock_layers_$*.txt
	@CHECK_DB=$(if $(filter csu_channel,$*),$(CHECK_CHANNEL),$(CHECK_TOP))/final.odb CHECK_REPORT=$(CHECKS)/clock_layers_$*.txt \
	    $(LAYOUT) flow/checks/clock_layers.tcl > $(CHECKS)/clock_layers_$*.log 2>&1; status=$$?; \
	cat $(CHECKS)/clock_layers_$*.txt 2>/dev/null || tail -3 $(CHECKS)/clock_layers_$*.log; \
	$(call pending_clock_layers,$*,$(CHECKS)/clock_layers_$*.txt)

# The grade's 45 ps at every pin of the clock network, each level at each
# corner on sign-off's parasitics. Sign-off judges the registers' clock
# pins at TT and holds the tree's own pins to the data limit of 70 ps.
TRANSITION_RUNS := $(foreach level,csu_channel shendi_csu,$(foreach corner,SS TT FF,$(level)_$(corner)))

check-clock-transition: $(GRADE)
	@status=0; for run in $(TRANSITION_RUNS); do $(MAKE) --no-print-directory clock-transition-$$run > /dev/null || status=1; done; \
	for run in $(TRANSITION_RUNS); do \
	    verdict=$$(grep -h -o '^clock_transition: \(pass\|FAIL.*\)' $(CHECKS)/clock_transition_$$run.txt 2>/dev/null); \
	    worst=$$(sed -n 's/.*; worst \(.*\)/\1/p' $(CHECKS)/clock_transition_$$run.txt 2>/dev/null); \
	    if [ -n "$$verdict" ]; then echo "$$verdict  $$run, worst $$worst"; \
	    else echo "clock_transition: FAIL  $$run did not run, see $(CHECKS)/clock_transition_$$run.log"; fi; \
	done | tee $(CHECKS)/clock_transition.txt; exit $$status

transition_level = $(firstword $(subst _SS, ,$(subst _TT, ,$(subst _FF, ,$(1)))))
transition_corner = $(lastword $(subst _, ,$(1)))

# The grade's limit is 45 ps; the tree aims at 42 ps, so that a later
# metal fix or extraction gap keeps some room.
CLOCK_TRANSITION_TARGET_PS := 42

clock-transition-%: $(GRADE)
	$(call layout_check,clock_transition_$*,flow/checks/clock_transition.tcl,CHECK_CORNER=$(call transition_corner,$*) \
	    CHECK_LIMIT_PS=$(CLOCK_TRANSITION_TARGET_PS) \
	    CHECK_DB=$(if $(filter csu_channel,$(call transition_level,$*)),$(CHECK_CHANNEL),$(CHECK_TOP))/final.odb \
	    CHECK_SPEF=$(if $(filter csu_channel,$(call transition_level,$*)),$(SIGNOFF_CHANNEL),$(SIGNOFF_TOP))/parasitics/$(call transition_corner,$*).spef \
	    CHECK_CHANNEL_VIEWS=$(CHANNEL_VIEWS))

# A bad input from tests/cases, which the check must fail: a copy of the
# routed partition whose longest trunk net runs 20 um on M4. The report
# must name that net with the 20 um, and the pending row must not cover it.
CLOCK_FAULT := $(CHECKS)/clock_layers_fault

check-clock-layers-fault: $(GRADE)
	@mkdir -p $(CLOCK_FAULT)/csu_channel
	CASE_DB=$(CHECK_CHANNEL)/final.odb CASE_OUT=$(CLOCK_FAULT)/csu_channel/final.odb \
	    $(LAYOUT) tests/cases/clock_trunk_on_m4.tcl > $(CLOCK_FAULT)/case.log 2>&1
	@net=$$(sed -n 's/^clock_trunk_on_m4: \([^ ]*\) now runs 20 um on M4$$/\1/p' $(CLOCK_FAULT)/case.log); \
	if [ -z "$$net" ]; then echo "check-clock-layers-fault: FAIL  the bad input was not made ($(CLOCK_FAULT)/case.log)"; exit 1; fi; \
	if $(MAKE) --no-print-directory clock-layers-csu_channel CHECKS=$(CLOCK_FAULT) CHECK_CHANNEL=$(CLOCK_FAULT)/csu_channel \
	        > $(CLOCK_FAULT)/check.log 2>&1; then \
	    cat $(CLOCK_FAULT)/check.log; echo "check-clock-layers-fault: FAIL  the trunk on M4 passed"; exit 1; fi; \
	cat $(CLOCK_FAULT)/clock_layers_csu_channel.txt; \
	off=$$(sed -n "s/^  trunk net $$net: \([0-9.]*\) um off .*/\1/p" $(CLOCK_FAULT)/clock_layers_csu_channel.txt); \
	if [ -z "$$off" ] || ! awk "BEGIN { exit !($$off >= 20) }"; then \
	    echo "check-clock-layers-fault: FAIL  the report does not give $$net 20 um off its layers"; exit 1; fi; \
	echo "check-clock-layers-fault: pass  $$net with $$off um on M4 fails the report"

.PHONY: check-clock-layers-fault

# Clock arrival at the port registers at each corner, for the latency that
# the integration notes publish. A report, not part of checks.
PORT_LATENCY_CORNERS := SS TT FF

port-latency: $(GRADE)
	@status=0; for corner in $(PORT_LATENCY_CORNERS); do \
	    $(MAKE) --no-print-directory port-latency-$$corner || status=1; done; exit $$status

port-latency-%: $(GRADE)
	$(call layout_check,port_latency_$*,flow/checks/port_latency.tcl,CHECK_MODE=func CHECK_CORNER=$* $(call flat_inputs,$*))

.PHONY: port-latency

# The same figures at the tree stage: the top's netlist and estimated wires
# from 9_cts with the routed partition's own netlist and extraction, so that
# a tree is judged before routing.
check-clock-insertion-tree: $(GRADE)
	$(call layout_check,clock_insertion_tree,flow/checks/clock_insertion.tcl,CHECK_MODE=func CHECK_CORNER=SS \
	    FLAT_TOP_NETLIST=$(CHECK_TOP)/9_cts.v FLAT_TOP_SPEF=$(CHECK_TOP)/9_cts.spef \
	    FLAT_CHANNEL_NETLIST=$(CHECK_CHANNEL)/final.v FLAT_CHANNEL_SPEF=$(CHECK_CHANNEL)/final.spef)

.PHONY: check-clock-insertion-tree
