.PHONY: xcheck scan_check

# four-state reset check of the rtl, three release orders
xcheck:
	tests/xcheck/run.sh

# scan flush of a placed or routed database
SCAN_DB ?= $(BUILD)/place/$(DESIGN_NAME).odb
scan_check: $(SCAN_DB)
	tests/scan/run.sh $<
