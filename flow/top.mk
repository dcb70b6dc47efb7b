# Top level and the bank's views for it, included by the top Makefile after flow/flow.mk

.PHONY: bank-views top-synth top-floorplan top-global-place top-place top-cts top-global-route top-route top-eco top-eco-2 top-eco-3 top-eco-4 \
	top-final top-gds top-trial-route top-image \
	top-checks top-check-floorplan clean-top

# Bank views
# The top reads the bank as an abstract LEF and one Liberty a corner, each written in a session of its
# own, from the routed bank with its extracted parasitics.
BANK_VIEW_DB ?= $(BANK)/6_final.odb
BANK_VIEWS := $(BANK)/views/icache_bank.lef $(BANK)/views/icache_bank_slow.lib \
	$(BANK)/views/icache_bank_typical.lib $(BANK)/views/icache_bank_fast.lib

$(BANK)/.inputs/views: FORCE $(BANK_VIEW_DB) $(FLOW_COMMON) $(FLOW_LIB)/abstract.tcl $(BANK_SETUP) $(BANK_SDC)
	$(input_stamp)

define bank_view
	@mkdir -p $(BANK)/views/logs
	BLOCK=icache_bank VIEW=$(1) FLOW_DB=$(BANK_VIEW_DB) FLOW_SDC=$(BANK_SDC) \
		FLOW_SPEF=$(if $(filter %6_final.odb,$(BANK_VIEW_DB)),$(BANK)/6_final.spef) \
		FLOW_CLOCK_TREE=$(if $(filter %4_cts.odb %5_1_global_route.odb,$(BANK_VIEW_DB)),1,0) \
		openroad -no_init -no_splash -exit $(FLOW_LIB)/abstract.tcl > $(BANK)/views/logs/$(1).log 2>&1 \
		|| { tail -20 $(BANK)/views/logs/$(1).log; exit 1; }
endef

$(BANK)/views/icache_bank.lef: $(BANK)/.inputs/views
	$(call bank_view,lef)

$(BANK)/views/icache_bank_slow.lib: $(BANK)/.inputs/views
	$(call bank_view,SS)

$(BANK)/views/icache_bank_typical.lib: $(BANK)/.inputs/views
	$(call bank_view,TT)

$(BANK)/views/icache_bank_fast.lib: $(BANK)/.inputs/views
	$(call bank_view,FF)

bank-views: $(BANK_VIEWS)

# icache_top
TOP := build/icache_top
TOP_SETUP := flow/icache_top/setup.tcl
TOP_SDC ?= constraints/icache_top_func.sdc
TOP_MODE_SDCS ?= $(TOP_SDC) constraints/icache_top_scan_shift.sdc
TOP_RTL = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_BANK_SLOW := $(BANK)/views/icache_bank.lef $(BANK)/views/icache_bank_slow.lib
TOP_OPENROAD := $(FLOW_COMMON) $(TOP_SETUP) $(TOP_SDC) $(TOP_BANK_SLOW)

$(TOP)/.inputs/synth: FORCE $(TOP_RTL) $(FLOW_LIB)/synth.tcl $(FLOW_LIB)/platform.tcl $(TOP_SETUP) \
		$(BANK)/views/icache_bank_slow.lib
	$(input_stamp)

$(TOP)/1_synth.v: $(TOP)/.inputs/synth
	@mkdir -p $(TOP)/logs
	set -o pipefail; BLOCK=icache_top yosys -c $(FLOW_LIB)/synth.tcl 2>&1 | tee $(TOP)/logs/1_synth.log > /dev/null
	@cat $(TOP)/reports/synth_cells.txt

$(TOP)/.inputs/floorplan: FORCE $(TOP)/1_synth.v $(TOP_OPENROAD) $(FLOW_LIB)/floorplan.tcl \
		flow/icache_top/floorplan.tcl flow/icache_top/power.tcl flow/icache_top/preplace.tcl
	$(input_stamp)

$(TOP)/2_floorplan.odb: $(TOP)/.inputs/floorplan
	$(call openroad_stage,icache_top,floorplan,2_floorplan,$(TOP_SDC))

$(TOP)/.inputs/global_place: FORCE $(TOP)/2_floorplan.odb $(TOP_OPENROAD) $(FLOW_LIB)/global_place.tcl
	$(input_stamp)

$(TOP)/3_1_global_place.odb: $(TOP)/.inputs/global_place
	$(call openroad_stage,icache_top,global_place,3_1_global_place,$(TOP_SDC))

$(TOP)/.inputs/place: FORCE $(TOP)/3_1_global_place.odb $(TOP_OPENROAD) $(FLOW_LIB)/place.tcl \
		$(FLOW_LIB)/report.tcl
	$(input_stamp)

