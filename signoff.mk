# Sign-off of every level: rebuild, the sign-off command, and the project's own checks

include tools/signoff_tools.mk

OWN := $(BUILD)/signoff_own
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_CORES ?= 4
FINAL_DIR ?= $(BUILD)

# Routing stages of each level, run after placement
FINAL_TARGETS ?= final-bank final-seq final-top

# Netlists that the checks read; any can be named on the command line.
FINAL_NETLIST_wab_bank ?= $(FINAL_DIR)/wab_bank/final/final.v
FINAL_NETLIST_wab_seq ?= $(FINAL_DIR)/wab_seq/final/final.v
FINAL_NETLIST_wab_top ?= $(FINAL_DIR)/wab_top/final/final.v
NETLISTS_wab_bank = $(FINAL_NETLIST_wab_bank)
NETLISTS_wab_seq = $(FINAL_NETLIST_wab_seq)
NETLISTS_wab_top = $(FINAL_NETLIST_wab_top) $(FINAL_NETLIST_wab_bank) $(FINAL_NETLIST_wab_seq)

MACRO_MODELS = $(sort $(wildcard sim/macros/*.sv))
OWN_CELL_MODELS = $(sort $(wildcard sim/cells/*.sv))

OWN_CHECKS := vt-wab_bank vt-wab_seq vt-wab_top fourstate-rtl fourstate-netlist \
	scan-wab_bank scan-wab_seq scan-wab_top flat-timing clock-tree clock-slew

# The top's change order revision is signed off as a level of its own, built
# on the base's routed top, and gets the base's own checks and two more.
SIGNOFF_LEVELS := $(LEVELS) wab_top_eco
ECO_TARGETS ?= final-top-eco equiv-top-eco
# The patched RTL's synthesis is the reference that the mask revisions'
# sign-off and their own equivalence runs prove the layouts against.
MASK_TARGETS ?= error-mask-synth final-top-error-mask final-top-eco-error-mask timing-top-error-mask timing-top-eco-error-mask \
	equiv-top-error-mask equiv-top-eco-error-mask
OWN_CHECKS += vt-wab_top_eco fourstate-netlist-eco scan-wab_top_eco flat-timing-eco clock-tree-eco \
	eco-pins eco-changes

# The two revisions with the error mask, each made by a metal-only change on
# the routed layout of the base or of the change order
SIGNOFF_LEVELS += wab_top_error_mask wab_top_eco_error_mask
OWN_CHECKS += $(foreach revision,wab_top_error_mask wab_top_eco_error_mask,vt-$(revision) fourstate-netlist-$(revision) \
	scan-$(revision) flat-timing-$(revision) clock-tree-$(revision) eco-changes-$(revision)) eco-pins-wab_top_eco_error_mask \
	error-mask-mutants

.PHONY: signoff own-checks own-faults rebuild-levels $(addprefix own-,$(OWN_CHECKS)) $(addprefix signoff-,$(SIGNOFF_LEVELS))

# One step of a summary: name, command. The step's output goes to its log,
# and its result to the summary, so that later steps still run.
define summary_step
@mkdir -p $(OWN)/logs
@echo "$(1)"
@if $(2) > $(OWN)/logs/$(1).log 2>&1; then echo "$(1) PASS" >> $(OWN)/summary.txt; \
	else echo "$(1) FAIL" >> $(OWN)/summary.txt; tail -n 8 $(OWN)/logs/$(1).log; fi
endef

# Steps that run side by side, each with its own log and summary line
define summary_group
@mkdir -p $(OWN)/logs
@echo "$(1)"
@for step in $(1); do \
	( if $(MAKE) --no-print-directory $$step > $(OWN)/logs/$$step.log 2>&1; then echo "$$step PASS" >> $(OWN)/summary.txt; \
	else echo "$$step FAIL" >> $(OWN)/summary.txt; tail -n 8 $(OWN)/logs/$$step.log; fi ) & \
done; wait
endef

define newline


endef

define print_summary
@echo
@column -t -l 2 $(OWN)/summary.txt
@grep -h '^SIGNOFF ' /dev/null $(wildcard $(OWN)/logs/signoff-*.out) | sort | uniq -c || true
@! grep -q ' FAIL' $(OWN)/summary.txt
endef

# Whole sign-off

# The partitions are judged side by side, then the four tops one at a time:
# a top's run peaks near 20 GB in its last checks, and two side by side were
# killed for memory on a machine of 47 GB.
SIGNOFF_GROUPS ?= wab_bank,wab_seq wab_top wab_top_eco wab_top_error_mask wab_top_eco_error_mask
comma := ,

signoff:
	@mkdir -p $(OWN) && rm -f $(OWN)/summary.txt
	$(call summary_step,rebuild,$(MAKE) --no-print-directory rebuild-levels)
	$(foreach group,$(SIGNOFF_GROUPS),$(call summary_group,$(addprefix signoff-,$(subst $(comma), ,$(group))))$(newline))
	$(foreach check,$(OWN_CHECKS),$(call summary_step,$(check),$(MAKE) --no-print-directory own-$(check))$(newline))
	$(print_summary)

own-checks:
	@mkdir -p $(OWN) && rm -f $(OWN)/summary.txt
	$(foreach check,$(OWN_CHECKS),$(call summary_step,$(check),$(MAKE) --no-print-directory own-$(check))$(newline))
	$(print_summary)

# Synthesis, placement and the routing stages, one level after another, then
# the top's revision on the base's routed top, then the error mask on both
rebuild-levels:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory layout
	@for target in $(FINAL_TARGETS) $(ECO_TARGETS) $(MASK_TARGETS); do \
		$(MAKE) --no-print-directory -n $$target > /dev/null 2>&1 \
			|| { echo "rebuild: the flow has no stage $$target, so no level reaches its final layout"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(FINAL_TARGETS)
	$(MAKE) --no-print-directory $(ECO_TARGETS)
	$(MAKE) --no-print-directory $(MASK_TARGETS)

# The sign-off command on one level. Only SIGNOFF PASS counts, since OPEN and
# PARTIAL end with exit 0 too.
SIGNOFF_OPTIONS ?=

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	@mkdir -p $(OWN)/logs
	@signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) \
		> $(OWN)/logs/signoff-$*.out 2>&1; \
	verdict=$$(grep '^SIGNOFF ' $(OWN)/logs/signoff-$*.out | tail -n 1); \
	echo "$*: $${verdict:-no verdict}"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) tail -n 20 $(OWN)/logs/signoff-$*.out; exit 1 ;; esac

# SLVT share of each final netlist

$(addprefix own-vt-,$(LEVELS)): own-vt-%:
	@mkdir -p $(OWN)/vt
	@test -f $(FINAL_NETLIST_$*) || { echo "SLVT share: no netlist at $(FINAL_NETLIST_$*)"; exit 1; }
	@$(PYTHON) scripts/cell_counts.py $(FINAL_NETLIST_$*) $(foreach lib,$(LIBERTY),--lib $(lib)) \
		--json $(OWN)/vt/$*.json --slvt-limit 28
	@$(PYTHON) -c 'import json, re, sys; cells = json.load(open(sys.argv[1]))["cells_without_liberty"]; \
		odd = [cell for cell in cells if not re.match(r"(TAPCELL|FILLER|DECAP)", cell)]; \
		sys.exit("SLVT share: no Liberty view of " + ", ".join(odd) if odd else 0)' $(OWN)/vt/$*.json

# Four-state reset check of the top, on its RTL and on the final netlists

own-fourstate-rtl:
	@$(PYTHON) scripts/four_state_sim.py --work $(OWN)/fourstate/rtl --simulate "$(SIM_RTL_COMMAND)" --seed $(SEED)

own-fourstate-netlist:
	@$(PYTHON) scripts/gate_models.py --out $(OWN)/fourstate/netlist/cells.v --own $(OWN_CELL_MODELS) \
		--netlist $(NETLISTS_wab_top)
	@$(PYTHON) scripts/four_state_sim.py --work $(OWN)/fourstate/netlist --netlist $(NETLISTS_wab_top) \
		--models $(OWN)/fourstate/netlist/cells.v --simulate "$(SIM_GATE_COMMAND)" --seed $(SEED)

# Scan flush through every chain; the top's chains run through the partitions.

$(addprefix own-scan-,$(LEVELS)): own-scan-%:
	@$(PYTHON) scripts/gate_models.py --out $(OWN)/scan/$*/cells.v --own $(OWN_CELL_MODELS) --netlist $(NETLISTS_$*)
	@$(PYTHON) scripts/scan_flush.py --top $* $(foreach netlist,$(NETLISTS_$*),--netlist $(netlist)) \
		$(foreach model,$(OWN)/scan/$*/cells.v $(OWN_CELL_MODELS) $(MACRO_MODELS),--models $(model)) \
		--work $(OWN)/scan/$* --seed $(SEED) --simulate "$(SIM_GATE_COMMAND)"

# Flat timing, clock tree and clock-path slew of the whole design

flat_environment = LEVEL=wab_top FINAL_DIR=$(FINAL_DIR) SIGNOFF_DIR=$(SIGNOFF_OUT) REPORT_DIR=$(OWN)/$(1)

own-flat-timing:
	@mkdir -p $(OWN)/flat_timing
	@status=0; for mode in func shift; do for corner in slow fast; do \
		env $(call flat_environment,flat_timing) MODE=$$mode CORNER=$$corner $(TIMER_COMMAND) scripts/flat_timing.tcl \
			> $(OWN)/flat_timing/$${mode}_$$corner.log 2>&1 || status=1; \
		grep -h '^flat timing\|^Error' $(OWN)/flat_timing/$${mode}_$$corner.log; \
	done; done; exit $$status

own-clock-tree:
	@mkdir -p $(OWN)/clock_tree
	@status=0; for corner in slow fast; do \
		env $(call flat_environment,clock_tree) MODE=func CORNER=$$corner $(TIMER_COMMAND) scripts/clock_tree_report.tcl \
			> $(OWN)/clock_tree/func_$$corner.log 2>&1 || status=1; \
		grep -h '^clock tree\|^Error' $(OWN)/clock_tree/func_$$corner.log; \
	done; exit $$status

own-clock-slew:
	@$(PYTHON) scripts/clock_slew.py --timer "$(TIMER_COMMAND)" --final-dir $(FINAL_DIR) --signoff-dir $(SIGNOFF_OUT) \
		--report-dir $(OWN)/clock_slew

# The change order revision's own checks
# Each runs a check of the base on the revision's netlist, with an output
# folder of its own. The flat scripts read each level's netlist and
# parasitics under FINAL_DIR and SIGNOFF_DIR by level name, so the revision
# gets folders of links in which it stands as wab_top beside the base's
# partitions. They read constraints/wab_top_MODE.sdc, so the revision's
# functional mode goes by the name eco_func there.

ECO_OWN = $(OWN)/wab_top_eco
FINAL_NETLIST_wab_top_eco ?= $(FINAL_DIR)/wab_top_eco/final/final.v
eco_overrides = FINAL_NETLIST_wab_top=$(FINAL_NETLIST_wab_top_eco) OWN=$(ECO_OWN)
eco_flat_environment = LEVEL=wab_top FINAL_DIR=$(ECO_OWN)/levels/final SIGNOFF_DIR=$(ECO_OWN)/levels/signoff \
	REPORT_DIR=$(ECO_OWN)/$(1)

.PHONY: eco-levels eco-port-slack

own-vt-wab_top_eco:
	@$(MAKE) --no-print-directory own-vt-wab_top $(eco_overrides)

own-fourstate-netlist-eco:
	@$(MAKE) --no-print-directory own-fourstate-netlist $(eco_overrides)

own-scan-wab_top_eco:
	@$(MAKE) --no-print-directory own-scan-wab_top $(eco_overrides)

eco-levels:
	@rm -rf $(ECO_OWN)/levels
	@mkdir -p $(ECO_OWN)/levels/final $(ECO_OWN)/levels/signoff
	@ln -s $(abspath $(FINAL_DIR)/wab_top_eco) $(ECO_OWN)/levels/final/wab_top
	@ln -s $(abspath $(SIGNOFF_OUT)/wab_top_eco) $(ECO_OWN)/levels/signoff/wab_top
	@for level in wab_bank wab_seq; do \
		ln -s $(abspath $(FINAL_DIR))/$$level $(ECO_OWN)/levels/final/$$level; \
		ln -s $(abspath $(SIGNOFF_OUT))/$$level $(ECO_OWN)/levels/signoff/$$level; \
	done

own-flat-timing-eco: eco-levels
	@mkdir -p $(ECO_OWN)/flat_timing
	@status=0; for mode in eco_func shift; do for corner in slow fast; do \
		env $(call eco_flat_environment,flat_timing) MODE=$$mode CORNER=$$corner $(TIMER_COMMAND) scripts/flat_timing.tcl \
			> $(ECO_OWN)/flat_timing/$${mode}_$$corner.log 2>&1 || status=1; \
		grep -h '^flat timing\|^Error' $(ECO_OWN)/flat_timing/$${mode}_$$corner.log; \
	done; done; exit $$status

own-clock-tree-eco: eco-levels
	@mkdir -p $(ECO_OWN)/clock_tree
	@status=0; for corner in slow fast; do \
		env $(call eco_flat_environment,clock_tree) MODE=eco_func CORNER=$$corner $(TIMER_COMMAND) scripts/clock_tree_report.tcl \
			> $(ECO_OWN)/clock_tree/eco_func_$$corner.log 2>&1 || status=1; \
		grep -h '^clock tree\|^Error' $(ECO_OWN)/clock_tree/eco_func_$$corner.log; \
	done; exit $$status

# Pin sides of the revision, and its moved bus against the base
ECO_DEF ?= $(FINAL_DIR)/wab_top_eco/final/final.def
own-eco-pins:
	@$(PYTHON) scripts/eco_check.py pins --def $(ECO_DEF) --base-def $(FINAL_DIR)/wab_top/final/final.def

# Instances that the revision changed, against every instance of every level
own-eco-changes:
	@mkdir -p $(ECO_OWN)
	@$(PYTHON) scripts/eco_check.py changes --def $(ECO_DEF) --netlist $(FINAL_NETLIST_wab_top_eco) \
		--base-def $(FINAL_DIR)/wab_top/final/final.def --base-netlist $(FINAL_NETLIST_wab_top) \
		--partition wab_bank=$(FINAL_NETLIST_wab_bank) --partition wab_seq=$(FINAL_NETLIST_wab_seq) \
		--json $(ECO_OWN)/changes.json --list $(ECO_OWN)/changes.txt

# Slack of the host inputs and media ports of the base and the revision,
# both under the revision's constraints and on their sign-off extractions
eco-port-slack:
	@mkdir -p $(ECO_OWN)/port_slack
	@status=0; for level in wab_top wab_top_eco; do for corner in slow fast; do \
		spef=$$(case $$corner in slow) echo SS;; *) echo FF;; esac).spef; \
		env LABEL=$$level CORNER=$$corner ODB=$(FINAL_DIR)/$$level/final/final.odb \
			SPEF=$(SIGNOFF_OUT)/$$level/parasitics/$$spef SDC=constraints/wab_top_eco_func.sdc \
			PARTITION_VIEWS="$(PARTITION_VIEWS)" $(TIMER_COMMAND) scripts/port_slack.tcl \
			> $(ECO_OWN)/port_slack/$${level}_$$corner.log 2>&1 || status=1; \
		grep -h '^port slack\|^Error' $(ECO_OWN)/port_slack/$${level}_$$corner.log; \
	done; done; exit $$status

