SYNTH_EXE ?= gatesyn
EQCHECK_EXE ?= eqcheck

EQUIVALENCE_LEVELS = grs_lane grs_tile_fetch grs_top
EQUIVALENCE_TARGETS = $(addprefix equivalence-,$(EQUIVALENCE_LEVELS))
# the last netlist of a level, final.v once the layout is routed
EQUIVALENCE_NETLIST ?= place.v
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 1800
EQUIVALENCE_ROOT = $(BUILD)/equivalence
EQUIVALENCE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: equivalence $(EQUIVALENCE_TARGETS) equivalence-selftest equivalence-proof

# one proof and its result line: $(1) name, $(2) log, $(3) variables of the proof
run_proof = start=$$(date +%s); \
  if $(EQUIVALENCE_MAKE) $(3) equivalence-proof > $(2) 2>&1; then result=PASS; else result=FAIL; fi; \
  echo "EQUIVALENCE $(1) $$result $$(( $$(date +%s) - start ))"

# one level after the other, to stay within the thread budget
equivalence:
	@status=0; \
	for level in $(EQUIVALENCE_LEVELS); do \
	  $(EQUIVALENCE_MAKE) equivalence-$$level || status=1; \
	done; \
	exit $$status

$(EQUIVALENCE_TARGETS): equivalence-%:
	@mkdir -p $(EQUIVALENCE_ROOT)
	@$(call run_proof,$*,$(EQUIVALENCE_ROOT)/$*.log,LEVEL=$*); \
	test $$result = PASS || { tail -4 $(EQUIVALENCE_ROOT)/$*.log; exit 1; }

# The self-test uses the lane netlist that its own synthesis writes, because
# the layout's can lag the RTL while the flow runs. The broken copy must end
# with a difference (exit 1), not with a refused input or a spent budget.
SELFTEST_DIR = $(EQUIVALENCE_ROOT)/selftest
equivalence-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@$(call run_proof,grs_lane-intact,$(SELFTEST_DIR)/intact.log,LEVEL=grs_lane \
	  EQUIVALENCE_WORK=$(SELFTEST_DIR)/intact EQUIVALENCE_INPUT=$(SELFTEST_DIR)/intact/synth/synth.v); \
	intact=$$result; \
	$(call run_proof,grs_lane-broken,$(SELFTEST_DIR)/broken.log,LEVEL=grs_lane \
	  EQUIVALENCE_WORK=$(SELFTEST_DIR)/broken EQUIVALENCE_INPUT=$(SELFTEST_DIR)/broken/synth/synth.v \
	  EQUIVALENCE_SWAP=AND2=OR2); \
	grep -h '^netlist_copy:' $(SELFTEST_DIR)/broken.log; \
	test $$intact = PASS || { tail -4 $(SELFTEST_DIR)/intact.log; exit 1; }; \
	test "$$(cat $(SELFTEST_DIR)/broken/eqcheck.rc 2>/dev/null)" = 1 \
	  || { tail -4 $(SELFTEST_DIR)/broken.log; exit 1; }

# one level, run with LEVEL set
EQUIVALENCE_WORK ?= $(EQUIVALENCE_ROOT)/$(LEVEL)
EQUIVALENCE_INPUT ?= $(BUILD)/$(LEVEL)/$(EQUIVALENCE_NETLIST)
EQUIVALENCE_SWAP ?=
design_field = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))[sys.argv[2]])' designs/$(LEVEL).json $(1))

equivalence-proof:
	rm -rf $(EQUIVALENCE_WORK)
	mkdir -p $(EQUIVALENCE_WORK)/in $(EQUIVALENCE_WORK)/synth

# inner stages of synthesis, as hints
	RESULTS_DIR=$(EQUIVALENCE_WORK)/synth REPORTS_DIR=$(EQUIVALENCE_WORK)/synth \
	  NUM_CORES=$(EQUIVALENCE_THREADS) $(SYNTH_EXE) tools/equivalence/stages.tcl $(EQUIVALENCE_WORK)/in/stages \
	  > $(EQUIVALENCE_WORK)/stages.log 2>&1 || { tail -20 $(EQUIVALENCE_WORK)/stages.log; exit 1; }

# reference, with macros and partitions as black boxes, and the kit's cells
# that the RTL instantiates (clock gates) from their Liberty
	$(SYNTH_EXE) ref --top $(LEVEL) --threads $(EQUIVALENCE_THREADS) \
	  $(addprefix -I ,$(VERILOG_INCLUDE_DIRS)) -G LINE_UNITS=$(LINE_UNITS) $(addprefix --lib ,$(SS_LIB_FILES)) \
	  $(addprefix --blackbox ,$(call design_field,macros)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_WORK)/in/ref.findings -o $(EQUIVALENCE_WORK)/in/ref.v \
	  $(call design_field,files) > $(EQUIVALENCE_WORK)/ref.log 2>&1 \
	  || { tail -20 $(EQUIVALENCE_WORK)/ref.log; exit 1; }

# netlist without the scan outputs
	@test -f $(EQUIVALENCE_INPUT) || { echo "equivalence: no netlist $(EQUIVALENCE_INPUT)"; exit 1; }
	python3 tools/equivalence/netlist_copy.py $(EQUIVALENCE_INPUT) $(EQUIVALENCE_WORK)/in/net.v \
	  --top $(LEVEL) --remove-port scan_out $(if $(EQUIVALENCE_SWAP),--swap-cell $(EQUIVALENCE_SWAP))

	python3 tools/equivalence/write_job.py --design designs/$(LEVEL).json \
	  --findings $(EQUIVALENCE_WORK)/in/ref.findings --liberty $(SS_LIB_FILES) $(MACRO_LIB_FILES) \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET) --output $(EQUIVALENCE_WORK)/job.yaml

# The checker refuses paths through a link, and build is one.
	cd $$(realpath $(EQUIVALENCE_WORK)) || exit 1; \
	  $(EQCHECK_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; echo $$status > eqcheck.rc; \
	  grep -v 'diagnosis: suspect' eqcheck.out | tail -6; exit $$status
