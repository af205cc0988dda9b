# ----------------------------------------------------------------------------
# formal.mk   Murphi models of the sequencer and packer proofs
# ----------------------------------------------------------------------------

FORMAL_DIR  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_DIR   := build/model
MODEL_LIMIT := 300
RUMUR       := rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
MODEL_CC    := cc -O2 -mcx16 -pthread

# ============================================================================
# Broken variants, each expected to fail on the named property
# ============================================================================

# accept an acknowledge that is already high when the drain request rises
protocol_level_accept_sed := s/^    send_request(j, DRAIN_PAIR, true);$$/    send_request(j, DRAIN_PAIR, true); if seen(link[j][DRAIN_PAIR].acknowledge) then domain[j] := DRAINED; end;/
protocol_level_accept_err := "accepted acknowledge is no answer" failed

# cycle rule takes the lowest waiting domain without the closure test
protocol_lowest_sed := s/^    if member\[j\] & forall i : domain_t do reach\[i\]\[j\] -> reach\[j\]\[i\] end then$$/    if member[j] then/
protocol_lowest_err := "(drain|stop) before dependents (drained|stopped)" failed

# RELEASE ends as soon as every acknowledge is seen low
protocol_no_hold_sed := s/^      enable\[j\] -> (quiet(j) & forall p : pair_t do !seen(link\[j\]\[p\].acknowledge) end)$$/      enable[j] -> (forall p : pair_t do !seen(link[j][p].acknowledge) end)/;s/^    assert "wire holds too many edges"/    assume "wire holds too many edges"/
protocol_no_hold_err := acknowledge rose|request rose while|"accepted acknowledge is no answer" failed

# cycle rule serves the drain wave only
protocol_drain_only_sed := s/^  return stuck_waves();$$/  return stuck_waves() \& exists j : domain_t do enable[j] \& domain[j] = RUN end;/
protocol_drain_only_err := "freeze cannot move" failed

# cycle rule serves a stuck stop wave before a stuck drain wave
protocol_stop_first_sed := s/^  wave := (exists j : domain_t do enable\[j\] & domain\[j\] = RUN end) ? DRAIN_PAIR : STOP_PAIR;$$/  wave := (exists j : domain_t do enable[j] \& domain[j] = DRAINED \& cycle_choice(STOP_PAIR) < DOMAINS end) ? STOP_PAIR : DRAIN_PAIR;/
protocol_stop_first_err := "stop before dependents (drained|stopped)" failed

# one more register between the table and the request pins
pipeline_extra_stage_sed := s/^  REQUEST_STAGES : 1;/  REQUEST_STAGES : 2;/
pipeline_extra_stage_err := "stop request later than the bound" failed

# RELEASE one cycle shorter than the round trip
pipeline_short_release_sed := s/^  RELEASE_HOLD   : REQUEST_STAGES + 2;/  RELEASE_HOLD   : REQUEST_STAGES + 1;/
pipeline_short_release_err := acknowledge rose with no request

# accept a high acknowledge without the seen-low flag
pipeline_level_accept_sed := s/^            if link\[j\]\[pair\].low_seen & link\[j\]\[pair\].pin then$$/            if link[j][pair].pin then/
pipeline_level_accept_err := "accepted acknowledge is no answer" failed

# ============================================================================
# One run
# ============================================================================