# The error mask revisions' own checks
# Each revision with the mask gets the checks of the layout it was made from,
# on its own netlist, in a folder of links like the change order's. Its
# changes are counted against that layout.
# revision, base revision, functional mode of the flat checks
define mask_checks
$(1)_OWN = $$(OWN)/$(1)
FINAL_NETLIST_$(1) ?= $$(FINAL_DIR)/$(1)/final/final.v

.PHONY: $(1)-levels
$(1)-levels:
	@rm -rf $$($(1)_OWN)/levels
	@mkdir -p $$($(1)_OWN)/levels/final $$($(1)_OWN)/levels/signoff
	@ln -s $$(abspath $$(FINAL_DIR)/$(1)) $$($(1)_OWN)/levels/final/wab_top
	@ln -s $$(abspath $$(SIGNOFF_OUT)/$(1)) $$($(1)_OWN)/levels/signoff/wab_top
	@for level in wab_bank wab_seq; do \
		ln -s $$(abspath $$(FINAL_DIR))/$$$$level $$($(1)_OWN)/levels/final/$$$$level; \
		ln -s $$(abspath $$(SIGNOFF_OUT))/$$$$level $$($(1)_OWN)/levels/signoff/$$$$level; \
	done

own-vt-$(1):
	@$$(MAKE) --no-print-directory own-vt-wab_top FINAL_NETLIST_wab_top=$$(FINAL_NETLIST_$(1)) OWN=$$($(1)_OWN)

