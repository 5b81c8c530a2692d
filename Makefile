# Write-ahead persistence buffer

PYTHON ?= python3
BUILD := build
LEVELS := wab_bank wab_seq wab_top
SEED ?= 1
BENCH_TOP ?= wab_tb
EQUIV_WALL ?= 1800
EQUIV_STRICT_WALL ?= 240

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the flow scripts that hold the ASAP7 platform)
endif

# Slow-corner libraries, LVT first, and the macros' typical views
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STD_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32,\
	$(LIB_DIR)/$(macro).lib)
LIBERTY := $(STD_LIBS) $(MACRO_LIBS)

# Levels
# The top is synthesized with the hardened partitions as black boxes.
BLACK_BOXES_wab_bank :=
BLACK_BOXES_wab_seq :=
BLACK_BOXES_wab_top := wab_bank wab_seq

# Until the partitions have layouts, the top sees them through views that
# hold only their port budgets: 20% of the period on the partition side, and
# the media port of the sequencer as in constraints/seq_media.sdc.
BLOCK_VIEWS_wab_top := $(BUILD)/wab_bank/synth/wab_bank_budget $(BUILD)/wab_seq/synth/wab_seq_budget
BUDGET_wab_bank := --share 0.20
BUDGET_wab_seq := --share 0.20 --port-share 'media_wr_*=0.45'

SDC_SHARED_wab_bank := constraints/clock.sdc constraints/partition_ports.sdc
SDC_SHARED_wab_seq := constraints/clock.sdc constraints/partition_ports.sdc constraints/seq_media.sdc
SDC_SHARED_wab_top := constraints/clock.sdc constraints/top_ports.sdc constraints/top_reset.sdc
SIGNOFF_SDC := /opt/signoff/sdc.tcl

include tools/tools.mk
-include flow/flow.mk

.DEFAULT_GOAL := all

# Stamps and netlists are kept between runs, and a failed recipe leaves no target.
.SECONDARY:
.DELETE_ON_ERROR:


.PHONY: hold-buffers
.PHONY: all synth synth-bank synth-seq synth-top equiv equiv-bank equiv-seq equiv-top \
	equiv-bank-placed sdc-check model bench synth-record clean FORCE

all: synth

# Synthesis

synth: synth-bank synth-seq synth-top
synth-bank: $(BUILD)/wab_bank/synth/checked
synth-seq: $(BUILD)/wab_seq/synth/checked
synth-top: $(BUILD)/wab_top/synth/checked

rtl_list = $(PYTHON) scripts/rtl_files.py --top $(1) $(foreach box,$(BLACK_BOXES_$(1)),--blackbox $(box))

# The stamp moves only when the hash of the sources, constraints, script,
# libraries or tool version changes, so touching a file rebuilds nothing.
# EPOCHS_TRIAL=N synthesizes from a copy of the package with EPOCHS = N.
EPOCHS_TRIAL ?=
$(BUILD)/%/synth/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(call rtl_list,$*) rtl > $(@D)/sources.f
	$(if $(EPOCHS_TRIAL),@sed 's/localparam int EPOCHS = [0-9]*;/localparam int EPOCHS = $(EPOCHS_TRIAL);/' \
		rtl/wab_pkg.sv > $(@D)/wab_pkg.sv && grep -q 'EPOCHS = $(EPOCHS_TRIAL);' $(@D)/wab_pkg.sv \
		&& sed -i 's|^rtl/wab_pkg.sv$$|$(@D)/wab_pkg.sv|' $(@D)/sources.f)
	@$(PYTHON) scripts/stamp.py $@ $$($(call rtl_list,$*) --stamp rtl) \
		constraints/$*_func.sdc $(SDC_SHARED_$*) $(SIGNOFF_SDC) tools/synth.tcl tools/tools.mk $(LIBERTY) \
		$(addsuffix .lib,$(BLOCK_VIEWS_$*)) --text "$(SYNTH_TOOL_ID)" --text "EPOCHS_TRIAL=$(EPOCHS_TRIAL)"

$(BUILD)/wab_top/synth/inputs.sha: $(addsuffix .lib,$(BLOCK_VIEWS_wab_top))

define budget_views
$(BUILD)/$(1)/synth/$(1)_budget.lib: $(BUILD)/$(1)/synth/synth.v scripts/budget_views.py
	@$$(PYTHON) scripts/budget_views.py $$< --top $(1) --period 909 $$(BUDGET_$(1)) --out $$(basename $$@)
endef
$(foreach level,wab_bank wab_seq,$(eval $(call budget_views,$(level))))

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha
	@echo "synthesis of $*"
	@$(call run_synthesis,$*,$(@D),constraints/$*_func.sdc,$(@D)/sources.f,$(BLACK_BOXES_$*),\
		$(addsuffix .lib,$(BLOCK_VIEWS_$*)))

# Cell counts, with SLVT held to 28% of the cells at every level. Every
# mode's constraints must match the netlist. Timing at 909 ps is reported
# with the functional constraints and ideal clocks.
$(BUILD)/%/synth/checked.sha: $(BUILD)/%/synth/synth.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $< constraints/$*_func.sdc constraints/$*_shift.sdc \
		constraints/$*_flow.sdc $(SDC_SHARED_$*) $(SIGNOFF_SDC) scripts/sdc_check.tcl scripts/netlist_timing.tcl \
		scripts/cell_counts.py \
		$(addsuffix .lib,$(BLOCK_VIEWS_$*)) $(addsuffix .lef,$(BLOCK_VIEWS_$*))