$(TOP)/3_place.odb: $(TOP)/.inputs/place
	$(call openroad_stage,icache_top,place,3_place,$(TOP_SDC))

TOP_ROUTE_SETUP := flow/icache_top/route.tcl
TOP_LATE := $(TOP_OPENROAD) $(TOP_ROUTE_SETUP) $(BANK)/views/icache_bank_fast.lib

$(TOP)/.inputs/cts: FORCE $(TOP)/3_place.odb $(TOP_LATE) $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/clock.tcl $(FLOW_LIB)/hold.tcl \
		$(FLOW_LIB)/report.tcl flow/icache_top/clock.tcl
	$(input_stamp)

$(TOP)/4_cts.odb: $(TOP)/.inputs/cts
	$(call openroad_stage,icache_top,cts,4_cts,$(TOP_SDC))

$(TOP)/.inputs/global_route: FORCE $(TOP)/4_cts.odb $(TOP_LATE) $(FLOW_LIB)/global_route.tcl $(FLOW_LIB)/hold.tcl \
		$(FLOW_LIB)/report.tcl flow/icache_top/global_route_setup.tcl flow/icache_top/global_route_report.tcl \
		flow/icache_top/crossings.tcl
	$(input_stamp)

$(TOP)/5_1_global_route.odb: $(TOP)/.inputs/global_route
	$(call openroad_stage,icache_top,global_route,5_1_global_route,$(TOP_SDC))

$(TOP)/.inputs/detail_route: FORCE $(TOP)/5_1_global_route.odb $(TOP_LATE) $(FLOW_LIB)/detail_route.tcl
	$(input_stamp)

$(TOP)/5_2_route.odb: $(TOP)/.inputs/detail_route
	$(call openroad_stage,icache_top,detail_route,5_2_route,$(TOP_SDC))

$(TOP)/.inputs/eco: FORCE $(TOP)/5_2_route.odb $(TOP_LATE) $(FLOW_LIB)/eco_extract.tcl $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_2_route.tcl $(FLOW_LIB)/eco_procs.tcl scripts/route_hazards.py flow/icache_top/eco.tcl flow/icache_top/crossings.tcl $(FLOW_LIB)/hold.tcl $(FLOW_LIB)/report.tcl
	$(input_stamp)

$(TOP)/5_3_eco.odb: $(TOP)/.inputs/eco
	$(call openroad_stage,icache_top,eco_extract,5_3_eco_extract,$(TOP_SDC))
	$(call openroad_stage,icache_top,eco,5_3_eco,$(TOP_SDC))

# Second ECO pass, on the first pass's routed database and its extracted parasitics (flow/lib/eco_2.tcl)
$(TOP)/.inputs/eco_2: FORCE $(TOP)/5_3_eco.odb $(TOP_LATE) $(FLOW_LIB)/eco_2.tcl $(FLOW_LIB)/eco_2_route.tcl \
		$(FLOW_LIB)/eco_procs.tcl scripts/route_hazards.py flow/icache_top/eco_2.tcl $(FLOW_LIB)/hold.tcl $(FLOW_LIB)/report.tcl
	$(input_stamp)

$(TOP)/5_4_eco_2.odb: $(TOP)/.inputs/eco_2
	$(call openroad_stage,icache_top,eco_2,5_4_eco_2,$(TOP_SDC))

# Third ECO pass, slew alone, on the second pass's routed database (flow/lib/eco_3.tcl)
$(TOP)/.inputs/eco_3: FORCE $(TOP)/5_4_eco_2.odb $(TOP_LATE) $(FLOW_LIB)/eco_3.tcl $(FLOW_LIB)/eco_2_route.tcl \
		$(FLOW_LIB)/eco_procs.tcl scripts/route_hazards.py flow/icache_top/eco_2.tcl $(FLOW_LIB)/hold.tcl $(FLOW_LIB)/report.tcl
	$(input_stamp)

$(TOP)/5_5_eco_3.odb: $(TOP)/.inputs/eco_3
	$(call openroad_stage,icache_top,eco_3,5_5_eco_3,$(TOP_SDC))

# Fourth ECO pass, the last violations, on the third pass's routed database (flow/icache_top/eco_4.tcl); its
# second step takes the M5 and M7 track obstructions of its route out of the database.
TOP_ECO_4 := flow/icache_top/eco_4.tcl flow/icache_top/eco_4_keepouts.tcl flow/icache_top/crossing_chains.tcl \
	flow/icache_top/eco_2.tcl $(FLOW_LIB)/eco_2_route.tcl $(FLOW_LIB)/eco_procs.tcl scripts/route_hazards.py \
	$(FLOW_LIB)/hold.tcl $(FLOW_LIB)/report.tcl
