# Error mask revisions of the top: the patched RTL's synthesis, a metal-only ECO on each routed top, its final files, GDS, timing and equivalence

MASK_RTL ?= $(ERROR_MASK_DIR)/rtl
MASK_SYNTH_DIR := $(BUILD)/wab_top_error_mask/synth
MASK_SCRIPTS := flow/eco_mask.tcl flow/eco_mask_logic.tcl flow/eco_mask_route.tcl flow/eco_mask_splice.py flow/spare_access.tcl \
	flow/eco_mask_db.tcl flow/wab_top.tcl flow/kit.tcl flow/corners.tcl flow/top_views.tcl
MASK_REVISIONS := wab_top_error_mask wab_top_eco_error_mask

# The patched copy of the RTL comes first through MASK_SOURCES_NEEDS, and
# each revision's base layout through MASK_NEEDS_<revision>. Either may be
# set empty to take the files as they stand.
MASK_SOURCES_NEEDS ?= error-mask-sources
MASK_TRIES ?= 6

.PHONY: error-mask-synth error-mask-layouts

# Reference synthesis
# The top with the patch, synthesized as the base's top is. It is only the
# reference of the equivalence checks: the layouts get the patch by ECO.
$(MASK_SYNTH_DIR)/inputs.sha: FORCE | $(MASK_SOURCES_NEEDS)
	@mkdir -p $(@D)
	@$(call rtl_list,wab_top) $(MASK_RTL) > $(@D)/sources.f
	@$(PYTHON) scripts/stamp.py $@ $$($(call rtl_list,wab_top) --stamp $(MASK_RTL)) \
		constraints/wab_top_func.sdc $(SDC_SHARED_wab_top) $(SIGNOFF_SDC) tools/synth.tcl tools/tools.mk $(LIBERTY) \
		$(addsuffix .lib,$(BLOCK_VIEWS_wab_top)) --text "$(SYNTH_TOOL_ID)"

$(MASK_SYNTH_DIR)/synth.v: $(MASK_SYNTH_DIR)/inputs.sha
	@echo "synthesis of wab_top with the error mask"
	@$(call run_synthesis,wab_top,$(@D),constraints/wab_top_func.sdc,$(@D)/sources.f,$(BLACK_BOXES_wab_top),\
		$(addsuffix .lib,$(BLOCK_VIEWS_wab_top)))

error-mask-synth: $(MASK_SYNTH_DIR)/synth.v

# One layout session of a revision, as a shell command: revision, folder,
# script, log, environment
mask_session = env DESIGN=wab_top OUT_DIR=$(BUILD)/$(1)/$(2) NUM_THREADS=$(NUM_THREADS) \
	PARTITION_VIEWS="$(PARTITION_VIEWS)" BLOCK_VIEWS="$(PARTITION_VIEWS)" $(5) \
	/usr/bin/time -f "%e s, %M kB" -o $(BUILD)/$(1)/$(2)/time_$(3).txt \
	$(PNR_SHELL) -no_init -exit flow/$(3).tcl > $(BUILD)/$(1)/$(2)/$(4) 2>&1

# Its summary lines and time
mask_summary = grep -h '^eco mask\|^final: router\|^final: \(setup\|hold\)' $(BUILD)/$(1)/$(2)/$(4); \
	echo "$(3) of $(1): $$(cat $(BUILD)/$(1)/$(2)/time_$(3).txt)"

# The same, as a recipe step that stops the rule on failure
define run_mask_session
@mkdir -p $(BUILD)/$(1)/$(2)
@$(call mask_session,$(1),$(2),$(3),$(4),$(5)) \
	|| { grep -v '^read \|STA-1122\|STA-1140' $(BUILD)/$(1)/$(2)/$(4) | tail -n 30; rm -f $@; exit 1; }
@$(call mask_summary,$(1),$(2),$(3),$(4))
endef

# Equivalence of each revision with the patched RTL, in functional mode and
# from the reset: both start after rst_n has been low for 8 edges, the least
# that doc/interface.rst ("Reset") allows. The mask's four bits are spare
# flops in the layout; compared from any power-up, as the base and the change
# order are, the proof pairs no register with them and ends undecided.
MASK_EQUIV_OPTIONS := --scan --reset rst_n=0 --reset-cycles 8

# One revision: name, target suffix, base layout folder, functional SDC.
# MASK_BASE_<revision> names another base folder (a copy, say).
# The ECO runs in three sessions: the patch on the base's database, which
# writes the DEF with the changed nets unrouted; the scratch session that
# routes them alone; and the database of the DEF with their wiring spliced in.
define error_mask_revision
MASK_NEEDS_$(1) ?= $(3)/final.odb $(3)/final.spef

