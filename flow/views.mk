# Hand-off views of each revision of the top: GDS, LEF, Liberty, netlist, SPEF and SDC

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS ?= $(NUM_THREADS)
HANDOFF_CORNERS := slow typical fast
HANDOFF_PARTITIONS := wab_bank wab_seq
SPEF_TAG_slow := SS
SPEF_TAG_typical := TT
SPEF_TAG_fast := FF
HANDOFF_SCRIPTS := flow/handoff_views.tcl flow/views_sdc.tcl flow/top_views.tcl flow/kit.tcl flow/corners.tcl
HANDOFF_PARTITION_LIBS := $(foreach view,$(PARTITION_VIEWS),$(foreach corner,$(HANDOFF_CORNERS),$(view)_$(corner).lib))

.PHONY: views views-faults

# Checks of a revision's views against its layout folder
views_check_args = --def $(BUILD)/$(1)/final/final.def $(foreach level,$(HANDOFF_PARTITIONS),--partition $(level)) \
	$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)) --mode func --mode shift

# Sign-off's extraction of one level into a folder of its own: level or
# revision, its sign-off configuration, its DEF. The configuration names its
# layout under build/, so a BUILD elsewhere must hold the same DEF.
define signoff_extraction
$(VIEWS_WORK)/$(1)/parasitics/SS.spef: $(3) $(2)
	@echo "sign-off extraction of $(1)"
	@mkdir -p $(VIEWS_WORK)
	@$$(PYTHON) flow/views_check.py $(VIEWS_WORK) --config $(2) --def $(3)
	@signoff run $(2) --only parasitics -j $(VIEWS_THREADS) --out $(VIEWS_WORK)/$(1) \
		> $(VIEWS_WORK)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_WORK)/$(1).log; exit 1; }
	@for tag in SS TT FF; do test -s $(VIEWS_WORK)/$(1)/parasitics/$$$$tag.spef \
		|| { echo "no $$$$tag.spef after the extraction of $(1)"; exit 1; }; done
endef

$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call signoff_extraction,$(level),signoff/$(level).toml,\
	$(BUILD)/$(level)/final/final.def)))

# One revision: name, layout folder, functional SDC, shift SDC, sign-off
# configuration, SDC of the timing model.
define handoff_views
$(call signoff_extraction,$(1),$(strip $(5)),$(BUILD)/$(2)/final/final.def)

$(VIEWS_DIR)/$(1)/wab_top.gds: $(BUILD)/$(2)/final/final.gds
	@mkdir -p $$(@D)
	@rm -f $$@
	@ln $$< $$@ 2>/dev/null || cp $$< $$@

$(VIEWS_DIR)/$(1)/wab_top.v: $(BUILD)/$(2)/final/final.v $(foreach level,$(HANDOFF_PARTITIONS),$(BUILD)/$(level)/final/final.v)
	@mkdir -p $$(@D)
	@{ echo "// wab_top ($(1)) and its partitions, joined from their final netlists by flow/views.mk"; \
		cat $$^; } > $$@.partial && mv $$@.partial $$@

