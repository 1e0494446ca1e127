# Release 1.2: a metal-only change on release 1.1. Included by the root
# Makefile after flow/top.mk.
#
# Release 1.1's tree is taken from git at its commit and built there with
# its own Makefile, to the routed and filled partition and top. The
# partition's final database is then that of release 1.1 with the patch of
# flow/channel/park_patch.tcl, and the top's is release 1.1's as it stands.

BASE_COMMIT := 0404fc7
BASE := $(BUILD)/release_1.1
BASE_TREE := $(BASE)/tree
BASE_CHANNEL := $(BASE_TREE)/build/csu_channel
BASE_TOP := $(BASE_TREE)/build/shendi_csu
BASE_DIGESTS := $(BASE)/digests.txt

# A shallow clone fetches its history first, where its origin allows.
$(BASE_TREE)/Makefile:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || git fetch -q --unshallow 2>/dev/null || true
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || \
	    { echo "base: commit $(BASE_COMMIT) is not in this clone; release 1.2 needs the history back to release 1.1"; exit 1; }
	rm -rf $(BASE_TREE)
	mkdir -p $(BASE_TREE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE)

# the partition to GDS with its routed views, then the top to GDS on them
$(BASE_CHANNEL)/final.odb $(BASE_CHANNEL)/final.gds &: $(BASE_TREE)/Makefile
	$(MAKE) -C $(BASE_TREE) --no-print-directory gds-channel views PIN_CPUS=$(PIN_CPUS) > $(BASE)/channel.log 2>&1 \
	    || { tail -20 $(BASE)/channel.log; exit 1; }

$(BASE_TOP)/final.odb $(BASE_TOP)/final.gds &: $(BASE_CHANNEL)/final.odb
	$(MAKE) -C $(BASE_TREE) --no-print-directory gds-top PIN_CPUS=$(PIN_CPUS) > $(BASE)/top.log 2>&1 \
	    || { tail -20 $(BASE)/top.log; exit 1; }

# Digests of the base's routed DEFs and GDS. A GDS carries the time of its
# writing in its headers, which scripts/gds_digest.py sets to zero.
$(BASE_DIGESTS): scripts/gds_digest.py $(BASE_CHANNEL)/final.odb $(BASE_TOP)/final.odb
	{ echo "release 1.1 at $(BASE_COMMIT), built in $(BASE_TREE)"; \
	  cd $(BASE_TREE) && sha256sum build/csu_channel/final.def build/shendi_csu/final.def; \
	  python3 $(CURDIR)/scripts/gds_digest.py build/csu_channel/final.gds build/shendi_csu/final.gds; } > $@
	@cat $@

base: $(BASE_DIGESTS)

# ---------------------------------------------------------------- the partition's patch

