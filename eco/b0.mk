# Stepping B0: the frozen RTL with eco/b0.patch applied, in a copy under build/b0

B0_DIR := build/b0
B0_RTL := $(B0_DIR)/rtl
A0_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv))

.PHONY: b0_rtl

# The copy is made again only when the patch or the frozen RTL changes. Fuzz is off, so a patch that
# no longer matches the RTL line for line fails here.
$(B0_DIR)/rtl.sha256: eco/b0.patch $(A0_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(B0_RTL)/patched: $(B0_DIR)/rtl.sha256
	@echo "== b0 rtl"
	@rm -rf $(B0_RTL)
	@cp -r rtl $(B0_RTL)
	@patch -p1 -F0 -s --no-backup-if-mismatch -d $(B0_DIR) < eco/b0.patch || { rm -rf $(B0_RTL); exit 1; }
	@touch $@

b0_rtl: $(B0_RTL)/patched