own-fourstate-netlist-$(1):
	@$$(MAKE) --no-print-directory own-fourstate-netlist FINAL_NETLIST_wab_top=$$(FINAL_NETLIST_$(1)) OWN=$$($(1)_OWN)

own-scan-$(1):
	@$$(MAKE) --no-print-directory own-scan-wab_top FINAL_NETLIST_wab_top=$$(FINAL_NETLIST_$(1)) OWN=$$($(1)_OWN)

own-flat-timing-$(1): $(1)-levels
	@mkdir -p $$($(1)_OWN)/flat_timing
	@status=0; for mode in $(3) shift; do for corner in slow fast; do \
		env LEVEL=wab_top FINAL_DIR=$$($(1)_OWN)/levels/final SIGNOFF_DIR=$$($(1)_OWN)/levels/signoff \
			REPORT_DIR=$$($(1)_OWN)/flat_timing MODE=$$$$mode CORNER=$$$$corner $$(TIMER_COMMAND) scripts/flat_timing.tcl \
			> $$($(1)_OWN)/flat_timing/$$$${mode}_$$$$corner.log 2>&1 || status=1; \
		grep -h '^flat timing\|^Error' $$($(1)_OWN)/flat_timing/$$$${mode}_$$$$corner.log; \
	done; done; exit $$$$status

