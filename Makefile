# Isar-SBUF build: RTL checks, bench, models, the physical flow and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 8
export TMPDIR ?= /tmp

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

help:
	@echo "targets: lint bench model synth floorplan place route final signoff ci-flow early check-floorplan"

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/backend.mk
include signoff/checks.mk

.PHONY: help
