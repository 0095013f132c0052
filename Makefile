# -----------------------------------------------------------------------------
# Makefile  Anser-MCI build, checks and sign-off
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
ROOT    := $(CURDIR)
BUILD   := build
THREADS ?= 4

export ROOT BUILD THREADS

.PHONY: all ci cases model test-model signoff-early signoff clean

all: ci

# Tool bindings and the rules of each area
include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

# Reference model
test-model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

clean:
	rm -rf $(BUILD)/*
