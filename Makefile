# ============================================================================
# Makefile  Omegna-STX build, test and flow entry points
# ============================================================================

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all test
all: test

# the test command: unit benches, sign-off of the function, then the flow
# through placement with its checks; a stage needs the ones before it
TEST_STAGES := model-test ingress-sim queue-sim lane-sim axi-sim \
               signoff-function synth sinks equiv-synth flow scan-check \
               scan-shift early

test:
	@bash scripts/stages.sh $(TEST_STAGES)

# tool commands, then one include per area
-include tools/*.mk
-include mk/*.mk
