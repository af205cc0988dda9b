# ------------------------------------------------------------------------------
# Makefile   Jonquil-CCU build, checks and sign-off
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/jonquil_ccu.toml
THREADS ?= 4

.PHONY: all ci check early checks signoff lock clean

all: eco

# ------------------------------------------------------------------------------
# Flow and model fragments
# ------------------------------------------------------------------------------

include flow/flow.mk
-include flow/backend.mk
include formal/formal.mk

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

check:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/check

lock:
	signoff lock

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

early: $(FLOW_BUILD)/global_place.odb
	signoff run $(CONFIG) -j $(THREADS) --early $(FLOW_BUILD)/global_place.odb --out build/signoff/early

# The bench and the flow run side by side, which keeps CI near 20 minutes.
ci:
	$(MAKE) --no-print-directory -j2 check ci_flow
	$(MAKE) --no-print-directory early
	FLOW_HOME=$(FLOW_HOME) checks/reset_xcheck.sh
	DATABASE=$(FLOW_BUILD)/global_place.odb openroad -exit -no_init checks/vt_share.tcl
	$(MAKE) --no-print-directory proof
	$(MAKE) --no-print-directory drc_rest_case

# ------------------------------------------------------------------------------
# Sign-off and the project's own checks
# ------------------------------------------------------------------------------

# Every check runs, and the target fails when any of them failed
SIGNOFF_OUT := build/signoff/jonquil_ccu

checks:
	status=0; \
	FLOW_HOME=$(FLOW_HOME) checks/reset_xcheck.sh || status=1; \
	DATABASE=$(FLOW_BUILD)/6_eco.odb openroad -exit -no_init checks/vt_share.tcl || status=1; \
	DATABASE=$(FLOW_BUILD)/6_eco.odb checks/scan_shift.sh || status=1; \
	$(MAKE) --no-print-directory clock_report_final || status=1; \
	$(MAKE) --no-print-directory check_routed || status=1; \
	python3 checks/vdda_drop.py $(SIGNOFF_OUT) || status=1; \
	exit $$status

# SIGNOFF_FLAGS passes --record or --release to the sign-off run
SIGNOFF_FLAGS ?=

signoff: eco views
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

clean:
	rm -rf build/*
