# Error mask revisions: the patched RTL, testbench and model, and their mutants

ERROR_MASK_DIR := $(BUILD)/error_mask
ERROR_MASK_PATCH := eco/error_mask.patch
ERROR_MASK_DESIGN := designs/wab_top_error_mask.json
ERROR_MASK_TREES := rtl tb model sim
ERROR_MASK_CORES ?= 4

.PHONY: error-mask-sources error-mask-bench error-mask-mutants

# Patched copy

# The copy is made again only when the patch or a copied file changes in content.
$(ERROR_MASK_DIR)/sources.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ERROR_MASK_PATCH) \
		$(sort $(shell find $(ERROR_MASK_TREES) -type f ! -path '*/__pycache__/*'))

$(ERROR_MASK_DIR)/patched: $(ERROR_MASK_DIR)/sources.sha
	@rm -rf $@ $(addprefix $(ERROR_MASK_DIR)/,$(ERROR_MASK_TREES))
	@cp -r $(ERROR_MASK_TREES) $(ERROR_MASK_DIR)/
	@find $(ERROR_MASK_DIR)/model -name __pycache__ -prune -exec rm -rf {} +
	@patch -p1 -d $(ERROR_MASK_DIR) --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- \
		< $(ERROR_MASK_PATCH) > $(ERROR_MASK_DIR)/patch.log 2>&1 \
		|| { cat $(ERROR_MASK_DIR)/patch.log; echo "error mask: $(ERROR_MASK_PATCH) does not apply"; exit 1; }
	@$(PYTHON) -m unittest discover -s $(ERROR_MASK_DIR)/model -p 'test_*.py' -q 2> $(ERROR_MASK_DIR)/model_tests.log \
		|| { cat $(ERROR_MASK_DIR)/model_tests.log; exit 1; }
	@echo "error mask: $(ERROR_MASK_PATCH) applied in $(ERROR_MASK_DIR)"
	@touch $@

error-mask-sources: $(ERROR_MASK_DIR)/patched

# Function checks of sign-off on the patched design. They need no layout, so
# they run on the base top's configuration with the design file swapped.
ERROR_MASK_CONFIG ?= $(ERROR_MASK_DIR)/wab_top_error_mask_function.toml

$(ERROR_MASK_DIR)/wab_top_error_mask_function.toml: signoff/wab_top.toml
	@mkdir -p $(@D)
	@sed 's|^design = "design.json"$$|design = "$(ERROR_MASK_DESIGN)"|' $< > $@
	@grep -q '^design = "$(ERROR_MASK_DESIGN)"$$' $@ || { rm -f $@; echo "error mask: no design line in $<"; exit 1; }

error-mask-bench: error-mask-sources $(ERROR_MASK_CONFIG)
	signoff run $(ERROR_MASK_CONFIG) --only design,bench,coverage,mutants -j $(ERROR_MASK_CORES) \
		--out $(ERROR_MASK_DIR)/signoff

# Own mutants of the mask logic

# Each script in tests/mask edits the patched wab_top_config.sv. A mutant is
# killed when a run of the design file's list fails. The unmutated copy must
# pass every run first, so that a broken bench cannot count as a kill.
ERROR_MASK_MUTANTS ?= $(sort $(wildcard tests/mask/*.sed))
ERROR_MASK_MUTANT_DIR := $(ERROR_MASK_DIR)/mutants
ERROR_MASK_TARGET := rtl/wab_top_config.sv
ERROR_MASK_TIMEOUT ?= 300

# work folder, label
define mask_bench_runs
status=0; number=0; \
while read -r plusargs; do \
	number=$$((number + 1)); \
	{ echo "-f $(1)/files.f"; echo "$$plusargs"; } > $(1)/run$$number.f; \
	timeout $(ERROR_MASK_TIMEOUT) $(call run_bench,$(1)/run$$number.f,$(BENCH_TOP),$(SEED)) > $(1)/run$$number.log 2>&1; \
	if [ "$$(tail -n 1 $(1)/run$$number.log)" != "BENCH PASS" ]; then \
		echo "$(2): fails $$plusargs (run$$number.log)"; status=1; break; \
	fi; \
done < $(ERROR_MASK_MUTANT_DIR)/runs.txt
endef

error-mask-mutants: error-mask-sources
	@test -n "$(ERROR_MASK_MUTANTS)" || { echo "error mask mutants: no mutant scripts"; exit 1; }
	@rm -rf $(ERROR_MASK_MUTANT_DIR) && mkdir -p $(ERROR_MASK_MUTANT_DIR)/none
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(ERROR_MASK_DESIGN) > $(ERROR_MASK_MUTANT_DIR)/runs.txt
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		print("\n".join(design["files"] + sys.argv[2:] + design["bench"]["files"]))' $(ERROR_MASK_DESIGN) \
		$(sort $(wildcard $(ERROR_MASK_DIR)/sim/macros/*.sv $(ERROR_MASK_DIR)/sim/cells/*.sv)) \
		> $(ERROR_MASK_MUTANT_DIR)/none/files.f
	@grep -qx '$(ERROR_MASK_DIR)/$(ERROR_MASK_TARGET)' $(ERROR_MASK_MUTANT_DIR)/none/files.f \
		|| { echo "error mask mutants: $(ERROR_MASK_DESIGN) does not list $(ERROR_MASK_DIR)/$(ERROR_MASK_TARGET)"; exit 1; }
	@$(call mask_bench_runs,$(ERROR_MASK_MUTANT_DIR)/none,no mutant); \
	if [ $$status -ne 0 ]; then echo "error mask mutants: the patched bench fails with no mutant"; exit 1; fi; \
	echo "no mutant: every run passes"
	@survivors=0; \
	for script in $(ERROR_MASK_MUTANTS); do \
		name=$$(basename $$script .sed); work=$(ERROR_MASK_MUTANT_DIR)/$$name; mkdir -p $$work; \
		sed -f $$script $(ERROR_MASK_DIR)/$(ERROR_MASK_TARGET) > $$work/$$(basename $(ERROR_MASK_TARGET)) \
			|| { echo "$$name: $$script does not run"; exit 1; }; \
		if cmp -s $(ERROR_MASK_DIR)/$(ERROR_MASK_TARGET) $$work/$$(basename $(ERROR_MASK_TARGET)); then \
			echo "$$name: $$script changes nothing"; exit 1; \
		fi; \
		sed 's|^$(ERROR_MASK_DIR)/$(ERROR_MASK_TARGET)$$|'"$$work/$$(basename $(ERROR_MASK_TARGET))"'|' \
			$(ERROR_MASK_MUTANT_DIR)/none/files.f > $$work/files.f; \
		$(call mask_bench_runs,$$work,$$name); \
		if [ $$status -eq 0 ]; then echo "$$name: SURVIVED every run"; survivors=$$((survivors + 1)); fi; \
	done; \
	total=$(words $(ERROR_MASK_MUTANTS)); \
	echo "error mask mutants: $$((total - survivors)) of $$total killed"; \
	test $$survivors -eq 0
