# views for chip integration
HANDOFF ?= $(BUILD)/handoff
HANDOFF_DIR = $(HANDOFF)/$(LEVEL)
HANDOFF_WORK = $(HANDOFF)/work/$(LEVEL)
HANDOFF_MAKE = $(MAKE) --no-print-directory

.PHONY: handoff handoff-check handoff-level handoff-check-level \
  $(addsuffix -handoff,$(LEVELS)) $(addsuffix -handoff-check,$(LEVELS))

# partitions first, because the top's read-back links their views
handoff:
	$(foreach l,$(LEVELS),$(HANDOFF_MAKE) LEVEL=$(l) handoff-level &&) true

handoff-check:
	@status=0; \
	for level in $(LEVELS); do \
	  $(HANDOFF_MAKE) LEVEL=$$level handoff-check-level || status=1; \
	done; \
	exit $$status

$(addsuffix -handoff,$(LEVELS)): %-handoff:
	$(HANDOFF_MAKE) LEVEL=$* handoff-level

$(addsuffix -handoff-check,$(LEVELS)): %-handoff-check:
	$(HANDOFF_MAKE) LEVEL=$* handoff-check-level

handoff-level: $(HANDOFF_DIR)/SHA256SUMS

# The views are made from the final layout as it stands, which make layouts
# builds. They are not a prerequisite here, so that a hand-off never starts
# the flow, and their content is in the key.
HANDOFF_LAYOUT = $(addprefix $(R)/,final.odb final.def final.gds final.spef)
HANDOFF_INPUTS = flow/load.tcl flow/abstract.tcl flow/handoff.tcl $(CONSTRAINT_FILES) $(HANDOFF_LAYOUT) \
  $(PARTITION_LEF_FILES) $(PARTITION_LIB_FILES)
$(HANDOFF_WORK)/handoff.key: FORCE
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: no $$file, build the layouts first"; exit 1; }; \
	done
	@$(call write_key,ASAP7_USE_VT EXTRACTION_RULES,$(HANDOFF_INPUTS))

# Liberty one corner a session, and the LEF with the slow one
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_WORK)/handoff.key
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)/views
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/views
	VIEWS_DIR=$(HANDOFF_WORK)/views $(call run_pnr_corner,flow/abstract.tcl,$(HANDOFF_WORK)/liberty_ss.log,ss)
	VIEWS_DIR=$(HANDOFF_WORK)/views $(call run_pnr_corner,flow/abstract.tcl,$(HANDOFF_WORK)/liberty_tt.log,tt)
	VIEWS_DIR=$(HANDOFF_WORK)/views $(call run_pnr_corner,flow/abstract.tcl,$(HANDOFF_WORK)/liberty_ff.log,ff)
	cp $(HANDOFF_WORK)/views/$(LEVEL).lef $(foreach c,ss tt ff,$(HANDOFF_WORK)/views/$(LEVEL)_$(c).lib) $(HANDOFF_DIR)/
	MODE=func VIEWS_DIR=$(HANDOFF_DIR) $(call run_pnr,flow/handoff.tcl,$(HANDOFF_WORK)/func.log)
	MODE=shift VIEWS_DIR=$(HANDOFF_DIR) $(call run_pnr,flow/handoff.tcl,$(HANDOFF_WORK)/shift.log)
	cp $(R)/final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(R)/final.spef $(HANDOFF_DIR)/$(LEVEL)_typical.spef
	cd $(HANDOFF_DIR) && sha256sum $(LEVEL)* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

# Each view is read back in a fresh session, as an integrator would read it,
# and every step runs even after another one failed.
HANDOFF_CHECK_DIR = $(HANDOFF)/check/$(LEVEL)
HANDOFF_CHECKS = lef-liberty timing-func-ss timing-func-ff timing-shift-ss timing-shift-ff liberty-ports \
  physical-netlist
HANDOFF_CHECK_LIMIT = 900

handoff-check-level:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(HANDOFF_MAKE) -k $(addprefix handoff-check-,$(HANDOFF_CHECKS))

# one read-back and its result line: $(1) name, then the command
handoff_step = { $(2); } > $(HANDOFF_CHECK_DIR)/$(1).log 2>&1 \
  && ! grep -q '^\[ERROR' $(HANDOFF_CHECK_DIR)/$(1).log \
  && echo "HANDOFF $(LEVEL) $(1) PASS" \
  || { echo "HANDOFF $(LEVEL) $(1) FAIL (see $(HANDOFF_CHECK_DIR)/$(1).log)"; tail -4 $(HANDOFF_CHECK_DIR)/$(1).log; exit 1; }

.PHONY: $(addprefix handoff-check-,$(HANDOFF_CHECKS))
handoff-check-lef-liberty:
	@$(call handoff_step,lef-liberty,HANDOFF_DIR=$(HANDOFF_DIR) $(call run_check,checks/handoff_views.tcl,$(HANDOFF_CHECK_LIMIT)))

$(filter handoff-check-timing-%,$(addprefix handoff-check-,$(HANDOFF_CHECKS))): handoff-check-timing-%:
	@$(call handoff_step,timing-$*,MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  HANDOFF_DIR=$(HANDOFF_DIR) $(call run_check,checks/handoff_timing.tcl,$(HANDOFF_CHECK_LIMIT)))

handoff-check-physical-netlist:
	@$(call handoff_step,physical-netlist,HANDOFF_DIR=$(HANDOFF_DIR) $(call run_check,checks/handoff_physical.tcl,$(HANDOFF_CHECK_LIMIT)))

handoff-check-liberty-ports:
	@$(call handoff_step,liberty-ports,python3 checks/handoff_ports.py --top $(LEVEL) --netlist $(HANDOFF_DIR)/$(LEVEL).v \
	  --liberty $(foreach c,ss tt ff,$(HANDOFF_DIR)/$(LEVEL)_$(c).lib))
