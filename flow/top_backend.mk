# Top from placement to GDS: clock tree, routing, final files and the merged GDS

TOP_DIR := $(BUILD)/wab_top
PARTITION_VIEWS := $(BUILD)/wab_bank/views/wab_bank $(BUILD)/wab_seq/views/wab_seq
PARTITION_VIEW_FILES := $(foreach view,$(PARTITION_VIEWS),$(view).lef $(view)_slow.lib $(view)_fast.lib)
PARTITION_GDS := $(BUILD)/wab_bank/final/final.gds $(BUILD)/wab_seq/final/final.gds
TOP_SDC_FILES := constraints/wab_top_func.sdc constraints/wab_top_flow.sdc $(SDC_SHARED_wab_top) $(SIGNOFF_SDC)
TOP_BACKEND_HOOKS ?= tools/top_backend_hooks.tcl
TOP_REPAIR_HOOKS ?= tools/top_repair_hooks.tcl
TOP_COMMON := flow/top_views.tcl flow/wab_top.tcl $(BACKEND_COMMON) $(TOP_BACKEND_HOOKS) $(TOP_SDC_FILES) $(PARTITION_VIEW_FILES)

# The top's placement and the partitions' views and GDS are stage inputs by
# content only. Their own stages run first through TOP_NEEDS, which may be
# set empty to take them as they stand (while a partition's hand-run ECO is
# the current layout, say), so that no partition stage starts.
TOP_NEEDS ?= $(TOP_DIR)/place/placed.odb views-bank views-seq final-bank final-seq

.PHONY: cts-top route-top repair-top closure-top final-top layout-top picture-routed

# One stage of the top: stage, script, environment. As in the partitions,
# a stage that fails loses its database.
define run_top_stage
@echo "$(1) of wab_top"
@mkdir -p $(TOP_DIR)/$(1)
@env DESIGN=wab_top OUT_DIR=$(TOP_DIR)/$(1) NUM_THREADS=$(NUM_THREADS) BACKEND_HOOKS=$(TOP_BACKEND_HOOKS) \
	PARTITION_VIEWS="$(PARTITION_VIEWS)" $(3) \
	/usr/bin/time -f "%e s, %M kB" -o $(TOP_DIR)/$(1)/time.txt \
	$(PNR_SHELL) -no_init -exit flow/$(2).tcl > $(TOP_DIR)/$(1)/log.txt 2>&1 \
	|| { grep -v '^read \|STA-1122\|STA-1140' $(TOP_DIR)/$(1)/log.txt | tail -n 40; rm -f $@; exit 1; }
@grep -h '^eco: \|^route: \(before\|after\) hold\|^$(1): \(setup\|hold\|insertion\|arrival\|cells\|utilization\|clock_pin\)\|^clock tree:\|^global route:\|^final: router' \
	$(TOP_DIR)/$(1)/log.txt || true
@echo "$(1) of wab_top: $$(cat $(TOP_DIR)/$(1)/time.txt)"
endef

# The top was placed on the placed partitions' abstracts, so their routed
# views must have the same outline and signal pins. Supply pins may differ,
# since the top's grid meets them only where its straps cross them.
signal_lef = awk '/^  PIN (VDD|VSS)$$/ {skip = 1} !skip {print} /^  END (VDD|VSS)$$/ {skip = 0}' $(1)

$(TOP_DIR)/cts/inputs.sha: FORCE | $(TOP_NEEDS)
	@mkdir -p $(@D)
	@for level in wab_bank wab_seq; do \
		$(call signal_lef,$(BUILD)/$$level/abstract/$$level.lef) > $(@D)/$$level.abstract.txt; \
		$(call signal_lef,$(BUILD)/$$level/views/$$level.lef) > $(@D)/$$level.view.txt; \
		cmp -s $(@D)/$$level.abstract.txt $(@D)/$$level.view.txt \
		|| { echo "$$level: the routed view's outline or signal pins differ from the abstract that the top was placed on"; exit 1; }; \
	done
	@$(PYTHON) scripts/stamp.py $@ $(TOP_DIR)/place/placed.def flow/top_cts.tcl $(TOP_COMMON)

$(TOP_DIR)/cts/cts.odb: $(TOP_DIR)/cts/inputs.sha
	$(call run_top_stage,cts,top_cts,PLACED_ODB=$(TOP_DIR)/place/placed.odb \
		SDC=constraints/wab_top_func.sdc FLOW_SDC=constraints/wab_top_flow.sdc)

$(TOP_DIR)/route/inputs.sha: $(TOP_DIR)/cts/cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(TOP_DIR)/cts/cts.def flow/top_route.tcl flow/route.tcl flow/spare_access.tcl $(TOP_COMMON)

# The top goes on to the detailed route with setup misses of up to
# TOP_ROUTE_GATE_PS, since the next stage repairs on the router's
# extraction, which judges long nets better than the global routes. With
# estimates from the extraction rules the top met setup at global route by
# 16.3 ps on the files of 65109e3.
TOP_ROUTE_GATE_PS ?= 300

$(TOP_DIR)/route/route.odb: $(TOP_DIR)/route/inputs.sha
	$(call run_top_stage,route,top_route,CTS_ODB=$(TOP_DIR)/cts/cts.odb ROUTE_GATE_PS=$(TOP_ROUTE_GATE_PS) \
		SDC=constraints/wab_top_func.sdc FLOW_SDC=constraints/wab_top_flow.sdc)

