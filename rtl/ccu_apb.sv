// ----------------------------------------------------------------------------
// ccu_apb.sv   APB3 slave and debug-domain handshake
// ----------------------------------------------------------------------------

module ccu_apb (
  input  logic        clock,
  input  logic        apb_presetn,
  input  logic        cold_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        pll_ctrl_write,
  output logic        pll_status_write,
  output logic        irq_enable_write,
  input  logic [31:0] pll_ctrl_value,
  input  logic        pll_lock,
  input  logic        pll_lock_lost,
  input  logic [4:0]  irq_status,
  input  logic [4:0]  irq_enable,
  input  logic        gate_enable,
  input  logic        dbg_reset_n,
  output logic        request,
  output logic [15:2] request_address,
  output logic [31:0] request_wdata,
  output logic        request_write,
  output logic        request_tag,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        ack_tag
);

  localparam logic [15:0] BLOCK_CODE    = 16'h4A43;
  localparam logic [7:0]  BASE_RELEASE  = 8'h03;
  localparam logic [7:0]  METAL_RELEASE = 8'h00;
  localparam int          WAIT_LIMIT    = 64;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    RETURN  = 2'd2
  } handshake_t;

  logic [7:0]  metal_release;
  logic [31:0] id_value;
  logic        setup;
  logic        local_access;
  logic        local_known;
  logic        local_error;
  logic [31:0] local_value;
  logic [2:0]  local_write;
  logic        open_access;
  logic        dbg_up;
  logic [1:0]  dbg_seen;
  logic        ack_seen;
  logic        ack_match;
  logic        debug_done;
  logic        debug_abort;
  logic        issue;
  handshake_t  state;
  logic        access_open;
  logic [5:0]  wait_count;
  logic [2:0]  write_select;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;

  // --------------------------------------------------------------------------
  // Debug domain state
  // --------------------------------------------------------------------------

  ccu_sync #(.WIDTH(2)) u_dbg_sync (
    .clock    (clock),
    .reset_n  (cold_reset_n),
    .data_in  ({gate_enable, dbg_reset_n}),
    .data_out (dbg_seen)
  );

  assign dbg_up = &dbg_seen;

  ccu_sync u_ack_sync (
    .clock    (clock),
    .reset_n  (cold_reset_n),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  // --------------------------------------------------------------------------
  // Revision field
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < 8; i++) begin : g_revision
    ccu_revision_bit #(.VALUE(METAL_RELEASE[i])) u_bit (
      .level (metal_release[i])
    );
  end

  assign id_value = {BLOCK_CODE, BASE_RELEASE, metal_release};

  // --------------------------------------------------------------------------
  // APB-domain register decode
  // --------------------------------------------------------------------------

  assign setup        = apb_psel & ~apb_penable;
  assign local_access = apb_paddr[15:8] == 8'd0;

  always_comb begin
    local_known = 1'b1;
    local_value = '0;
    local_write = '0;
    case (apb_paddr[7:2])
      6'h00: local_value = id_value;
      6'h01: begin
        local_value    = pll_ctrl_value;
        local_write[0] = apb_pwrite;
      end
      6'h02: begin
        local_value    = {29'd0, dbg_up, pll_lock_lost, pll_lock};
        local_write[1] = apb_pwrite;
      end
      6'h03: local_value = {27'd0, irq_status};
      6'h04: begin
        local_value    = {27'd0, irq_enable};
        local_write[2] = apb_pwrite;
      end
      default: local_known = 1'b0;
    endcase
  end

  // PLL_CTRL is held in reset by ccu_rst_n, so a write then is refused.
  assign local_error = ~local_known | (local_write[0] & ~cold_reset_n);

  // --------------------------------------------------------------------------
  // APB-domain register writes
  // --------------------------------------------------------------------------

  // The target is chosen in the setup phase and written at the end of the
  // access phase, which has no wait state.
  always_ff @(posedge clock) begin
    if (!apb_presetn)
      write_select <= '0;
    else if (setup && local_access && !local_error)
      write_select <= local_write;
    else
      write_select <= '0;
  end

  assign pll_ctrl_write   = write_select[0];
  assign pll_status_write = write_select[1];
  assign irq_enable_write = write_select[2];

  // --------------------------------------------------------------------------
  // Debug-domain access tracking
  // --------------------------------------------------------------------------

  assign open_access = setup & ~local_access & dbg_up;
  assign ack_match   = ack_seen & (ack_tag == request_tag);
  assign debug_done  = (state == REQUEST) & ack_match;
  assign debug_abort = access_open & ~debug_done & (~dbg_up | (wait_count == 6'(WAIT_LIMIT - 1)));
  assign issue       = (state == IDLE) & (open_access | (access_open & ~debug_abort));

  always_ff @(posedge clock) begin
    if (!apb_presetn) begin
      access_open <= 1'b0;
      wait_count  <= '0;
    end else if (open_access) begin
      access_open <= 1'b1;
      wait_count  <= '0;
    end else if (debug_done || debug_abort) begin
      access_open <= 1'b0;
    end else if (access_open) begin
      wait_count <= wait_count + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Four-phase handshake
  // --------------------------------------------------------------------------

  // After apb_presetn the acknowledge may still be high from an abandoned
  // access, so the handshake starts by waiting for it to fall. An
  // acknowledge whose tag differs belongs to an aborted access: the request
  // is dropped and issued again once the acknowledge has fallen.
  always_ff @(posedge clock) begin
    if (!apb_presetn) begin
      state   <= RETURN;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (issue) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_seen || debug_abort) begin
            state   <= RETURN;
            request <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen)
            state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (open_access) begin
      request_address <= apb_paddr;
      request_wdata   <= apb_pwdata;
      request_write   <= apb_pwrite;
    end
  end

  always_ff @(posedge clock or negedge cold_reset_n) begin
    if (!cold_reset_n)
      request_tag <= 1'b0;
    else if (open_access)
      request_tag <= ~request_tag;
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  always_comb begin
    answer       = 1'b0;
    answer_error = 1'b0;
    answer_data  = '0;
    if (setup && local_access) begin
      answer       = 1'b1;
      answer_error = local_error;
      if (!apb_pwrite && !local_error)
        answer_data = local_value;
    end else if (setup && !dbg_up) begin
      answer       = 1'b1;
      answer_error = 1'b1;
    end else if (debug_done) begin
      answer       = 1'b1;
      answer_error = ack_error;
      if (!request_write && !ack_error)
        answer_data = ack_rdata;
    end else if (debug_abort) begin
      answer       = 1'b1;
      answer_error = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!apb_presetn) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= answer;
      apb_pslverr <= answer_error;
      apb_prdata  <= answer_data;
    end
  end

endmodule
