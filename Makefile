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
# sign-off checks of the routed layout and the proof of its netlist; a
# stage needs the ones before it in its lane, and lanes ('--') of one phase
# run side by side
TEST_PHASE_1 := model-test ingress-sim queue-sim lane-sim axi-sim -- synth sinks -- throughput-cases-check throughput
TEST_PHASE_2 := signoff-function -- equiv-synth reset-xcheck reset-sweep -- mutants-resets -- \
                flow scan-check scan-shift early sinks-placed route
TEST_PHASE_3 := routed-check -- retimed-check equiv-final-listed sinks-final scan-check-final sync-check sync-check-broken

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
