# ------------------------------------------------------------------------------
# backend.mk   Clock tree, routing, finish, ECO, views and sign-off
# ------------------------------------------------------------------------------

BACKEND_SCRATCH ?= $(FLOW_ROOT)/build/backend
SIGNOFF_JOBS    ?= 8
SIGNOFF_ONLY    ?=
VIEW_CORNERS     = SS TT FF

BACKEND_OPENROAD = $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: cts route finish eco views signoff_run clock_report_final check_routed

# ==============================================================================
# Clock tree
# ==============================================================================

cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/cts.digest: $(FLOW_BUILD)/place.odb FLOW_FORCE
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/scan_common.tcl $(FLOW_SCRIPTS)/mend_hold.tcl,$(FLOW_KEYS))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.digest
	$(call BACKEND_OPENROAD,cts,4_cts)

# ==============================================================================
# Routing
# ==============================================================================

route: $(FLOW_BUILD)/5_route_cut.odb

# Global routing and its repair form one stage and detailed routing another,
# so that a change to the detailed router's settings starts from 5_1_grt.
$(FLOW_BUILD)/route.digest: $(FLOW_BUILD)/4_cts.odb FLOW_FORCE
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/mend_hold.tcl,$(FLOW_KEYS))

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/route.digest
	$(call BACKEND_OPENROAD,route,5_1_grt)

$(FLOW_BUILD)/route_detail.digest: $(FLOW_BUILD)/5_1_grt.odb FLOW_FORCE
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/route_detail.tcl,$(FLOW_KEYS))

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route_detail.digest
	$(call BACKEND_OPENROAD,route_detail,5_route)

# Nets whose V1 cuts the router put nearer to a pin's own cut than the kit's
# rule allows are routed again, with the rest of the wiring held. Each round
# runs in a session of its own, until a round writes the stage's database.
$(FLOW_BUILD)/route_cut.digest: $(FLOW_BUILD)/5_route.odb FLOW_FORCE
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/route_cut.tcl,$(FLOW_KEYS))

$(FLOW_BUILD)/5_route_cut.odb: $(FLOW_BUILD)/route_cut.digest
	rm -f $@ $(FLOW_BUILD)/5_route_cut_state.tcl
	for round in 1 2 3; do \
	  ROUTE_CUT_ROUND=$$round $(call BACKEND_OPENROAD,route_cut,5_route_cut_$$round) || exit 1; \
	  if [ -f $@ ]; then exit 0; fi; \
	done; \
	echo "route_cut: no database after three rounds"; exit 1

# ==============================================================================
# Fill, final database and GDS
# ==============================================================================

finish: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/finish.digest: $(FLOW_BUILD)/5_route_cut.odb FLOW_FORCE
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/stream_gds.py $(FLOW_SCRIPTS)/final_image.py,$(FLOW_KEYS))

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/finish.digest
	$(call BACKEND_OPENROAD,finish,6_final)

# ==============================================================================
# ECO on the routed database
# ==============================================================================

# The ECO stage repairs what is left on the routed database. Sign-off, the
# views and the own checks read its output, which is a copy of the final
# database when nothing is left to repair.
eco: $(FLOW_BUILD)/6_eco.gds

$(FLOW_BUILD)/eco.digest: $(FLOW_BUILD)/6_final.gds FLOW_FORCE
	$(call flow_digest,$< $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/reports/5_route_drc.rpt $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/vt_repair.tcl $(FLOW_SCRIPTS)/mend_hold.tcl $(FLOW_SCRIPTS)/stream_gds.py,$(FLOW_KEYS))

# When the swaps are not enough, the ECO stage routes new and resized cells'
# nets and leaves the check to eco_route.tcl, whose rounds each run in a
# session of its own until one writes the stage's outputs.
$(FLOW_BUILD)/6_eco.gds: $(FLOW_BUILD)/eco.digest
	rm -f $@ $(FLOW_BUILD)/6_eco_routed.odb $(FLOW_BUILD)/6_eco_unchecked.odb $(FLOW_BUILD)/6_eco_route_state.tcl
	$(call BACKEND_OPENROAD,eco,6_eco)
	if [ ! -f $@ ]; then \
	  test -f $(FLOW_BUILD)/6_eco_routed.odb || { echo "eco: neither an ECO database nor a routed one"; exit 1; }; \
	  for round in 1 2 3; do \
	    ECO_ROUTE_ROUND=$$round $(call BACKEND_OPENROAD,eco_route,6_eco_route_$$round) || exit 1; \
	    if [ -f $@ ]; then exit 0; fi; \
	  done; \
	  echo "eco_route: no database after three rounds"; exit 1; \
	fi

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.gds ;
$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/6_eco.gds ;

# ==============================================================================
# Base fingerprint
# ==============================================================================