$(BUILD)/$(1)/eco_mask/inputs.sha: FORCE | $$(MASK_NEEDS_$(1))
	@mkdir -p $$(@D)
	@$$(PYTHON) scripts/stamp.py $$@ $(3)/final.odb $(3)/final.spef $(MASK_SCRIPTS) $(4) $(SDC_SHARED_wab_top) \
		$(SIGNOFF_SDC) $(PARTITION_VIEW_FILES)

# A spare that the router finds no way into, or where violations stay, is
# left out, and the patch is made again, up to MASK_TRIES times. Violations
# away from every spare send the existing nets in them to a list whose
# other copies the next try takes.
$(BUILD)/$(1)/eco_mask/eco_mask.odb $(BUILD)/$(1)/eco_mask/eco_mask.def &: $(BUILD)/$(1)/eco_mask/inputs.sha
	@echo "error mask ECO of $(1) on $(3)"
	@rm -f $$(@D)/excluded_spares.txt $$(@D)/excluded_nets.txt && touch $$(@D)/excluded_spares.txt $$(@D)/excluded_nets.txt
	@for try in $$$$(seq $$(MASK_TRIES)); do \
		$$(call mask_session,$(1),eco_mask,eco_mask,log.txt,BASE_ODB=$(3)/final.odb BASE_SPEF=$(3)/final.spef \
			SDC=$(4) EXCLUDED_SPARES=$$(@D)/excluded_spares.txt EXCLUDED_NETS=$$(@D)/excluded_nets.txt) \
			|| { grep -v '^read \|STA-1122\|STA-1140' $$(@D)/log.txt | tail -n 30; exit 1; }; \
		$$(call mask_summary,$(1),eco_mask,eco_mask,log.txt); \
		if $$(call mask_session,$(1),eco_mask,eco_mask_route,route_log.txt,PATCHED_DEF=$$(@D)/patched.def \
			ROUTE_NETS=$$(@D)/route_nets.txt OUT_DEF=$$(@D)/routed.def); then \
			$$(call mask_summary,$(1),eco_mask,eco_mask_route,route_log.txt); exit 0; \
		fi; \
		if test -s $$(@D)/blocked_spares.txt; then \
			echo "eco mask: try $$$$try could not route at $$$$(tr '\n' ' ' < $$(@D)/blocked_spares.txt)which the next leaves out"; \
			cat $$(@D)/blocked_spares.txt >> $$(@D)/excluded_spares.txt; \
		elif test -s $$(@D)/blocked_nets.txt; then \
			echo "eco mask: try $$$$try left violations among $$$$(tr '\n' ' ' < $$(@D)/blocked_nets.txt)whose other copies the next takes"; \
			cat $$(@D)/blocked_nets.txt >> $$(@D)/excluded_nets.txt; \
		else grep -v '^read ' $$(@D)/route_log.txt | tail -n 30; exit 1; fi; \
	done; echo "eco mask: no routable patch in $$(MASK_TRIES) tries"; exit 1
	@$$(PYTHON) flow/eco_mask_splice.py --patched $$(@D)/patched.def --routed $$(@D)/routed.def \
		--nets $$(@D)/route_nets.txt --out $$(@D)/eco_mask.def || { rm -f $$(@D)/eco_mask.def; exit 1; }
	$$(call run_mask_session,$(1),eco_mask,eco_mask_db,db_log.txt,SPLICED_DEF=$$(@D)/eco_mask.def \
		ROUTE_NETS=$$(@D)/route_nets.txt)
	@rm -f $$(@D)/patched.def $$(@D)/routed.def

# The base's final stage, on the revision
$(BUILD)/$(1)/final/inputs.sha: $(BUILD)/$(1)/eco_mask/eco_mask.odb FORCE
	@mkdir -p $$(@D)
	@$$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/eco_mask/eco_mask.def flow/top_final.tcl flow/final.tcl $(TOP_COMMON) $(4)

