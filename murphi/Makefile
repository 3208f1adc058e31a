RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/murphi
THREADS ?= 2
LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CFLAGS := -O2 -mcx16
MODELS := $(basename $(wildcard *.m))

# model and the rules switched off; each of these must fail
FAULTS := \
  host_protocol:ABORT_ON_STOP \
  host_protocol:RESET_BEFORE_UP \
  host_protocol:REFUSE_DOWN,CHECK_TAG,RESET_BEFORE_UP \
  sdram_ownership:GRANT_BEFORE_START \
  sdram_ownership:ABORT_ON_RESET \
  sdram_ownership:RESET_CAPTURE

.PHONY: all tools faults $(MODELS)

all: $(MODELS)

tools:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (apt package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "$(CC) not found"; exit 1; }
	@mkdir -p $(BUILD)

$(MODELS): tools
	$(RUMUR) $(RUMUR_FLAGS) --quiet -o $(BUILD)/$@.c $@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	echo "$@: $$(grep -E 'states, [0-9]+ rules fired' $(BUILD)/$@.log | tr -s ' \t' ' '), $$(( $$(date +%s) - start )) s wall"; \
	if [ $$status -ne 0 ]; then grep -E 'failed|violated|error' $(BUILD)/$@.log; echo "$@: FAILED (see $(BUILD)/$@.log)"; exit 1; fi

faults: tools
	@for fault in $(FAULTS); do \
	  model=$${fault%%:*}; rules=$${fault#*:}; name=$$model-$$(echo $$rules | tr ',A-Z' '-a-z'); \
	  cp $$model.m $(BUILD)/$$name.m; \
	  for rule in $$(echo $$rules | tr ',' ' '); do \
	    grep -q "^  $$rule: true;" $(BUILD)/$$name.m || { echo "$$model has no rule $$rule"; exit 1; }; \
	    sed -i "s/^  $$rule: true;/  $$rule: false;/" $(BUILD)/$$name.m; \
	  done; \
	  $(RUMUR) $(RUMUR_FLAGS) --quiet -o $(BUILD)/$$name.c $(BUILD)/$$name.m && \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  if timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name: no error found, expected one"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -m1 -E 'failed|violated' $(BUILD)/$$name.log | tr -s ' \t' ' ')"; \
	done
