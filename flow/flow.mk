# Layout of each level through global placement, and the partitions' abstracts

NUM_THREADS ?= 4
PLACE_HOOKS ?= tools/place_hooks.tcl
PICTURE_WIDTH ?= 800
PICTURE_WIDTH_wab_bank := 900

FLOW_COMMON := flow/kit.tcl flow/settings.py flow/def_file.py
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/floorplan.py flow/scan_swap.tcl $(FLOW_COMMON)
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/input_registers.tcl flow/spare_cells.tcl flow/spare_kinds.tcl flow/spare_clusters.tcl flow/reports.tcl \
	flow/checks.tcl $(FLOW_COMMON) $(PLACE_HOOKS)
ABSTRACT_SCRIPTS := flow/abstract.tcl flow/kit.tcl

PDN_wab_bank := flow/pdn_partition.tcl
PDN_wab_seq := flow/pdn_partition.tcl
PDN_wab_top := flow/pdn_top.tcl

# The top is placed from the placed partitions' abstracts.
ABSTRACT_VIEWS_wab_top := $(BUILD)/wab_bank/abstract/wab_bank $(BUILD)/wab_seq/abstract/wab_seq
ABSTRACT_FILES_wab_top := $(foreach view,$(ABSTRACT_VIEWS_wab_top),$(view).lef $(view).lib)

.PHONY: floorplan-bank floorplan-seq floorplan-top place-bank place-seq place-top \
	abstract-bank abstract-seq check-floorplan-bank check-floorplan-seq check-floorplan-top \
	picture-bank picture-seq picture-top timing-bank timing-seq timing-top route-check-bank route-check-seq route-check-top \
	ci-place-bank layout

# Placement is timed and repaired in the functional mode. The layout SDC
# leaves scan_en free at 909 ps behind the full port budget, which no scan
# enable tree meets, so it and the shift mode are timed apart (timing-*).

# One stage: level, stage, environment. A stage that fails loses its database,
# so that the next call runs it again.
define run_layout_stage
@echo "$(2) of $(1)"
@mkdir -p $(BUILD)/$(1)/$(2)
@env DESIGN=$(1) OUT_DIR=$(BUILD)/$(1)/$(2) NUM_THREADS=$(NUM_THREADS) PLACE_HOOKS=$(PLACE_HOOKS) $(3) \
	/usr/bin/time -f "%e s, %M kB" -o $(BUILD)/$(1)/$(2)/time.txt \
	$(PNR_SHELL) -no_init -exit flow/$(2).tcl > $(BUILD)/$(1)/$(2)/log.txt 2>&1 \
	|| { grep -v '^read \|PPL-0070' $(BUILD)/$(1)/$(2)/log.txt | tail -n 40; rm -f $@; exit 1; }
@grep -h '^placement:\|^checks:\|^scan \|^spare clusters:\|^input registers:\|^floorplan:' $(BUILD)/$(1)/$(2)/log.txt || true
@echo "$(2) of $(1): $$(cat $(BUILD)/$(1)/$(2)/time.txt)"
endef

define layout_rules
$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/synth.v $(ABSTRACT_FILES_$(1)) FORCE
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/synth/synth.v $(ABSTRACT_FILES_$(1)) flow/$(1).tcl \
		$(FLOORPLAN_SCRIPTS) $(PDN_$(1)) constraints/$(1)_func.sdc $(SDC_SHARED_$(1)) $(SIGNOFF_SDC)

$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/floorplan/inputs.sha
	$$(call run_layout_stage,$(1),floorplan,NETLIST=$(BUILD)/$(1)/synth/synth.v SDC=constraints/$(1)_func.sdc BLOCK_VIEWS="$(ABSTRACT_VIEWS_$(1))")

$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/floorplan/floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/floorplan/floorplan.def flow/$(1).tcl \
		$(PLACE_SCRIPTS) constraints/$(1)_func.sdc $(SDC_SHARED_$(1)) $(SIGNOFF_SDC)

$(BUILD)/$(1)/place/placed.odb: $(BUILD)/$(1)/place/inputs.sha
	$$(call run_layout_stage,$(1),place,FLOORPLAN_ODB=$(BUILD)/$(1)/floorplan/floorplan.odb SDC=constraints/$(1)_func.sdc BLOCK_VIEWS="$(ABSTRACT_VIEWS_$(1))")