$(foreach corner,$(HANDOFF_CORNERS),$(foreach level,wab_top $(HANDOFF_PARTITIONS),$(VIEWS_DIR)/$(1)/$(level)_$(corner).spef)) &: \
		$(VIEWS_WORK)/$(1)/parasitics/SS.spef $(foreach level,$(HANDOFF_PARTITIONS),$(VIEWS_WORK)/$(level)/parasitics/SS.spef)
	@mkdir -p $(VIEWS_DIR)/$(1)
	@for corner in slow:SS typical:TT fast:FF; do \
		ln -f $(VIEWS_WORK)/$(1)/parasitics/$$$${corner#*:}.spef $(VIEWS_DIR)/$(1)/wab_top_$$$${corner%:*}.spef || exit 1; \
		for level in $(HANDOFF_PARTITIONS); do \
			ln -f $(VIEWS_WORK)/$$$$level/parasitics/$$$${corner#*:}.spef $(VIEWS_DIR)/$(1)/$$$${level}_$$$${corner%:*}.spef || exit 1; \
		done; \
	done

# Each corner's model is written in a session of its own.
$(VIEWS_DIR)/$(1)/wab_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/$(1)/wab_top_$(corner).lib) &: \
		$(BUILD)/$(2)/final/final.odb $(VIEWS_WORK)/$(1)/parasitics/SS.spef $(6) $(SDC_SHARED_wab_top) $(SIGNOFF_SDC) \
		$(HANDOFF_SCRIPTS) $(HANDOFF_PARTITION_LIBS)
	@mkdir -p $(VIEWS_WORK)/$(1)
	@for corner in $(HANDOFF_CORNERS); do \
		case $$$$corner in slow) tag=SS ;; typical) tag=TT ;; fast) tag=FF ;; esac; \
		env DESIGN=wab_top LIBRARY=$(basename $(notdir $(5))) OUT_DIR=$(VIEWS_DIR)/$(1) CORNER=$$$$corner \
		NUM_THREADS=$(VIEWS_THREADS) FINAL_ODB=$(BUILD)/$(2)/final/final.odb \
		SPEF=$(VIEWS_WORK)/$(1)/parasitics/$$$$tag.spef SDC=$(6) PARTITION_VIEWS="$(PARTITION_VIEWS)" \
		$(PNR_SHELL) -no_init -exit flow/handoff_views.tcl > $(VIEWS_WORK)/$(1)/views_$$$$corner.log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/$(1)/views_$$$$corner.log; rm -f $(VIEWS_DIR)/$(1)/wab_top.lef; exit 1; }; \
	done

# Constraints of each mode as sign-off reads them, resolved on the layout
$(VIEWS_DIR)/$(1)/wab_top_func.sdc: $(3)
$(VIEWS_DIR)/$(1)/wab_top_shift.sdc: $(4)
$(VIEWS_DIR)/$(1)/wab_top_%.sdc: $(BUILD)/$(2)/final/final.odb $(VIEWS_WORK)/$(1)/parasitics/SS.spef \
		$(SDC_SHARED_wab_top) $(SIGNOFF_SDC) $(HANDOFF_SCRIPTS) $(HANDOFF_PARTITION_LIBS)
	@mkdir -p $$(@D) $(VIEWS_WORK)/$(1)
	@env NUM_THREADS=$(VIEWS_THREADS) FINAL_ODB=$(BUILD)/$(2)/final/final.odb \
		SPEF=$(VIEWS_WORK)/$(1)/parasitics/SS.spef SDC=$$(filter %_$$*.sdc,$$^) OUT=$$@.partial \
		PARTITION_VIEWS="$(PARTITION_VIEWS)" \
		$(PNR_SHELL) -no_init -exit flow/views_sdc.tcl > $(VIEWS_WORK)/$(1)/sdc_$$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS_WORK)/$(1)/sdc_$$*.log; rm -f $$@.partial; exit 1; }
	@mv $$@.partial $$@

$(VIEWS_DIR)/$(1)/manifest.txt: $(foreach file,wab_top.gds wab_top.v wab_top.lef \
		$(foreach corner,$(HANDOFF_CORNERS),wab_top_$(corner).lib $(foreach level,wab_top $(HANDOFF_PARTITIONS),$(level)_$(corner).spef)) \
		wab_top_func.sdc wab_top_shift.sdc,$(VIEWS_DIR)/$(1)/$(file)) flow/views_check.py
	@rm -f $$@
	@$$(PYTHON) flow/views_check.py $(VIEWS_DIR)/$(1) $(call views_check_args,$(2)) --manifest $$@ \
		--title "Hand-off views of wab_top, revision $(1), from the layout in $(BUILD)/$(2) (commit $$$$(git rev-parse --short HEAD 2>/dev/null))" \
		--source "wab_top.gds=$(BUILD)/$(2)/final/final.gds, with the partitions' layouts merged in; the SRAM macros are empty cells" \
		--source "wab_top.v=$(BUILD)/$(2)/final/final.v, then $(foreach level,$(HANDOFF_PARTITIONS),$(BUILD)/$(level)/final/final.v), without taps and fill" \
		--source "wab_top.lef=write_abstract_lef -bloat_occupied_layers on $(BUILD)/$(2)/final/final.odb" \
		$(foreach corner,$(HANDOFF_CORNERS),\
		--source "wab_top_$(corner).lib=write_timing_model at the $(corner) corner, from $(6) without driving cells and the sign-off extraction $(SPEF_TAG_$(corner)).spef" \
		--source "wab_top_$(corner).spef=sign-off extraction ($(strip $(5))) of $(BUILD)/$(2)/final/final.def, $(SPEF_TAG_$(corner)).spef" \
		$(foreach level,$(HANDOFF_PARTITIONS),--source "$(level)_$(corner).spef=sign-off extraction (signoff/$(level).toml) of $(BUILD)/$(level)/final/final.def, $(SPEF_TAG_$(corner)).spef")) \
		--source "wab_top_func.sdc=$(3) as sign-off reads it, written at the slow corner on the routed clock tree" \
		--source "wab_top_shift.sdc=$(4) as sign-off reads it, written at the slow corner on the routed clock tree"
	@echo "views of $(1): $$@"

