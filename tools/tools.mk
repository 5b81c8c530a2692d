# Commands of the synthesis, equivalence, layout-shell and simulation tools

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

# The flow's own make files call the layout shell by this neutral name.
PNR_SHELL = $(LAYPNR)

# Versions count as stage inputs, so a new tool release rebuilds.
SYNTH_TOOL_ID := $(shell $(GATESYN) --version 2>/dev/null)
EQUIV_TOOL_ID := $(shell $(EQCHECK) --version 2>/dev/null)

# Synthesis of one level: top, output folder, SDC, source list, black boxes and
# their Liberty views. The log keeps the notes on the estimate (FLOW-040) and
# on the worst path.
define run_synthesis
@$(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)" "$(6)" > $(2)/synth.log 2>&1 \
	|| { tail -n 30 $(2)/synth.log; exit 1; }
@grep -h 'FLOW-04[0-6]' $(2)/synth.log || true
@sed -n -e 's/.*FLOW-040.* met with \([0-9.]*\) ps.*/\1/p' -e 's/.*FLOW-040.* missed by \([0-9.]*\) ps.*/-\1/p' \
	$(2)/synth.log > $(2)/estimate_slack.txt
endef

# Equivalence of a netlist with the RTL: top, netlist, work folder, source list,
# black boxes, stages folder, extra options.
define run_equivalence
$(PYTHON) tools/equiv/equiv.py --top $(1) --netlist $(2) --work $(3) --sources $(4) \
	$(foreach box,$(5),--blackbox $(box)) $(if $(6),--stages $(6)) \
	$(foreach lib,$(LIBERTY),--lib $(lib)) --wall $(EQUIV_WALL) --strict-wall $(EQUIV_STRICT_WALL) $(7)
endef

# Constraint checks and ideal-clock timing of a netlist: netlist, top, SDC, report folder,
# the checks (queries, or endpoints as well) and views of black boxes (path without suffix).
define run_netlist_timing
@NETLIST=$(1) TOP=$(2) SDC=$(3) OUT=$(4) CHECKS=$(5) BLOCK_VIEWS="$(6)" $(LAYPNR) -no_init -exit scripts/netlist_timing.tcl \
	> $(4).log 2>&1 || { grep -v 'STA-1212\|^read ' $(4).log | tail -n 40; exit 1; }
@grep -h '^sdc_check' $(4).log
endef

# Simulation of the testbench: file list, top, seed.
define run_bench
$(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads 4
endef
