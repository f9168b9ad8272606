# Bangweulu-ROB build

.DEFAULT_GOAL := help
SHELL := /bin/bash
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make test      the checks that CI runs"
	@echo "make bench     the top-level testbench in the simulator"
	@echo "make units     unit testbenches"
	@echo "make model     protocol models (outside CI)"
	@echo "make flow      both levels through the layout flow"
	@echo "make signoff   every level from a clean checkout, then sign-off"
	@echo "make handoff   views for chip integration in build/handoff; make handoff-check reads them back"