check-floorplan-$(2): $(BUILD)/$(1)/place/placed.odb
	@$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/place/placed.def \
		$(foreach view,$(ABSTRACT_VIEWS_$(1)),--lef $(view).lef)

picture-$(2): $(BUILD)/$(1)/place/placed.odb
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(1)/place/placed.def PICTURE_WIDTH=$(or $(PICTURE_WIDTH_$(1)),$(PICTURE_WIDTH)) \
		PICTURE_PNG=$(CURDIR)/doc/images/$(1)_placed.png BLOCK_VIEWS="$(ABSTRACT_VIEWS_$(1))" \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/place/picture.log; exit 1; }
	@echo "picture of $(1): doc/images/$(1)_placed.png"

# The other modes, timed on the placement for the record
timing-$(2): $(BUILD)/$(1)/place/placed.odb
	@for mode in shift flow; do \
		env DESIGN=$(1) OUT_DIR=$(BUILD)/$(1)/place MODE=$$$$mode NUM_THREADS=$(NUM_THREADS) \
		PLACED_ODB=$(BUILD)/$(1)/place/placed.odb SDC=constraints/$(1)_$$$${mode}.sdc BLOCK_VIEWS="$(ABSTRACT_VIEWS_$(1))" \
		$(PNR_SHELL) -no_init -exit flow/timing.tcl > $(BUILD)/$(1)/place/timing_$$$$mode.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/place/timing_$$$$mode.log; exit 1; }; \
		grep -h '^timing' $(BUILD)/$(1)/place/timing_$$$$mode.log; \
	done

# Global route of the placement, for its overflow
route-check-$(2): $(BUILD)/$(1)/place/placed.odb
	@env DESIGN=$(1) OUT_DIR=$(BUILD)/$(1)/place NUM_THREADS=$(NUM_THREADS) PLACED_ODB=$(BUILD)/$(1)/place/placed.odb \
		SDC=constraints/$(1)_func.sdc BLOCK_VIEWS="$(ABSTRACT_VIEWS_$(1))" \
		$(PNR_SHELL) -no_init -exit flow/route_check.tcl > $(BUILD)/$(1)/place/route_check.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/place/route_check.log; exit 1; }
	@grep -h -A10 'Final congestion report' $(BUILD)/$(1)/place/route_check.log | grep '^Layer\|^Total'

floorplan-$(2): $(BUILD)/$(1)/floorplan/floorplan.odb
place-$(2): $(BUILD)/$(1)/place/placed.odb check-floorplan-$(2)
endef

# Abstract of a placed partition: LEF with M1 to M6 obstructed, and a
# slow-corner Liberty view.
define abstract_rules
$(BUILD)/$(1)/abstract/inputs.sha: $(BUILD)/$(1)/place/placed.odb FORCE
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/place/placed.def $(ABSTRACT_SCRIPTS) \
		constraints/$(1)_flow.sdc $(SDC_SHARED_$(1)) $(SIGNOFF_SDC)

$(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/abstract/$(1).lib &: $(BUILD)/$(1)/abstract/inputs.sha
	$$(call run_layout_stage,$(1),abstract,PLACED_ODB=$(BUILD)/$(1)/place/placed.odb SDC=constraints/$(1)_flow.sdc)

abstract-$(2): $(BUILD)/$(1)/abstract/$(1).lef
endef

$(eval $(call layout_rules,wab_bank,bank))
$(eval $(call layout_rules,wab_seq,seq))
$(eval $(call layout_rules,wab_top,top))
$(eval $(call abstract_rules,wab_bank,bank))
$(eval $(call abstract_rules,wab_seq,seq))

layout: place-bank place-seq place-top

# Landing check: the bank through global placement with scan, its placed
# DEF and netlist (for the equivalence check) and the floorplan check.
ci-place-bank: place-bank

# General spare cells of each level's final layout: kinds, area and leakage
# at the typical corner, which sign-off's power figures use
TT_LIBS = $(foreach vt,LVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))

.PHONY: spare-report
spare-report:
	@for level in $(LEVELS); do \
		$(PYTHON) scripts/spare_report.py --level $$level --def $(BUILD)/$$level/final/final.def \
			$(foreach vt,R L,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(foreach lib,$(TT_LIBS),--lib $(lib)) || exit 1; \
	done