own-clock-tree-$(1): $(1)-levels
	@mkdir -p $$($(1)_OWN)/clock_tree
	@status=0; for corner in slow fast; do \
		env LEVEL=wab_top FINAL_DIR=$$($(1)_OWN)/levels/final SIGNOFF_DIR=$$($(1)_OWN)/levels/signoff \
			REPORT_DIR=$$($(1)_OWN)/clock_tree MODE=$(3) CORNER=$$$$corner $$(TIMER_COMMAND) scripts/clock_tree_report.tcl \
			> $$($(1)_OWN)/clock_tree/$(3)_$$$$corner.log 2>&1 || status=1; \
		grep -h '^clock tree\|^Error' $$($(1)_OWN)/clock_tree/$(3)_$$$$corner.log; \
	done; exit $$$$status

own-eco-changes-$(1):
	@mkdir -p $$($(1)_OWN)
	@$$(PYTHON) scripts/eco_check.py changes --def $$(FINAL_DIR)/$(1)/final/final.def --netlist $$(FINAL_NETLIST_$(1)) \
		--base-def $$(FINAL_DIR)/$(2)/final/final.def --base-netlist $$(FINAL_DIR)/$(2)/final/final.v \
		--partition wab_bank=$$(FINAL_NETLIST_wab_bank) --partition wab_seq=$$(FINAL_NETLIST_wab_seq) \
		--json $$($(1)_OWN)/changes.json --list $$($(1)_OWN)/changes.txt