PATCH_PLAN := flow/channel/park_patch.tcl
PATCH_LAYERS := M2-M3
PATCH := $(CHANNEL)/patch
LIBERTY_SS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(firstword $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
    $(KIT)/lib/NLDM/fakeram_256x64.lib

# Next states of the new RTL's netlist against release 1.1's routed one,
# and the plan's list of what the change alters held against them
$(PATCH)/cone_diff.txt: scripts/cone_diff.py scripts/patch_scope.py $(PATCH_PLAN) $(CHANNEL)/synth.v \
                        $(BASE_CHANNEL)/final.odb
	@mkdir -p $(PATCH)
	$(PINNED) python3 scripts/cone_diff.py --top csu_channel --golden $(CHANNEL)/synth.v \
	    --candidate $(BASE_CHANNEL)/final.v --liberty $(LIBERTY_SS) --hold scan_en=0 --hold 'scan_in[*]=0' \
	    --vectors 65536 --seed 1 --out $(PATCH)/cone_diff.tmp > $(PATCH)/cone_diff.log 2>&1 \
	    || { tail -5 $(PATCH)/cone_diff.log; exit 1; }
	python3 scripts/patch_scope.py $(PATCH)/cone_diff.tmp $(PATCH_PLAN)
	mv $(PATCH)/cone_diff.tmp $@

patch-scope: $(PATCH)/cone_diff.txt

# A bad input, which the scope check must refuse: the plan without the read
# data register that the change alters
patch-scope-fault: $(PATCH)/cone_diff.txt
	sed 's/u_regs.rdata\[2\]$$_SDFF_PP0_ //' $(PATCH_PLAN) > $(PATCH)/plan_without_rdata.tcl
	@if python3 scripts/patch_scope.py $(PATCH)/cone_diff.txt $(PATCH)/plan_without_rdata.tcl > $(PATCH)/scope_fault.log; then \
	    echo "patch-scope-fault: FAIL  the plan without rdata[2] was taken"; exit 1; fi
	@grep 'rdata' $(PATCH)/scope_fault.log
	@echo "patch-scope-fault: pass  the plan without rdata[2] is refused"

# The scan stitch's flop counts, which the scan trace holds the chains to,
# are release 1.1's.
#
# PATCH_ROUTE = held (the default) routes the new connections in a scratch
# session with every old wire held (flow/channel/patch_route.tcl) and
# splices them into the edited database, so that only PATCH_LAYERS and the
# pin layer and vias below change. PATCH_ROUTE = incremental routes the
# touched nets in the patch session itself, where the router also adds
# branches on the layers that an old net already uses.
PATCH_ROUTE ?= held
PATCH_TOP_LAYER := $(lastword $(subst -, ,$(PATCH_LAYERS)))
ifeq ($(PATCH_ROUTE),held)
$(CHANNEL)/13_patch.odb: flow/channel/patch.tcl flow/channel/patch_route.tcl flow/channel/patch_join.tcl \
                         scripts/patch_splice.py $(PATCH_PLAN) $(CHANNEL_SETUP) $(BASE_CHANNEL)/final.odb \
                         $(PATCH)/cone_diff.txt
	@mkdir -p $(CHANNEL)/logs
	cp $(BASE_CHANNEL)/logs/6_scan_stitch.log $(CHANNEL)/logs/6_scan_stitch.log
	PATCH_ROUTE=held PATCH_BASE=$(BASE_CHANNEL)/final.odb PATCH_PLAN=$(PATCH_PLAN) PATCH_LAYERS=$(PATCH_LAYERS) \
	    $(LAYOUT) flow/channel/patch.tcl 2>&1 | tee $(CHANNEL)/logs/13_edit.log
	python3 scripts/patch_splice.py trim $(CHANNEL)/13_edit.def $(CHANNEL)/reports/13_edit_nets.txt \
	    $(CHANNEL)/13_edit_trim.def $(PATCH_TOP_LAYER) > $(CHANNEL)/reports/13_edit_trim.txt
	tail -1 $(CHANNEL)/reports/13_edit_trim.txt
	PATCH_DEF=$(CHANNEL)/13_edit_trim.def PATCH_NETS=$(CHANNEL)/reports/13_edit_nets.txt PATCH_LAYERS=$(PATCH_LAYERS) \
	    PATCH_SCRATCH=$(CHANNEL)/13_route_scratch.def $(LAYOUT) flow/channel/patch_route.tcl 2>&1 \
	    | tee $(CHANNEL)/logs/13_route.log
	python3 scripts/patch_splice.py splice $(CHANNEL)/13_edit_trim.def $(CHANNEL)/13_route_scratch.def \
	    $(CHANNEL)/reports/13_edit_nets.txt $(CHANNEL)/13_spliced.def
	PATCH_SPLICED=$(CHANNEL)/13_spliced.def PATCH_NETS=$(CHANNEL)/reports/13_edit_nets.txt \
	    $(LAYOUT) flow/channel/patch_join.tcl 2>&1 | tee $(CHANNEL)/logs/13_join.log
	python3 scripts/route_diff.py $(BASE_CHANNEL)/final.def $(CHANNEL)/13_patch.def \
	    --out $(CHANNEL)/reports/13_patch_route_diff.txt | tail -1
else
$(CHANNEL)/13_patch.odb: flow/channel/patch.tcl $(PATCH_PLAN) $(CHANNEL_SETUP) $(BASE_CHANNEL)/final.odb \
                         $(PATCH)/cone_diff.txt
	@mkdir -p $(CHANNEL)/logs
	cp $(BASE_CHANNEL)/logs/6_scan_stitch.log $(CHANNEL)/logs/6_scan_stitch.log
	PATCH_ROUTE=incremental PATCH_BASE=$(BASE_CHANNEL)/final.odb PATCH_PLAN=$(PATCH_PLAN) PATCH_LAYERS=$(PATCH_LAYERS) \
	    $(LAYOUT) flow/channel/patch.tcl 2>&1 | tee $(CHANNEL)/logs/13_patch.log
	python3 scripts/route_diff.py $(BASE_CHANNEL)/final.def $(CHANNEL)/13_patch.def \
	    --out $(CHANNEL)/reports/13_patch_route_diff.txt | tail -1
endif

patch-channel: $(CHANNEL)/13_patch.odb

# ---------------------------------------------------------------- the top, unchanged

ifneq ($(TOP_LAYOUT),flow)
$(TOP)/synth.v: $(BASE_TOP)/final.odb
	@mkdir -p $(TOP)/synth
	cp $(BASE_TOP)/synth.v $@
	rm -rf $(TOP)/synth/stages
	cp -r $(BASE_TOP)/synth/stages $(TOP)/synth/stages

$(TOP)/final.odb: $(BASE_TOP)/final.odb $(TOP)/synth.v
	@mkdir -p $(TOP)/logs $(TOP)/reports
	cp $(BASE_TOP)/logs/7_scan_stitch.log $(TOP)/logs/7_scan_stitch.log
	cp $(BASE_TOP)/final.def $(BASE_TOP)/final.v $(BASE_TOP)/final.spef $(TOP)/
	cp $(BASE_TOP)/final.odb $@
endif

.PHONY: base patch-scope patch-scope-fault patch-channel

# The partition with the used spares marked and the wiring that the patch
# changed drawn over it, whole and around the patch
picture-patch: $(CHANNEL)/13_patch.odb
	awk '/^gate:/ {print $$4}' $(CHANNEL)/reports/13_patch.txt > $(PATCH)/picture_cells.txt
	awk '/^  .* um  on / {print $$1}' $(CHANNEL)/reports/13_patch_route_diff.txt > $(PATCH)/picture_nets.txt
	$(PYTHON_EXE) scripts/layout_picture.py $(CHANNEL)/final.def doc/images/csu_channel_patch.png --size 400 800 \
	    --trunk '^$$' --nets $(PATCH)/picture_nets.txt --cells $(PATCH)/picture_cells.txt
	$(PYTHON_EXE) scripts/layout_picture.py $(CHANNEL)/final.def doc/images/csu_channel_patch_detail.png --size 900 500 \
	    --trunk '^$$' --nets $(PATCH)/picture_nets.txt --cells $(PATCH)/picture_cells.txt --window 40 98 88 128

.PHONY: picture-patch
