// ----------------------------------------------------------------------------
// ccu_pll_ctrl.sv   PLL_CTRL register, lock monitor and PLL pins
// ----------------------------------------------------------------------------

module ccu_pll_ctrl (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        apb_presetn,
  input  logic        test_mode,
  input  logic        ctrl_write,
  input  logic        status_write,
  input  logic        write_reset,
  input  logic [11:0] write_config,
  input  logic        write_lost,
  input  logic        pll_lock,
  input  logic        lost_request,
  output logic        lost_ack,
  output logic        pll_reset,
  output logic [11:0] pll_config,
  output logic        gate_close,
  output logic [31:0] ctrl_value,
  output logic        lock,
  output logic        lock_lost
);

  localparam int RESET_DELAY = 8;

  logic        reset_bit;
  logic        reset_next;
  logic [11:0] config_bits;
  logic [2:0]  delay_count;
  logic        reset_pin;
  logic [11:0] config_pin;
  logic        lock_previous;
  logic        lock_fall;
  logic        lost_seen;
  logic        lost_previous;
  logic        lost_rise;
  logic        lost_clear;

  // --------------------------------------------------------------------------
  // PLL_CTRL
  // --------------------------------------------------------------------------

  assign reset_next = ctrl_write ? write_reset : reset_bit;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reset_bit   <= 1'b1;
      config_bits <= '0;
    end else if (ctrl_write) begin
      reset_bit <= write_reset;
      if (reset_bit && write_reset)
        config_bits <= write_config;
    end
  end

  assign ctrl_value = {15'd0, reset_bit, 4'd0, config_bits};

  // --------------------------------------------------------------------------
  // Reset pin sequence
  // --------------------------------------------------------------------------

  // The root gate closes as soon as RESET is stored, and the pin follows
  // RESET_DELAY cycles later so that the debug clock stops before the PLL
  // output can misbehave. Clearing RESET releases both at once.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      delay_count <= '0;
      reset_pin   <= 1'b1;
    end else if (!reset_next) begin
      delay_count <= '0;
      reset_pin   <= 1'b0;
    end else if (reset_bit && delay_count == 3'(RESET_DELAY - 1)) begin
      reset_pin <= 1'b1;
    end else if (reset_bit) begin
      delay_count <= delay_count + 3'd1;
    end
  end

  assign gate_close = reset_bit;

  // --------------------------------------------------------------------------
  // PLL pins
  // --------------------------------------------------------------------------

  // A CFG write in the RESET_DELAY cycles before the reset pin rises is
  // stored at once but reaches the control pins only once the pin is high.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      config_pin <= '0;
    else if (reset_pin)
      config_pin <= config_bits;
  end

  assign pll_reset  = reset_pin | test_mode;
  assign pll_config = config_pin & {12{~test_mode}};

  // --------------------------------------------------------------------------
  // LOCK and LOCK_LOST
  // --------------------------------------------------------------------------

  ccu_sync u_lock_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (pll_lock),
    .data_out (lock)
  );

  // A drop of lock shorter than an APB period is caught by the lock filter,
  // which holds its request until this side acknowledges it.
  ccu_sync u_lost_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (lost_request),
    .data_out (lost_seen)
  );

  assign lost_ack = lost_seen;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lock_previous <= 1'b0;
      lost_previous <= 1'b0;
    end else begin
      lock_previous <= lock;
      lost_previous <= lost_seen;
    end
  end

  assign lock_fall  = lock_previous & ~lock & ~reset_bit;
  assign lost_rise  = lost_seen & ~lost_previous;
  assign lost_clear = status_write & write_lost;

  // LOCK_LOST belongs to the APB side and survives ccu_rst_n.
  always_ff @(posedge clock) begin
    if (!apb_presetn)
      lock_lost <= 1'b0;
    else if (lock_fall || lost_rise)
      lock_lost <= 1'b1;
    else if (lost_clear)
      lock_lost <= 1'b0;
  end

endmodule