endef

MASK_REVISIONS := wab_top_error_mask wab_top_eco_error_mask
$(eval $(call mask_checks,wab_top_error_mask,wab_top,func))
$(eval $(call mask_checks,wab_top_eco_error_mask,wab_top_eco,eco_func))

# The mask logic's own mutants, each of which the patched bench must kill
own-error-mask-mutants:
	@$(MAKE) --no-print-directory error-mask-mutants

own-eco-pins-wab_top_eco_error_mask:
	@$(PYTHON) scripts/eco_check.py pins --def $(FINAL_DIR)/wab_top_eco_error_mask/final/final.def \
		--base-def $(FINAL_DIR)/wab_top/final/final.def

# Each check on a bad input, which it must fail with the message given

FAULT_BASE ?= $(BUILD)/wab_bank/place/placed.v

# name, message, command
define expect_failure
@mkdir -p $(OWN)/faults
@if $(3) > $(OWN)/faults/$(1).log 2>&1; then echo "$(1): the check passed on a bad input"; exit 1; fi
@grep -q '$(2)' $(OWN)/faults/$(1).log || { echo "$(1): failed without '$(2)'"; tail -n 8 $(OWN)/faults/$(1).log; exit 1; }
@echo "$(1): fails as it should"; grep -h -m 3 '$(2)' $(OWN)/faults/$(1).log
endef

