# Sunward-ACQ build

SHELL := /bin/bash
BUILD := build

include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "see README.rst for the targets"
