MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(abspath $(MODEL_DIR)/../../build/murphi)
THREADS ?= 2

MODELS := xbar_messages bank_pipeline

RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16

.PHONY: all clean

all: $(MODELS:%=$(BUILD_DIR)/%.log)

$(BUILD_DIR)/%.c: $(MODEL_DIR)/%.m | $(BUILD_DIR)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error and the log keeps its trace. A run
# past five minutes fails too, because the model is then too large to keep.
$(BUILD_DIR)/%.log: $(BUILD_DIR)/%
	timeout 300 $< > $@.tmp || { tail -n 60 $@.tmp; mv $@.tmp $@.failed; exit 1; }
	mv $@.tmp $@
	tail -n 3 $@

$(BUILD_DIR):
	mkdir -p $@

clean:
	rm -f $(MODELS:%=$(BUILD_DIR)/%) $(MODELS:%=$(BUILD_DIR)/%.c) $(MODELS:%=$(BUILD_DIR)/%.log)
