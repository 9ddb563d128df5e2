# build folder under the project's build/
BUILD ?= $(abspath ../build)/model
THREADS ?= 2
TIME_LIMIT ?= 900
TX_BUFFER_BEATS ?= 10
CC ?= cc

RUNS := link_messages link_messages_two_way replay_pipeline
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --set-capacity 2000000000 --colour off

# each run is a copy of a model with some constants replaced
link_messages_SOURCE := link_messages.m
link_messages_CONSTANTS :=
link_messages_two_way_SOURCE := link_messages.m
link_messages_two_way_CONSTANTS := FORWARD_FLITS=1 BACK_FLITS=1
replay_pipeline_SOURCE := replay_pipeline.m
replay_pipeline_CONSTANTS := BUFFER_BEATS=$(TX_BUFFER_BEATS)

.PHONY: all model clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: model

model: $(RUNS:%=$(BUILD)/%)
	@failed=0; \
	for name in $(RUNS); do \
	  log=$(BUILD)/$$name.log; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' $$log | tr -s ' \t' ' '); \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name: FAIL, time-out after $(TIME_LIMIT) s"; \
	    failed=1; \
	  elif [ -z "$$summary" ]; then \
	    echo "$$name: FAIL, no state count in $$log (exit $$status)"; \
	    failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found\.' $$log; then \
	    echo "$$name: FAIL,$$summary"; \
	    grep -m 3 -E 'failed|violated|eadlock|undefined value' $$log; \
	    grep -m 3 'not hit' $$log; \
	    failed=1; \
	  else \
	    echo "$$name: PASS,$$summary"; \
	  fi; \
	done; \
	exit $$failed

$(BUILD)/%.m: FORCE
	@mkdir -p $(BUILD)
	@test -f "$($*_SOURCE)" || { echo "no model source for $*"; exit 1; }
	@cp $($*_SOURCE) $@.tmp
	@for pair in $($*_CONSTANTS); do \
	  name=$${pair%%=*}; \
	  value=$${pair#*=}; \
	  grep -q "^  $$name: [0-9]*;$$" $@.tmp || { echo "constant $$name not found in $($*_SOURCE)"; exit 1; }; \
	  sed -i "s/^  $$name: [0-9]*;$$/  $$name: $$value;/" $@.tmp; \
	done
	@cmp -s $@.tmp $@ && rm -f $@.tmp || mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur > /dev/null || { echo "rumur could not be installed"; exit 1; }
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

clean:
	rm -f $(foreach name,$(RUNS),$(BUILD)/$(name) $(BUILD)/$(name).c $(BUILD)/$(name).m $(BUILD)/$(name).log)
