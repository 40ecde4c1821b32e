# Correlator build

SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := tcr_lane tcr_top
SIGNOFF_JOBS ?= 4
RELEASE_JOBS ?= 10

-include flow/flow.mk
-include flow/top.mk
-include flow/handoff.mk
-include murphi/model.mk

.PHONY: help ci function lock signoff release formal

help:
	@echo "make ci            checks that CI runs (README's test command)"
	@echo "make function      sign-off function checks of both levels"
	@echo "make model         Murphi models (outside CI)"
	@echo "make formal        equivalence proofs of the two surviving top mutants (outside CI)"
	@echo "make signoff       every level to GDS, signoff and own checks (hours)"
	@echo "                   (SIGNOFF_FLAGS=--record writes the figures of record)"
	@echo "make release       signoff --release at both levels on that build"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"

# Lock and function checks
lock:
	signoff lock

function:
	signoff run signoff/tcr_lane.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/fn_tcr_lane
	signoff run signoff/tcr_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/fn_tcr_top

# CI
ci:
	scripts/run_checks.sh tests/ci_checks.tsv

# Sign-off
# Every level is built to GDS, then judged by signoff and the project's own
# scripts, with independent steps side by side (scripts/run_steps.py). A step
# is not run when a step that it needs has failed, and the run fails unless
# every level gives SIGNOFF PASS and every script passes.
signoff:
	scripts/run_steps.py tests/signoff_steps.tsv

# Release bars on the build that make signoff left
# signoff refuses --release together with --record: a release compares its
# figures with a record written in a run of its own. The release is
# make signoff SIGNOFF_FLAGS=--record from a clean clone, then make release
# on the same build, one level after the other (the top's levels check
# reads the partition's report).
release:
	signoff run signoff/tcr_lane.toml --release -j $(RELEASE_JOBS) --out build/signoff/release_tcr_lane
	signoff run signoff/tcr_top.toml --release -j $(RELEASE_JOBS) --out build/signoff/release_tcr_top

# Proofs of the surviving top mutants
# Each job also runs a control task with a harmful change, which must fail.
formal_jobs := mid_queue_equiv first_release tick_bank_equiv
formal:
	mkdir -p build/formal
	cd formal && for job in $(formal_jobs); do \
	  sby -f --prefix ../build/formal/$$job $$job.sby || exit 1; \
	done
