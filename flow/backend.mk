# Partitions from placement to GDS: clock tree, routing, final files and the views for the top

BACKEND_HOOKS ?= tools/backend_hooks.tcl
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEW_CORNERS := slow typical fast

BACKEND_COMMON := flow/kit.tcl flow/corners.tcl flow/stage_reports.tcl $(BACKEND_HOOKS)
MACROS_wab_bank := fakeram_256x128 fakeram_256x64 fakeram7_64x256
MACROS_wab_seq := fakeram7_256x32

STREAM_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS_$(1)),$(PLATFORM)/lef/$(macro).lef)
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts-bank cts-seq route-bank route-seq eco-bank eco-seq final-bank final-seq views-bank views-seq \
	layout-partitions

# The hold ECO times the routed layout on the parasitics that sign-off extracts
# from that same layout (its parasitics check alone, on the route stage's DEF),
# and the final stage takes the ECO's result.
FINAL_FROM ?= eco
ECO_PARASITICS ?= $(BUILD)
ECO_HOLD_TAKES_SETUP_wab_seq := 1

# One stage of one level: level, stage, environment. As in the placement,
# a stage that fails loses its database, so that the next call runs it again.
define run_backend_stage
@echo "$(2) of $(1)"
@mkdir -p $(BUILD)/$(1)/$(2)
@env DESIGN=$(1) OUT_DIR=$(BUILD)/$(1)/$(2) NUM_THREADS=$(NUM_THREADS) BACKEND_HOOKS=$(BACKEND_HOOKS) $(3) \
	/usr/bin/time -f "%e s, %M kB" -o $(BUILD)/$(1)/$(2)/time.txt \
	$(PNR_SHELL) -no_init -exit flow/$(2).tcl > $(BUILD)/$(1)/$(2)/log.txt 2>&1 \
	|| { grep -v '^read \|STA-1122\|STA-1140' $(BUILD)/$(1)/$(2)/log.txt | tail -n 40; rm -f $@; exit 1; }
@grep -h '^eco: \|^route: \(before\|after\) hold\|^$(2): \(setup\|hold\|insertion\|arrival\|cells\|utilization\|clock_pin\)\|^clock tree:\|^global route:\|^final: router' \
	$(BUILD)/$(1)/$(2)/log.txt || true
@echo "$(2) of $(1): $$(cat $(BUILD)/$(1)/$(2)/time.txt)"
endef

define backend_rules
$(BUILD)/$(1)/cts/inputs.sha: $(BUILD)/$(1)/place/placed.odb FORCE
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/place/placed.def flow/cts.tcl flow/$(1).tcl $(BACKEND_COMMON) \
		constraints/$(1)_func.sdc constraints/$(1)_flow.sdc $(SDC_SHARED_$(1)) $(SIGNOFF_SDC)

$(BUILD)/$(1)/cts/cts.odb: $(BUILD)/$(1)/cts/inputs.sha
	$$(call run_backend_stage,$(1),cts,PLACED_ODB=$(BUILD)/$(1)/place/placed.odb \
		SDC=constraints/$(1)_func.sdc FLOW_SDC=constraints/$(1)_flow.sdc)

$(BUILD)/$(1)/route/inputs.sha: $(BUILD)/$(1)/cts/cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/cts/cts.def flow/route.tcl flow/$(1).tcl $(BACKEND_COMMON) \
		constraints/$(1)_func.sdc constraints/$(1)_flow.sdc $(SDC_SHARED_$(1)) $(SIGNOFF_SDC)

$(BUILD)/$(1)/route/route.odb: $(BUILD)/$(1)/route/inputs.sha
	$$(call run_backend_stage,$(1),route,CTS_ODB=$(BUILD)/$(1)/cts/cts.odb \
		SDC=constraints/$(1)_func.sdc FLOW_SDC=constraints/$(1)_flow.sdc)

$(BUILD)/$(1)/eco/inputs.sha: $(BUILD)/$(1)/route/route.odb FORCE
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/route/route.def flow/eco.tcl flow/$(1).tcl $(BACKEND_COMMON) \
		constraints/$(1)_func.sdc $(SDC_SHARED_$(1)) $(SIGNOFF_SDC) --text "$(ECO_HOLD_TAKES_SETUP_$(1))"

