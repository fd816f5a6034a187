# Model checking of the bank protocol

MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_LIMIT := 300

# Runs: source file and constant settings that differ from the file
MODEL_RUNS := messages pipeline pipeline_parity
MODEL_SOURCE_messages := model/messages.m
MODEL_SIZE_messages :=
MODEL_SOURCE_pipeline := model/pipeline.m
MODEL_SIZE_pipeline :=
MODEL_SOURCE_pipeline_parity := model/pipeline.m
MODEL_SIZE_pipeline_parity := MAXOPS=2 UPSETS=1 SECOND_WORD=true

# Each rule switched off, with the error the model must then report
MODEL_FAULTS := no_ar_after_b no_ar_after_readout no_sticky_must no_must_hold reserve_replays by_cause late_rejoins
MODEL_SOURCE_no_ar_after_b := model/messages.m
MODEL_SIZE_no_ar_after_b := AR_WAITS_FOR_B=false
MODEL_EXPECT_no_ar_after_b := refill carries a stale value
MODEL_SOURCE_no_ar_after_readout := model/messages.m
MODEL_SIZE_no_ar_after_readout := AR_WAITS_FOR_READOUT=false
MODEL_EXPECT_no_ar_after_readout := deadlock
MODEL_SOURCE_no_sticky_must := model/pipeline.m
MODEL_SIZE_no_sticky_must := STICKY_MUST=false ATOMICS=false
MODEL_EXPECT_no_sticky_must := buffered word that changes valid, dirty or tag is dropped
MODEL_SOURCE_no_must_hold := model/pipeline.m
MODEL_SIZE_no_must_hold := MUST_DRAIN_HOLD=false ATOMICS=false
MODEL_EXPECT_no_must_hold := must word meets a must word of another set
MODEL_SOURCE_reserve_replays := model/pipeline.m
MODEL_SIZE_reserve_replays := RESERVE_ALL_REPLAYS=true ATOMICS=false
MODEL_EXPECT_reserve_replays := deadlock
MODEL_SOURCE_by_cause := model/pipeline.m
MODEL_SIZE_by_cause := REPLAY_BY_LINE=false ATOMICS=false
MODEL_EXPECT_by_cause := operation overtakes an older one
MODEL_SOURCE_late_rejoins := model/pipeline.m
MODEL_SIZE_late_rejoins := LATE_REPLAY_WAITS=false UPSETS=1 ATOMICS=false
MODEL_EXPECT_late_rejoins := deadlock

.PHONY: model model-faults

model: $(addprefix model-run-,$(MODEL_RUNS))
	@echo "model: all runs pass"

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))
	@echo "model: every switched-off rule is caught"

# Keep the runs one after another, since each takes every thread it is given
model-run-pipeline: | model-run-messages
model-run-pipeline_parity: | model-run-pipeline
$(foreach run,$(wordlist 2,99,$(MODEL_FAULTS)),$(eval model-fault-$(run): | model-fault-$(word 1,$(MODEL_FAULTS))))

# Write the sized copy of a model and build its verifier
define model_build
	@command -v rumur > /dev/null || { echo "model: rumur is missing (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@echo "model: $(1): building $(MODEL_SOURCE_$(1)) $(MODEL_SIZE_$(1))"
	@cp $(MODEL_SOURCE_$(1)) $(MODEL_OUT)/$(1).m
	@for setting in $(MODEL_SIZE_$(1)); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: " $(MODEL_OUT)/$(1).m || { echo "model: $(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_OUT)/$(1).m; \
	done
	@rumur --quiet --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
endef

model-run-%:
	$(call model_build,$*)
	@echo "model: $*: checking, limit $(MODEL_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "model: $*: FAIL, still running after $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$*.log; then \
	  grep -A2 "error trace for" $(MODEL_OUT)/$*.log; \
	  echo "model: $*: FAIL, trace in $(MODEL_OUT)/$*.log"; \
	  exit 1; \
	fi; \
	echo "model: $*: pass, $$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_OUT)/$*.log | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$$//'), $$seconds s"

model-fault-%:
	$(call model_build,$*)
	@echo "model: $*: expecting \"$(MODEL_EXPECT_$*)\""
	@timeout $(MODEL_LIMIT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $*: FAIL, nothing found in $(MODEL_LIMIT) s"; exit 1; fi; \
	if ! grep -A2 "error trace for" $(MODEL_OUT)/$*.log | grep -q "$(MODEL_EXPECT_$*)"; then \
	  echo "model: $*: FAIL, the model did not report the expected error"; \
	  exit 1; \
	fi; \
	echo "model: $*: caught, trace in $(MODEL_OUT)/$*.log"
