# Change order revision of the top: a stage on the base's routed top, its final files, GDS and equivalence

ECO_DIR := $(BUILD)/wab_top_eco
ECO_HOOKS ?= tools/eco_top_hooks.tcl
ECO_SDC := constraints/wab_top_eco_func.sdc
ECO_FLOW_SDC := constraints/wab_top_eco_flow.sdc
ECO_BUSES := media_wr_valid media_wr_ready media_wr_kind media_wr_addr media_wr_id media_wr_epoch media_wr_data
ECO_COMMON := $(TOP_COMMON) $(ECO_SDC) $(ECO_FLOW_SDC)

# The base's routed top is an input by content only. Its own stages run first
# through ECO_NEEDS, which may be set empty to take it as it stands.
ECO_NEEDS ?= $(TOP_DIR)/final/final.odb $(TOP_DIR)/final/final.gds

# The change order changes no function, so it is built from the base's RTL.
# The error mask revisions' patch in eco/ applies to a copy of its own.

.PHONY: layout-top-eco final-top-eco equiv-top-eco

# One stage of the revision: stage, script, environment
define run_eco_stage
@echo "$(1) of wab_top_eco"
@mkdir -p $(ECO_DIR)/$(1)
@env DESIGN=wab_top OUT_DIR=$(ECO_DIR)/$(1) NUM_THREADS=$(NUM_THREADS) BACKEND_HOOKS=$(TOP_BACKEND_HOOKS) \
	PARTITION_VIEWS="$(PARTITION_VIEWS)" $(3) \
	/usr/bin/time -f "%e s, %M kB" -o $(ECO_DIR)/$(1)/time.txt \
	$(PNR_SHELL) -no_init -exit flow/$(2).tcl > $(ECO_DIR)/$(1)/log.txt 2>&1 \
	|| { grep -v '^read \|STA-1122\|STA-1140' $(ECO_DIR)/$(1)/log.txt | tail -n 40; rm -f $@; exit 1; }
@grep -h '^eco: \|^$(1): \(setup\|hold\|insertion\|arrival\|cells\|utilization\|clock_pin\)\|^final: router' \
	$(ECO_DIR)/$(1)/log.txt || true
@echo "$(1) of wab_top_eco: $$(cat $(ECO_DIR)/$(1)/time.txt)"
endef

# Pin moves, spare buffers, hold buffers out, routed repair, fill
$(ECO_DIR)/eco/inputs.sha: FORCE | $(ECO_NEEDS)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ $(TOP_DIR)/final/final.odb $(TOP_DIR)/final/final.spef flow/eco_top.tcl \
		flow/eco_pins.py flow/floorplan.py $(ECO_HOOKS) $(ECO_COMMON) --text "$(ECO_BUSES)"

$(ECO_DIR)/eco/eco.odb: $(ECO_DIR)/eco/inputs.sha
	@$(PYTHON) flow/eco_pins.py --def $(TOP_DIR)/final/final.def --tracks $(PLATFORM)/openRoad/make_tracks.tcl \
		$(foreach bus,$(ECO_BUSES),--bus $(bus)) --out $(@D)/pins.tcl
	$(call run_eco_stage,eco,eco_top,BASE_ODB=$(TOP_DIR)/final/final.odb BASE_SPEF=$(TOP_DIR)/final/final.spef \
		PIN_MOVES=$(@D)/pins.tcl SDC=$(ECO_SDC) FLOW_SDC=$(ECO_FLOW_SDC) BACKEND_HOOKS=$(ECO_HOOKS))

# The base's final stage, on the revision
$(ECO_DIR)/final/inputs.sha: $(ECO_DIR)/eco/eco.odb FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ $(ECO_DIR)/eco/eco.def flow/top_final.tcl flow/final.tcl $(ECO_COMMON)

$(ECO_DIR)/final/final.def $(ECO_DIR)/final/final.v $(ECO_DIR)/final/final.odb $(ECO_DIR)/final/final.spef &: $(ECO_DIR)/final/inputs.sha
	$(call run_eco_stage,final,top_final,ROUTE_ODB=$(ECO_DIR)/eco/eco.odb SDC=$(ECO_SDC))

# GDS with the partitions merged as in the base
$(ECO_DIR)/final/gds_inputs.sha: $(ECO_DIR)/final/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/top_gds.py $(PARTITION_GDS) $(foreach view,$(PARTITION_VIEWS),$(view).lef)

$(ECO_DIR)/final/final.gds: $(ECO_DIR)/final/gds_inputs.sha
	@$(PYTHON_KLAYOUT) flow/top_gds.py --def $(ECO_DIR)/final/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(foreach lef,$(call STREAM_LEFS,wab_top) $(foreach view,$(PARTITION_VIEWS),$(view).lef),--lef $(lef)) \
		$(foreach gds,$(STREAM_GDS),--gds $(gds)) $(foreach gds,$(PARTITION_GDS),--partition $(gds)) \
		--empty 'fakeram*' --out $(@D)/partial.gds > $(ECO_DIR)/final/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/final/gds.log; rm -f $(@D)/partial.gds; exit 1; }
	@! grep -q 'Macro not found' $(ECO_DIR)/final/gds.log || { grep 'Macro not found' $(ECO_DIR)/final/gds.log; rm -f $(@D)/partial.gds; exit 1; }
	@mv $(@D)/partial.gds $@
	@tail -n 1 $(ECO_DIR)/final/gds.log

# The revision's netlist against the unchanged RTL, in functional mode
$(ECO_DIR)/equiv/inputs.sha: $(ECO_DIR)/final/final.v FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ $< $$(cat $(TOP_DIR)/synth/sources.f) tools/equiv/equiv.py \
		$(LIBERTY) --text "$(EQUIV_TOOL_ID)" --text "$(EQUIV_WALL) $(EQUIV_STRICT_WALL)"

$(ECO_DIR)/equiv/pass: $(ECO_DIR)/equiv/inputs.sha
	@rm -f $@
	@echo "equivalence of wab_top_eco with the RTL"
	@$(call run_equivalence,wab_top,$(ECO_DIR)/final/final.v,$(ECO_DIR)/equiv,$(TOP_DIR)/synth/sources.f,\
		$(BLACK_BOXES_wab_top),$(TOP_DIR)/synth/stages,--scan) > $(ECO_DIR)/equiv/log.txt 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/equiv/log.txt; exit 1; }
	@tail -n 3 $(ECO_DIR)/equiv/log.txt
	@touch $@

final-top-eco: $(ECO_DIR)/final/final.def $(ECO_DIR)/final/final.gds
equiv-top-eco: $(ECO_DIR)/equiv/pass
layout-top-eco: final-top-eco equiv-top-eco
