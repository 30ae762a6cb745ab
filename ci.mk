# continuous integration, run by .ci/run through `make ci`
CI_OUT = $(BUILD)/ci
CI_PYTHON = $(CI_OUT)/venv/bin/python
PLACED_LEVELS = grs_lane grs_tile_fetch grs_top
CI_GROUPS = lock,design,bench,coverage,mutants

.PHONY: $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-early-,$(PLACED_LEVELS)) ci ci-python ci-model ci-check-selftest ci-formal formal ci-function ci-flow ci-early ci-floorplan ci-equivalence

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/results
	-@$(MAKE) --no-print-directory ci-model
	-@$(MAKE) --no-print-directory ci-check-selftest
	-@$(MAKE) --no-print-directory -k -j 3 ci-formal ci-function ci-flow
	-@$(MAKE) --no-print-directory ci-floorplan
	@python3 -c "import sys; lines = open('$(CI_OUT)/results').read().split(); \
	  passed = lines.count('PASS'); failed = lines.count('FAIL'); \
	  print(f'{passed} passed, {failed} failed'); sys.exit(1 if failed or not passed else 0)"

# record one step's outcome: $(1) name, then the command
ci_step = { $(2); } > $(CI_OUT)/$(1).log 2>&1 \
  && { echo "$(1) PASS" >> $(CI_OUT)/results; echo "PASS $(1)"; } \
  || { echo "$(1) FAIL" >> $(CI_OUT)/results; echo "FAIL $(1) (see $(CI_OUT)/$(1).log)"; tail -15 $(CI_OUT)/$(1).log; exit 1; }

$(CI_PYTHON):
	python3 -m venv $(CI_OUT)/venv
	$(CI_OUT)/venv/bin/pip install --quiet numpy pytest

ci-model: $(CI_PYTHON)
	@$(call ci_step,model,$(CI_PYTHON) -m pytest -q -p no:cacheprovider tests/model)

ci-check-selftest:
	@$(call ci_step,check_selftest,PNR_EXE="$(PNR_EXE)" SIM_RUN="$(SIM_RUN)" OPENROAD="$(OPENROAD)" bash checks/selftest.sh)

# bench, mutants and the lock at every level, the three side by side
ci-function:
	@$(MAKE) --no-print-directory -j 3 $(addprefix ci-function-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)):
	@$(call ci_step,function_$(@:ci-function-%=%),signoff run signoff/$(@:ci-function-%=%).toml -j 2 --only $(CI_GROUPS) --out $(CI_OUT)/signoff_$(@:ci-function-%=%))

# Every level through detailed routing and the ECO stage, to GDS and views.
# Each level's early sign-off run starts once the level is placed, and its
# equivalence check once it is routed, beside the rest of the flow.
ci-flow:
	@$(call ci_step,flow_placed,$(MAKE) --no-print-directory -j 2 grs_lane-place grs_tile_fetch-place)
	-@$(MAKE) --no-print-directory -k -j 4 $(addprefix ci-routed-,$(PARTITION_LEVELS)) \
	  $(addprefix ci-early-,$(PARTITION_LEVELS))
	@$(call ci_step,flow_grs_top_placed,$(MAKE) --no-print-directory grs_top-place)
	-@$(MAKE) --no-print-directory -k -j 2 ci-routed-grs_top ci-early-grs_top
	@$(call ci_step,flow_gate,python3 checks/flow_gate.py --stage final $(PLACED_LEVELS))

PARTITION_LEVELS = grs_lane grs_tile_fetch
.PHONY: $(addprefix ci-routed-,$(PLACED_LEVELS))
$(addprefix ci-routed-,$(PLACED_LEVELS)): ci-routed-%:
	@$(call ci_step,flow_$*,$(MAKE) --no-print-directory $*-all)
	@$(call ci_step,equivalence_$*,$(MAKE) --no-print-directory equivalence-$* EQUIVALENCE_NETLIST=final.v)

ci-early: $(addprefix ci-early-,$(PLACED_LEVELS))

$(addprefix ci-early-,$(PLACED_LEVELS)):
	@$(call ci_step,early_$(@:ci-early-%=%),signoff run signoff/$(@:ci-early-%=%).toml -j 3 --early $(BUILD)/$(@:ci-early-%=%)/place.def --out $(CI_OUT)/early_$(@:ci-early-%=%))

ci-floorplan:
	@$(call ci_step,floorplan_rules,CHECK_PENDING=signoff/pending python3 checks/floorplan_rules.py --build $(BUILD) --lef $(CHECK_LEFS))

ci-equivalence:
	@$(call ci_step,equivalence,$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=final.v)

formal:
	bash formal/run_proofs.sh

ci-formal:
	@$(call ci_step,formal,bash formal/run_proofs.sh)