$(BUILD)/%/synth/checked: $(BUILD)/%/synth/checked.sha
	@rm -f $@
	@$(PYTHON) scripts/cell_counts.py $(@D)/synth.v $(foreach lib,$(LIBERTY),--lib $(lib)) \
		--json $(@D)/counts.json --slvt-limit 28
	@$(call run_netlist_timing,$(@D)/synth.v,$*,constraints/$*_flow.sdc,$(@D)/timing_flow,endpoints,\
		$(BLOCK_VIEWS_$*))
	@$(call run_netlist_timing,$(@D)/synth.v,$*,constraints/$*_shift.sdc,$(@D)/timing_shift,endpoints,\
		$(BLOCK_VIEWS_$*))
	@$(call run_netlist_timing,$(@D)/synth.v,$*,constraints/$*_func.sdc,$(@D)/timing_func,endpoints,\
		$(BLOCK_VIEWS_$*))
	@cat $(@D)/timing_func/wns.txt $(@D)/timing_func/tns.txt
	@touch $@

sdc-check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/checked)

# One row of the run table for each level's last synthesis
RUN ?= synth-$(shell date -u +%Y%m%d-%H%M)
NOTE ?=
COMMIT ?=
RUN_TABLE ?= runs/runs.csv
synth-record: synth
	$(foreach level,$(LEVELS),$(PYTHON) scripts/runs_row.py --run $(RUN) --level $(level) \
		--folder $(BUILD)/$(level)/synth --note "$(NOTE)" $(if $(COMMIT),--commit $(COMMIT)) $(RUN_TABLE) &&) true

# Equivalence with the RTL

equiv: equiv-bank equiv-seq equiv-top
equiv-bank: $(BUILD)/wab_bank/equiv/pass
equiv-seq: $(BUILD)/wab_seq/equiv/pass
equiv-top: $(BUILD)/wab_top/equiv/pass

$(BUILD)/%/equiv/inputs.sha: $(BUILD)/%/synth/synth.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $$(cat $(BUILD)/$*/synth/sources.f) tools/equiv/equiv.py \
		$(LIBERTY) --text "$(EQUIV_TOOL_ID)" --text "$(EQUIV_WALL) $(EQUIV_STRICT_WALL)"

$(BUILD)/%/equiv/pass: $(BUILD)/%/equiv/inputs.sha
	@rm -f $@
	@echo "equivalence of $* with its RTL"
	@$(call run_equivalence,$*,$(BUILD)/$*/synth/synth.v,$(BUILD)/$*/equiv,$(BUILD)/$*/synth/sources.f,\
		$(BLACK_BOXES_$*),$(BUILD)/$*/synth/stages)
	@touch $@

# The bank's netlist after scan insertion and placement, in functional mode.
# Any later netlist of the bank can be named instead.
PLACED_NETLIST ?= $(BUILD)/wab_bank/place/placed.v
equiv-bank-placed: $(BUILD)/wab_bank/synth/synth.v
	@test -f $(PLACED_NETLIST) || { echo "no netlist at $(PLACED_NETLIST)"; exit 1; }
	@echo "equivalence of $(PLACED_NETLIST) with the bank's RTL"
	@$(call run_equivalence,wab_bank,$(PLACED_NETLIST),$(BUILD)/wab_bank/equiv/placed,\
		$(BUILD)/wab_bank/synth/sources.f,,$(BUILD)/wab_bank/synth/stages,--scan)

# Protocol models and testbench

model:
	$(MAKE) -C protocol model

BENCH_FILES = rtl/wab_pkg.sv $(filter-out rtl/wab_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard sim/macros/*.sv)) $(sort $(wildcard sim/cells/*.sv)) $(sort $(wildcard tb/*.sv))

bench:
	@mkdir -p $(BUILD)/bench
	@printf '%s\n' $(BENCH_FILES) > $(BUILD)/bench/files.f
	$(call run_bench,$(BUILD)/bench/files.f,$(BENCH_TOP),$(SEED))

# Hold buffers of each final layout by cause, and the scan hops between clock
# branches (runs/recovery.rst)
HOLD_BUFFER_LEVELS := $(LEVELS) wab_top_eco

hold-buffers:
	@mkdir -p $(BUILD)/hold_buffers
	@for level in $(HOLD_BUFFER_LEVELS); do \
		test -f $(BUILD)/$$level/final/final.odb || { echo "hold buffers: no final layout of $$level"; exit 1; }; \
		ODB=$(BUILD)/$$level/final/final.odb $(PNR_SHELL) -threads 1 -no_init -exit scripts/hold_buffers.tcl \
			> $(BUILD)/hold_buffers/$$level.log 2>&1 || { tail -n 5 $(BUILD)/hold_buffers/$$level.log; exit 1; }; \
		sed -n 's/^\(hold buffers\|scan hops\): /'"$$level"' &/p' $(BUILD)/hold_buffers/$$level.log; \
	done

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth $(BUILD)/$(level)/equiv) $(BUILD)/bench

FORCE:

-include signoff.mk
-include flow/backend.mk
-include flow/top_backend.mk
-include flow/eco_top.mk
-include flow/views.mk
include eco/error_mask.mk
-include flow/eco_mask.mk
