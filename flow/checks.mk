# Targets that the sign-off command does not measure, and flat timing across both levels

.PHONY: check-targets-bank check-targets-top flat-timing

CHECK_THREADS ?= $(or $(THREADS),4)
CHECK_TARGETS := openroad -python -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_targets.py --
SIGNOFF_OUT ?= build/signoff

# Bank: starting utilization on the floorplan, Vt mix and clock slew on the final layout
TARGETS_BANK_FLOORPLAN ?= build/icache_bank/2_floorplan.odb
TARGETS_BANK_DB ?= build/icache_bank/6_final.odb

check-targets-bank: $(TARGETS_BANK_FLOORPLAN) $(TARGETS_BANK_DB)
	status=0; \
	$(CHECK_TARGETS) --db $(TARGETS_BANK_FLOORPLAN) --setup flow/icache_bank/setup.tcl \
		--check starting_utilization || status=1; \
	$(CHECK_TARGETS) --db $(TARGETS_BANK_DB) --setup flow/icache_bank/setup.tcl \
		--check slvt_share,clock_slew --parasitics $(SIGNOFF_OUT)/icache_bank/parasitics || status=1; \
	exit $$status

# Top: channels, Vt mix and clock slew on the final layout
TARGETS_TOP_DB ?= build/icache_top/6_final.odb

check-targets-top: $(TARGETS_TOP_DB)
	$(CHECK_TARGETS) --db $(TARGETS_TOP_DB) --setup flow/icache_top/setup.tcl \
		--check channels,slvt_share,clock_slew --parasitics $(SIGNOFF_OUT)/icache_top/parasitics

# Flat timing from the layouts and parasitics that the sign-off runs of both levels leave behind
flat-timing:
	python3 scripts/flat_timing.py --threads $(CHECK_THREADS) --report-dir build/flat \
		--top-netlist $(SIGNOFF_OUT)/icache_top/layout/final.v \
		--bank-netlist $(SIGNOFF_OUT)/icache_bank/layout/final.v \
		--top-spef '$(SIGNOFF_OUT)/icache_top/parasitics/{corner}.spef' \
		--bank-spef '$(SIGNOFF_OUT)/icache_bank/parasitics/{corner}.spef'
