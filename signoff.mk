# full sign-off: every level from a clean build to GDS, then the sign-off
# command at each level, the own checks, the equivalence of the routed
# netlists and the proof of the clock gates against release 1.0.1's RTL;
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-layouts signoff-partitions signoff-top signoff-gating release

signoff: signoff-layouts
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/verdicts
	-@$(MAKE) --no-print-directory -j 2 signoff-partitions signoff-gating
	-@$(MAKE) --no-print-directory signoff-top
	-@$(MAKE) --no-print-directory -k checks > $(SIGNOFF_OUT)/checks.out 2>&1 \
	  && echo "checks PASS" >> $(SIGNOFF_OUT)/verdicts || echo "checks FAIL (see $(SIGNOFF_OUT)/checks.out)" >> $(SIGNOFF_OUT)/verdicts
	-@$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=final.v > $(SIGNOFF_OUT)/equivalence.out 2>&1 \
	  && echo "equivalence PASS" >> $(SIGNOFF_OUT)/verdicts || echo "equivalence FAIL (see $(SIGNOFF_OUT)/equivalence.out)" >> $(SIGNOFF_OUT)/verdicts
	@python3 -c "import sys, glob; \
	  verdicts = [open(f).read().strip().splitlines()[-1] for f in sorted(glob.glob('$(SIGNOFF_OUT)/*.log'))]; \
	  verdicts += open('$(SIGNOFF_OUT)/verdicts').read().split('\n'); verdicts = [v for v in verdicts if v]; \
	  print('\n'.join(verdicts)); \
	  passed = len(verdicts) == 6 and all(v.startswith(('SIGNOFF PASS', 'checks PASS', 'equivalence PASS', 'gating-equivalence PASS')) for v in verdicts); \
	  sys.exit(0 if passed else 1)"

signoff-layouts:
	$(MAKE) --no-print-directory layouts

# the clock gates' proof, beside the partitions' sign-off runs
signoff-gating:
	@mkdir -p $(SIGNOFF_OUT)
	-@$(MAKE) --no-print-directory gating-equivalence > $(SIGNOFF_OUT)/gating_equivalence.out 2>&1 \
	  && echo "gating-equivalence PASS" >> $(SIGNOFF_OUT)/verdicts \
	  || echo "gating-equivalence FAIL (see $(SIGNOFF_OUT)/gating_equivalence.out)" >> $(SIGNOFF_OUT)/verdicts

# one whole run at a time: each takes most of the machine's memory
signoff-partitions:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/grs_lane.toml -j 4 $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/grs_lane.log 2>&1; tail -3 $(SIGNOFF_OUT)/grs_lane.log
	signoff run signoff/grs_tile_fetch.toml -j 4 $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/grs_tile_fetch.log 2>&1; tail -3 $(SIGNOFF_OUT)/grs_tile_fetch.log

signoff-top:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/grs_top.toml -j 4 $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/grs_top.log 2>&1; tail -3 $(SIGNOFF_OUT)/grs_top.log

# Release bars at every level, one run at a time, on the layouts that a
# recorded `make signoff` judged: a release run compares its figures with
# runs/signoff.csv. Each level's run has a folder of its own, so the top's
# levels check still reads the partitions' sign-off runs.
RELEASE_OUT = $(BUILD)/release
RELEASE_JOBS ?= 8
release:
	@mkdir -p $(RELEASE_OUT)
	@status=0; for level in grs_lane grs_tile_fetch grs_top; do \
	  signoff run signoff/$$level.toml -j $(RELEASE_JOBS) --release --out $(RELEASE_OUT)/$$level \
	    > $(RELEASE_OUT)/$$level.log 2>&1 || status=1; \
	  tail -1 $(RELEASE_OUT)/$$level.log; \
	done; exit $$status
