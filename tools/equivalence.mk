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

# Clock gating against release 1.0.1. The release RTL and the current RTL are
# each proved two ways, from reset, against one netlist of the current RTL in
# which the memory models are built from registers. A memory black box would
# see the gated clock at its pin, so the models stand in its place.
GATING_RELEASE ?= 94014c2
# Files of the current RTL that replace the release's in its copy: functional
# fixes made after the clock gates, in modules that hold no clock gate, so
# that the proof still compares the gates alone. The register block keeps
# BAND_COUNT over a core reset since release 1.1.
GATING_CARRIED ?= rtl/ahb_register_block.sv
GATING_ROOT = $(EQUIVALENCE_ROOT)/gating
GATING_RELEASE_DIR = $(GATING_ROOT)/release
GATING_BUDGET ?= 1800
GATING_RESET_CYCLES ?= 4
GATING_TARGETS = $(addprefix gating-equivalence-,$(EQUIVALENCE_LEVELS))

.PHONY: gating-equivalence $(GATING_TARGETS) gating-equivalence-broken gating-release gating-netlist gating-proof

# one step and its result line: $(1) name, $(2) log, $(3) variables and target
run_gating_step = start=$$(date +%s); \
  if $(EQUIVALENCE_MAKE) $(3) > $(2) 2>&1; then result=PASS; else result=FAIL; fi; \
  echo "GATING $(1) $$result $$(( $$(date +%s) - start ))"

# The levels' proofs. The broken copy is the proofs' own test, run on its own
# as gating-equivalence-broken, as the netlists' check has its self-test.
gating-equivalence: gating-release
	@status=0; \
	for level in $(EQUIVALENCE_LEVELS); do \
	  $(EQUIVALENCE_MAKE) gating-equivalence-$$level || status=1; \
	done; \
	exit $$status

gating-release:
	@git rev-parse -q --verify $(GATING_RELEASE)^{commit} > /dev/null || { echo "gating: no commit $(GATING_RELEASE)"; exit 1; }
	@rm -rf $(GATING_RELEASE_DIR)
	@for file in $$(git ls-tree -r --name-only $(GATING_RELEASE) rtl designs); do \
	  mkdir -p $(GATING_RELEASE_DIR)/$$(dirname $$file) && git show $(GATING_RELEASE):$$file > $(GATING_RELEASE_DIR)/$$file || exit 1; \
	done
	@for file in $(GATING_CARRIED); do \
	  test -f $(GATING_RELEASE_DIR)/$$file || { echo "gating: $$file is not in the release"; exit 1; }; \
	  ! grep -q clock_gate $$file || { echo "gating: $$file holds a clock gate and cannot be carried"; exit 1; }; \
	  cp $$file $(GATING_RELEASE_DIR)/$$file || exit 1; \
	done

$(GATING_TARGETS): gating-equivalence-%: gating-release
	@mkdir -p $(GATING_ROOT)/$*
	@$(call run_gating_step,$* netlist,$(GATING_ROOT)/$*/netlist.log,LEVEL=$* MACROS= \
	  GATING_WORK=$(GATING_ROOT)/$*/netlist gating-netlist); \
	test $$result = PASS || { tail -4 $(GATING_ROOT)/$*/netlist.log; exit 1; }; \
	status=0; \
	for golden in release current; do \
	  $(call run_gating_step,$* $$golden,$(GATING_ROOT)/$*/$$golden.log,LEVEL=$* MACROS= GATING_GOLDEN=$$golden \
	    GATING_WORK=$(GATING_ROOT)/$*/$$golden GATING_NETLIST=$(GATING_ROOT)/$*/netlist/synth.v gating-proof); \
	  test $$result = PASS || { tail -4 $(GATING_ROOT)/$*/$$golden.log; status=1; }; \
	done; \
	exit $$status

