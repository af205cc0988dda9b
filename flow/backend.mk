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
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/scan_common.tcl,$(FLOW_KEYS))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.digest
	$(call BACKEND_OPENROAD,cts,4_cts)

# ==============================================================================
# Routing
# ==============================================================================

route: $(FLOW_BUILD)/5_route.odb

# Global routing and its repair form one stage and detailed routing another,
# so that a change to the detailed router's settings starts from 5_1_grt.
$(FLOW_BUILD)/route.digest: $(FLOW_BUILD)/4_cts.odb FLOW_FORCE
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/route.tcl,$(FLOW_KEYS))

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/route.digest
	$(call BACKEND_OPENROAD,route,5_1_grt)

$(FLOW_BUILD)/route_detail.digest: $(FLOW_BUILD)/5_1_grt.odb FLOW_FORCE
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/route_detail.tcl,$(FLOW_KEYS))

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route_detail.digest
	$(call BACKEND_OPENROAD,route_detail,5_route)

# ==============================================================================
# Fill, final database and GDS
# ==============================================================================

finish: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/finish.digest: $(FLOW_BUILD)/5_route.odb FLOW_FORCE
	$(call flow_digest,$< $(FLOW_COMMON) $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/stream_gds.py $(FLOW_SCRIPTS)/final_image.py,$(FLOW_KEYS))

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/finish.digest
	$(call BACKEND_OPENROAD,finish,6_final)

# ==============================================================================
# ECO on the routed database
# ==============================================================================

# The ECO stage is run on its own. Its incremental detailed route does not
# converge yet, so sign-off and the views read the final database.
eco: $(FLOW_BUILD)/6_eco.gds

$(FLOW_BUILD)/eco.digest: $(FLOW_BUILD)/6_final.gds FLOW_FORCE
	$(call flow_digest,$< $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/stream_gds.py,$(FLOW_KEYS))

$(FLOW_BUILD)/6_eco.gds: $(FLOW_BUILD)/eco.digest
	$(call BACKEND_OPENROAD,eco,6_eco)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.gds ;
$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/6_eco.gds ;

# ==============================================================================
# Hand-off views
# ==============================================================================

# Each Liberty view is written in a session of its own, because a session with
# several corners loaded gives every view the slow clock-to-output.
VIEW_STAGE ?= 6_final

views: $(FLOW_BUILD)/$(VIEW_STAGE).gds
	mkdir -p $(FLOW_BUILD)/views
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) \
	    $(call BACKEND_OPENROAD,views,views_$$corner) || exit 1; \
	done
	cp $(FLOW_BUILD)/$(VIEW_STAGE).gds $(FLOW_BUILD)/views/jonquil_ccu.gds
	cp $(FLOW_ROOT)/flow/sdc/jonquil_ccu_func.sdc $(FLOW_ROOT)/flow/sdc/jonquil_ccu_shift.sdc $(FLOW_BUILD)/views/

# ==============================================================================
# Clock targets and sign-off
# ==============================================================================

# clock_report.tcl reads the stage cts_trial of FLOW_BUILD, so a scratch
# folder holds a link of that name to the stage to be measured.
CLOCK_STAGE ?= 6_final

clock_report_final: $(FLOW_BUILD)/$(CLOCK_STAGE).odb
	mkdir -p $(BACKEND_SCRATCH)/clock_$(CLOCK_STAGE)/reports
	ln -sf $(FLOW_BUILD)/$(CLOCK_STAGE).odb $(BACKEND_SCRATCH)/clock_$(CLOCK_STAGE)/cts_trial.odb
	CLOCK_SPEF=$(FLOW_BUILD)/$(CLOCK_STAGE).spef \
	  $(FLOW_ORFS) FLOW_BUILD=$(BACKEND_SCRATCH)/clock_$(CLOCK_STAGE) run \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)

# The floorplan and scan check on the final database. It is kept here, since
# flow.mk is an input of every stage's digest.
check_routed: $(FLOW_BUILD)/6_final.odb
	CHECK_STAGE=6_final $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_routed

signoff_run: $(FLOW_BUILD)/6_final.gds
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) \
	  --out $(BACKEND_SCRATCH)/signoff_full

congestion_map: $(FLOW_BUILD)/5_route.odb
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) OPENROAD_CMD="openroad -gui -exit -no_init -threads $(NUM_CORES)" \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/congestion_map.tcl RUN_LOG_NAME_STEM=5_route_congestion