# Timing repair on the extracted routes
$(TOP_DIR)/repair/inputs.sha: $(TOP_DIR)/route/route.odb FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ $(TOP_DIR)/route/route.def flow/top_repair.tcl $(TOP_REPAIR_HOOKS) $(TOP_COMMON)

$(TOP_DIR)/repair/repair.odb: $(TOP_DIR)/repair/inputs.sha
	$(call run_top_stage,repair,top_repair,ROUTE_ODB=$(TOP_DIR)/route/route.odb SDC=constraints/wab_top_func.sdc \
		FLOW_SDC=constraints/wab_top_flow.sdc \
		BACKEND_HOOKS=$(TOP_REPAIR_HOOKS))

# Last timing repair on sign-off's own extraction of the repaired layout, as
# in the partitions. The router's extraction of the top read the long
# bank-to-response paths up to 37.6 ps better than sign-off's. On sign-off's
# parasitics the router's timer still read up to 3.0 ps better than sign-off,
# and the nets that this repair changes are routed on estimates, hence 5 ps.
TOP_CLOSURE_SETUP_MARGIN ?= 5

$(TOP_DIR)/route_signoff/parasitics/SS.spef: $(TOP_DIR)/repair/repair.odb
	@echo "sign-off extraction of the repaired wab_top"
	@signoff run signoff/wab_top.toml --only parasitics -D stage=repair -j $(NUM_THREADS) \
		--out $(TOP_DIR)/route_signoff > $(TOP_DIR)/repair/signoff_parasitics.log 2>&1 \
		|| { tail -n 20 $(TOP_DIR)/repair/signoff_parasitics.log; exit 1; }
	@test -f $@ || { echo "no $@ after the extraction"; exit 1; }

$(TOP_DIR)/closure/inputs.sha: $(TOP_DIR)/repair/repair.odb FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ $(TOP_DIR)/repair/repair.def flow/top_closure.tcl flow/eco.tcl $(TOP_COMMON) \
		--text "$(TOP_CLOSURE_SETUP_MARGIN)"

$(TOP_DIR)/closure/eco.odb: $(TOP_DIR)/closure/inputs.sha $(TOP_DIR)/route_signoff/parasitics/SS.spef
	$(call run_top_stage,closure,top_closure,ROUTE_ODB=$(TOP_DIR)/repair/repair.odb SDC=constraints/wab_top_flow.sdc \
		ECO_PARASITICS=$(TOP_DIR)/route_signoff/parasitics SETUP_MARGIN=$(TOP_CLOSURE_SETUP_MARGIN))

$(TOP_DIR)/final/inputs.sha: $(TOP_DIR)/closure/eco.odb FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ $(TOP_DIR)/closure/eco.def flow/top_final.tcl flow/final.tcl $(TOP_COMMON)

$(TOP_DIR)/final/final.def $(TOP_DIR)/final/final.v $(TOP_DIR)/final/final.odb $(TOP_DIR)/final/final.spef &: $(TOP_DIR)/final/inputs.sha
	$(call run_top_stage,final,top_final,ROUTE_ODB=$(TOP_DIR)/closure/eco.odb SDC=constraints/wab_top_func.sdc)

# The partitions' GDS go in whole, under their own cell names.
$(TOP_DIR)/final/gds_inputs.sha: $(TOP_DIR)/final/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/top_gds.py $(PARTITION_GDS) $(foreach view,$(PARTITION_VIEWS),$(view).lef)

$(TOP_DIR)/final/final.gds: $(TOP_DIR)/final/gds_inputs.sha
	@$(PYTHON_KLAYOUT) flow/top_gds.py --def $(TOP_DIR)/final/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(foreach lef,$(call STREAM_LEFS,wab_top) $(foreach view,$(PARTITION_VIEWS),$(view).lef),--lef $(lef)) \
		$(foreach gds,$(STREAM_GDS),--gds $(gds)) $(foreach gds,$(PARTITION_GDS),--partition $(gds)) \
		--empty 'fakeram*' --out $(@D)/partial.gds > $(TOP_DIR)/final/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/final/gds.log; rm -f $(@D)/partial.gds; exit 1; }
	@! grep -q 'Macro not found' $(TOP_DIR)/final/gds.log || { grep 'Macro not found' $(TOP_DIR)/final/gds.log; rm -f $(@D)/partial.gds; exit 1; }
	@mv $(@D)/partial.gds $@
	@tail -n 1 $(TOP_DIR)/final/gds.log

cts-top: $(TOP_DIR)/cts/cts.odb
route-top: $(TOP_DIR)/route/route.odb
closure-top: $(TOP_DIR)/closure/eco.odb
repair-top: $(TOP_DIR)/repair/repair.odb
final-top: $(TOP_DIR)/final/final.def $(TOP_DIR)/final/final.gds
layout-top: final-top

# Pictures of both routed revisions for the README
ROUTED_PICTURES := wab_top wab_top_eco

picture-routed: $(foreach revision,$(ROUTED_PICTURES),$(BUILD)/$(revision)/final/final.def)
	@mkdir -p doc/images
	@for revision in $(ROUTED_PICTURES); do \
		QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$$revision/final/final.def PICTURE_WIDTH=700 \
		PICTURE_PNG=$(CURDIR)/doc/images/$${revision}_routed.png BLOCK_VIEWS="$(PARTITION_VIEWS)" \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$$revision/final/picture.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$$revision/final/picture.log; exit 1; }; \
		echo "picture of $$revision: doc/images/$${revision}_routed.png"; \
	done
