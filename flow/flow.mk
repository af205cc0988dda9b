# ------------------------------------------------------------------------------
# flow.mk   Implementation stages from synthesis to the trial clock tree
# ------------------------------------------------------------------------------

FLOW_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT      := $(abspath $(FLOW_DIR)/..)
FLOW_SCRIPTS   := $(FLOW_DIR)/scripts
FLOW_BUILD     ?= $(FLOW_ROOT)/build/jonquil_ccu
FLOW_HOME      ?= /opt/orfs/flow
NUM_CORES      ?= 4
COMPRESS_BYTES ?= 32

# The platform overwrites DONT_USE_CELLS from a design configuration, so the
# list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
              FLOW_BUILD=$(FLOW_BUILD) \
              WORK_HOME=$(FLOW_BUILD) \
              RESULTS_DIR=$(FLOW_BUILD)/synth \
              LOG_DIR=$(FLOW_BUILD)/logs \
              REPORTS_DIR=$(FLOW_BUILD)/reports \
              OBJECTS_DIR=$(FLOW_BUILD)/objects \
              NUM_CORES=$(NUM_CORES) \
              COMPRESS_BYTES=$(COMPRESS_BYTES) \
              DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_OPENROAD = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(1)

# A stage runs again only when the content of its inputs changes. Each stage
# keeps a digest of its inputs, rewritten only when the digest differs. A
# missing input stops the build.
define flow_digest
	@mkdir -p $(@D)
	@{ md5sum $(sort $(1)) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FLOW_RTL    = $(FLOW_ROOT)/design.json \
              $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json))
FLOW_SDC    = $(FLOW_ROOT)/flow/sdc/jonquil_ccu_flow.sdc
FLOW_VIEWS  = $(wildcard $(FLOW_ROOT)/views/ccu_pll.lef $(FLOW_ROOT)/views/ccu_pll_*.lib)
FLOW_CONFIG = $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk $(FLOW_VIEWS)
FLOW_COMMON = $(FLOW_CONFIG) $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SDC)
FLOW_KEYS   = COMPRESS_BYTES=$(COMPRESS_BYTES) DONT_USE=$(FLOW_DONT_USE) NUM_CORES=$(NUM_CORES)

# A multi-threaded step such as detailed routing can give another layout at
# another thread count, so every file of the build folder is made with 8
# threads whatever the command line says, and the count is a digest key.
# Reports, checks and ad hoc sessions keep NUM_CORES, to avoid loading a
# shared machine beyond it.
FLOW_THREADS := 8
$(FLOW_BUILD)/%: override NUM_CORES := $(FLOW_THREADS)
$(FLOW_ROOT)/signoff/jonquil_ccu_bumps.toml: override NUM_CORES := $(FLOW_THREADS)

.PHONY: synth floorplan pdn bumps ir_floorplan global_place place cts_trial
.PHONY: check_floorplan check_final clock_report ci_flow FLOW_FORCE

# ==============================================================================
# Synthesis
# ==============================================================================

synth: $(FLOW_BUILD)/synth/1_synth.v

$(FLOW_BUILD)/synth.digest: FLOW_FORCE
	$(call flow_digest,$(FLOW_RTL) $(FLOW_CONFIG),$(FLOW_KEYS))

$(FLOW_BUILD)/synth/1_synth.v: $(FLOW_BUILD)/synth.digest
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) $(FLOW_BUILD)/synth/1_2_yosys.v
	cp $(FLOW_BUILD)/synth/1_2_yosys.v $@

# ==============================================================================
# Floorplan, power grid and bumps
# ==============================================================================

floorplan: $(FLOW_BUILD)/floorplan.odb

$(FLOW_BUILD)/floorplan.digest: $(FLOW_BUILD)/synth/1_synth.v FLOW_FORCE
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/scan_common.tcl $(FLOW_SCRIPTS)/check_timing_setup.tcl,$(FLOW_KEYS))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.digest
	$(call FLOW_OPENROAD,floorplan)

pdn: $(FLOW_BUILD)/pdn.odb

$(FLOW_BUILD)/pdn.digest: $(FLOW_BUILD)/floorplan.odb FLOW_FORCE
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/pdn.tcl,$(FLOW_KEYS))

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.digest
	$(call FLOW_OPENROAD,pdn)

bumps: $(FLOW_ROOT)/signoff/jonquil_ccu_bumps.toml

$(FLOW_BUILD)/bumps.digest: $(FLOW_BUILD)/pdn.odb FLOW_FORCE
	$(call flow_digest,$< $(FLOW_SCRIPTS)/bumps.tcl,)

$(FLOW_ROOT)/signoff/jonquil_ccu_bumps.toml: $(FLOW_BUILD)/bumps.digest
	$(call FLOW_OPENROAD,bumps)

ir_floorplan: $(FLOW_ROOT)/signoff/jonquil_ccu_bumps.toml
	$(call FLOW_OPENROAD,ir_floorplan)

# ==============================================================================
# Placement
# ==============================================================================

global_place: $(FLOW_BUILD)/global_place.odb

$(FLOW_BUILD)/global_place.digest: $(FLOW_BUILD)/pdn.odb FLOW_FORCE
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/spare_cells.tcl $(FLOW_SCRIPTS)/scan_common.tcl $(FLOW_SCRIPTS)/check_timing_setup.tcl,$(FLOW_KEYS))

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.digest
	$(call FLOW_OPENROAD,global_place)

place: $(FLOW_BUILD)/place.odb

$(FLOW_BUILD)/place.digest: $(FLOW_BUILD)/global_place.odb FLOW_FORCE
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/timing_report.tcl $(FLOW_SCRIPTS)/layout_image.py,$(FLOW_KEYS))

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.digest
	$(call FLOW_OPENROAD,place)

# ==============================================================================
# Trial clock tree
# ==============================================================================

cts_trial: $(FLOW_BUILD)/cts_trial.odb

$(FLOW_BUILD)/cts_trial.digest: $(FLOW_BUILD)/place.odb FLOW_FORCE
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/cts_trial.tcl $(FLOW_SCRIPTS)/scan_common.tcl $(FLOW_SCRIPTS)/timing_report.tcl,$(FLOW_KEYS))

$(FLOW_BUILD)/cts_trial.odb: $(FLOW_BUILD)/cts_trial.digest
	$(call FLOW_OPENROAD,cts_trial)

clock_report: $(FLOW_BUILD)/cts_trial.odb
	$(call FLOW_OPENROAD,clock_report)

# ==============================================================================
# Checks and CI
# ==============================================================================

check_floorplan: $(FLOW_BUILD)/global_place.odb
	CHECK_STAGE=global_place $(call FLOW_OPENROAD,check_floorplan)

check_final: $(FLOW_BUILD)/6_eco.odb
	CHECK_STAGE=6_eco $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final

ci_flow: $(FLOW_BUILD)/global_place.odb
	CHECK_STAGE=global_place $(call FLOW_OPENROAD,check_floorplan)
