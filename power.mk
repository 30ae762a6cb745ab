# power of every level split by function, from the sign-off command's output
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_OUT ?= $(BUILD)/power_report

.PHONY: power-report
power-report:
	python3 flow/power_report.py --signoff $(POWER_SIGNOFF) --out $(POWER_OUT)
