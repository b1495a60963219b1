# The kit's extra DRC rules on each layout, in a run of its own
#
# The whole sign-off runs leave the extra rules out (the configurations'
# [decks] table). Each run here reads a copy of a layout's configuration
# whose shared part sets extra_rules = true, and runs only the drc check.

.PHONY: drc-extra

# extra_drc NAME PREREQUISITES CONFIG: the copy keeps the configuration's
# file name, which names the run
define extra_drc
.PHONY: drc-extra-$(1)
drc-extra-$(1): $(2)
	@mkdir -p build/drc/$(1)
	sed 's/^extra_rules = false$$$$/extra_rules = true/' signoff/liger_rfi.common.toml > build/drc/$(1)/common.toml
	@grep -q '^extra_rules = true$$$$' build/drc/$(1)/common.toml || { echo "no extra_rules line in signoff/liger_rfi.common.toml"; exit 1; }
	sed 's|"signoff/liger_rfi.common.toml"|"build/drc/$(1)/common.toml"|' $(3) > build/drc/$(1)/$(notdir $(3))
	@grep -q '"build/drc/$(1)/common.toml"' build/drc/$(1)/$(notdir $(3)) || { echo "$(3) does not include the shared configuration"; exit 1; }
	signoff run build/drc/$(1)/$(notdir $(3)) --only drc --out build/signoff/drc-$(1)
endef

$(eval $(call extra_drc,base,gds,signoff/liger_rfi.toml))
$(eval $(call extra_drc,eco1,eco1-gds eco1-sources,signoff/liger_rfi_eco1.toml))
$(eval $(call extra_drc,eco2,eco2-gds eco2-sources,signoff/liger_rfi_eco2.toml))

drc-extra: drc-extra-base drc-extra-eco1 drc-extra-eco2
