# Protocol models, run by hand outside CI (make model)

BUILD := $(abspath $(CURDIR)/../build/protocol)
export THREADS := 4
export TIME_LIMIT := 300

# model:constant pairs whose fix is switched off in a run that must find a counterexample
UNFIXED := wab_messages:EMPTY_AFTER_FREE \
           wab_bank_pipeline:DONE_GATE \
           wab_bank_pipeline:SET_WRITE_SETS_VALID \
           wab_bank_pipeline:SKIP_RESERVED_WAYS \
           wab_bank_pipeline:SUPERSEDE_IN_FLIGHT \
           wab_bank_pipeline:CLEAR_SUPERSEDED_INDEXED

deadlock_wab_messages := stuck
deadlock_wab_bank_pipeline := off

.PHONY: model model-fixed model-unfixed rumur clean

model: model-fixed model-unfixed

rumur:
	@command -v rumur > /dev/null || { echo "rumur not found: install the Debian package rumur (apt-get install rumur)" >&2; exit 1; }
	@mkdir -p $(BUILD)

model-fixed: rumur
	./run_model.sh pass wab_messages wab_messages.m $(deadlock_wab_messages) $(BUILD)
	./run_model.sh pass wab_bank_pipeline wab_bank_pipeline.m $(deadlock_wab_bank_pipeline) $(BUILD)

# Each variant is the model with one constant set to false. The sed result is checked,
# so a renamed constant fails the run instead of checking the fixed model twice. One thread
# keeps the search order, and so the counterexample found, the same from run to run.
model-unfixed: rumur
	@set -e; for pair in $(UNFIXED); do \
	  model=$${pair%%:*}; constant=$${pair#*:}; \
	  variant=$(BUILD)/$${model}_without_$${constant}.m; \
	  sed "s/^\(  $${constant}\): true;/\1: false;/" $$model.m > $$variant; \
	  grep -q "^  $${constant}: false;" $$variant || { echo "FAIL: $$constant not found in $$model.m" >&2; exit 1; }; \
	  deadlock=$$(case $$model in wab_messages) echo $(deadlock_wab_messages);; *) echo $(deadlock_wab_bank_pipeline);; esac); \
	  THREADS=1 ./run_model.sh counterexample $${model}_without_$${constant} $$variant $$deadlock $(BUILD); \
	done

clean:
	rm -rf $(BUILD)
