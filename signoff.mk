# full sign-off: every level from a clean build to GDS, then the sign-off
# command at each level and the own checks
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: signoff signoff-layouts signoff-partitions signoff-top

signoff: signoff-layouts
	-@$(MAKE) --no-print-directory signoff-partitions
	-@$(MAKE) --no-print-directory signoff-top
	-@$(MAKE) --no-print-directory checks
	-@$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=final.v
	@python3 -c "import sys, glob; \
	  verdicts = [open(f).read().strip().splitlines()[-1] for f in sorted(glob.glob('$(SIGNOFF_OUT)/*.log'))]; \
	  print('\n'.join(verdicts)); sys.exit(0 if verdicts and all(v.startswith('SIGNOFF PASS') for v in verdicts) else 1)"

signoff-layouts:
	$(MAKE) --no-print-directory layouts

# one whole run at a time: each takes most of the machine's memory
signoff-partitions:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/grs_lane.toml -j 4 > $(SIGNOFF_OUT)/grs_lane.log 2>&1; tail -3 $(SIGNOFF_OUT)/grs_lane.log
	signoff run signoff/grs_tile_fetch.toml -j 4 > $(SIGNOFF_OUT)/grs_tile_fetch.log 2>&1; tail -3 $(SIGNOFF_OUT)/grs_tile_fetch.log

signoff-top:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/grs_top.toml -j 4 > $(SIGNOFF_OUT)/grs_top.log 2>&1; tail -3 $(SIGNOFF_OUT)/grs_top.log
