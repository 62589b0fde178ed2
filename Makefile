# Seaway-RAQ build

SHELL = /bin/bash
NUM_CORES ?= 8
SIGNOFF_CONFIG = signoff/raq.toml

.PHONY: all ci test model lint signoff

all: place

include flow/flow.mk
include flow/route.mk
include flow/views.mk
include flow/checks.mk
include flow/handoff.mk
include flow/reports.mk

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Irtl $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") model/fakeregfile_64x64.sv --top-module raq

# Check the protocol models (outside CI)
model:
	$(MAKE) -C model/murphi model MODEL_BUILD=$(abspath build)/model

# Run the bench and mutants, the flow through placement, the early sign-off and the floorplan check
test: ci

ci:
	scripts/ci.sh

# Build to GDS from scratch and run the sign-off command and the project's own checks (outside CI, hours)
signoff:
	NUM_CORES=$(NUM_CORES) scripts/signoff.sh