# The fingerprint is written afresh on every call. A metal-only release
# rebuilds the base and runs check_fingerprint, which stops unless the base
# matches the committed reference of the base release.
FINGERPRINT_STAGE ?= 6_eco
FINGERPRINT_FILE   = $(FLOW_BUILD)/$(FINGERPRINT_STAGE).fingerprint
FINGERPRINT_BASE   = $(FLOW_ROOT)/flow/base/jonquil_ccu.fingerprint

.PHONY: fingerprint check_fingerprint

fingerprint: $(FLOW_BUILD)/$(FINGERPRINT_STAGE).odb
	FINGERPRINT_STAGE=$(FINGERPRINT_STAGE) $(FLOW_ORFS) run \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/fingerprint.py RUN_LOG_NAME_STEM=fingerprint_$(FINGERPRINT_STAGE)

check_fingerprint: fingerprint
	python3 $(FLOW_SCRIPTS)/fingerprint_check.py $(FINGERPRINT_BASE) $(FINGERPRINT_FILE)

# ==============================================================================
# Hand-off views
# ==============================================================================

# Each Liberty view is written in a session of its own, because a session with
# several corners loaded gives every view the slow clock-to-output. Each mode's
# standalone constraints are written at each corner, since the register that
# a port budget refers to can differ between corners.
VIEW_STAGE     ?= 6_eco
VIEW_MODES      = func shift
VIEW_DIR        = $(FLOW_BUILD)/views
SIGNOFF_TIMING ?= $(FLOW_ROOT)/build/signoff/jonquil_ccu/timing
PLL_HANDOFF     = $(FLOW_ROOT)/views/ccu_pll.lef $(FLOW_ROOT)/views/ccu_pll_ss.lib \
                  $(FLOW_ROOT)/views/ccu_pll_tt.lib $(FLOW_ROOT)/views/ccu_pll_ff.lib \
                  $(FLOW_ROOT)/tb/ccu_pll_model.sv

.PHONY: views_check views_compare views_pins

views: $(FLOW_BUILD)/$(VIEW_STAGE).gds
	mkdir -p $(VIEW_DIR)
	VIEW_STAGE=$(VIEW_STAGE) $(call BACKEND_OPENROAD,views_abstract,views_abstract)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) \
	    $(call BACKEND_OPENROAD,views,views_$$corner) || exit 1; \
	  for mode in $(VIEW_MODES); do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_STAGE=$(VIEW_STAGE) \
	      $(call BACKEND_OPENROAD,views_sdc,views_sdc_$${mode}_$$corner) || exit 1; \
	  done; \
	done
	cp $(FLOW_BUILD)/$(VIEW_STAGE).gds $(VIEW_DIR)/jonquil_ccu.gds
	cp $(PLL_HANDOFF) $(VIEW_DIR)/
	$(MAKE) --no-print-directory views_check

# The abstract against the placed pins, and each standalone constraint file
# read on the handed-off netlist in a fresh session.
views_check:
	VIEW_STAGE=$(VIEW_STAGE) $(call BACKEND_OPENROAD,views_check_lef,views_check_lef)
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DIR=$(VIEW_DIR) \
	      $(call BACKEND_OPENROAD,views_check_sdc,views_check_sdc_$${mode}_$$corner) || exit 1; \
	  done; \
	done

# Port slacks of the SS and FF models against sign-off's, as a text table in
# the views folder. SIGNOFF_TIMING names the timing folder of a sign-off run.
views_compare:
	VIEW_DIR=$(VIEW_DIR) SIGNOFF_TIMING=$(SIGNOFF_TIMING) \
	  $(call BACKEND_OPENROAD,views_compare,views_compare)

# Rewrites the generated pin tables of the integration notes.
views_pins:
	VIEW_DIR=$(VIEW_DIR) DOC_FILE=$(FLOW_ROOT)/doc/integration.rst \
	  $(call BACKEND_OPENROAD,views_pins,views_pins)

# ==============================================================================
# Clock targets and sign-off
# ==============================================================================

# clock_report.tcl reads the stage cts_trial of FLOW_BUILD, so a scratch
# folder holds a link of that name to the stage to be measured.
CLOCK_STAGE ?= 6_eco

clock_report_final: $(FLOW_BUILD)/$(CLOCK_STAGE).odb
	mkdir -p $(BACKEND_SCRATCH)/clock_$(CLOCK_STAGE)/reports
	ln -sf $(FLOW_BUILD)/$(CLOCK_STAGE).odb $(BACKEND_SCRATCH)/clock_$(CLOCK_STAGE)/cts_trial.odb
	CLOCK_SPEF=$(FLOW_BUILD)/$(CLOCK_STAGE).spef \
	  $(FLOW_ORFS) FLOW_BUILD=$(BACKEND_SCRATCH)/clock_$(CLOCK_STAGE) run \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)