# $(1) run name, $(2) model, $(3) sed patch for a broken copy, $(4) expected failure.
# A run passes when the model finds no error, or when a broken copy fails on
# the expected property. A missing tool, a crash or a time-out is a failure.
define model_run
	@name=$(1); log=$(MODEL_DIR)/$$name.log; source=$(FORMAL_DIR)/$(2).m; verdict=""; \
	if [ -n '$(3)' ]; then \
	  source=$(MODEL_DIR)/$$name.m; \
	  sed -e '$(3)' $(FORMAL_DIR)/$(2).m > $$source; \
	  cmp -s $(FORMAL_DIR)/$(2).m $$source && verdict="FAIL $$name: the patch no longer applies"; \
	fi; \
	if [ -z "$$verdict" ]; then \
	  if ! $(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/$$name.c $$source > $$log 2>&1; then \
	    verdict="FAIL $$name: rumur could not generate the verifier"; \
	  elif ! $(MODEL_CC) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c >> $$log 2>&1; then \
	    verdict="FAIL $$name: the verifier did not compile"; \
	  else \
	    start=$$(date +%s); \
	    timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name >> $$log 2>&1; rc=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    states=$$(grep -a -o '[0-9]* states, [0-9]* rules fired' $$log | tail -n 1); \
	    if [ $$rc -eq 124 ]; then \
	      verdict="FAIL $$name: time-out after $(MODEL_LIMIT) s"; \
	    elif [ -z '$(4)' ]; then \
	      if [ $$rc -eq 0 ] && grep -aq 'No error found' $$log; then \
	        verdict="PASS $$name: $$states in $$seconds s"; \
	      else \
	        verdict="FAIL $$name: $$(grep -a -m 1 -E 'failed|not hit|undefined|error' $$log)"; \
	      fi; \
	    elif [ $$rc -ne 0 ] && grep -aqE '$(4)' $$log; then \
	      verdict="PASS $$name: failed as expected, $$(grep -a -m 1 -oE '$(4)' $$log)"; \
	    else \
	      verdict="FAIL $$name: the broken copy was not caught"; \
	    fi; \
	  fi; \
	fi; \
	echo "$$verdict" | tee -a $(MODEL_DIR)/summary
endef

# ============================================================================
# Packer proofs
# ============================================================================

PROOF_DIR   := build/formal
PROOF_LIMIT := 900

# Line that each task's log must hold for a pass. Two tasks weaken one rule
# and must fail on their own assertion.
pack_mask_fill_proof_line            := engine_0 \(abc pdr\) returned PASS
pack_mask_fill_reach_line            := reached cover statement
pack_mask_fill_late_start_line       := failed assertion .* at pack_mask_fill.sv
dump_mask_stream_proof_line          := engine_0 \(abc pdr\) returned PASS
dump_mask_stream_reach_line          := reached cover statement
dump_mask_stream_test_mode_free_line := failed assertion .* at dump_mask_stream.sv

# $(1) sby file in formal/, $(2) task. A time-out or an undecided engine
# ends with another status, so it fails.
define proof_run
	@name=$(1)_$(2); log=$(PROOF_DIR)/$$name.log; \
	start=$$(date +%s); \
	timeout $(PROOF_LIMIT) sby -f -d $(PROOF_DIR)/$$name $(FORMAL_DIR)/$(1).sby $(2) > $$log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$rc -eq 124 ]; then \
	  verdict="FAIL $$name: time-out after $(PROOF_LIMIT) s"; \
	elif [ $$rc -eq 0 ] && grep -qE '$($(1)_$(2)_line)' $$log; then \
	  verdict="PASS $$name: $$(grep -m 1 -oE '($($(1)_$(2)_line)).*' $$log) in $$seconds s"; \
	else \
	  verdict="FAIL $$name: $$(grep -m 1 -E 'DONE|ERROR' $$log)"; \
	fi; \
	echo "$$verdict" | tee -a $(PROOF_DIR)/summary
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: model model-install proof

model:
	@command -v $(RUMUR) > /dev/null || { echo "FAIL model: $(RUMUR) is not installed, run make model-install"; exit 1; }
	@mkdir -p "$$(readlink -m $(MODEL_DIR))"
	@rm -f $(MODEL_DIR)/summary
	$(call model_run,seq_protocol,seq_protocol,,)
	$(call model_run,seq_pipeline,seq_pipeline,,)
	$(call model_run,protocol_level_accept,seq_protocol,$(protocol_level_accept_sed),$(protocol_level_accept_err))
	$(call model_run,protocol_lowest,seq_protocol,$(protocol_lowest_sed),$(protocol_lowest_err))
	$(call model_run,protocol_no_hold,seq_protocol,$(protocol_no_hold_sed),$(protocol_no_hold_err))
	$(call model_run,protocol_drain_only,seq_protocol,$(protocol_drain_only_sed),$(protocol_drain_only_err))
	$(call model_run,protocol_stop_first,seq_protocol,$(protocol_stop_first_sed),$(protocol_stop_first_err))
	$(call model_run,pipeline_extra_stage,seq_pipeline,$(pipeline_extra_stage_sed),$(pipeline_extra_stage_err))
	$(call model_run,pipeline_short_release,seq_pipeline,$(pipeline_short_release_sed),$(pipeline_short_release_err))
	$(call model_run,pipeline_level_accept,seq_pipeline,$(pipeline_level_accept_sed),$(pipeline_level_accept_err))
	@! grep -q '^FAIL' $(MODEL_DIR)/summary

model-install:
	command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

# The mutant copy of the packer is made in the build folder and never kept
proof:
	@command -v sby > /dev/null || { echo "FAIL proof: sby is not installed"; exit 1; }
	@mkdir -p "$$(readlink -m $(PROOF_DIR))"
	@rm -f $(PROOF_DIR)/summary
	@sed -f $(FORMAL_DIR)/pack_mask_fill.sed rtl/ccu_pack.sv > $(PROOF_DIR)/ccu_pack_mutant.sv
	@[ "$$(diff rtl/ccu_pack.sv $(PROOF_DIR)/ccu_pack_mutant.sv | grep -c '^>')" -eq 3 ] || \
	  { echo "FAIL proof: the mask_fill mutation no longer applies to rtl/ccu_pack.sv"; exit 1; }
	$(call proof_run,pack_mask_fill,proof)
	$(call proof_run,pack_mask_fill,reach)
	$(call proof_run,pack_mask_fill,late_start)
	$(call proof_run,dump_mask_stream,proof)
	$(call proof_run,dump_mask_stream,reach)
	$(call proof_run,dump_mask_stream,test_mode_free)
	@! grep -q '^FAIL' $(PROOF_DIR)/summary