.PHONY: views-$(1)
views-$(1): $(VIEWS_DIR)/$(1)/manifest.txt
views: views-$(1)
endef

# Each revision's timing model comes from its layout constraints, which
# leave scan_en free and so keep the scan arcs. The port budgets in them do
# not enter the model.
$(eval $(call handoff_views,base,wab_top,constraints/wab_top_func.sdc,constraints/wab_top_shift.sdc,\
	signoff/wab_top.toml,constraints/wab_top_flow.sdc))
$(eval $(call handoff_views,eco,wab_top_eco,constraints/wab_top_eco_func.sdc,constraints/wab_top_shift.sdc,\
	signoff/wab_top_eco.toml,constraints/wab_top_eco_flow.sdc))

# The error mask revisions keep their base's constraints.
$(eval $(call handoff_views,error_mask,wab_top_error_mask,constraints/wab_top_func.sdc,constraints/wab_top_shift.sdc,\
	signoff/wab_top_error_mask.toml,constraints/wab_top_flow.sdc))
$(eval $(call handoff_views,eco_error_mask,wab_top_eco_error_mask,constraints/wab_top_eco_func.sdc,\
	constraints/wab_top_shift.sdc,signoff/wab_top_eco_error_mask.toml,constraints/wab_top_eco_flow.sdc))

# The checks on bad copies of the base's views. Every copy is made of links,
# so a changed file is written anew and never through its link.
VIEWS_FAULTS := $(VIEWS_WORK)/faults

define views_fault
@if $(PYTHON) flow/views_check.py $(VIEWS_FAULTS)/$(1) $(call views_check_args,wab_top) $(2) > $(VIEWS_FAULTS)/$(1).log 2>&1; \
	then echo "views fault $(1): the check passed"; exit 1; fi
@grep -q '$(3)' $(VIEWS_FAULTS)/$(1).log || { echo "views fault $(1): not the expected failure"; cat $(VIEWS_FAULTS)/$(1).log; exit 1; }
@echo "views fault $(1): $$(tail -n 1 $(VIEWS_FAULTS)/$(1).log)"
endef

views-faults: $(VIEWS_DIR)/base/manifest.txt
	@rm -rf $(VIEWS_FAULTS)
	@for fault in missing_pin corners_swapped missing_spef; do \
		mkdir -p $(VIEWS_FAULTS)/$$fault && cp -l $(VIEWS_DIR)/base/* $(VIEWS_FAULTS)/$$fault/ || exit 1; \
	done
	@cd $(VIEWS_FAULTS)/missing_pin && sed '/^  PIN host_wr_valid$$/,/^  END host_wr_valid$$/d' wab_top.lef > lef.new \
		&& rm wab_top.lef && mv lef.new wab_top.lef
	$(call views_fault,missing_pin,,LEF: pins missing)
	@cd $(VIEWS_FAULTS)/corners_swapped && mv wab_top_slow.lib slow.lib && mv wab_top_fast.lib wab_top_slow.lib \
		&& mv slow.lib wab_top_fast.lib
	$(call views_fault,corners_swapped,,fast clock to output not below slow)
	@rm $(VIEWS_FAULTS)/missing_spef/wab_seq_typical.spef
	$(call views_fault,missing_spef,,missing or empty)
	@mkdir -p $(VIEWS_FAULTS)/other_layout
	@printf '[files]\ndef = "%s"\n' $(BUILD)/wab_seq/final/final.def > $(VIEWS_FAULTS)/other_layout/config.toml
	$(call views_fault,other_layout,--config $(VIEWS_FAULTS)/other_layout/config.toml,which differs from)
