# ============================================================================
# Makefile  Omegna-STX build, test and flow entry points
# ============================================================================

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all test
all: test

# tool commands, then one include per area
-include tools/*.mk
-include mk/*.mk