# The base top, which has no mask, against the patched RTL, as the mask
# revisions' equivalence runs compare
equiv_mask_fault = $(call run_equivalence,wab_top,$(FINAL_DIR)/wab_top/final/final.v,$(OWN)/faults/equiv_mask,\
	$(MASK_SYNTH_DIR)/sources.f,$(BLACK_BOXES_wab_top),$(MASK_SYNTH_DIR)/stages,$(MASK_EQUIV_OPTIONS))

own-faults:
	@test -f $(FAULT_BASE) || { echo "faults: no netlist at $(FAULT_BASE)"; exit 1; }
	@mkdir -p $(OWN)/faults/inputs $(OWN)/faults/empty
	@sed -f tests/faults/vt_slvt_swap.sed $(FAULT_BASE) > $(OWN)/faults/inputs/vt_slvt_swap.v
	@sed -f tests/faults/scan_flop_off_chain.sed $(FAULT_BASE) > $(OWN)/faults/inputs/scan_flop_off_chain.v
	@sed -f tests/faults/fourstate_unmasked_valid.sed rtl/wab_top.sv > $(OWN)/faults/inputs/wab_top.sv
	@! cmp -s $(FAULT_BASE) $(OWN)/faults/inputs/scan_flop_off_chain.v
	@! cmp -s rtl/wab_top.sv $(OWN)/faults/inputs/wab_top.sv
	$(call expect_failure,vt,SLVT is,$(MAKE) --no-print-directory own-vt-wab_bank \
		FINAL_NETLIST_wab_bank=$(OWN)/faults/inputs/vt_slvt_swap.v)
	$(call expect_failure,fourstate,media_wr_valid is x after edge,$(PYTHON) scripts/four_state_sim.py \
		--work $(OWN)/faults/fourstate --replace rtl/wab_top.sv=$(OWN)/faults/inputs/wab_top.sv \
		--simulate "$(SIM_RTL_COMMAND)" --seed $(SEED))
	$(call expect_failure,scan,wrong,$(MAKE) --no-print-directory own-scan-wab_bank \
		FINAL_NETLIST_wab_bank=$(OWN)/faults/inputs/scan_flop_off_chain.v OWN=$(OWN)/faults)
	$(call expect_failure,flat_timing,missing input,$(MAKE) --no-print-directory own-flat-timing \
		FINAL_DIR=$(OWN)/faults/empty SIGNOFF_OUT=$(OWN)/faults/empty OWN=$(OWN)/faults)
	$(call expect_failure,clock_tree,missing input,$(MAKE) --no-print-directory own-clock-tree \
		FINAL_DIR=$(OWN)/faults/empty SIGNOFF_OUT=$(OWN)/faults/empty OWN=$(OWN)/faults)
	$(call expect_failure,clock_slew,clock tree pins over\|missing input,$(PYTHON) scripts/clock_slew.py \
		--levels wab_top --config-dir tests/faults/clock_slew --timer "$(TIMER_COMMAND)" \
		--final-dir $(OWN)/faults/empty --signoff-dir $(OWN)/faults/empty --report-dir $(OWN)/faults/clock_slew)
	$(call expect_failure,eco_pins,lies in the south half,$(MAKE) --no-print-directory own-eco-pins \
		ECO_DEF=$(FINAL_DIR)/wab_top/final/final.def)
	$(call expect_failure,equiv_mask,NOT-EQUIVALENT,$(equiv_mask_fault))
	@test -f $(ECO_DEF) || { echo "faults: no revision at $(ECO_DEF)"; exit 1; }
	@sed -f tests/faults/eco_cells_moved.sed $(ECO_DEF) > $(OWN)/faults/inputs/eco_cells_moved.def
	$(call expect_failure,eco_changes,too many changed,$(MAKE) --no-print-directory own-eco-changes \
		ECO_DEF=$(OWN)/faults/inputs/eco_cells_moved.def OWN=$(OWN)/faults)
