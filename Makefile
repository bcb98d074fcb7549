# Mirissa-OQU build and check targets

SHELL := /bin/bash
export TMPDIR ?= /tmp
SIGNOFF_CONFIG := signoff/mirissa_oqu.toml

.PHONY: all ci check-function signoff signoff-early clean

all: place

-include tb/tb.mk
-include formal/model.mk
-include flow/flow.mk

# Landing checks: lock, design, bench and mutants, then the flow through global placement
ci: check-function place signoff-early check-floorplan

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/*
