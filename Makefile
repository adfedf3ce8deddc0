# Mesquite-SGF build: flow stages per level, simulation, protocol models and checks

SHELL := /bin/bash
NUM_THREADS ?= 8
export TMPDIR := /tmp

.PHONY: ci sim model clean-sim

ci:
	scripts/ci.sh

include Makefile.flow

# own simulation of the testbench, outside the sign-off command
sim:
	scripts/sim.sh

model:
	$(MAKE) -C model all
