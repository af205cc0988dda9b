// ----------------------------------------------------------------------------
// ccu_clock_root.sv   Lock gate, test clock muxes and resets
// ----------------------------------------------------------------------------

module ccu_clock_root (
  input  logic pll_clock,
  input  logic pll_lock,
  input  logic pll_reset,
  input  logic gate_close,
  input  logic apb_pclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic ccu_rst_n,
  input  logic lost_ack,
  output logic dbg_clock,
  output logic dbg_reset_n,
  output logic apb_clock,
  output logic apb_cold_reset_n,
  output logic gate_enable,
  output logic lost_request
);

  localparam int LOCK_CYCLES = 16;

  logic       filter_reset_in_n;
  logic       filter_reset_n;
  logic       lock_seen;
  logic       close_seen;
  logic [3:0] lock_count;
  logic       lock_held;
  logic       lock_drop;
  logic       ack_seen;
  logic       lost_pending;
  logic       lost_launch;
  logic       gated_clock;

  // --------------------------------------------------------------------------
  // Lock filter on the raw PLL output
  // --------------------------------------------------------------------------

  assign filter_reset_in_n = ccu_rst_n & ~pll_reset;

  ccu_reset_sync u_filter_reset (
    .clock       (pll_clock),
    .reset_in_n  (filter_reset_in_n),
    .test_mode   (test_mode),
    .reset_out_n (filter_reset_n)
  );

  ccu_sync #(.WIDTH(2)) u_filter_sync (
    .clock    (pll_clock),
    .reset_n  (filter_reset_n),
    .data_in  ({pll_lock, gate_close}),
    .data_out ({lock_seen, close_seen})
  );

  // The gate opens after LOCK_CYCLES cycles of lock and closes in the cycle
  // after lock is lost or a PLL reset is announced.
  always_ff @(posedge pll_clock or negedge filter_reset_n) begin
    if (!filter_reset_n) begin
      lock_count  <= '0;
      gate_enable <= 1'b0;
    end else if (!lock_seen || close_seen) begin
      lock_count  <= '0;
      gate_enable <= 1'b0;
    end else if (lock_count == 4'(LOCK_CYCLES - 1)) begin
      gate_enable <= 1'b1;
    end else begin
      lock_count <= lock_count + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Lock loss request to the APB side
  // --------------------------------------------------------------------------

  // A drop of lock that the filter sees while no PLL reset is announced is a
  // loss of lock, however short. It is held as a four-phase request until the
  // APB side acknowledges it, and a drop during a handshake waits as pending.
  ccu_sync u_lost_ack_sync (
    .clock    (pll_clock),
    .reset_n  (filter_reset_n),
    .data_in  (lost_ack),
    .data_out (ack_seen)
  );

  assign lock_drop   = lock_held & ~lock_seen & ~close_seen;
  assign lost_launch = ~lost_request & ~ack_seen & (lost_pending | lock_drop);

  always_ff @(posedge pll_clock or negedge filter_reset_n) begin
    if (!filter_reset_n) begin
      lock_held    <= 1'b0;
      lost_pending <= 1'b0;
      lost_request <= 1'b0;
    end else begin
      lock_held    <= lock_seen;
      lost_pending <= (lost_pending | lock_drop) & ~lost_launch;
      lost_request <= lost_launch | (lost_request & ~ack_seen);
    end
  end

  // --------------------------------------------------------------------------
  // Debug clock root
  // --------------------------------------------------------------------------

  ccu_clock_gate u_root_gate (
    .clock       (pll_clock),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clock (gated_clock)
  );

  ccu_clock_mux u_dbg_mux (
    .clock      (gated_clock),
    .test_clock (scan_clk),
    .test_mode  (test_mode),
    .clock_out  (dbg_clock)
  );

  ccu_reset_sync u_dbg_reset (
    .clock       (dbg_clock),
    .reset_in_n  (ccu_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (dbg_reset_n)
  );

  // --------------------------------------------------------------------------
  // APB clock root
  // --------------------------------------------------------------------------

  ccu_clock_mux u_apb_mux (
    .clock      (apb_pclk),
    .test_clock (scan_clk),
    .test_mode  (test_mode),
    .clock_out  (apb_clock)
  );

  ccu_reset_sync u_apb_reset (
    .clock       (apb_clock),
    .reset_in_n  (ccu_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (apb_cold_reset_n)
  );

endmodule