$(TOP)/.inputs/eco_4: FORCE $(TOP)/5_5_eco_3.odb $(TOP_LATE) $(TOP_ECO_4)
	$(input_stamp)

$(TOP)/5_6_eco_4.odb: $(TOP)/.inputs/eco_4
	@mkdir -p $(TOP)/logs
	set -o pipefail; BLOCK=icache_top FLOW_SDC=$(TOP_SDC) openroad -no_init -no_splash -exit flow/icache_top/eco_4.tcl 2>&1 \
		| tee $(TOP)/logs/5_6_eco_4.log
	set -o pipefail; BLOCK=icache_top FLOW_SDC=$(TOP_SDC) openroad -no_init -no_splash -exit flow/icache_top/eco_4_keepouts.tcl 2>&1 \
		| tee $(TOP)/logs/5_6_eco_4_keepouts.log

$(TOP)/.inputs/final: FORCE $(TOP)/5_6_eco_4.odb $(TOP_LATE) $(FLOW_LIB)/final.tcl $(FLOW_LIB)/clock_slew.tcl $(FLOW_LIB)/report.tcl
	$(input_stamp)

$(TOP)/6_final.odb: $(TOP)/.inputs/final
	$(call openroad_stage,icache_top,final,6_final,$(TOP_SDC),ECO_STAGE=eco_4 ECO_DATABASE=5_6_eco_4)

# The banks' layout comes from their own GDS.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(BANK)/6_final.gds
	$(call stream_gds,$(TOP),$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(BANK)/views/icache_bank.lef,icache_top,$(BANK)/6_final.gds)

# Trial global route of the placed top, before the clock tree, for the congestion of a floorplan
top-trial-route: $(TOP)/3_place.odb
	@mkdir -p $(TOP)/logs
	set -o pipefail; BLOCK=icache_top FLOW_SDC=$(TOP_SDC) FLOW_TRIAL=1 openroad -no_init -no_splash -exit \
		$(FLOW_LIB)/global_route.tcl 2>&1 | tee $(TOP)/logs/5_1_trial_route.log

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-global-place: $(TOP)/3_1_global_place.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-global-route: $(TOP)/5_1_global_route.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-eco-2: $(TOP)/5_4_eco_2.odb
top-eco-3: $(TOP)/5_5_eco_3.odb
top-eco-4: $(TOP)/5_6_eco_4.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds

# Constraints of both modes, macros and supplies of the globally placed top
top-checks: $(TOP)/3_1_global_place.odb
	set -o pipefail; layout=1; for sdc in $(TOP_MODE_SDCS); do \
		BLOCK=icache_top FLOW_SDC=$$sdc FLOW_DB=$< FLOW_CHECK_LAYOUT=$$layout \
			openroad -no_init -no_splash -exit $(FLOW_LIB)/checks.tcl 2>&1 \
			| tee $(TOP)/logs/checks_$$(basename $$sdc .sdc).log || exit 1; \
		layout=0; \
	done

# Floorplan and pin-side targets of the placed top
top-check-floorplan: $(TOP)/3_place.odb
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py -- --db $< \
		--setup $(TOP_SETUP) --scan stitched

# Scan flops are swapped in at the floorplan and stitched in global placement.
$(TOP)/.inputs/floorplan $(TOP)/.inputs/global_place: $(FLOW_LIB)/scan.tcl

# Scan shift through every chain of the top, with the netlist of the bank's view database in each bank. The
# final databases by default; SCAN_STAGE=3_place checks the placed top.
SCAN_STAGE ?= 6_final
.PHONY: scan-sim-top
scan-sim-top: $(TOP)/$(SCAN_STAGE).odb $(BANK_VIEW_DB)
	python3 tests/scan/scan_sim.py --design icache_top --db $< --chains $(TOP)/scan_chains.txt \
		--block icache_bank $(BANK_VIEW_DB) $(BANK)/scan_chains.txt --work build/scan/icache_top

# Picture of the placed top
top-image: $(TOP)/3_place.odb
	set -o pipefail; BLOCK=icache_top FLOW_DB=$< openroad -no_init -no_splash -exit $(FLOW_LIB)/write_def.tcl \
		2>&1 | tail -1
	klayout -zz -r $(FLOW_LIB)/layout_image.py -rd layout=$(TOP)/3_place.def -rd image=$(TOP)/top_placed.png \
		-rd blocks=icache_bank

clean-top:
	rm -rf $(TOP)
