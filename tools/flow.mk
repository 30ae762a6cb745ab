SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr

# synthesis: $(1) log file
run_synth = $(SYNTH_EXE) tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# one layout session: $(1) script, $(2) log file
run_pnr = $(PNR_EXE) -threads $(NUM_CORES) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# a partition's timing view is written in a session of its own for each corner
run_pnr_corner = CORNER=$(3) $(call run_pnr,$(1),$(2))
