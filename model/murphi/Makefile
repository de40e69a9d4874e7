#-------------------------------------------------------------------------------
# Makefile
# Build and run the Murphi models of the slot protocol
#-------------------------------------------------------------------------------

# FAULT=n builds a copy of each model with its FAULT constant set to n, so that a
# planted fault can be shown to fail. The committed models keep FAULT at 0.

MODELS   := contribution match_pipeline
FAULT    ?= 0
THREADS  ?= 2
ROOT     := $(abspath ../..)
BUILD    ?= $(ROOT)/build/murphi/fault$(FAULT)

RUMUR    ?= rumur
CC       := gcc
CFLAGS   := -std=c11 -O2 -mcx16
LIMIT    := 300

RUMUR_FLAGS := --deadlock-detection off --threads $(THREADS) --colour off

.PHONY: all build run clean $(MODELS)

all: run

build: $(MODELS:%=$(BUILD)/%)

run: $(MODELS)

#-------------------------------------------------------------------------------
# Model source, verifier, run
#-------------------------------------------------------------------------------

$(MODELS:%=$(BUILD)/%.m): $(BUILD)/%.m: %.m | $(BUILD)
	sed 's/^\( *FAULT *\): 0;/\1: $(FAULT);/' $< > $@
	grep -q '^ *FAULT *: $(FAULT);' $@

$(MODELS:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODELS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits with 0 only when it finds no error. A run that reaches the
# time limit counts as a failure too, because the model must then be cut down.
$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	grep -v 'further liveness\|states explored' $(BUILD)/$@.log | tail -n 8; \
	grep -q 'No error found' $(BUILD)/$@.log && test $$status -eq 0

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(ROOT)/build/murphi/fault*