$(BUILD)/$(1)/route_signoff/parasitics/SS.spef: $(BUILD)/$(1)/route/route.odb
	@echo "sign-off extraction of the routed $(1)"
	@signoff run signoff/$(1).toml --only parasitics -D stage=route -j $(NUM_THREADS) \
		--out $(BUILD)/$(1)/route_signoff > $(BUILD)/$(1)/route/signoff_parasitics.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/route/signoff_parasitics.log; exit 1; }
	@test -f $$@ || { echo "no $$@ after the extraction"; exit 1; }

$(BUILD)/$(1)/eco/eco.odb: $(BUILD)/$(1)/eco/inputs.sha $(BUILD)/$(1)/route_signoff/parasitics/SS.spef
	$$(call run_backend_stage,$(1),eco,ROUTE_ODB=$(BUILD)/$(1)/route/route.odb SDC=constraints/$(1)_func.sdc \
		ECO_PARASITICS=$(ECO_PARASITICS)/$(1)/route_signoff/parasitics HOLD_TAKES_SETUP=$(ECO_HOLD_TAKES_SETUP_$(1)))

$(BUILD)/$(1)/final/inputs.sha: $(BUILD)/$(1)/$(FINAL_FROM)/$(FINAL_FROM).odb FORCE
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/$(FINAL_FROM)/$(FINAL_FROM).def flow/final.tcl flow/gds_merge.py \
		$(BACKEND_COMMON) constraints/$(1)_func.sdc $(SDC_SHARED_$(1)) $(SIGNOFF_SDC)

$(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/final/final.v $(BUILD)/$(1)/final/final.odb &: $(BUILD)/$(1)/final/inputs.sha
	$$(call run_backend_stage,$(1),final,ROUTE_ODB=$(BUILD)/$(1)/$(FINAL_FROM)/$(FINAL_FROM).odb SDC=constraints/$(1)_func.sdc)

$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/final.def flow/gds_merge.py
	@$(PYTHON_KLAYOUT) flow/gds_merge.py --def $$< --tech $(PLATFORM)/KLayout/asap7.lyt \
		$$(foreach lef,$$(call STREAM_LEFS,$(1)),--lef $$(lef)) $$(foreach gds,$(STREAM_GDS),--gds $$(gds)) \
		--empty 'fakeram*' --out $$@ > $(BUILD)/$(1)/final/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/final/gds.log; rm -f $$@; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/final/gds.log

$(BUILD)/$(1)/views/inputs.sha: $(BUILD)/$(1)/final/final.def FORCE
	@mkdir -p $$(@D)
	@$(PYTHON) scripts/stamp.py $$@ $(BUILD)/$(1)/final/final.def flow/views.tcl flow/kit.tcl flow/corners.tcl \
		constraints/$(1)_flow.sdc $(SDC_SHARED_$(1)) $(SIGNOFF_SDC)

# Each corner's timing view is written in a session of its own.
$(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) &: \
		$(BUILD)/$(1)/views/inputs.sha
	@for corner in $(VIEW_CORNERS); do \
		env DESIGN=$(1) OUT_DIR=$(BUILD)/$(1)/views CORNER=$$$$corner NUM_THREADS=$(NUM_THREADS) \
		FINAL_ODB=$(BUILD)/$(1)/final/final.odb SPEF=$(BUILD)/$(1)/final/final.spef SDC=constraints/$(1)_flow.sdc \
		$(PNR_SHELL) -no_init -exit flow/views.tcl > $(BUILD)/$(1)/views/log_$$$$corner.txt 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/views/log_$$$$corner.txt; rm -f $(BUILD)/$(1)/views/$(1).lef; exit 1; }; \
		grep -h '^views:' $(BUILD)/$(1)/views/log_$$$$corner.txt; \
	done

cts-$(2): $(BUILD)/$(1)/cts/cts.odb
route-$(2): $(BUILD)/$(1)/route/route.odb
eco-$(2): $(BUILD)/$(1)/eco/eco.odb
final-$(2): $(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/final/final.gds
views-$(2): $(BUILD)/$(1)/views/$(1).lef
endef

$(eval $(call backend_rules,wab_bank,bank))
$(eval $(call backend_rules,wab_seq,seq))

layout-partitions: final-bank final-seq views-bank views-seq
