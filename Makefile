# Weald AWG prototype
BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all test lint ci model full clean
all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
