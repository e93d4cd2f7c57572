# ============================================================================
# Makefile  Omegna-STX build, test and flow entry points
# ============================================================================

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all test
all: test

# the test command: unit benches, sign-off of the function, the flow
# through placement with its checks, then detailed routing with the
# sign-off checks of the routed layout and the proof of its netlist, for
# release 1.0 and for its ECO 1; a stage needs the ones before it in its
# lane, and lanes ('--') of one phase run side by side
TEST_PHASE_1 := model-test ingress-sim queue-sim lane-sim axi-sim -- synth sinks -- eco1-src eco1-synth
TEST_PHASE_2 := signoff-function -- equiv-synth reset-xcheck reset-sweep -- \
                flow scan-check scan-shift early sinks-placed route eco1-route -- eco1-function eco1-axi-sim eco1-mutants-resets
TEST_PHASE_3 := routed-check -- retimed-check equiv-final-listed sinks-final scan-check-final -- \
                eco1-routed-check -- eco1-equiv eco1-sync-check eco1-scan-check eco1-scan-shift eco1-sinks

test:
	@bash scripts/stages.sh $(TEST_PHASE_1); one=$$?; \
	  bash scripts/stages.sh $(TEST_PHASE_2); two=$$?; \
	  bash scripts/stages.sh $(TEST_PHASE_3); three=$$?; \
	  echo "test: phases exit $$one $$two $$three"; \
	  [ $$one -eq 0 ] && [ $$two -eq 0 ] && [ $$three -eq 0 ]

# The layout's results repeat exactly only at one thread count, and the
# runs of the records used eight.
FLOW_THREADS ?= 8

# tool commands, then one include per area
-include tools/*.mk
-include mk/*.mk
