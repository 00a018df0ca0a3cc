# idle power against full load, from the workload on a database of the flow
# (the final one with POWER_SPEF set to its SPEF)
POWER_DB ?= $(BUILD)/place/$(DESIGN_NAME).odb
POWER_SPEF ?=

.PHONY: idle_power
idle_power: $(POWER_DB)
	$(TIME) tests/power/run.sh --out $(BUILD)/power $(if $(POWER_SPEF),--spef $(POWER_SPEF)) $<