# A copy of the RTL whose descriptor slot gates compare against the next
# slot. Its proof against the release must end with a difference (exit 1).
GATING_BROKEN_DIR = $(GATING_ROOT)/broken
# the difference took 2,649 s to find with the descriptor slots packed (run r45)
GATING_BROKEN_BUDGET ?= 3600
gating-equivalence-broken: gating-release
	@rm -rf $(GATING_BROKEN_DIR)
	@mkdir -p $(GATING_BROKEN_DIR)
	@cp -r rtl $(GATING_BROKEN_DIR)/rtl
	@sed -i "s/descriptor_slot == 2'(slot_index)/descriptor_slot == 2'(slot_index + 1)/" $(GATING_BROKEN_DIR)/rtl/line_unit.sv
	@diff rtl/line_unit.sv $(GATING_BROKEN_DIR)/rtl/line_unit.sv | grep '^>' | tee $(GATING_BROKEN_DIR)/change.txt
	@test $$(wc -l < $(GATING_BROKEN_DIR)/change.txt) = 1 || { echo "gating: the broken copy does not differ in one line"; exit 1; }
	@$(call run_gating_step,grs_lane broken netlist,$(GATING_BROKEN_DIR)/netlist.log,LEVEL=grs_lane MACROS= \
	  GATING_RTL=$(GATING_BROKEN_DIR)/rtl GATING_WORK=$(GATING_BROKEN_DIR)/netlist gating-netlist); \
	test $$result = PASS || { tail -4 $(GATING_BROKEN_DIR)/netlist.log; exit 1; }; \
	$(call run_gating_step,grs_lane broken release,$(GATING_BROKEN_DIR)/release.log,LEVEL=grs_lane MACROS= \
	  GATING_GOLDEN=release GATING_WORK=$(GATING_BROKEN_DIR)/release GATING_BUDGET=$(GATING_BROKEN_BUDGET) \
	  GATING_NETLIST=$(GATING_BROKEN_DIR)/netlist/synth.v gating-proof); \
	test "$$(cat $(GATING_BROKEN_DIR)/release/eqcheck.rc 2>/dev/null)" = 1 \
	  || { tail -4 $(GATING_BROKEN_DIR)/release.log; exit 1; }

# one netlist, run with LEVEL and MACROS= set
GATING_RTL ?= rtl
gating-netlist:
	@for lib in $(filter %_ss.lib,$(PARTITION_LIB_FILES)); do \
	  test -f $$lib || { echo "gating: no partition view $$lib"; exit 1; }; \
	done
	rm -rf $(GATING_WORK)
	mkdir -p $(GATING_WORK)
	RESULTS_DIR=$(GATING_WORK) REPORTS_DIR=$(GATING_WORK) NUM_CORES=$(EQUIVALENCE_THREADS) \
	  VERILOG_INCLUDE_DIRS=$(GATING_RTL) VERILOG_FILES="$(patsubst rtl/%,$(GATING_RTL)/%,$(call design_field,files))" \
	  $(SYNTH_EXE) tools/equivalence/models.tcl > $(GATING_WORK)/synth.log 2>&1 \
	  || { tail -20 $(GATING_WORK)/synth.log; exit 1; }

# one proof, run with LEVEL, MACROS=, GATING_GOLDEN (release or current),
# GATING_WORK and GATING_NETLIST set
GATING_GOLDEN_ROOT = $(if $(filter release,$(GATING_GOLDEN)),$(GATING_RELEASE_DIR),.)
gating_golden_files = $(shell python3 -c 'import json, sys; print(*(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[2]))["files"]))' \
  $(GATING_GOLDEN_ROOT) $(GATING_GOLDEN_ROOT)/designs/$(LEVEL).json)

gating-proof:
	@test -f $(GATING_GOLDEN_ROOT)/designs/$(LEVEL).json || { echo "gating: no design file in $(GATING_GOLDEN_ROOT)"; exit 1; }
	@test -f $(GATING_NETLIST) || { echo "gating: no netlist $(GATING_NETLIST)"; exit 1; }
	rm -rf $(GATING_WORK)
	mkdir -p $(GATING_WORK)/in

# golden with the memory models inside, and only the partitions as black boxes
	$(SYNTH_EXE) ref --top $(LEVEL) --threads $(EQUIVALENCE_THREADS) \
	  -I $(GATING_GOLDEN_ROOT)/rtl -G LINE_UNITS=$(LINE_UNITS) $(addprefix --lib ,$(SS_LIB_FILES)) \
	  $(addprefix --blackbox ,$(PARTITIONS)) --remove-port scan_out \
	  --findings $(GATING_WORK)/in/golden.findings -o $(GATING_WORK)/in/golden.v \
	  $(gating_golden_files) > $(GATING_WORK)/ref.log 2>&1 \
	  || { tail -20 $(GATING_WORK)/ref.log; exit 1; }

	python3 tools/equivalence/netlist_copy.py $(GATING_NETLIST) $(GATING_WORK)/in/net.v \
	  --top $(LEVEL) --remove-port scan_out

	python3 tools/equivalence/write_job.py --design designs/$(LEVEL).json --template gating_job.yaml \
	  --reset-cycles $(GATING_RESET_CYCLES) --findings $(GATING_WORK)/in/golden.findings \
	  --liberty $(SS_LIB_FILES) $(MACRO_LIB_FILES) \
	  --threads $(EQUIVALENCE_THREADS) --budget $(GATING_BUDGET) --output $(GATING_WORK)/job.yaml

	cd $$(realpath $(GATING_WORK)) || exit 1; \
	  $(EQCHECK_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; echo $$status > eqcheck.rc; \
	  grep -v 'diagnosis: suspect' eqcheck.out | tail -6; exit $$status
