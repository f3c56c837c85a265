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
	@echo "make slice-place    slice flow through detailed placement"
	@echo "make slice-route    slice flow through the clock tree and routing"
	@echo "make slice-eco      timing ECO on the routed slice, on extracted wires"
	@echo "make slice-final    slice flow through the ECO to GDS"
	@echo "make top-place      top flow through detailed placement, with scan"
	@echo "make top-route      top flow through the clock tree and routing"
	@echo "make top-eco        timing ECO on the routed top, on extracted wires"
	@echo "make top-final      top flow through the ECO to GDS"
	@echo "make signoff        both levels to GDS, the sign-off command and every own check"
	@echo "make scan-shift     shifts a pattern through every scan chain of both final netlists"
	@echo "make reset-sim      four-state reset simulation of the control outputs (Icarus)"
	@echo "make flat           flat timing, clock insertion and skew, IR sum, SLVT share, utilization"
	@echo "make bus-plan       bus plan tables from the sign-off databases, flat timing and return path"
	@echo "make edge-spacing   the own deck of M4 to M7 spacing in every direction over both final GDS"
	@echo "make views          the hand-off views in build/views, checked against their manifest"
	@echo "make check          the CI test command"
