SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
PLATFORM_BUILD = build/platform

SRAM_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_BUILD)/$(sram).lef)
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_BUILD)/$(sram)_TT_1p8V_25C.lib)

.PHONY: platform
platform: $(SRAM_LEFS) $(SRAM_LIBS)

# the kit's 0.04 ns limit on every SRAM input stops repair_design at the slow
# corner, so the copy drops it and the SDC sets a transition limit instead
$(PLATFORM_BUILD)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib flow/platform.mk
	@mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@

# the kit's LEFs carry no antenna data, so the router would never protect
# the SRAM inputs, and each one gets the gate area of a small buffer
$(PLATFORM_BUILD)/%.lef: $(SRAM_DIR)/lef/%.lef flow/platform.mk
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@
