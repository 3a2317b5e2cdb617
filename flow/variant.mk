# Lane-count variants
# The RTL takes its lane count from ncic_pkg.sv. A variant builds the same
# RTL at another count, with the same flow, into a build folder of its own;
# the margin table is calibrated on such layouts.

VARIANT_LANES ?= 4
VARIANT_BUILD := $(BUILD)/lanes$(VARIANT_LANES)
VARIANT_PKG := $(VARIANT_BUILD)/rtl/ncic_pkg.sv

.PHONY: variant
variant:
	@mkdir -p $(dir $(VARIANT_PKG))
	sed -E 's/(localparam int LANES = )[0-9]+;/\1$(VARIANT_LANES);/' rtl/ncic_pkg.sv > $(VARIANT_PKG).new
	@grep -q 'localparam int LANES = $(VARIANT_LANES);' $(VARIANT_PKG).new || { echo "variant: no lane count set"; exit 1; }
	@cmp -s $(VARIANT_PKG).new $(VARIANT_PKG) && rm $(VARIANT_PKG).new || mv $(VARIANT_PKG).new $(VARIANT_PKG)
	$(MAKE) gds BUILD=$(VARIANT_BUILD) RTL_FILES="$(VARIANT_PKG) $(filter-out rtl/ncic_pkg.sv,$(RTL_FILES))"
