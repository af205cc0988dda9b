// -----------------------------------------------------------------------------
// ccu_pll_model.sv   Behavioural model of the debug clock PLL
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// A testbench reaches the model through this package, since it cannot name
// the instance inside the design. The model mirrors its pins here, and
// drop_lock pulls LOCK low for the given time without touching the lock count
// or the output clock. stop_output holds LOCK and CLKOUT low together for the
// given time, as a PLL does that stops its output when it loses lock.
package ccu_pll_model_pkg;

  logic        pin_reset;
  logic [11:0] pin_ctrl;
  logic        pin_lock;
  realtime     lock_drop_width   = 0.0;
  int          lock_drops        = 0;
  realtime     output_stop_width = 0.0;
  int          output_stops      = 0;

  task automatic drop_lock(input realtime width);
    lock_drop_width = width;
    lock_drops++;
  endtask

  task automatic stop_output(input realtime width);
    output_stop_width = width;
    output_stops++;
  endtask

endpackage

// CTRL is not modelled, because the data sheet gives it no function.
// verilator lint_off UNUSEDSIGNAL
module ccu_pll (
  input  logic        REF,
  input  logic        RESET,
  input  logic [11:0] CTRL,
  output logic        CLKOUT,
  output logic        LOCK
);
// verilator lint_on UNUSEDSIGNAL

  import ccu_pll_model_pkg::*;

  localparam int MULTIPLY = 11;

  // Lock time of 20 reference cycles is an estimate, because the data sheet
  // gives none. A reference edge that arrives more than LOSS_CYCLES periods
  // late counts as a lost reference.
  localparam int LOCK_CYCLES = 20;
  localparam int LOSS_CYCLES = 2;

  // State
  realtime ref_period = 0.0;
  realtime last_edge  = 0.0;
  logic    have_edge  = 1'b0;
  logic    running    = 1'b0;
  logic    vco        = 1'b0;
  logic    locked     = 1'b0;
  int      good_edges = 0;
  int      edge_count = 0;
  logic    lock_drop  = 1'b0;
  logic    stopped    = 1'b0;

  assign CLKOUT = vco & (RESET === 1'b0) & ~stopped;
  assign LOCK   = locked & (RESET === 1'b0) & ~lock_drop & ~stopped;

  // Pin mirror
  always_comb begin
    pin_reset = RESET;
    pin_ctrl  = CTRL;
    pin_lock  = LOCK;
  end

  // Short drop of LOCK
  always @(lock_drops) begin
    lock_drop = 1'b1;
    #(lock_drop_width);
    lock_drop = 1'b0;
  end

  // Output stopped with LOCK low
  // Both ends of the stop wait for a falling edge of the oscillator, to avoid
  // a change of LOCK at a rising edge of CLKOUT. A flop on CLKOUT then sees
  // LOCK high at its last edge before the stop and at its first edge after it.
  always @(output_stops) begin
    if (running) begin
      @(negedge vco);
    end
    stopped = 1'b1;
    #(output_stop_width);
    if (running) begin
      @(negedge vco);
    end
    stopped = 1'b0;
  end

  // Reference edges and lock count
  always @(posedge REF or posedge RESET) begin
    if (RESET) begin
      ref_period = 0.0;
      have_edge  = 1'b0;
      running    = 1'b0;
      vco        = 1'b0;
      locked     = 1'b0;
      good_edges = 0;
    end else begin
      edge_count = edge_count + 1;
      if (have_edge) begin
        realtime period;
        period = $realtime - last_edge;
        if (ref_period > 0.0 && period > 0.99 * ref_period && period < 1.01 * ref_period) begin
          good_edges = good_edges + 1;
        end else begin
          good_edges = 0;
          locked     = 1'b0;
        end
        ref_period = period;
        running    = 1'b1;
        if (good_edges >= LOCK_CYCLES) begin
          locked = 1'b1;
        end
      end
      last_edge = $realtime;
      have_edge = 1'b1;
    end
  end

  // Output oscillator
  // The oscillator keeps its last period after the reference is lost, so the
  // lock filter on CLKOUT still sees LOCK fall.
  initial begin
    forever begin
      wait (running);
      #(ref_period / (2.0 * MULTIPLY));
      vco = running ? ~vco : 1'b0;
    end
  end

  // Reference loss
  initial begin
    int seen;
    forever begin
      wait (running);
      seen = edge_count;
      #(LOSS_CYCLES * ref_period);
      if (running && edge_count == seen) begin
        locked     = 1'b0;
        good_edges = 0;
        have_edge  = 1'b0;
      end
    end
  end

endmodule
