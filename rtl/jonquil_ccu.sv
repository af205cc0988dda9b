// ----------------------------------------------------------------------------
// jonquil_ccu.sv   Hang-detect and crash-capture controller
// ----------------------------------------------------------------------------

module jonquil_ccu #(
  parameter int COMPRESS_BYTES = 32
) (
  input  logic [15:0]   dom_progress,
  output logic [15:0]   dom_drain_req,
  input  logic [15:0]   dom_drain_ack,
  output logic [15:0]   dom_stop_req,
  input  logic [15:0]   dom_stop_ack,
  output logic          dbg_clk_out,
  input  logic          pll_ref_clk,
  input  logic [1023:0] dump_chain,
  output logic          dump_strobe,
  input  logic          apb_pclk,
  // apb_presetn resets the irq flop at once and the rest of the APB side
  // synchronously.
  // verilator lint_off SYNCASYNCNET
  input  logic          apb_presetn,
  // verilator lint_on SYNCASYNCNET
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          irq,
  input  logic          ccu_rst_n,
  input  logic          scan_clk,
  // Scan ports are connected by scan insertion after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic          scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic          pll_clock;
  logic          pll_lock;
  logic          pll_reset;
  logic [11:0]   pll_config;
  logic          gate_close;
  logic          gate_enable;
  logic          dbg_clock;
  // The handshake acknowledge and the interrupt causes take the debug reset
  // at once, the rest of the debug domain at its first clock edges.
  // verilator lint_off SYNCASYNCNET
  logic          dbg_reset_n;
  // verilator lint_on SYNCASYNCNET
  logic          apb_clock;
  logic          apb_cold_reset_n;

  logic          pll_ctrl_write;
  logic          pll_status_write;
  logic          irq_enable_write;
  logic [31:0]   pll_ctrl_value;
  logic          pll_lock_seen;
  logic          pll_lock_lost;
  logic          lock_lost_request;
  logic          lock_lost_ack;
  logic [4:0]    irq_status;
  logic [4:0]    irq_enable;
  logic [3:0]    irq_causes;

  logic          request;
  logic [15:2]   request_address;
  logic [31:0]   request_wdata;
  logic          request_write;
  logic          request_tag;
  logic          ack;
  logic [31:0]   ack_rdata;
  logic          ack_error;
  logic          ack_tag;

  logic [15:0]   dom_enable;
  logic [255:0]  dependency;
  logic [19:0]   drain_timeout;
  logic [19:0]   stop_timeout;
  logic          watchdog_trigger;
  logic          firmware_trigger;
  logic          release_request;
  logic          image_held;
  logic          dump_start;
  logic [2:0]    sequencer_state;
  logic          sequencer_idle;
  logic [63:0]   domain_state;
  logic          missed_watchdog;
  logic          missed_firmware;
  logic [15:0]   drain_forced_set;
  logic [15:0]   stop_forced_set;
  logic [15:0]   seq_cycle_set;
  logic [15:0]   release_stuck_set;

  logic [15:0]   watchdog_enable;
  logic [511:0]  timeout;
  logic [15:0]   hang_set;
  logic [511:0]  count;

  logic [9:0]    unload_length;
  logic          dump_busy;
  logic          captures_done;
  logic          dump_done;
  logic [16:0]   image_bytes;
  logic [31:0]   dump_crc;
  logic          overflow;
  logic          read_request;
  logic          read_mask;
  logic [11:0]   read_word;
  logic          read_high;
  logic          read_valid;
  logic [31:0]   read_data;

  // --------------------------------------------------------------------------
  // PLL and clock root
  // --------------------------------------------------------------------------

  ccu_pll u_pll (
    .REF    (pll_ref_clk),
    .RESET  (pll_reset),
    .CTRL   (pll_config),
    .CLKOUT (pll_clock),
    .LOCK   (pll_lock)
  );

  ccu_clock_root u_clock_root (
    .pll_clock        (pll_clock),
    .pll_lock         (pll_lock),
    .pll_reset        (pll_reset),
    .gate_close       (gate_close),
    .apb_pclk         (apb_pclk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .ccu_rst_n        (ccu_rst_n),
    .dbg_clock        (dbg_clock),
    .dbg_reset_n      (dbg_reset_n),
    .apb_clock        (apb_clock),
    .apb_cold_reset_n (apb_cold_reset_n),
    .gate_enable      (gate_enable),
    .lost_ack         (lock_lost_ack),
    .lost_request     (lock_lost_request)
  );

  assign dbg_clk_out = dbg_clock;

  // --------------------------------------------------------------------------
  // APB clock domain
  // --------------------------------------------------------------------------

  ccu_pll_ctrl u_pll_ctrl (
    .clock        (apb_clock),
    .reset_n      (apb_cold_reset_n),
    .apb_presetn  (apb_presetn),
    .test_mode    (test_mode),
    .ctrl_write   (pll_ctrl_write),
    .status_write (pll_status_write),
    .write_reset  (apb_pwdata[16]),
    .write_config (apb_pwdata[11:0]),
    .write_lost   (apb_pwdata[1]),
    .pll_lock     (pll_lock),
    .lost_request (lock_lost_request),
    .lost_ack     (lock_lost_ack),
    .pll_reset    (pll_reset),
    .pll_config   (pll_config),
    .gate_close   (gate_close),
    .ctrl_value   (pll_ctrl_value),
    .lock         (pll_lock_seen),
    .lock_lost    (pll_lock_lost)
  );

  ccu_apb u_apb (
    .clock            (apb_clock),
    .apb_presetn      (apb_presetn),
    .cold_reset_n     (apb_cold_reset_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr[15:2]),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .pll_ctrl_write   (pll_ctrl_write),
    .pll_status_write (pll_status_write),
    .irq_enable_write (irq_enable_write),
    .pll_ctrl_value   (pll_ctrl_value),
    .pll_lock         (pll_lock_seen),
    .pll_lock_lost    (pll_lock_lost),
    .irq_status       (irq_status),
    .irq_enable       (irq_enable),
    .gate_enable      (gate_enable),
    .dbg_reset_n      (dbg_reset_n),
    .request          (request),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .request_write    (request_write),
    .request_tag      (request_tag),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_error        (ack_error),
    .ack_tag          (ack_tag)
  );

  ccu_irq u_irq (
    .clock        (apb_clock),
    .apb_presetn  (apb_presetn),
    .test_mode    (test_mode),
    .debug_causes (irq_causes),
    .lock_lost    (pll_lock_lost),
    .enable_write (irq_enable_write),
    .write_data   (apb_pwdata[4:0]),
    .status       (irq_status),
    .enable       (irq_enable),
    .irq          (irq)
  );

  // --------------------------------------------------------------------------
  // Debug clock domain
  // --------------------------------------------------------------------------

  ccu_regs u_regs (
    .clock             (dbg_clock),
    .reset_n           (dbg_reset_n),
    .request           (request),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_write     (request_write),
    .request_tag       (request_tag),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .ack_error         (ack_error),
    .ack_tag           (ack_tag),
    .dom_enable        (dom_enable),
    .dependency        (dependency),
    .drain_timeout     (drain_timeout),
    .stop_timeout      (stop_timeout),
    .firmware_trigger  (firmware_trigger),
    .release_request   (release_request),
    .image_held        (image_held),
    .sequencer_state   (sequencer_state),
    .domain_state      (domain_state),
    .missed_watchdog   (missed_watchdog),
    .missed_firmware   (missed_firmware),
    .drain_forced_set  (drain_forced_set),
    .stop_forced_set   (stop_forced_set),
    .seq_cycle_set     (seq_cycle_set),
    .release_stuck_set (release_stuck_set),
    .watchdog_enable   (watchdog_enable),
    .timeout           (timeout),
    .hang_set          (hang_set),
    .count             (count),
    .unload_length     (unload_length),
    .dump_busy         (dump_busy),
    .dump_done         (dump_done),
    .overflow          (overflow),
    .image_bytes       (image_bytes),
    .dump_crc          (dump_crc),
    .read_request      (read_request),
    .read_mask         (read_mask),
    .read_word         (read_word),
    .read_high         (read_high),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .irq_causes        (irq_causes)
  );

  assign watchdog_trigger = |hang_set;

  ccu_watchdog u_watchdog (
    .clock           (dbg_clock),
    .reset_n         (dbg_reset_n),
    .dom_progress    (dom_progress),
    .watchdog_enable (watchdog_enable),
    .timeout         (timeout),
    .hold            (~sequencer_idle),
    .hang_set        (hang_set),
    .count           (count)
  );

  ccu_sequencer u_sequencer (
    .clock             (dbg_clock),
    .reset_n           (dbg_reset_n),
    .test_mode         (test_mode),
    .dom_enable        (dom_enable),
    .dependency        (dependency),
    .drain_timeout     (drain_timeout),
    .stop_timeout      (stop_timeout),
    .watchdog_trigger  (watchdog_trigger),
    .firmware_trigger  (firmware_trigger),
    .release_request   (release_request),
    .image_held        (image_held),
    .dump_start        (dump_start),
    .captures_done     (captures_done),
    .dump_done         (dump_done),
    .state             (sequencer_state),
    .sequencer_idle    (sequencer_idle),
    .domain_state      (domain_state),
    .missed_watchdog   (missed_watchdog),
    .missed_firmware   (missed_firmware),
    .drain_forced_set  (drain_forced_set),
    .stop_forced_set   (stop_forced_set),
    .seq_cycle_set     (seq_cycle_set),
    .release_stuck_set (release_stuck_set),
    .dom_drain_ack     (dom_drain_ack),
    .dom_stop_ack      (dom_stop_ack),
    .dom_drain_req     (dom_drain_req),
    .dom_stop_req      (dom_stop_req)
  );

  ccu_dump #(
    .COMPRESS_BYTES (COMPRESS_BYTES)
  ) u_dump (
    .clock         (dbg_clock),
    .reset_n       (dbg_reset_n),
    .test_mode     (test_mode),
    .dump_start    (dump_start),
    .unload_length (unload_length),
    .dump_busy     (dump_busy),
    .captures_done (captures_done),
    .dump_done     (dump_done),
    .image_bytes   (image_bytes),
    .dump_crc      (dump_crc),
    .overflow      (overflow),
    .dump_chain    (dump_chain),
    .dump_strobe   (dump_strobe),
    .read_request  (read_request),
    .read_mask     (read_mask),
    .read_word     (read_word),
    .read_high     (read_high),
    .read_valid    (read_valid),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