# The floorplan and scan check on the database that sign-off reads. It is kept
# here, since flow.mk is an input of every stage's digest.
check_routed: $(FLOW_BUILD)/6_eco.odb
	CHECK_STAGE=6_eco $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_routed

signoff_run: $(FLOW_BUILD)/6_eco.gds
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) \
	  --out $(BACKEND_SCRATCH)/signoff_full

# The route_cut stage's search for V1 cuts beside a pin's own cut, on the
# database of any stage from detailed routing on. Like the pictures it starts
# no stage, so it can read a copied database.
CUT_STAGE ?= 6_eco

.PHONY: cut_query

cut_query:
	test -f $(FLOW_BUILD)/$(CUT_STAGE).odb
	DATABASE=$(FLOW_BUILD)/$(CUT_STAGE).odb openroad -exit -no_init $(FLOW_SCRIPTS)/cut_query.tcl

# ==============================================================================
# DRC of the windows that no sign-off draw judged
# ==============================================================================

# The flow's own DRC, not sign-off. The kit deck runs on every window of the
# 30 x 15 grid that none of the passed sign-off drc folders in DRC_RUNS
# judged. Like the pictures it starts no stage, so it can judge a copied
# database. DRC_REST_TILES (COLUMN,ROW pairs) narrows the run to a trial, and
# DRC_REST_REUSE=1 keeps the reports of windows that an earlier run judged.
DRC_REST_GDS   ?= $(FLOW_BUILD)/6_eco.gds
DRC_RUNS       ?=
DRC_REST_JOBS  ?= 3
DRC_REST_OUT   ?= $(FLOW_BUILD)/drc_rest
DRC_REST_TILES ?=
DRC_REST_REUSE ?=
DRC_DECK        = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
# Python with the klayout module, which CI's empty environment does not name
DRC_PYTHON     ?= $(or $(PYTHON_EXE),python3)
DRC_CASE_DIR    = $(BACKEND_SCRATCH)/drc_rest_case

.PHONY: drc_rest drc_rest_case

drc_rest:
	$(DRC_PYTHON) $(FLOW_SCRIPTS)/drc_rest.py --gds $(DRC_REST_GDS) --deck $(DRC_DECK) \
	  --out $(DRC_REST_OUT) --jobs $(DRC_REST_JOBS) $(if $(DRC_REST_REUSE),--reuse) $(foreach tile,$(DRC_REST_TILES),--tile $(tile)) $(DRC_RUNS)

# The case must fail with exactly the finding that it was built with
drc_rest_case:
	rm -rf $(DRC_CASE_DIR)
	mkdir -p $(DRC_CASE_DIR)
	$(DRC_PYTHON) $(FLOW_ROOT)/tests/cases/drc_rest_case.py $(DRC_CASE_DIR)
	if $(DRC_PYTHON) $(FLOW_SCRIPTS)/drc_rest.py --gds $(DRC_CASE_DIR)/case.gds --deck $(DRC_DECK) \
	     --out $(DRC_CASE_DIR)/drc_rest --jobs 1 --tile 0,0 --tile 1,0 $(DRC_CASE_DIR)/run \
	     > $(DRC_CASE_DIR)/drc_rest.log 2>&1; then \
	  echo "FAIL drc_rest_case: drc_rest passed a window with an M2 width error"; exit 1; \
	fi
	grep -q "^FAIL drc_rest: 1 windows, findings 1 " $(DRC_CASE_DIR)/drc_rest.log
	sed -n '/^Markers by rule:/,$$p' $(FLOW_ROOT)/tests/cases/drc_rest_case.expected > $(DRC_CASE_DIR)/expected.txt
	sed -n '/^Markers by rule:/,$$p' $(DRC_CASE_DIR)/drc_rest/summary.txt | diff $(DRC_CASE_DIR)/expected.txt -
	@echo "PASS drc_rest_case: drc_rest failed the case on its one M2.W.1 finding"

# ==============================================================================
# Pictures
# ==============================================================================

# Both pictures read the database that the build folder holds and start no
# stage, so they can also be drawn from copied databases. Neither script is an
# input of a stage.
.PHONY: layout_picture congestion_map cell_counts

# Cell counts and utilization of the ECO database, spares apart
cell_counts:
	openroad -python -exit -no_init $(FLOW_SCRIPTS)/cell_counts.py $(FLOW_BUILD)/6_eco.odb

layout_picture:
	openroad -python -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/layout_picture.py \
	  $(FLOW_BUILD)/6_eco.odb $(FLOW_ROOT)/runs/jonquil_ccu_layout.png

congestion_map:
	DATABASE=$(FLOW_BUILD)/5_1_grt.odb PICTURE=$(FLOW_ROOT)/runs/jonquil_ccu_congestion.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/congestion_map.tcl
