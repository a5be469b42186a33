SHELL := /bin/bash
.DEFAULT_GOAL := all
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include mk/kit.mk
include tools/tools.mk
include mk/flow.mk

SIGNOFF := signoff run signoff/mvr.toml

.PHONY: all unit bench
all: synth

# unit tests of the model and the cell-list check
unit:
	python3 -m pytest -q tests

# lock, design description and bench on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench
