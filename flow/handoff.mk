# Hand-off of both levels from their final databases, included by the top Makefile after flow/checks.mk

.PHONY: handoff handoff-bank handoff-top handoff-budgets handoff-check

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS ?= 4
SIGNOFF_OUT ?= build/signoff

# The flow's scripts write under build/ of the tree that holds them. The hand-off runs them in a staging
# tree whose scripts are links to this checkout's and whose databases are copies, so that nothing is
# written into the flow's folders and a stage that is rebuilt meanwhile cannot change a database under a
# running session. The staged setup caps the thread count.
HANDOFF_TREE := $(HANDOFF_WORK)/tree

define stage_level
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_TREE)/build/$(1) $(HANDOFF_TREE)/flow/$(1) $(HANDOFF_WORK)/$(1).sources
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_TREE)/build/$(1) $(HANDOFF_TREE)/flow/lib $(HANDOFF_TREE)/flow/$(1) \
		$(HANDOFF_TREE)/scripts $(HANDOFF_WORK)/logs
	ln -sf $(CURDIR)/flow/lib/* $(HANDOFF_TREE)/flow/lib/
	ln -sf $(CURDIR)/scripts/bank_budgets.tcl $(HANDOFF_TREE)/scripts/
	printf 'source %s\nset threads %s\n' $(CURDIR)/flow/$(1)/setup.tcl $(HANDOFF_THREADS) \
		> $(HANDOFF_TREE)/flow/$(1)/setup.tcl
	cp build/$(1)/6_final.odb $(HANDOFF_TREE)/build/$(1)/6_final.odb
endef

# Every input of a level must be there, or its hand-off stops before it writes anything for that level.
define require
	@for file in $(1); do \
		test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
endef

# One line of the manifest's sources: file in build/handoff/LEVEL, and what it was made from
define record
	printf '%s\t%s\n' $(2) "$(3)" >> $(HANDOFF_WORK)/$(1).sources
endef

# The sha256 that a level's sign-off report lists for one of its inputs, or nothing
signoff_listed = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	$(SIGNOFF_OUT)/$(1)/report.json $(2) 2>/dev/null

# GDS, both netlists, the parasitics of each corner and the SDC of each mode
# The simulation netlist leaves out the cells that have no function (fill, decap and taps, by their LEF class),
# and the LVS netlist keeps every cell with its supply pins. Sign-off's parasitics are taken only when its
# report names this very database, and otherwise the final stage's own extraction, which serves every corner
# because the kit has one set of rules.
define level_files
	cp build/$(1)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	gds_listed=$$($(call signoff_listed,$(1),build/$(1)/6_final.gds)); \
	if [ "$$gds_listed" = "$$(sha256sum < build/$(1)/6_final.gds | cut -c1-64)" ]; then \
		$(call record,$(1),$(1).gds,copy of build/$(1)/6_final.gds (the GDS that the sign-off run in $(SIGNOFF_OUT)/$(1) read)); \
	else \
		$(call record,$(1),$(1).gds,copy of build/$(1)/6_final.gds (not the GDS of a sign-off run)); \
	fi

	set -o pipefail; printf '%s\n' \
		'read_db $(HANDOFF_TREE)/build/$(1)/6_final.odb' \
		'set physical {}' \
		'foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] { if {[$$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$$master getName] } } }' \
		'write_verilog -remove_cells $$physical $(HANDOFF)/$(1)/$(1).v' \
		'write_verilog -include_pwr_gnd $(HANDOFF)/$(1)/$(1)_lvs.v' \
		| openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit /dev/stdin > $(HANDOFF_WORK)/logs/$(1)_netlists.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/logs/$(1)_netlists.log; exit 1; }
	$(call record,$(1),$(1).v,write_verilog on the database without fill and decap cells or taps (simulation and timing))
	$(call record,$(1),$(1)_lvs.v,write_verilog -include_pwr_gnd on the database with every cell (LVS))

	db_listed=$$($(call signoff_listed,$(1),build/$(1)/6_final.odb)); \
	staged=$$(sha256sum < $(HANDOFF_TREE)/build/$(1)/6_final.odb | cut -c1-64); \
	if [ "$$db_listed" = "$$staged" ] && [ -s $(SIGNOFF_OUT)/$(1)/parasitics/SS.spef ] \
			&& [ -s $(SIGNOFF_OUT)/$(1)/parasitics/TT.spef ] && [ -s $(SIGNOFF_OUT)/$(1)/parasitics/FF.spef ]; then \
		for corner in SS:slow TT:typical FF:fast; do \
			cp $(SIGNOFF_OUT)/$(1)/parasitics/$${corner%:*}.spef $(HANDOFF)/$(1)/$(1)_$${corner#*:}.spef || exit 1; \
			$(call record,$(1),$(1)_$${corner#*:}.spef,copy of $(SIGNOFF_OUT)/$(1)/parasitics/$${corner%:*}.spef (extracted by the sign-off run on this database)); \
		done; \
	elif [ -s build/$(1)/6_final.spef ]; then \
		for corner in slow typical fast; do \
			cp build/$(1)/6_final.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
			$(call record,$(1),$(1)_$$corner.spef,copy of build/$(1)/6_final.spef (the final stage's extraction with the kit's rules and for every corner)); \
		done; \
	else \
		echo "handoff: no parasitics of build/$(1)/6_final.odb, neither from sign-off nor from the final stage"; \
		exit 1; \
	fi

	for mode in func scan_shift; do \
		cp constraints/$(1)_$$mode.sdc $(HANDOFF)/$(1)/$(1)_$$mode.sdc || exit 1; \
		$(call record,$(1),$(1)_$$mode.sdc,copy of constraints/$(1)_$$mode.sdc); \
	done
endef

# Manifest of a level: every file with its sha256 and source. It fails when a file is missing or unlisted, and
# when the level's final database changed while the hand-off ran.
define write_manifest
	set -o pipefail; \
	staged=$$(sha256sum < $(HANDOFF_TREE)/build/$(1)/6_final.odb | cut -c1-64); \
	if [ "$$staged" != "$$(sha256sum < build/$(1)/6_final.odb | cut -c1-64)" ]; then \
		echo "handoff: build/$(1)/6_final.odb changed while the hand-off ran"; exit 1; \
	fi; \
	listed=$$(cut -f1 $(HANDOFF_WORK)/$(1).sources | sort); \
	present=$$(ls $(HANDOFF)/$(1) | grep -vx MANIFEST.txt | sort); \
	if [ "$$listed" != "$$present" ]; then \
		echo "handoff: the files in $(HANDOFF)/$(1) and the manifest's sources differ"; exit 1; \
	fi; \
	commit=$$(git rev-parse --short HEAD); \
	test -z "$$(git status --porcelain --untracked-files=no)" || commit="$$commit with local changes"; \
	{ \
		echo "# Generated by make handoff (flow/handoff.mk) at commit $$commit. Do not edit."; \
		echo "# Source database build/$(1)/6_final.odb, sha256 $$staged"; \
		echo "# file, sha256, made from"; \
		while IFS=$$'\t' read -r name source; do \
			printf '%s  %s  %s\n' $$name $$(sha256sum < $(HANDOFF)/$(1)/$$name | cut -c1-64) "$$source"; \
		done < $(HANDOFF_WORK)/$(1).sources; \
	} > $(HANDOFF)/$(1)/MANIFEST.txt.new
	mv $(HANDOFF)/$(1)/MANIFEST.txt.new $(HANDOFF)/$(1)/MANIFEST.txt
endef

# Bank
# The top was timed and signed off with the bank's views in build/icache_bank/views, so those are handed
# over as they are. The top's sign-off report must list the same sha256 for each. The views' input stamp
# tells whether they were written from the database handed over.
HANDOFF_BANK_VIEWS := icache_bank.lef icache_bank_slow.lib icache_bank_typical.lib icache_bank_fast.lib

handoff-bank:
	$(call require,build/icache_bank/6_final.odb build/icache_bank/6_final.gds \
		$(addprefix build/icache_bank/views/,$(HANDOFF_BANK_VIEWS)) $(SIGNOFF_OUT)/icache_top/report.json \
		constraints/icache_bank_func.sdc constraints/icache_bank_scan_shift.sdc)
	$(call stage_level,icache_bank)
	$(call level_files,icache_bank)
	mkdir -p $(HANDOFF_TREE)/build/icache_bank/views
	staged=$$(sha256sum < $(HANDOFF_TREE)/build/icache_bank/6_final.odb | cut -c1-64); \
	origin="written from another database than this"; \
	grep -qx "$$staged  build/icache_bank/6_final.odb" build/icache_bank/.inputs/views 2>/dev/null \
		&& origin="written from this database by flow/lib/abstract.tcl"; \
	for view in $(HANDOFF_BANK_VIEWS); do \
		listed=$$($(call signoff_listed,icache_top,build/icache_bank/views/$$view)); \
		if [ "$$listed" != "$$(sha256sum < build/icache_bank/views/$$view | cut -c1-64)" ]; then \
			echo "handoff: build/icache_bank/views/$$view is not the view that the top's sign-off run read"; \
			exit 1; \
		fi; \
		cp build/icache_bank/views/$$view $(HANDOFF)/icache_bank/$$view || exit 1; \
		ln -sf $(CURDIR)/$(HANDOFF)/icache_bank/$$view $(HANDOFF_TREE)/build/icache_bank/views/$$view; \
		$(call record,icache_bank,$$view,copy of build/icache_bank/views/$$view ($$origin and the view that the top was signed off with as $(SIGNOFF_OUT)/icache_top/report.json lists)); \
	done
	$(call write_manifest,icache_bank)

# Top
# Abstract LEF and one Liberty view a corner, each in a session of its own (flow/lib/abstract.tcl), from the
# final database with the parasitics handed over for that corner and the bank's handed-over views. The top's
# SDC sets its clock driving cells even for views, so every arc of these views carries that driver's delay.
define top_view
	BLOCK=icache_top VIEW=$(1) FLOW_DB=$(HANDOFF_TREE)/build/icache_top/6_final.odb \
		FLOW_SDC=constraints/icache_top_func.sdc FLOW_SPEF=$(2) \
		openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_TREE)/flow/lib/abstract.tcl \
		> $(HANDOFF_WORK)/logs/icache_top_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/icache_top_$(1).log; exit 1; }
endef

handoff-top: handoff-bank
	$(call require,build/icache_top/6_final.odb build/icache_top/6_final.gds \
		constraints/icache_top_func.sdc constraints/icache_top_scan_shift.sdc)
	$(call stage_level,icache_top)
	$(call level_files,icache_top)
	$(call top_view,lef,)
	cp $(HANDOFF_TREE)/build/icache_top/views/icache_top.lef $(HANDOFF)/icache_top/icache_top.lef
	$(call record,icache_top,icache_top.lef,write_abstract_lef -bloat_occupied_layers on the database (flow/lib/abstract.tcl))
	for corner in SS:slow TT:typical FF:fast; do \
		$(call top_view,$${corner%:*},$(HANDOFF)/icache_top/icache_top_$${corner#*:}.spef); \
		cp $(HANDOFF_TREE)/build/icache_top/views/icache_top_$${corner#*:}.lib $(HANDOFF)/icache_top/ || exit 1; \
		$(call record,icache_top,icache_top_$${corner#*:}.lib,write_timing_model at $${corner%:*} on the database with icache_top_$${corner#*:}.spef and the bank's handed-over views (flow/lib/abstract.tcl)); \
	done
	$(call write_manifest,icache_top)

# Bank port budgets against the routed top, and the pin order of both levels. Hold is measured at the fast
# and the slow corner and setup at the slow one, each in sessions of its own on its corner's parasitics,
# and the bank's run for setup adds the hold columns to budgets.csv.
handoff-budgets: handoff-top
	rm -f $(addprefix $(HANDOFF_TREE)/build/budgets/,top_final.txt top_final_fast.txt top_final_slow.txt \
		hold_final_fast.csv hold_final_slow.csv budgets.csv pin_order.csv top_pin_order.csv)
	for check in FF:fast:min SS:slow:min SS:slow:max; do \
		corner=$${check%%:*}; rest=$${check#*:}; view=$${rest%:*}; side=$${rest#*:}; \
		for level in icache_top icache_bank; do \
			ln -sf $(CURDIR)/$(HANDOFF)/$$level/$${level}_$$view.spef $(HANDOFF_TREE)/build/$$level/6_final.spef; \
		done; \
		for level in icache_top icache_bank; do \
			log=$(HANDOFF_WORK)/logs/$${level}_budgets_$${view}_$$side.log; \
			BLOCK=$$level BUDGET_STAGE=final BUDGET_CORNER=$$corner BUDGET_SIDE=$$side \
				FLOW_SDC=constraints/$${level}_func.sdc openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
				$(HANDOFF_TREE)/scripts/bank_budgets.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		done; \
	done
	cp $(HANDOFF_TREE)/build/budgets/budgets.csv $(HANDOFF_TREE)/build/budgets/pin_order.csv $(HANDOFF)/icache_bank/
	cp $(HANDOFF_TREE)/build/budgets/top_pin_order.csv $(HANDOFF)/icache_top/pin_order.csv
	$(call record,icache_bank,budgets.csv,scripts/bank_budgets.tcl with BUDGET_STAGE=final on both databases (setup at SS and hold at SS from icache_bank_slow.spef and icache_top_slow.spef and hold at FF from icache_bank_fast.spef and icache_top_fast.spef))
	$(call record,icache_bank,pin_order.csv,scripts/bank_budgets.tcl with BUDGET_STAGE=final on the database)
	$(call record,icache_top,pin_order.csv,scripts/bank_budgets.tcl with BUDGET_STAGE=final on the database)
	$(call write_manifest,icache_bank)
	$(call write_manifest,icache_top)

handoff: handoff-budgets

# Check of the handed-over views in a session of their own (scripts/handoff_check.tcl)
handoff-check:
	@mkdir -p $(HANDOFF_WORK)
	set -o pipefail; HANDOFF_DIR=$(HANDOFF) HANDOFF_SIGNOFF=$(SIGNOFF_OUT) openroad -no_init -no_splash \
		-threads $(HANDOFF_THREADS) -exit scripts/handoff_check.tcl 2>&1 | tee $(HANDOFF_WORK)/handoff_check.log \
		| grep -E '^(PASS|FAIL|NOTE) '
