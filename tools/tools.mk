# Tool commands and their options

# Every run uses a fixed thread count, so results repeat. PIN_CPUS, when
# given, also pins the run to those processors (taskset list, e.g. 0-7).
THREADS  := 8
PIN_CPUS ?=
PINNED    = $(if $(PIN_CPUS),taskset -c $(PIN_CPUS))

# synthesis: LEVEL FILELIST OUT [BLOCK_LIB]
SYNTHESIZE = SYNTH_THREADS=$(THREADS) $(PINNED) gatesyn --run-record $(3)/synth/run.json tools/synth.tcl $(1) $(2) $(3) $(4)

# layout stages: one Tcl script, the session ends with it; FLOW_HOOKS holds
# what a stage needs of the tool's own commands
LAYOUT = FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/hooks $(PINNED) laypnr -exit

# simulation and equivalence
SIMULATE = $(PINNED) poppy sim
EQUIVALENCE = $(PINNED) tools/equiv.sh
