SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr

# synthesis: $(1) log file
run_synth = $(SYNTH_EXE) tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# one layout session: $(1) script, $(2) log file
run_pnr = $(PNR_EXE) -threads $(NUM_CORES) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# a partition's timing view is written in a session of its own for each corner
run_pnr_corner = CORNER=$(3) $(call run_pnr,$(1),$(2))

# four-state simulation for the own checks
SIM_RUN ?= poppy sim --seed 1 -nospecify
export SIM_RUN PNR_EXE

# settings of the router's own, read by every layout session
export PNR_HOOKS = tools/pnr_hooks.tcl

# one own check in a layout session: $(1) script, $(2) time limit in seconds
run_check = timeout $(2) $(PNR_EXE) -threads $(NUM_CORES) -no_splash -exit $(1)

# the four tools must be on the machine
tool-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) poppy eqcheck; do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
