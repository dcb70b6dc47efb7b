# Implementation flow of the partitions, included by the top Makefile

FLOW_LIB := flow/lib
FLOW_COMMON := $(FLOW_LIB)/platform.tcl $(FLOW_LIB)/common.tcl
export TMPDIR ?= /tmp

# A stage is redone when the content of one of its inputs changes, not its date. The inputs are hashed
# into build/BLOCK/.inputs/STAGE on every run, and that file is replaced only when the hash differs.
define input_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define openroad_stage
	@mkdir -p $(dir $@)logs
	set -o pipefail; BLOCK=$(1) FLOW_SDC=$(4) $(5) openroad -no_init -no_splash -exit $(FLOW_LIB)/$(2).tcl 2>&1 \
		| tee $(dir $@)logs/$(3).log
endef

.PHONY: FORCE bank-synth bank-floorplan bank-global-place bank-place bank-checks bank-image \
	bank-check-floorplan ci-bank-place bank-trial-route bank-cts bank-global-route bank-route bank-eco bank-final bank-gds scan-sim-bank clean-bank

# icache_bank
BANK := build/icache_bank
BANK_SETUP := flow/icache_bank/setup.tcl
BANK_SDC ?= constraints/icache_bank_func.sdc
BANK_MODE_SDCS ?= $(BANK_SDC) constraints/icache_bank_scan_shift.sdc
BANK_RTL = $(sort $(wildcard rtl/common/*.sv rtl/bank/*.sv))

$(BANK)/.inputs/synth: FORCE $(BANK_RTL) $(FLOW_LIB)/synth.tcl $(FLOW_LIB)/platform.tcl $(BANK_SETUP)
	$(input_stamp)

$(BANK)/1_synth.v: $(BANK)/.inputs/synth
	@mkdir -p $(BANK)/logs
	set -o pipefail; BLOCK=icache_bank yosys -c $(FLOW_LIB)/synth.tcl 2>&1 | tee $(BANK)/logs/1_synth.log > /dev/null
	@cat $(BANK)/reports/synth_cells.txt

$(BANK)/.inputs/floorplan: FORCE $(BANK)/1_synth.v $(FLOW_COMMON) $(FLOW_LIB)/floorplan.tcl \
		flow/icache_bank/floorplan.tcl $(FLOW_LIB)/scan.tcl $(BANK_SETUP) $(BANK_SDC)
	$(input_stamp)

$(BANK)/2_floorplan.odb: $(BANK)/.inputs/floorplan
	$(call openroad_stage,icache_bank,floorplan,2_floorplan,$(BANK_SDC))

$(BANK)/.inputs/global_place: FORCE $(BANK)/2_floorplan.odb $(FLOW_COMMON) $(FLOW_LIB)/global_place.tcl \
		$(FLOW_LIB)/scan.tcl $(BANK_SETUP) $(BANK_SDC)
	$(input_stamp)

$(BANK)/3_1_global_place.odb: $(BANK)/.inputs/global_place
	$(call openroad_stage,icache_bank,global_place,3_1_global_place,$(BANK_SDC))

$(BANK)/.inputs/place: FORCE $(BANK)/3_1_global_place.odb $(FLOW_COMMON) $(FLOW_LIB)/place.tcl \
		$(FLOW_LIB)/report.tcl $(BANK_SETUP) $(BANK_SDC)
	$(input_stamp)

$(BANK)/3_place.odb: $(BANK)/.inputs/place
	$(call openroad_stage,icache_bank,place,3_place,$(BANK_SDC))

BANK_ROUTE_SETUP := flow/icache_bank/route.tcl
BANK_LATE := $(FLOW_COMMON) $(BANK_SETUP) $(BANK_ROUTE_SETUP) $(BANK_SDC)

$(BANK)/.inputs/cts: FORCE $(BANK)/3_place.odb $(BANK_LATE) $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/clock.tcl $(FLOW_LIB)/hold.tcl $(FLOW_LIB)/report.tcl \
		flow/icache_bank/clock.tcl
	$(input_stamp)

$(BANK)/4_cts.odb: $(BANK)/.inputs/cts
	$(call openroad_stage,icache_bank,cts,4_cts,$(BANK_SDC))

$(BANK)/.inputs/global_route: FORCE $(BANK)/4_cts.odb $(BANK_LATE) $(FLOW_LIB)/global_route.tcl $(FLOW_LIB)/hold.tcl \
		$(FLOW_LIB)/report.tcl flow/icache_bank/global_route_setup.tcl
	$(input_stamp)

$(BANK)/5_1_global_route.odb: $(BANK)/.inputs/global_route
	$(call openroad_stage,icache_bank,global_route,5_1_global_route,$(BANK_SDC))

$(BANK)/.inputs/detail_route: FORCE $(BANK)/5_1_global_route.odb $(BANK_LATE) $(FLOW_LIB)/detail_route.tcl
	$(input_stamp)

$(BANK)/5_2_route.odb: $(BANK)/.inputs/detail_route
	$(call openroad_stage,icache_bank,detail_route,5_2_route,$(BANK_SDC))

# ECO on the routed database: repair on extracted parasitics, and a route of the nets that it changed
$(BANK)/.inputs/eco: FORCE $(BANK)/5_2_route.odb $(BANK_LATE) $(FLOW_LIB)/eco_extract.tcl $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_2_route.tcl $(FLOW_LIB)/eco_procs.tcl scripts/route_hazards.py $(FLOW_LIB)/hold.tcl $(FLOW_LIB)/report.tcl \
		flow/icache_bank/eco.tcl
	$(input_stamp)

$(BANK)/5_3_eco.odb: $(BANK)/.inputs/eco
	$(call openroad_stage,icache_bank,eco_extract,5_3_eco_extract,$(BANK_SDC))
	$(call openroad_stage,icache_bank,eco,5_3_eco,$(BANK_SDC))

$(BANK)/.inputs/final: FORCE $(BANK)/5_3_eco.odb $(BANK_LATE) $(FLOW_LIB)/final.tcl $(FLOW_LIB)/clock_slew.tcl $(FLOW_LIB)/report.tcl
	$(input_stamp)

$(BANK)/6_final.odb: $(BANK)/.inputs/final
	$(call openroad_stage,icache_bank,final,6_final,$(BANK_SDC))

# GDS: the routed DEF with the cells' layouts. The SRAM models have no layout and stay empty cells.
# KLayout reads the LEFs from paths relative to the DEF's folder, so the technology file is written there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --lef-files $(KIT_LEFS) $(2) --reference-dir $(1)
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(3) -rd in_def=$(1)/6_final.def \
		-rd in_files="$(KIT_GDS) $(4)" -rd seal_file="" -rd out_file=$(1)/6_final.gds \
		-rd tech_file=$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 \
		| tee $(1)/logs/6_gds.log
endef

BANK_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(BANK)/6_final.gds: $(BANK)/6_final.odb
	$(call stream_gds,$(BANK),$(BANK_MACRO_LEFS),icache_bank,)

bank-cts: $(BANK)/4_cts.odb
bank-global-route: $(BANK)/5_1_global_route.odb
bank-route: $(BANK)/5_2_route.odb
bank-eco: $(BANK)/5_3_eco.odb
bank-final: $(BANK)/6_final.odb
bank-gds: $(BANK)/6_final.gds

bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_floorplan.odb
bank-global-place: $(BANK)/3_1_global_place.odb
bank-place: $(BANK)/3_place.odb

# Gate for every landing: constraints of both modes, macros and supplies of the globally placed bank
bank-checks: $(BANK)/3_1_global_place.odb
	set -o pipefail; layout=1; for sdc in $(BANK_MODE_SDCS); do \
		BLOCK=icache_bank FLOW_SDC=$$sdc FLOW_DB=$< FLOW_CHECK_LAYOUT=$$layout \
			openroad -no_init -no_splash -exit $(FLOW_LIB)/checks.tcl 2>&1 \
			| tee $(BANK)/logs/checks_$$(basename $$sdc .sdc).log || exit 1; \
		layout=0; \
	done

# Floorplan and scan targets, on the legal placement
bank-check-floorplan: $(BANK)/3_place.odb
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py -- --db $< \
		--setup $(BANK_SETUP) --scan stitched

ci-bank-place: bank-checks bank-check-floorplan

# Scan shift through every chain of the bank (BANK_SCAN_STAGE=3_place for the placed bank)
BANK_SCAN_STAGE ?= 6_final
scan-sim-bank: $(BANK)/$(BANK_SCAN_STAGE).odb
	python3 tests/scan/scan_sim.py --design icache_bank --db $< --chains $(BANK)/scan_chains.txt \
		--work build/scan/icache_bank

# Trial global route of the placed bank, before the clock tree, for the congestion of a floorplan
bank-trial-route: $(BANK)/3_place.odb
	@mkdir -p $(BANK)/logs
	set -o pipefail; BLOCK=icache_bank FLOW_SDC=$(BANK_SDC) FLOW_TRIAL=1 openroad -no_init -no_splash -exit \
		$(FLOW_LIB)/global_route.tcl 2>&1 | tee $(BANK)/logs/5_1_trial_route.log

# Picture of the placed bank
bank-image: $(BANK)/3_place.odb
	set -o pipefail; BLOCK=icache_bank FLOW_DB=$< openroad -no_init -no_splash -exit $(FLOW_LIB)/write_def.tcl \
		2>&1 | tail -1
	klayout -zz -r $(FLOW_LIB)/layout_image.py -rd layout=$(BANK)/3_place.def -rd image=$(BANK)/bank_placed.png

clean-bank:
	rm -rf $(BANK)
