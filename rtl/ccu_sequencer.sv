// ----------------------------------------------------------------------------
// ccu_sequencer.sv   Drain and stop sequencer for sixteen domains
// ----------------------------------------------------------------------------

module ccu_sequencer (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          test_mode,
  input  logic [15:0]   dom_enable,
  input  logic [255:0]  dependency,        // bit 16*i+j set: domain i depends on domain j
  input  logic [19:0]   drain_timeout,
  input  logic [19:0]   stop_timeout,
  input  logic          watchdog_trigger,
  input  logic          firmware_trigger,
  input  logic          release_request,
  input  logic          image_held,
  output logic          dump_start,
  input  logic          captures_done,
  input  logic          dump_done,
  output logic [2:0]    state,
  output logic          sequencer_idle,
  output logic [63:0]   domain_state,
  output logic          missed_watchdog,
  output logic          missed_firmware,
  output logic [15:0]   drain_forced_set,
  output logic [15:0]   stop_forced_set,
  output logic [15:0]   seq_cycle_set,
  output logic [15:0]   release_stuck_set,
  input  logic [15:0]   dom_drain_ack,
  input  logic [15:0]   dom_stop_ack,
  output logic [15:0]   dom_drain_req,
  output logic [15:0]   dom_stop_req
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  localparam logic [2:0] IDLE       = 3'd0;
  localparam logic [2:0] FREEZE     = 3'd1;
  localparam logic [2:0] WAIT_IMAGE = 3'd2;
  localparam logic [2:0] UNLOAD     = 3'd3;
  localparam logic [2:0] FROZEN     = 3'd4;
  localparam logic [2:0] RELEASE    = 3'd5;

  localparam logic [3:0] DOMAIN_RUN     = 4'd0;
  localparam logic [3:0] DOMAIN_DRAIN   = 4'd1;
  localparam logic [3:0] DOMAIN_DRAINED = 4'd2;
  localparam logic [3:0] DOMAIN_STOP    = 4'd3;
  localparam logic [3:0] DOMAIN_STOPPED = 4'd4;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic [2:0]   state_next;
  logic         idle_last;
  logic         in_freeze;
  logic         start_freeze;
  logic         release_now;
  logic         enter_unload;
  logic         release_pending;
  logic         captured;
  logic         dump_busy;

  logic [15:0]  drain_ack_pin;
  logic [15:0]  stop_ack_pin;
  logic [15:0]  drain_req_pin;
  logic [15:0]  stop_req_pin;
  logic [15:0]  drain_armed;
  logic [15:0]  stop_armed;

  logic [15:0]  drain_grant;
  logic [15:0]  drained;
  logic [15:0]  stop_grant;
  logic [15:0]  stopped;
  logic [15:0]  drain_waiting;
  logic [15:0]  stop_waiting;
  logic [15:0]  drain_blocking;
  logic [15:0]  stop_blocking;
  logic [15:0]  drain_clear;
  logic [15:0]  stop_clear;
  logic [15:0]  drain_ready;
  logic [15:0]  stop_ready;
  logic [15:0]  drain_accept;
  logic [15:0]  stop_accept;
  logic [15:0]  drain_expired;
  logic [15:0]  stop_expired;
  logic [15:0]  counting;
  logic [15:0]  load_drain_deadline;
  logic [15:0]  load_stop_deadline;
  logic [15:0]  step_due;
  logic         all_stopped;
  logic         outstanding;
  logic         stuck;

  logic         stuck_q;
  logic         search_done;
  logic [4:0]   search_step;
  logic [15:0][15:0] reach;
  logic [15:0]  reach_pivot [16];
  logic [15:0]  search_set;
  logic [15:0]  search_load;
  logic [15:0]  pivot_column;
  logic         search_drain_wave;
  logic         candidate;
  logic         search_hit;
  logic [15:0]  cycle_release;
  logic [15:0]  drain_cycle_release;
  logic [15:0]  stop_cycle_release;

  logic [20:0]  cycle_count;
  logic [20:0]  drain_horizon;
  logic [20:0]  stop_horizon;
  logic [18:0]  drain_deadline;
  logic [18:0]  stop_deadline;
  logic [18:0]  release_deadline;
  logic         release_due;
  logic         release_timed_out;
  logic         release_expire;
  logic         acks_low;
  logic [1:0]   release_age;
  logic         release_held;

  // --------------------------------------------------------------------------
  // Handshake pin registers
  // --------------------------------------------------------------------------

  // Acknowledges
  always_ff @(posedge clock) begin
    drain_ack_pin <= dom_drain_ack;
    stop_ack_pin  <= dom_stop_ack;
  end

  // The requests reset without a clock because the debug clock is stopped
  // while the PLL is held in reset. Every other register resets
  // synchronously so that it can be scanned. A release clears the pins in
  // the same edge as the grants, so that no request rises after it.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_req_pin <= '0;
      stop_req_pin  <= '0;
    end else begin
      drain_req_pin <= drain_grant & {16{~release_now}};
      stop_req_pin  <= stop_grant & {16{~release_now}};
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // Test mode gate
  assign dom_drain_req = drain_req_pin & {16{~test_mode}};
  assign dom_stop_req  = stop_req_pin & {16{~test_mode}};

  // An acknowledge counts only once it has been seen low while its request
  // is high at the pin, so an acknowledge left high from before is ignored.
  always_ff @(posedge clock) begin
    drain_armed <= drain_req_pin & (drain_armed | ~drain_ack_pin);
    stop_armed  <= stop_req_pin & (stop_armed | ~stop_ack_pin);
  end

  // --------------------------------------------------------------------------
  // Global state
  // --------------------------------------------------------------------------

  // Triggers
  assign start_freeze = (watchdog_trigger | firmware_trigger) & (|dom_enable);

  // The watchdog registers its hang one cycle after the condition rises, so a
  // hang that reaches the sequencer in the first cycle after IDLE rose while
  // it was IDLE. It joins that freeze and is not logged as missed.
  assign missed_watchdog = watchdog_trigger & (state != IDLE) & ~idle_last;
  assign missed_firmware = firmware_trigger & (state != IDLE);

  // Release decision
  always_comb begin
    case (state)
      FREEZE, WAIT_IMAGE, FROZEN: release_now = release_request;
      UNLOAD:                     release_now = (release_request | release_pending) & (captured | captures_done);
      default:                    release_now = 1'b0;
    endcase
  end

  assign enter_unload = (state == WAIT_IMAGE) & ~image_held & ~release_now;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_freeze)
          state_next = FREEZE;
      end
      FREEZE: begin
        if (release_now)
          state_next = RELEASE;
        else if (all_stopped)
          state_next = WAIT_IMAGE;
      end
      WAIT_IMAGE: begin
        if (release_now)
          state_next = RELEASE;
        else if (!image_held)
          state_next = UNLOAD;
      end
      UNLOAD: begin
        if (release_now)
          state_next = RELEASE;
        else if (dump_done)
          state_next = FROZEN;
      end
      FROZEN: begin
        if (release_now)
          state_next = RELEASE;
      end
      RELEASE: begin
        if (release_held & (acks_low | release_due | release_timed_out) & ~dump_busy)
          state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state           <= IDLE;
      idle_last       <= 1'b1;
      dump_start      <= 1'b0;
      dump_busy       <= 1'b0;
      captured        <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      state           <= state_next;
      idle_last       <= (state == IDLE);
      dump_start      <= enter_unload;
      dump_busy       <= enter_unload | (dump_busy & ~dump_done);
      captured        <= (state == UNLOAD) & (captured | captures_done);
      release_pending <= (state == UNLOAD) & (release_pending | release_request);
    end
  end

  assign sequencer_idle = (state == IDLE);

  assign in_freeze = (state == FREEZE) | (state == WAIT_IMAGE) | (state == UNLOAD) | (state == FROZEN);

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------

  // Step timers keep only a deadline in units of four cycles and compare it
  // with the time base. The time base restarts at -4 with each freeze and
  // each horizon at its timeout, so a forced step lands TIMEOUT to
  // TIMEOUT+3 cycles after its request rises at the pin, whatever the phase.
  always_ff @(posedge clock) begin
    if (state == IDLE) begin
      cycle_count   <= 21'h1F_FFFC;
      drain_horizon <= {1'b0, drain_timeout};
      stop_horizon  <= {1'b0, stop_timeout};
    end else begin
      cycle_count   <= cycle_count + 21'd1;
      drain_horizon <= drain_horizon + 21'd1;
      stop_horizon  <= stop_horizon + 21'd1;
    end
  end

  assign drain_deadline = drain_horizon[20:2];
  assign stop_deadline  = stop_horizon[20:2];

  // --------------------------------------------------------------------------
  // Drain and stop waves
  // --------------------------------------------------------------------------

  for (genvar d = 0; d < 16; d++) begin : g_domain
    logic [15:0] dependents;
    logic [18:0] deadline;

    for (genvar i = 0; i < 16; i++) begin : g_column
      assign dependents[i] = dependency[16*i+d];
    end

    assign drain_clear[d] = ~|(dependents & drain_blocking);
    assign stop_clear[d]  = ~|(dependents & stop_blocking);

    // Step deadline
    always_ff @(posedge clock) begin
      deadline <= ({19{counting[d]}} & deadline)
                | ({19{load_drain_deadline[d]}} & drain_deadline)
                | ({19{load_stop_deadline[d]}} & stop_deadline);
    end

    assign step_due[d] = (deadline == cycle_count[20:2]);

    // State readback
    assign domain_state[4*d+:4] = !dom_enable[d] ? (in_freeze ? DOMAIN_STOPPED : DOMAIN_RUN)
                                : stopped[d]     ? DOMAIN_STOPPED
                                : stop_grant[d]  ? DOMAIN_STOP
                                : drained[d]     ? DOMAIN_DRAINED
                                : drain_grant[d] ? DOMAIN_DRAIN
                                :                  DOMAIN_RUN;
  end

  // Dependency masks
  assign drain_blocking = dom_enable & ~drained;
  assign stop_blocking  = dom_enable & ~stopped;

  assign drain_waiting = dom_enable & ~drain_grant;
  assign stop_waiting  = dom_enable & drained & ~stop_grant;

  assign drain_ready = {16{state == FREEZE}} & drain_waiting & drain_clear;
  assign stop_ready  = {16{state == FREEZE}} & stop_waiting & stop_clear;

  assign counting = (drain_grant & ~drained) | (stop_grant & ~stopped);

  assign load_drain_deadline = ~counting & ~drained;
  assign load_stop_deadline  = ~counting & drained;

  // Acknowledge or timeout
  assign drain_accept  = drain_grant & ~drained & drain_armed & drain_ack_pin;
  assign stop_accept   = stop_grant & ~stopped & stop_armed & stop_ack_pin;
  assign drain_expired = drain_grant & ~drained & step_due;
  assign stop_expired  = stop_grant & ~stopped & step_due;

  assign drain_forced_set = drain_expired & ~drain_accept;
  assign stop_forced_set  = stop_expired & ~stop_accept;

  // Domain flags
  always_ff @(posedge clock) begin
    if (!reset_n || release_now) begin
      drain_grant <= '0;
      drained     <= '0;
      stop_grant  <= '0;
      stopped     <= '0;
    end else begin
      drain_grant <= drain_grant | drain_ready | drain_cycle_release;
      drained     <= drained | drain_accept | drain_expired;
      stop_grant  <= stop_grant | stop_ready | stop_cycle_release;
      stopped     <= stopped | stop_accept | stop_expired;
    end
  end

  assign all_stopped = ~|(dom_enable & ~stopped);

  // --------------------------------------------------------------------------
  // Dependency cycle search
  // --------------------------------------------------------------------------

  // The waves are stuck when nothing is awaited and no domain can be asked.
  // The search below runs only then, so it stays off the decision path.
  assign outstanding = |counting;
  assign stuck       = (state == FREEZE) & ~outstanding & ~|drain_ready & ~|stop_ready & ~all_stopped;

  assign search_drain_wave = |drain_waiting;
  assign search_set        = search_drain_wave ? drain_waiting : stop_waiting;
  assign search_load       = search_set & {16{~stuck_q}};

  // Warshall closure over the waiting domains, one pivot per cycle. The
  // matrix rotates by one row and one column each cycle so that the pivot
  // sits at index 0, and after 16 cycles it is closed and back in place.
  // The second lap tests domain search_step[3:0] at index 0.
  for (genvar i = 0; i < 16; i++) begin : g_reach
    assign reach_pivot[i]  = reach[i] | ({16{reach[i][0]}} & reach[0]);
    assign pivot_column[i] = reach[i][0];

    always_ff @(posedge clock) begin
      reach[i] <= ({16{stuck_q}} & {reach_pivot[(i+1)%16][0], reach_pivot[(i+1)%16][15:1]})
                | ({16{search_load[i]}} & dependency[16*i+:16]);
    end
  end

  // A candidate lies on a cycle, and every domain that reaches it is reached
  // back from it.
  assign candidate  = reach[0][0] & ~|(pivot_column & ~reach[0]);
  assign search_hit = stuck_q & search_step[4] & ~search_done & candidate & (state == FREEZE) & ~release_now;

  always_ff @(posedge clock) begin
    if (!reset_n)
      stuck_q <= 1'b0;
    else
      stuck_q <= stuck;
  end

  always_ff @(posedge clock) begin
    if (!stuck_q) begin
      search_step <= 5'd0;
      search_done <= 1'b0;
    end else begin
      search_step <= search_step + 5'd1;
      search_done <= search_done | search_hit;
    end
  end

  // Released domain
  always_ff @(posedge clock) begin
    if (!reset_n)
      cycle_release <= '0;
    else
      cycle_release <= {15'd0, search_hit} << search_step[3:0];
  end

  assign drain_cycle_release = search_drain_wave ? cycle_release : 16'd0;
  assign stop_cycle_release  = search_drain_wave ? 16'd0 : cycle_release;
  assign seq_cycle_set       = cycle_release;

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  assign acks_low = ~|(dom_enable & (drain_ack_pin | stop_ack_pin));

  // RELEASE lasts at least four cycles. A request that reached its pin just
  // before the release can still be answered, and that late acknowledge needs
  // the request pin, the controller's two registers and the acknowledge pin
  // to come back low before the domain counts as released.
  always_ff @(posedge clock) begin
    if (state != RELEASE)
      release_age <= '0;
    else if (!release_held)
      release_age <= release_age + 2'd1;
  end

  assign release_held = (release_age == 2'd3);

  always_ff @(posedge clock) begin
    if (state != RELEASE)
      release_deadline <= stop_deadline;
  end

  // The deadline matches for up to four cycles, so only the first is logged.
  assign release_due    = (release_deadline == cycle_count[20:2]);
  assign release_expire = (state == RELEASE) & release_due & ~release_timed_out;

  always_ff @(posedge clock) begin
    if (!reset_n)
      release_timed_out <= 1'b0;
    else
      release_timed_out <= (state == RELEASE) & (release_timed_out | release_due);
  end

  assign release_stuck_set = {16{release_expire}} & dom_enable & (drain_ack_pin | stop_ack_pin);

endmodule
