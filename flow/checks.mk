SIGNOFF_CONFIG = signoff/retime_engine.toml
CHECKS = $(BUILD)/checks

.PHONY: ci model_check generated_check mux_check function_check early_check signoff signoff_run picture

# generated files equal what their generators write now; the hand-written
# broken inputs (.sv, .tcl and .py) stand beside them and are left out
generated_check:
	@mkdir -p $(CHECKS)/cases
	python3 model/generate_cases.py --output $(CHECKS)/cases > $(CHECKS)/cases.log
	diff -r -q $(CHECKS)/cases tests/cases --exclude='*.sv' --exclude='*.tcl' --exclude='*.py'
	python3 model/emit_coefficient_table.py --output $(CHECKS)/coefficient_table.sv
	cmp $(CHECKS)/coefficient_table.sv rtl/coefficient_table.sv

model_check:
	python3 model/check_model.py

mux_check:
	tests/mux/run.sh

function_check: platform
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early_check: $(BUILD)/global_place/$(DESIGN_NAME).odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early

# the CI run stops after global placement
ci: generated_check model_check mux_check xcheck reset_check function_check
	$(MAKE) global_place
	$(MAKE) check_floorplan CHECKED_DB=$(BUILD)/global_place/$(DESIGN_NAME).odb
	$(MAKE) scan_check SCAN_DB=$(BUILD)/global_place/$(DESIGN_NAME).odb
	$(MAKE) early_check

# everything from the checkout to GDS, then the sign-off and the own checks;
# a failing check does not stop the others, and the target fails at the end;
# SIGNOFF_ARGS=--record renews runs/signoff.csv
FINAL_DB = $(BUILD)/final/$(DESIGN_NAME).odb
OWN_CHECKS = mux_check mux_engine_check mux_netlist_check xcheck reset_check scan_check clock_report idle_power views view_check
signoff: $(FINAL_DB) $(BUILD)/final/$(DESIGN_NAME).gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_DB=$(FINAL_DB) CLOCK_REPORT_DB=$(FINAL_DB) MUX_DB=$(FINAL_DB) \
	    POWER_DB=$(FINAL_DB) POWER_SPEF=$(BUILD)/final/$(DESIGN_NAME).spef || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

signoff_run:
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full

# layout picture of a database, for runs/ and the README
PICTURE_DB ?= $(BUILD)/place/$(DESIGN_NAME).odb
PICTURE_PNG ?= runs/placed.png
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl
