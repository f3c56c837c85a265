# Salamanca-SGU build
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
export TMPDIR := /tmp

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make bench          testbench runs on the RTL (Verilator)"
	@echo "make slice-bench    the slice's own testbench"
	@echo "make model          Murphi models of the scoreboard (rumur)"
	@echo "make return-path    cycles from reorder read to bank write, in simulation"
	@echo "make slice-place    slice flow through global placement"
	@echo "make top-place      top flow through global placement"
	@echo "make check          the CI test command"