$(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/final/final.v $(BUILD)/$(1)/final/final.odb \
		$(BUILD)/$(1)/final/final.spef &: $(BUILD)/$(1)/final/inputs.sha
	$$(call run_mask_session,$(1),final,top_final,log.txt,ROUTE_ODB=$(BUILD)/$(1)/eco_mask/eco_mask.odb SDC=$(4))

# GDS with the partitions merged as in the base
$(BUILD)/$(1)/final/gds_inputs.sha: $(BUILD)/$(1)/final/final.def FORCE
	@$$(PYTHON) scripts/stamp.py $$@ $$< flow/top_gds.py $(PARTITION_GDS) $(foreach view,$(PARTITION_VIEWS),$(view).lef)

$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/gds_inputs.sha
	@$$(PYTHON_KLAYOUT) flow/top_gds.py --def $(BUILD)/$(1)/final/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(foreach lef,$(call STREAM_LEFS,wab_top) $(foreach view,$(PARTITION_VIEWS),$(view).lef),--lef $(lef)) \
		$(foreach gds,$(STREAM_GDS),--gds $(gds)) $(foreach gds,$(PARTITION_GDS),--partition $(gds)) \
		--empty 'fakeram*' --out $$(@D)/partial.gds > $(BUILD)/$(1)/final/gds.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/final/gds.log; rm -f $$(@D)/partial.gds; exit 1; }
	@! grep -q 'Macro not found' $(BUILD)/$(1)/final/gds.log \
		|| { grep 'Macro not found' $(BUILD)/$(1)/final/gds.log; rm -f $$(@D)/partial.gds; exit 1; }
	@mv $$(@D)/partial.gds $$@
	@tail -n 1 $(BUILD)/$(1)/final/gds.log

# The error bits and mask flops on the flow's extraction and on sign-off's
$(BUILD)/$(1)/final_signoff/parasitics/SS.spef: $(BUILD)/$(1)/final/final.def
	@echo "sign-off extraction of $(1)"
	@signoff run signoff/$(1).toml --only parasitics -j $(NUM_THREADS) --out $(BUILD)/$(1)/final_signoff \
		> $(BUILD)/$(1)/final/signoff_parasitics.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/final/signoff_parasitics.log; exit 1; }
	@test -f $$@ || { echo "no $$@ after the extraction"; exit 1; }

$(BUILD)/$(1)/eco_mask/timing.txt: $(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final_signoff/parasitics/SS.spef \
		flow/eco_mask_timing.tcl $(4)
	$$(call run_mask_session,$(1),eco_mask,eco_mask_timing,timing_log.txt,ODB=$(BUILD)/$(1)/final/final.odb SDC=$(4) \
		FLOW_SPEF=$(BUILD)/$(1)/final/final.spef SIGNOFF_PARASITICS=$(BUILD)/$(1)/final_signoff/parasitics OUT=$$@)

# The revision's netlist against the patched RTL, in functional mode
$(BUILD)/$(1)/equiv/inputs.sha: $(BUILD)/$(1)/final/final.v $(MASK_SYNTH_DIR)/synth.v FORCE
	@mkdir -p $$(@D)
	@$$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/final/final.v $$$$(cat $(MASK_SYNTH_DIR)/sources.f) \
		tools/equiv/equiv.py $(LIBERTY) --text "$(EQUIV_TOOL_ID)" --text "$(EQUIV_WALL) $(EQUIV_STRICT_WALL)" \
		--text "$(MASK_EQUIV_OPTIONS)"

$(BUILD)/$(1)/equiv/pass: $(BUILD)/$(1)/equiv/inputs.sha
	@rm -f $$@
	@echo "equivalence of $(1) with the patched RTL"
	@$$(call run_equivalence,wab_top,$(BUILD)/$(1)/final/final.v,$(BUILD)/$(1)/equiv,$(MASK_SYNTH_DIR)/sources.f,\
		$(BLACK_BOXES_wab_top),$(MASK_SYNTH_DIR)/stages,$(MASK_EQUIV_OPTIONS)) > $(BUILD)/$(1)/equiv/log.txt 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/equiv/log.txt; exit 1; }
	@tail -n 3 $(BUILD)/$(1)/equiv/log.txt
	@touch $$@

.PHONY: final-$(2) timing-$(2) equiv-$(2) layout-$(2)
final-$(2): $(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/final/final.gds
timing-$(2): $(BUILD)/$(1)/eco_mask/timing.txt
equiv-$(2): $(BUILD)/$(1)/equiv/pass
layout-$(2): final-$(2) timing-$(2) equiv-$(2)
error-mask-layouts: layout-$(2)
endef

MASK_BASE_wab_top_error_mask ?= $(TOP_DIR)/final
MASK_BASE_wab_top_eco_error_mask ?= $(ECO_DIR)/final
MASK_SDC_wab_top_error_mask := constraints/wab_top_func.sdc
MASK_SDC_wab_top_eco_error_mask := $(ECO_SDC)

$(foreach revision,$(MASK_REVISIONS),$(eval $(call error_mask_revision,$(revision),$(subst _,-,$(revision:wab_%=%)),$(strip \
	$(MASK_BASE_$(revision))),$(MASK_SDC_$(revision)))))
