# Alyara-CFE build

SHELL := /bin/bash
export TMPDIR ?= /tmp
BUILD ?= build
THREADS ?= 8

.PHONY: all test model signoff clean

all: signoff

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/backend.mk
include scripts/scripts.mk

test:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/run_tests.sh

clean:
	rm -rf $(BUILD)/*
