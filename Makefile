# Flensburg-PCU

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build

.PHONY: help
help:
	@echo "see README.rst for the targets"

include $(sort $(wildcard mk/*.mk))
