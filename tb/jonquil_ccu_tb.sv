// ----------------------------------------------------------------------------
// jonquil_ccu_tb.sv   Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module jonquil_ccu_tb;

  import ccu_ref_model::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ID_ADDR            = 16'h0000;
  localparam logic [15:0] PLL_CTRL_ADDR      = 16'h0004;
  localparam logic [15:0] PLL_STATUS_ADDR    = 16'h0008;
  localparam logic [15:0] IRQ_STATUS_ADDR    = 16'h000C;
  localparam logic [15:0] IRQ_ENABLE_ADDR    = 16'h0010;
  localparam logic [15:0] CTRL_ADDR          = 16'h0100;
  localparam logic [15:0] STATUS_ADDR        = 16'h0104;
  localparam logic [15:0] DOM_ENABLE_ADDR    = 16'h0108;
  localparam logic [15:0] WDOG_EN_ADDR       = 16'h010C;
  localparam logic [15:0] HANG_ADDR          = 16'h0110;
  localparam logic [15:0] TRIG_MISSED_ADDR   = 16'h0114;
  localparam logic [15:0] DRAIN_FORCED_ADDR  = 16'h0118;
  localparam logic [15:0] STOP_FORCED_ADDR   = 16'h011C;
  localparam logic [15:0] SEQ_CYCLE_ADDR     = 16'h0120;
  localparam logic [15:0] RELEASE_STUCK_ADDR = 16'h0124;
  localparam logic [15:0] DRAIN_TIMEOUT_ADDR = 16'h0128;
  localparam logic [15:0] STOP_TIMEOUT_ADDR  = 16'h012C;
  localparam logic [15:0] UNLOAD_LEN_ADDR    = 16'h0130;
  localparam logic [15:0] DUMP_STATUS_ADDR   = 16'h0134;
  localparam logic [15:0] IMAGE_BYTES_ADDR   = 16'h0138;
  localparam logic [15:0] DUMP_CRC_ADDR      = 16'h013C;
  localparam logic [15:0] DOM_STATE_LO_ADDR  = 16'h0140;
  localparam logic [15:0] DOM_STATE_HI_ADDR  = 16'h0144;
  localparam logic [15:0] DEP_ADDR           = 16'h0200;
  localparam logic [15:0] TIMEOUT_ADDR       = 16'h0300;
  localparam logic [15:0] WDOG_COUNT_ADDR    = 16'h0400;
  localparam logic [15:0] MASK_ADDR          = 16'h4000;
  localparam logic [15:0] IMAGE_ADDR         = 16'h8000;

  localparam logic [31:0] PLL_CTRL_RESET     = 32'h00010000;

  localparam logic [31:0] CTRL_TRIGGER       = 32'h1;
  localparam logic [31:0] CTRL_RELEASE       = 32'h2;

  localparam int STATUS_LOCK                 = 0;
  localparam int STATUS_LOCK_LOST            = 1;
  localparam int STATUS_DBG_UP               = 2;

  localparam int DUMP_IMAGE_HELD             = 0;
  localparam int DUMP_OVERFLOW               = 1;
  localparam int DUMP_BUSY                   = 2;

  localparam int CAUSE_HANG                  = 0;
  localparam int CAUSE_DUMP_DONE             = 1;
  localparam int CAUSE_TRIG_MISSED           = 2;
  localparam int CAUSE_SEQ_FAULT             = 3;
  localparam int CAUSE_LOCK_LOST             = 4;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  // An access may wait 64 APB cycles before the front end gives up, and the
  // error response takes one more.
  localparam int ACCESS_LIMIT                = 66;

  // Debug edges allowed from a sequencer condition to the request that it
  // permits, where the latency is not fixed to the cycle.
  localparam int REQUEST_SLACK               = 8;

  // Edges from the launch of an acknowledge at its pin to the launch of the
  // stop request that it releases
  localparam int STOP_ACK_TO_REQUEST         = 4;

  localparam int WATCHDOG_SLACK              = 24;
  localparam int RELEASE_CYCLES              = 4;
  localparam real PLL_MULTIPLY               = 11.0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic [15:0]         dom_progress  = '0;
  logic [15:0]         dom_drain_ack = '0;
  logic [15:0]         dom_stop_ack  = '0;
  logic                pll_ref_clk   = 1'b0;
  logic [CHAINS-1:0]   dump_chain    = '0;
  logic                apb_pclk      = 1'b0;
  logic                apb_presetn   = 1'b0;
  logic                apb_psel      = 1'b0;
  logic                apb_penable   = 1'b0;
  logic                apb_pwrite    = 1'b0;
  logic [15:0]         apb_paddr     = '0;
  logic [31:0]         apb_pwdata    = '0;
  logic                ccu_rst_n     = 1'b1;
  logic                scan_clk      = 1'b0;
  logic                scan_en       = 1'b0;
  logic                test_mode     = 1'b0;
  logic [15:0]         scan_in       = '0;

  wire  [15:0]         dom_drain_req;
  wire  [15:0]         dom_stop_req;
  wire                 dbg_clk_out;
  wire                 dump_strobe;
  wire  [31:0]         apb_prdata;
  wire                 apb_pready;
  wire                 apb_pslverr;
  wire                 irq;
  wire  [15:0]         scan_out;

  jonquil_ccu dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real ref_half_period = 5.0;
  bit  ref_running     = 1'b1;
  bit  scan_running    = 1'b1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      ref_half_period = period / 2.0;
    end
    forever begin
      #(ref_half_period);
      if (ref_running) begin
        pll_ref_clk = ~pll_ref_clk;
      end
    end
  end

  always #2.5 apb_pclk = ~apb_pclk;

  always #5 scan_clk = scan_running ? ~scan_clk : 1'b0;

  longint dbg_edge = 0;

  always @(posedge dbg_clk_out) begin
    dbg_edge = dbg_edge + 1;
  end

  // ==========================================================================
  // Verdict and random numbers
  // ==========================================================================

  int          errors    = 0;
  bit          trace_on  = 1'b0;
  string       test_name = "workload";
  logic [31:0] rng_state = 32'h1D872B41;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= 5) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Shadow registers and expected logs
  // ==========================================================================

  bit [15:0] sh_dom_enable;
  bit [15:0] sh_wdog_en;
  bit [15:0] sh_dep [DOMAINS];
  bit [31:0] sh_timeout [DOMAINS];
  bit [19:0] sh_drain_timeout;
  bit [19:0] sh_stop_timeout;
  bit [9:0]  sh_unload_len;
  bit [4:0]  sh_irq_enable = '0;
  bit [11:0] sh_pll_cfg    = '0;
  bit        sh_pll_reset  = 1'b1;

  ccu_sequence seq = new();

  event    pll_reset_fell;
  event    pll_reset_rose;
  realtime pll_write_time  = 0.0;
  realtime access_end_time = 0.0;

  bit [15:0] exp_hang;
  bit [1:0]  exp_trig_missed;
  bit [15:0] exp_drain_forced;
  bit [15:0] exp_stop_forced;
  bit [15:0] exp_drain_free;
  bit [15:0] exp_stop_free;
  bit [15:0] exp_seq_cycle;
  bit [15:0] exp_release_stuck;
  bit        exp_image_held;

  function automatic void debug_shadow_reset();
    sh_dom_enable    = '0;
    sh_wdog_en       = '0;
    sh_drain_timeout = 20'h01000;
    sh_stop_timeout  = 20'h01000;
    sh_unload_len    = 10'd512;
    for (int i = 0; i < DOMAINS; i++) begin
      sh_dep[i]     = '0;
      sh_timeout[i] = 32'hFFFFFFFF;
    end
    exp_hang          = '0;
    exp_trig_missed   = '0;
    exp_drain_forced  = '0;
    exp_stop_forced   = '0;
    exp_drain_free    = '0;
    exp_stop_free     = '0;
    exp_seq_cycle     = '0;
    exp_release_stuck = '0;
    exp_image_held    = 1'b0;
  endfunction

  function automatic void shadow_write(logic [15:0] address, logic [31:0] value);
    if (address >= DEP_ADDR && address < DEP_ADDR + 16'h40) begin
      sh_dep[(address - DEP_ADDR) / 4] = value[15:0];
    end else if (address >= TIMEOUT_ADDR && address < TIMEOUT_ADDR + 16'h40) begin
      sh_timeout[(address - TIMEOUT_ADDR) / 4] = value;
    end else begin
      case (address)
        DOM_ENABLE_ADDR:    sh_dom_enable = value[15:0];
        WDOG_EN_ADDR:       sh_wdog_en = value[15:0];
        DRAIN_TIMEOUT_ADDR: sh_drain_timeout = value[19:0];
        STOP_TIMEOUT_ADDR:  sh_stop_timeout = value[19:0];
        UNLOAD_LEN_ADDR:    sh_unload_len = value[9:0];
        IRQ_ENABLE_ADDR:    sh_irq_enable = value[4:0];
        PLL_CTRL_ADDR:      begin
          if (sh_pll_reset && !value[16]) begin
            pll_write_time = access_end_time;
            ->pll_reset_fell;
          end else if (!sh_pll_reset && value[16]) begin
            pll_write_time = access_end_time;
            ->pll_reset_rose;
          end
          sh_pll_reset = value[16];
        end
        HANG_ADDR:          exp_hang &= ~value[15:0];
        TRIG_MISSED_ADDR:   exp_trig_missed &= ~value[1:0];
        DRAIN_FORCED_ADDR:  begin
          exp_drain_forced      &= ~value[15:0];
          exp_drain_free        &= ~value[15:0];
          seq.drain_forced      &= ~value[15:0];
          seq.drain_forced_free &= ~value[15:0];
        end
        STOP_FORCED_ADDR:   begin
          exp_stop_forced      &= ~value[15:0];
          exp_stop_free        &= ~value[15:0];
          seq.stop_forced      &= ~value[15:0];
          seq.stop_forced_free &= ~value[15:0];
        end
        SEQ_CYCLE_ADDR:     begin
          exp_seq_cycle &= ~value[15:0];
          seq.seq_cycle &= ~value[15:0];
        end
        RELEASE_STUCK_ADDR: exp_release_stuck &= ~value[15:0];
        DUMP_STATUS_ADDR:   if (value[DUMP_IMAGE_HELD]) exp_image_held = 1'b0;
        default: ;
      endcase
    end
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  realtime apb_idle_time     = -1.0;
  longint  access_start_edge = 0;
  longint  access_end_edge   = 0;
  bit      dbg_up_known_low  = 1'b0;
  int      longest_wait      = 0;

  function automatic bit apb_domain_register(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    return word == ID_ADDR || word == PLL_CTRL_ADDR || word == PLL_STATUS_ADDR ||
           word == IRQ_STATUS_ADDR || word == IRQ_ENABLE_ADDR;
  endfunction

  function automatic bit debug_domain_target(logic [15:0] address);
    return (address >= 16'h0100 && address < 16'h1000) || (address >= MASK_ADDR && address < 16'h6000) ||
           address >= IMAGE_ADDR;
  endfunction

  // Every transfer is made by one process, so that its code is not repeated
  // at every call. Callers fill in the request and wait for apb_done.
  typedef enum int {
    APB_READ,
    APB_CHECK,
    APB_WRITE,
    APB_ERROR_READ,
    APB_ERROR_WRITE,
    APB_RAW_READ,
    APB_COMPARE_MASK,
    APB_COMPARE_IMAGE
  } apb_kind_e;

  apb_kind_e   request_kind;
  logic [15:0] request_address;
  logic [31:0] request_data;
  int          request_count;
  string       request_name;
  logic [31:0] reply_data;
  bit          reply_error;
  int          reply_waits;
  ccu_image    compare_image;
  event        apb_start;
  event        apb_done;

  // One transfer. Inputs change at the falling edge of apb_pclk and outputs
  // are sampled 1.25 ns before the rising edge that completes the access.
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits);
    if ($realtime != apb_idle_time) begin
      @(negedge apb_pclk);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : rand32();
    access_start_edge = dbg_edge;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #1.25;
      if (apb_pready === 1'b1) begin
        access_end_time = $realtime + 1.25;
        break;
      end
      waits++;
      if (waits > ACCESS_LIMIT) begin
        fail($sformatf("access to 0x%04h waited more than %0d cycles", address, ACCESS_LIMIT));
        break;
      end
      @(negedge apb_pclk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_idle_time   = $realtime;
    access_end_edge = dbg_edge;
    if (waits > longest_wait) begin
      longest_wait = waits;
    end

    // Response rules
    if (write && read_data !== 32'd0) begin
      fail($sformatf("write to 0x%04h returned read data 0x%08h", address, read_data));
    end
    if (error && read_data !== 32'd0) begin
      fail($sformatf("error response from 0x%04h with read data 0x%08h", address, read_data));
    end
    if (apb_domain_register(address) && waits != 0) begin
      fail($sformatf("APB-domain register 0x%04h took %0d wait states", address, waits));
    end
    if (dbg_up_known_low && debug_domain_target(address) && (!error || waits != 0)) begin
      fail($sformatf("access to 0x%04h with the debug domain down: error %0d after %0d waits", address, error, waits));
    end
  endtask

  // Reads 64-bit words and compares those that a dump has written
  task automatic apb_compare(input bit mask, input int first, input int count, output int mismatches);
    string       kind;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    logic [15:0] address;
    bit          known;
    bit          error;
    int          waits;
    mismatches = 0;
    kind       = "image";
    if (mask) begin
      kind = "mask";
    end
    for (int word = first; word < first + count; word++) begin
      address = mask ? MASK_ADDR + 16'(8 * word) : IMAGE_ADDR + 16'(8 * word);
      apb_transfer(1'b0, address, 32'd0, low, error, waits);
      if (error) begin
        fail($sformatf("read of 0x%04h ended with PSLVERR", address));
      end
      apb_transfer(1'b0, address + 16'd4, 32'd0, high, error, waits);
      if (error) begin
        fail($sformatf("read of 0x%04h ended with PSLVERR", address + 16'd4));
      end
      known    = mask ? compare_image.mask_known[word] : compare_image.image_known[word];
      expected = mask ? compare_image.mask_word[word] : compare_image.image_word[word];
      if (known && {high, low} !== expected) begin
        mismatches++;
        if (mismatches <= 4) begin
          $display("MISMATCH %s word %0d: read %016h expected %016h", kind, word, {high, low}, expected);
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d %s words differ from the model", mismatches, kind));
    end
  endtask

  always begin
    bit write;
    @(apb_start);
    write = request_kind == APB_WRITE || request_kind == APB_ERROR_WRITE;
    if (write && request_address == DUMP_STATUS_ADDR && request_data[DUMP_IMAGE_HELD]) begin
      exp_image_held = 1'b0;
    end
    if (request_kind == APB_COMPARE_MASK || request_kind == APB_COMPARE_IMAGE) begin
      int mismatches;
      apb_compare(request_kind == APB_COMPARE_MASK, int'(request_address), request_count, mismatches);
      reply_data = mismatches;
    end else begin
      apb_transfer(write, request_address, request_data, reply_data, reply_error, reply_waits);
      case (request_kind)
        APB_READ: begin
          if (reply_error) begin
            fail($sformatf("read of 0x%04h ended with PSLVERR", request_address));
          end
        end
        APB_CHECK: begin
          if (reply_error) begin
            fail($sformatf("%s (0x%04h) read ended with PSLVERR", request_name, request_address));
          end else if (reply_data !== request_data) begin
            fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", request_name, request_address, reply_data,
                           request_data));
          end
        end
        APB_WRITE: begin
          if (reply_error) begin
            fail($sformatf("write of 0x%08h to 0x%04h ended with PSLVERR", request_data, request_address));
          end else begin
            shadow_write(request_address, request_data);
          end
        end
        APB_ERROR_READ, APB_ERROR_WRITE: begin
          if (!reply_error) begin
            fail($sformatf("%s (0x%04h) ended without PSLVERR", request_name, request_address));
          end
        end
        default: ;
      endcase
    end
    ->apb_done;
  end

  task automatic apb_call(input apb_kind_e kind, input logic [15:0] address, input logic [31:0] data, input string name);
    request_kind    = kind;
    request_address = address;
    request_data    = data;
    request_name    = name;
    ->apb_start;
    @(apb_done);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    apb_call(APB_READ, address, 32'd0, "");
    value = reply_data;
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    apb_call(APB_CHECK, address, expected, name);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    apb_call(APB_WRITE, address, value, "");
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] value, input string name);
    apb_call(write ? APB_ERROR_WRITE : APB_ERROR_READ, address, value, name);
  endtask

  task automatic raw_read(input logic [15:0] address, output logic [31:0] value, output bit error, output int waits);
    apb_call(APB_RAW_READ, address, 32'd0, "");
    value = reply_data;
    error = reply_error;
    waits = reply_waits;
  endtask

  task automatic compare_words(input bit mask, input ccu_image image, input int first, input int count,
                               output int mismatches);
    compare_image = image;
    request_count = count;
    apb_call(mask ? APB_COMPARE_MASK : APB_COMPARE_IMAGE, 16'(first), 32'd0, "");
    mismatches = int'(reply_data);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(negedge apb_pclk);
    apb_idle_time = $realtime;
  endtask

  // ==========================================================================
  // Domain models
  // ==========================================================================

  // Each clock controller registers a request answer_lag times (1 or 2)
  // before its acknowledge register, so an acknowledge follows its request
  // answer_lag cycles late and falls that long after the release. Delays are
  // debug cycles from the edge at which the request first shows at the pin to
  // the one at which the acknowledge is driven, and -1 means never. A hold
  // drives the acknowledge high from before the request: 0 holds it for ever,
  // and n > 0 lets it fall for two cycles once the registered request has
  // been high for n cycles.
  int     drain_delay [DOMAINS];
  int     stop_delay [DOMAINS];
  int     answer_lag [DOMAINS];
  int     drain_hold [DOMAINS];
  int     stop_hold [DOMAINS];
  int     progress_period [DOMAINS];
  bit     garbage_acks [DOMAINS];
  bit     stuck_drain [DOMAINS];
  bit     stuck_stop [DOMAINS];

  bit     drain_pin_q [DOMAINS];
  bit     drain_pin_qq [DOMAINS];
  bit     stop_pin_q [DOMAINS];
  bit     stop_pin_qq [DOMAINS];
  int     drain_run [DOMAINS];
  int     stop_run [DOMAINS];
  int     drain_gap [DOMAINS];
  int     stop_gap [DOMAINS];
  longint last_pulse_edge [DOMAINS];
  bit     domain_running [DOMAINS];

  // One extra progress pulse, sampled by the design at this edge (-1: none)
  longint pulse_edge [DOMAINS];

  function automatic void domains_default();
    for (int i = 0; i < DOMAINS; i++) begin
      drain_delay[i]     = 2 + i % 3;
      stop_delay[i]      = 1 + i % 4;
      answer_lag[i]      = 1 + i % 2;
      drain_hold[i]      = -1;
      stop_hold[i]       = -1;
      progress_period[i] = 12 + i;
      pulse_edge[i]      = -1;
      garbage_acks[i]    = 1'b0;
      stuck_drain[i]     = 1'b0;
      stuck_stop[i]      = 1'b0;
    end
  endfunction

  // A well-behaved controller: no hold, no stuck or random acknowledge
  function automatic bit good_controller(int i, bit stop);
    if (garbage_acks[i]) return 1'b0;
    return stop ? (stop_hold[i] < 0 && stop_gap[i] == 0 && !stuck_stop[i])
                : (drain_hold[i] < 0 && drain_gap[i] == 0 && !stuck_drain[i]);
  endfunction

  // Longest delay that a test gives a controller
  localparam int DOMAIN_RUN_LIMIT = 1000;

  // Next acknowledge of one handshake from its registered request
  function automatic bit answer(bit registered, input int delay, input int lag, input bit ack_now, input bit stuck,
                                inout int run, inout int hold, inout int gap);
    run = registered ? run + 1 : 0;
    if (hold == 0) begin
      return 1'b1;
    end
    if (hold > 0) begin
      if (run < hold) begin
        return 1'b1;
      end
      hold = -1;
      gap  = 2;
    end
    if (gap > 0) begin
      gap--;
      return 1'b0;
    end
    if (stuck && ack_now) begin
      return 1'b1;
    end
    return registered && delay >= 0 && run > delay - lag;
  endfunction

  function automatic void drive_domains(longint edge_now, bit [15:0] drain_now, bit [15:0] stop_now);
    bit drain_registered;
    bit stop_registered;
    bit busy;
    for (int i = 0; i < DOMAINS; i++) begin
      if (garbage_acks[i]) begin
        dom_drain_ack[i] = rand32() % 3 == 0;
        dom_stop_ack[i]  = rand32() % 3 == 0;
        dom_progress[i]  = rand32() % 5 == 0;
        domain_running[i] = 1'b0;
        drain_pin_q[i]  = 1'b0;
        drain_pin_qq[i] = 1'b0;
        stop_pin_q[i]   = 1'b0;
        stop_pin_qq[i]  = 1'b0;
        continue;
      end

      // Acknowledge registers, with a short path for a controller that has
      // settled, because most cycles of a dump change nothing here
      drain_registered = answer_lag[i] >= 2 ? drain_pin_qq[i] : drain_pin_q[i];
      stop_registered  = answer_lag[i] >= 2 ? stop_pin_qq[i] : stop_pin_q[i];
      if (drain_registered && drain_run[i] > DOMAIN_RUN_LIMIT && good_controller(i, 1'b0)) begin
        dom_drain_ack[i] = drain_delay[i] >= 0;
      end else begin
        dom_drain_ack[i] = answer(drain_registered, drain_delay[i], answer_lag[i], dom_drain_ack[i], stuck_drain[i],
                                  drain_run[i], drain_hold[i], drain_gap[i]);
      end
      if (stop_registered && stop_run[i] > DOMAIN_RUN_LIMIT && good_controller(i, 1'b1)) begin
        dom_stop_ack[i] = stop_delay[i] >= 0;
      end else begin
        dom_stop_ack[i] = answer(stop_registered, stop_delay[i], answer_lag[i], dom_stop_ack[i], stuck_stop[i],
                                 stop_run[i], stop_hold[i], stop_gap[i]);
      end

      // Request registers
      drain_pin_qq[i] = drain_pin_q[i];
      drain_pin_q[i]  = drain_now[i];
      stop_pin_qq[i]  = stop_pin_q[i];
      stop_pin_q[i]   = stop_now[i];

      // Progress
      busy = drain_now[i] || drain_pin_q[i] || drain_pin_qq[i];
      dom_progress[i] = 1'b0;
      if (!busy && ((progress_period[i] > 0 && edge_now % progress_period[i] == 0) ||
                    edge_now + 1 == pulse_edge[i])) begin
        dom_progress[i]    = 1'b1;
        last_pulse_edge[i] = edge_now + 1;
      end
      domain_running[i] = !(stop_now[i] || stop_pin_q[i] || stop_pin_qq[i]);
    end
  endfunction

  // ==========================================================================
  // Sequencer checks
  // ==========================================================================

  bit [15:0] drain_prev       = '0;
  bit [15:0] stop_prev        = '0;
  bit        monitor_on       = 1'b0;
  bit        trigger_armed    = 1'b0;
  int        watchdog_domain  = -1;
  bit        release_allowed  = 1'b0;
  bit        acks_were_high   = 1'b0;
  longint    acks_low_edge    = 0;
  int        freezes          = 0;
  int        ack_checks       = 0;
  int        drain_ack_checks = 0;

  // A watchdog that restarts a freeze after every release, and the release
  // writes still on their way while a freeze starts
  bit        watchdog_repeat     = 1'b0;
  int        releases_pending    = 0;
  longint    release_write_start = -1;
  longint    release_write_end   = -1;
  int        watchdog_floor      = -1;
  int        watchdog_latency    = -1;

  // Edges at which each request rose at its pin and each acknowledge was
  // first launched high in the current freeze, and the age of the youngest
  // request at the last release
  longint    drain_rise_edge [DOMAINS];
  longint    stop_rise_edge [DOMAINS];
  longint    drain_ack_edge [DOMAINS];
  longint    stop_ack_edge [DOMAINS];
  bit [15:0] drain_ack_noted  = '0;
  bit [15:0] stop_ack_noted   = '0;
  longint    release_edge     = -1;
  int        release_age      = -1;

  function automatic void close_freeze(longint fall_edge);
    bit [15:0] drain_free;
    bit [15:0] stop_free;
    if (seq.active) begin
      seq.release_at(fall_edge, drain_free, stop_free);
      exp_drain_forced |= seq.drain_forced & ~drain_free;
      exp_stop_forced  |= seq.stop_forced & ~stop_free;
      exp_drain_free   |= drain_free & ~exp_drain_forced;
      exp_stop_free    |= stop_free & ~exp_stop_forced;
      exp_seq_cycle    |= seq.seq_cycle;
      seq.finish();
    end
  endfunction

  // The count of cycles from the latest of the last pulse, the last
  // acknowledge falling and the end of the shortest RELEASE is kept, and it
  // may not drop below a floor that a test has measured on a plain release.
  // RELEASE starts one edge before the requests fall at their pins.
  function automatic void check_watchdog_start(longint edge_now);
    longint base;
    longint limit;
    base  = last_pulse_edge[watchdog_domain] > acks_low_edge ? last_pulse_edge[watchdog_domain] : acks_low_edge;
    if (release_edge + RELEASE_CYCLES - 1 > base) begin
      base = release_edge + RELEASE_CYCLES - 1;
    end
    limit = longint'(sh_timeout[watchdog_domain]);
    watchdog_latency = int'(edge_now - base - limit);
    if (watchdog_floor >= 0 && watchdog_latency < watchdog_floor) begin
      fail($sformatf("watchdog freeze of domain %0d %0d cycles after its timeout from the release, not %0d",
                     watchdog_domain, watchdog_latency, watchdog_floor));
    end
    if (edge_now < base + limit) begin
      fail($sformatf("watchdog freeze of domain %0d at edge %0d, before %0d cycles from edge %0d",
                     watchdog_domain, edge_now, limit, base));
    end

    // A release that meets the first cycles of a freeze can end it before
    // any request reaches its pin, and the counts then restart.
    if (release_write_start >= 0 && release_write_start < base + limit + WATCHDOG_SLACK &&
        (releases_pending > 0 || release_write_end > base)) begin
      base = releases_pending > 0 ? edge_now - limit : release_write_end;
    end
    if (edge_now > base + limit + WATCHDOG_SLACK) begin
      fail($sformatf("watchdog freeze of domain %0d at edge %0d, later than %0d cycles from edge %0d",
                     watchdog_domain, edge_now, limit, base));
    end
  endfunction

  function automatic void check_requests(longint edge_now, bit [15:0] drain_now, bit [15:0] stop_now);
    bit [15:0] rose_drain;
    bit [15:0] rose_stop;
    bit [15:0] fell;
    string     message;
    int        cycles;
    int        drain_cycles;
    int        late;
    bit        is_stop;

    fell       = (drain_prev & ~drain_now) | (stop_prev & ~stop_now);
    rose_drain = drain_now & ~drain_prev;
    rose_stop  = stop_now & ~stop_prev;

    // Release
    if (fell != 0) begin
      if (drain_now != 0 || stop_now != 0) begin
        fail($sformatf("requests fell apart: drain %04h stop %04h", drain_now, stop_now));
      end
      if (!release_allowed) begin
        fail("requests fell without a release");
      end
      if (unload_started && (strobes < expected_strobes || edge_now < last_shift_edge + STROBE_INTERVAL)) begin
        fail($sformatf("requests fell at edge %0d before the last capture", edge_now));
      end
      release_edge = edge_now;
      release_age  = -1;
      for (int j = 0; j < DOMAINS; j++) begin
        if (drain_prev[j] && (release_age < 0 || edge_now - drain_rise_edge[j] < release_age)) begin
          release_age = int'(edge_now - drain_rise_edge[j]);
        end
      end
      close_freeze(edge_now);
    end

    // Start of a freeze
    if ((rose_drain | rose_stop) != 0 && !seq.active) begin
      if (!trigger_armed) begin
        fail("freeze started without a trigger");
      end else if (watchdog_domain >= 0) begin
        check_watchdog_start(edge_now);
      end
      if (!watchdog_repeat) begin
        trigger_armed   = 1'b0;
        watchdog_domain = -1;
      end
      release_allowed  = releases_pending > 0;
      seq.start(sh_dom_enable, sh_dep, sh_drain_timeout, sh_stop_timeout, edge_now);
      for (int j = 0; j < DOMAINS; j++) begin
        drain_rise_edge[j] = -1;
        stop_rise_edge[j]  = -1;
        drain_ack_edge[j]  = -1;
        stop_ack_edge[j]   = -1;
      end
      drain_ack_noted = '0;
      stop_ack_noted  = '0;
      freezes++;
      strobes          = 0;
      expected_strobes = int'(sh_unload_len) - 1;
      unload_started   = 1'b0;
      first_shift_edge = -1;
      last_shift_edge  = -1;
    end

    if (trace_on && (rose_drain | rose_stop | fell) != 0) begin
      $display("TRACE %0.3f ns edge %0d: drain %04h stop %04h, drain ack %04h stop ack %04h", $realtime, edge_now,
               drain_now, stop_now, dom_drain_ack, dom_stop_ack);
    end

    // Rising requests
    for (int j = 0; j < DOMAINS; j++) begin
      if (rose_drain[j]) begin
        drain_rise_edge[j] = edge_now;
        if (dom_drain_ack[j] && good_controller(j, 1'b0)) begin
          fail($sformatf("drain request %0d rose while its acknowledge was high", j));
        end
        message = seq.drain_request(j, edge_now);
        if (message != "") begin
          fail(message);
        end
      end
    end
    for (int j = 0; j < DOMAINS; j++) begin
      if (rose_stop[j]) begin
        stop_rise_edge[j] = edge_now;
        if (dom_stop_ack[j] && good_controller(j, 1'b1)) begin
          fail($sformatf("stop request %0d rose while its acknowledge was high", j));
        end
        message = seq.stop_request(j, edge_now, cycles, drain_cycles);
        if (message != "") begin
          fail(message);
        end
        if (cycles >= 0) begin
          ack_checks++;
          if (cycles != STOP_ACK_TO_REQUEST) begin
            fail($sformatf("stop request %0d rose %0d cycles after the stop acknowledge that released it", j, cycles));
          end
        end
        if (drain_cycles >= 0) begin
          drain_ack_checks++;
          if (drain_cycles != STOP_ACK_TO_REQUEST) begin
            fail($sformatf("stop request %0d rose %0d cycles after its own drain acknowledge", j, drain_cycles));
          end
        end
      end
    end

    // Levels
    if ((stop_now & ~drain_now) != 0) begin
      fail($sformatf("stop request without drain request: drain %04h stop %04h", drain_now, stop_now));
    end
    if (seq.active && ((drain_now | stop_now) & ~seq.enable) != 0) begin
      fail($sformatf("request to a disabled domain: drain %04h stop %04h", drain_now, stop_now));
    end
    if (seq.active) begin
      late = seq.late_request(edge_now, REQUEST_SLACK, is_stop);
      if (late >= 0) begin
        if (is_stop) begin
          fail($sformatf("stop request of domain %0d is late", late));
        end else begin
          fail($sformatf("drain request of domain %0d is late", late));
        end
      end
    end
  endfunction

  function automatic void track_acks(longint edge_now);
    bit [15:0] enabled;
    enabled = sh_dom_enable;
    if (((dom_drain_ack | dom_stop_ack) & enabled) != 0) begin
      acks_were_high = 1'b1;
    end else if (acks_were_high) begin
      acks_were_high = 1'b0;
      acks_low_edge  = edge_now + 1;
    end
  endfunction

  // ==========================================================================
  // Chain model
  // ==========================================================================

  ccu_pattern        pattern;
  logic [CHAINS-1:0] capture_vector [CHAIN_BITS];
  int                shift_count      = 0;
  bit                shift_pending    = 1'b0;
  int                garbage_left     = 0;
  int                strobes          = 0;
  int                expected_strobes = 0;
  bit                unload_started   = 1'b0;
  longint            first_shift_edge = -1;
  longint            last_shift_edge  = -1;

  function automatic void set_pattern(int unsigned seed, int unsigned zero_per_mille);
    pattern = new(seed, zero_per_mille);
    for (int capture = 0; capture < CHAIN_BITS; capture++) begin
      capture_vector[capture] = pattern.capture_bits(capture);
    end
    shift_count   = 0;
    shift_pending = 1'b0;
    garbage_left  = 0;
  endfunction

  function automatic logic [CHAINS-1:0] random_chains();
    logic [CHAINS-1:0] value;
    for (int word = 0; word < CHAINS / 32; word++) begin
      value[32*word +: 32] = rand32();
    end
    return value;
  endfunction

  function automatic void check_strobe(longint shift_edge);
    if (!seq.active || !seq.all_stopped()) begin
      fail("dump strobe while domains are not all stopped");
    end
    if (exp_image_held) begin
      fail("dump strobe while IMAGE_HELD is set");
    end
    if (strobes >= expected_strobes) begin
      fail($sformatf("strobe %0d exceeds UNLOAD_LEN - 1 = %0d", strobes + 1, expected_strobes));
    end
    if (strobes > 0 && shift_edge - last_shift_edge != STROBE_INTERVAL) begin
      fail($sformatf("strobes %0d cycles apart, expected %0d", shift_edge - last_shift_edge, STROBE_INTERVAL));
    end
    if (strobes == 0) begin
      first_shift_edge = shift_edge;
      unload_started   = 1'b1;
    end
    last_shift_edge = shift_edge;
    strobes++;
  endfunction

  function automatic void drive_chains(longint edge_now);
    logic [CHAINS-1:0] value;
    bit   [15:0]       enabled;

    // Chain shift
    if (shift_pending) begin
      shift_count++;
      garbage_left  = 3;
      shift_pending = 1'b0;
    end
    if (dump_strobe === 1'b1) begin
      if (monitor_on) begin
        check_strobe(edge_now + 1);
      end
      shift_pending = 1'b1;
    end

    // Chain outputs. After a shift edge every chain shows random data until
    // just after the third edge, so a capture at any edge but the fourth
    // corrupts the image.
    if (shift_count < CHAIN_BITS) begin
      value = capture_vector[shift_count];
    end else begin
      value = random_chains();
    end
    if (garbage_left > 0) begin
      value = random_chains();
      garbage_left--;
    end
    enabled = seq.active ? seq.enable : sh_dom_enable;
    for (int d = 0; d < DOMAINS; d++) begin
      if (enabled[d] && domain_running[d]) begin
        value[64*d +: 64] = {rand32(), rand32()};
      end
    end
    dump_chain = value;
  endfunction

  // ==========================================================================
  // Debug clock process
  // ==========================================================================

  always @(negedge dbg_clk_out) begin
    longint    edge_now;
    bit [15:0] drain_now;
    bit [15:0] stop_now;
    edge_now  = dbg_edge;
    drain_now = dom_drain_req;
    stop_now  = dom_stop_req;
    if (monitor_on) begin
      check_requests(edge_now, drain_now, stop_now);
    end
    drive_domains(edge_now, drain_now, stop_now);
    drive_chains(edge_now);
    track_acks(edge_now);
    // An acknowledge driven here stands for one launched at edge_now, and
    // the pin register samples it at the next edge.
    if (monitor_on) begin
      seq.sample(edge_now + 1, dom_drain_ack, dom_stop_ack);
      if (((dom_drain_ack & drain_now & ~drain_ack_noted) | (dom_stop_ack & stop_now & ~stop_ack_noted)) != 0) begin
        for (int j = 0; j < DOMAINS; j++) begin
          if (dom_drain_ack[j] && drain_now[j] && !drain_ack_noted[j]) begin
            drain_ack_edge[j]  = edge_now;
            drain_ack_noted[j] = 1'b1;
          end
          if (dom_stop_ack[j] && stop_now[j] && !stop_ack_noted[j]) begin
            stop_ack_edge[j]  = edge_now;
            stop_ack_noted[j] = 1'b1;
          end
        end
      end
    end
    drain_prev = drain_now;
    stop_prev  = stop_now;
  end

  // ==========================================================================
  // Reset and output checks
  // ==========================================================================

  // A runt pulse from the root gate would reach every debug register
  realtime dbg_rise_time = 0.0;
  realtime dbg_fall_time = 0.0;
  realtime dbg_min_phase = 0.0;

  always @(posedge dbg_clk_out) begin
    if (relock_armed && relock_first_edge < 0.0) begin
      relock_first_edge = $realtime;
    end
    dbg_rise_time = $realtime;
    dbg_min_phase = 0.8 * ref_half_period / PLL_MULTIPLY;
    if (monitor_on && !test_mode && dbg_rise_time - dbg_fall_time < dbg_min_phase) begin
      fail($sformatf("debug clock low for only %0.3f ns", dbg_rise_time - dbg_fall_time));
    end
  end

  // ccu_rst_n puts the PLL in reset at once, so the clock can stop in its
  // high phase. The debug domain is in reset by then, and that last pulse
  // is not judged.
  always @(negedge dbg_clk_out) begin
    dbg_fall_time = $realtime;
    if (monitor_on && !test_mode && ccu_rst_n && dbg_fall_time - dbg_rise_time < dbg_min_phase) begin
      fail($sformatf("debug clock high for only %0.3f ns", dbg_fall_time - dbg_rise_time));
    end
  end

  always @(negedge ccu_rst_n) begin
    sh_pll_reset = 1'b1;
    if (monitor_on) begin
      #0.01;
      if (dom_drain_req !== 16'd0 || dom_stop_req !== 16'd0 || dump_strobe !== 1'b0) begin
        fail("requests or strobe not cleared at once by ccu_rst_n");
      end
    end
  end

  bit irq_check_on  = 1'b0;
  bit irq_expected  = 1'b0;
  int irq_settle    = 0;
  int irq_wrong     = 0;

  // Called before the access that changes irq. The settling time covers the
  // access, the cause synchronizers and the irq register.
  function automatic void irq_expect(bit value);
    irq_check_on = 1'b1;
    irq_expected = value;
    irq_settle   = 16;
  endfunction

  bit irq_before = 1'b0;

  always @(negedge apb_pclk) begin
    #1.25;
    if (trace_on && irq !== irq_before) begin
      $display("TRACE %0.3f ns: irq %b", $realtime, irq);
    end
    irq_before = irq;
    if (monitor_on) begin
      if (!ccu_rst_n && (dom_drain_req !== 16'd0 || dom_stop_req !== 16'd0 || dump_strobe !== 1'b0)) begin
        fail("requests or strobe high during ccu_rst_n");
      end
      if (test_mode && (dom_drain_req !== 16'd0 || dom_stop_req !== 16'd0 || dump_strobe !== 1'b0 || irq !== 1'b0)) begin
        fail("requests, strobe or irq high in test mode");
      end
      if (irq_check_on) begin
        if (irq_settle > 0) begin
          irq_settle--;
        end else if (irq !== irq_expected) begin
          if (irq_wrong == 0) begin
            fail($sformatf("irq is %b, expected %b with IRQ_ENABLE %02h", irq, irq_expected, sh_irq_enable));
          end
          irq_wrong++;
        end else if (irq_wrong != 0) begin
          $display("irq wrong for %0d APB cycles", irq_wrong);
          irq_wrong = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Clock root timing
  // ==========================================================================

  // The behavioural PLL raises LOCK at the 22nd reference edge after its RESET
  // pin falls, because the first edge only starts the period count. The gate
  // opens after 16 cycles of lock, plus the lock synchronizer and the gate.
  localparam int PLL_LOCK_EDGES     = 22;
  localparam int LOCK_FILTER_CYCLES = 16;
  localparam int GATE_OPEN_SLACK    = 5;
  localparam int GATE_CLOSE_CYCLES  = 8;
  localparam int LOCK_LOST_CYCLES   = 10;

  realtime ref_rise_time     = 0.0;
  bit      relock_armed      = 1'b0;
  realtime relock_first_edge = -1.0;
  int      relock_checks     = 0;
  int      close_checks      = 0;

  always @(posedge pll_ref_clk) begin
    ref_rise_time = $realtime;
  end

  function automatic realtime pll_period();
    return 2.0 * ref_half_period / PLL_MULTIPLY;
  endfunction

  // After a write that clears RESET, no debug clock edge may come before LOCK
  // has been high for 16 PLL cycles, and the first one must follow soon after
  task automatic watch_relock(input realtime write_time);
    realtime lock_time;
    real     cycles;
    int      ref_edges;
    relock_armed      = 1'b1;
    relock_first_edge = -1.0;
    ref_edges         = ref_rise_time > write_time ? 1 : 0;
    while (ref_edges < PLL_LOCK_EDGES) begin
      @(posedge pll_ref_clk);
      if (!ref_running || !ccu_rst_n || sh_pll_reset) begin
        relock_armed = 1'b0;
        return;
      end
      ref_edges++;
    end
    lock_time = $realtime;
    while (relock_first_edge < 0.0 && $realtime < lock_time + 4 * LOCK_FILTER_CYCLES * pll_period()) begin
      #(pll_period());
    end
    relock_armed = 1'b0;
    if (relock_first_edge < 0.0) begin
      fail("no debug clock edge after the PLL locked");
      return;
    end
    cycles = (relock_first_edge - lock_time) / pll_period();
    relock_checks++;
    if (trace_on) begin
      $display("TRACE first debug clock edge %0.2f PLL cycles after lock at %0.3f ns", cycles, lock_time);
    end
    if (cycles < LOCK_FILTER_CYCLES || cycles > LOCK_FILTER_CYCLES + GATE_OPEN_SLACK) begin
      fail($sformatf("first debug clock edge %0.2f PLL cycles after lock, %0.3f ns after the write that cleared RESET",
                     cycles, relock_first_edge - write_time));
    end
  endtask

  // After a write that sets RESET, the root gate must close within a few
  // cycles, long before the PLL RESET pin rises 8 APB cycles later
  task automatic watch_gate_close(input realtime write_time);
    #(20.0 * 5.0);
    close_checks++;
    if (dbg_rise_time > write_time + GATE_CLOSE_CYCLES * pll_period()) begin
      fail($sformatf("debug clock still running %0.3f ns after the write that set RESET", dbg_rise_time - write_time));
    end
  endtask

  always begin
    @(pll_reset_fell);
    watch_relock(pll_write_time);
  end

  always begin
    @(pll_reset_rose);
    watch_gate_close(pll_write_time);
  end

  // ==========================================================================
  // PLL pins
  // ==========================================================================

  // CTRL may change only while the PLL's RESET pin is high. Each change is
  // judged 1 ps later, so that a reset that moves both pins at one instant
  // counts as one step.
  always @(ccu_pll_model_pkg::pin_ctrl) begin
    #0.001;
    if (monitor_on && ccu_pll_model_pkg::pin_reset !== 1'b1) begin
      fail($sformatf("PLL CTRL pins changed to %03h while the PLL RESET pin was low", ccu_pll_model_pkg::pin_ctrl));
    end
  end

  // ==========================================================================
  // Firmware steps
  // ==========================================================================

  task automatic wait_dbg_up();
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      reg_read(PLL_STATUS_ADDR, value);
      polls++;
      if (polls > 200) begin
        fail("DBG_UP never rose");
        return;
      end
    end while (!value[STATUS_DBG_UP]);
    if (!value[STATUS_LOCK]) begin
      fail("DBG_UP without LOCK");
    end
    dbg_up_known_low = 1'b0;
  endtask

  // Outputs are judged only once both resets have acted
  function automatic void monitor_start();
    monitor_on = 1'b1;
    seq.finish();
    drain_prev = '0;
    stop_prev  = '0;
  endfunction

  // Both resets released together, with an access in the first cycle
  task automatic power_on();
    ccu_rst_n   = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(negedge apb_pclk);
    monitor_start();
    debug_shadow_reset();
    sh_irq_enable    = '0;
    sh_pll_cfg       = '0;
    dbg_up_known_low = 1'b1;
    irq_expect(1'b0);
    apb_presetn   = 1'b1;
    ccu_rst_n     = 1'b1;
    apb_idle_time = $realtime;
    reg_check(ID_ADDR, ID_VALUE, "ID");
    reg_check(PLL_CTRL_ADDR, PLL_CTRL_RESET, "PLL_CTRL");
  endtask

  task automatic pll_start();
    reg_write(PLL_CTRL_ADDR, {15'd0, 1'b0, 4'd0, sh_pll_cfg});
    wait_dbg_up();
  endtask

  task automatic bring_up();
    power_on();
    pll_start();
    reg_check(STATUS_ADDR, SEQ_IDLE, "STATUS");
  endtask

  task automatic set_domains(input bit [15:0] enable, input bit [15:0] dep_matrix [DOMAINS]);
    for (int i = 0; i < DOMAINS; i++) begin
      if (dep_matrix[i] != sh_dep[i]) begin
        reg_write(DEP_ADDR + 16'(4 * i), {16'd0, dep_matrix[i]});
      end
    end
    if (enable != sh_dom_enable) begin
      reg_write(DOM_ENABLE_ADDR, {16'd0, enable});
    end
  endtask

  task automatic fw_trigger();
    trigger_armed   = 1'b1;
    watchdog_domain = -1;
    reg_write(CTRL_ADDR, CTRL_TRIGGER);
  endtask

  task automatic fw_release();
    release_allowed = 1'b1;
    releases_pending++;
    release_write_start = dbg_edge;
    reg_write(CTRL_ADDR, CTRL_RELEASE);
    release_write_end = dbg_edge;
    releases_pending--;
  endtask

  task automatic wait_state(input seq_state_e state, input int polls_allowed);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      reg_read(STATUS_ADDR, value);
      polls++;
      if (polls > polls_allowed) begin
        fail($sformatf("STATUS stayed %0d, expected %0d", value, state));
        return;
      end
    end while (value !== 32'(state));
  endtask

  task automatic wait_dump_done(input int polls_allowed);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      reg_read(DUMP_STATUS_ADDR, value);
      polls++;
      if (polls > polls_allowed) begin
        fail("IMAGE_HELD never rose");
        return;
      end
    end while (!value[DUMP_IMAGE_HELD]);
    exp_image_held = 1'b1;
  endtask

  task automatic wait_unload_start(input int cycles);
    int waited;
    waited = 0;
    while (!unload_started && waited < cycles) begin
      @(negedge apb_pclk);
      waited++;
    end
    apb_idle_time = -1.0;
    if (!unload_started) begin
      fail("unload did not start");
    end
  endtask

  task automatic wait_debug_cycles(input int cycles);
    longint target;
    target = dbg_edge + cycles;
    while (dbg_edge < target) begin
      @(negedge apb_pclk);
    end
    apb_idle_time = $realtime;
  endtask

  // A forced log bit that the interface leaves free is checked against
  // nothing, and its value read here is kept as the expected one.
  bit [15:0] forced_read [2];

  task automatic check_forced(input bit stop);
    logic [31:0] value;
    bit   [15:0] expected;
    bit   [15:0] free;
    bit   [15:0] post;
    string       name;
    name     = stop ? "STOP_FORCED" : "DRAIN_FORCED";
    expected = stop ? exp_stop_forced | (seq.active ? seq.stop_forced & ~seq.stop_forced_free : 16'd0)
                    : exp_drain_forced | (seq.active ? seq.drain_forced & ~seq.drain_forced_free : 16'd0);
    free     = stop ? exp_stop_free | (seq.active ? seq.stop_forced_free : 16'd0)
                    : exp_drain_free | (seq.active ? seq.drain_forced_free : 16'd0);
    free    &= ~expected;
    reg_read(stop ? STOP_FORCED_ADDR : DRAIN_FORCED_ADDR, value);
    if ((value & ~{16'd0, free}) !== {16'd0, expected}) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h with bits %04h free", name, value, expected, free));
    end
    if (stop) begin
      post             = exp_stop_free & free;
      exp_stop_forced |= value[15:0] & post;
      exp_stop_free   &= ~post;
      if (seq.active) begin
        seq.stop_forced      = (seq.stop_forced & ~(free & ~post)) | (value[15:0] & free & ~post);
        seq.stop_forced_free &= ~(free & ~post);
      end
    end else begin
      post              = exp_drain_free & free;
      exp_drain_forced |= value[15:0] & post;
      exp_drain_free   &= ~post;
      if (seq.active) begin
        seq.drain_forced      = (seq.drain_forced & ~(free & ~post)) | (value[15:0] & free & ~post);
        seq.drain_forced_free &= ~(free & ~post);
      end
    end
    forced_read[stop] = value[15:0];
  endtask

  task automatic check_logs();
    reg_check(HANG_ADDR, {16'd0, exp_hang}, "HANG");
    reg_check(TRIG_MISSED_ADDR, {30'd0, exp_trig_missed}, "TRIG_MISSED");
    check_forced(1'b0);
    check_forced(1'b1);
    reg_check(SEQ_CYCLE_ADDR, {16'd0, exp_seq_cycle | (seq.active ? seq.seq_cycle : 16'd0)}, "SEQ_CYCLE");
    reg_check(RELEASE_STUCK_ADDR, {16'd0, exp_release_stuck}, "RELEASE_STUCK");
  endtask

  task automatic clear_logs();
    reg_write(HANG_ADDR, 32'hFFFF);
    reg_write(TRIG_MISSED_ADDR, 32'h3);
    reg_write(DRAIN_FORCED_ADDR, 32'hFFFF);
    reg_write(STOP_FORCED_ADDR, 32'hFFFF);
    reg_write(SEQ_CYCLE_ADDR, 32'hFFFF);
    reg_write(RELEASE_STUCK_ADDR, 32'hFFFF);
    if (seq.active) begin
      seq.drain_forced = '0;
      seq.stop_forced  = '0;
      seq.seq_cycle    = '0;
    end
  endtask

  function automatic logic [31:0] dom_state_word(bit high, dom_state_e states [DOMAINS]);
    logic [31:0] word;
    word = '0;
    for (int i = 0; i < 8; i++) begin
      word[4*i +: 3] = 3'(states[high ? i + 8 : i]);
    end
    return word;
  endfunction

  task automatic check_dom_states(input dom_state_e states [DOMAINS]);
    reg_check(DOM_STATE_LO_ADDR, dom_state_word(1'b0, states), "DOM_STATE_LO");
    reg_check(DOM_STATE_HI_ADDR, dom_state_word(1'b1, states), "DOM_STATE_HI");
  endtask

  task automatic check_all_dom_states(input dom_state_e state);
    dom_state_e states [DOMAINS];
    for (int i = 0; i < DOMAINS; i++) begin
      states[i] = state;
    end
    check_dom_states(states);
  endtask

  // After the last word: every domain stopped, results and strobe count
  task automatic check_frozen(input ccu_image image);
    if (strobes != expected_strobes) begin
      fail($sformatf("dump issued %0d strobes, expected %0d", strobes, expected_strobes));
    end
    reg_check(STATUS_ADDR, SEQ_FROZEN, "STATUS");
    reg_check(DUMP_STATUS_ADDR, {29'd0, 1'b0, image.overflow, 1'b1}, "DUMP_STATUS");
    reg_check(IMAGE_BYTES_ADDR, image.image_bytes, "IMAGE_BYTES");
    reg_check(DUMP_CRC_ADDR, image.crc, "DUMP_CRC");
    check_all_dom_states(DOM_STOPPED);
    check_logs();
  endtask

  task automatic compare_written(input ccu_image image);
    int mismatches;
    compare_words(1'b1, image, 0, image.mask_words_written, mismatches);
    if (image.words_written != 0) begin
      compare_words(1'b0, image, 0, 1, mismatches);
      compare_words(1'b0, image, image.words_written - 1, 1, mismatches);
      compare_words(1'b0, image, image.words_written / 2, 1, mismatches);
    end
  endtask

  // Freeze by firmware trigger and wait for the end of the dump
  task automatic freeze_and_dump(input ccu_image image, input int unsigned seed, input int unsigned zero_per_mille);
    set_pattern(seed, zero_per_mille);
    fw_trigger();
    wait_dump_done(200 + int'(sh_unload_len) / 2);
    image.dump(pattern, sh_unload_len);
    check_frozen(image);
  endtask

  task automatic release_to_idle();
    reg_write(DUMP_STATUS_ADDR, 32'h1);
    fw_release();
    wait_state(SEQ_IDLE, 100);
    check_all_dom_states(DOM_RUN);
  endtask

  task automatic dep_clear(output bit [15:0] dep_matrix [DOMAINS]);
    for (int i = 0; i < DOMAINS; i++) begin
      dep_matrix[i] = '0;
    end
  endtask

  // HANG bits that must already be set, or must still be clear, given the
  // last pulse that the bench drove on each domain
  task automatic check_hang_progress();
    logic [31:0] value;
    longint      due;
    reg_read(HANG_ADDR, value);
    for (int i = 0; i < DOMAINS; i++) begin
      due = last_pulse_edge[i] + longint'(sh_timeout[i]);
      if (sh_wdog_en[i] && access_start_edge > due + 4 && !value[i]) begin
        fail($sformatf("HANG[%0d] clear %0d cycles after its timeout", i, access_start_edge - due));
      end
      if (access_end_edge < due - 2 && value[i]) begin
        fail($sformatf("HANG[%0d] set %0d cycles before its timeout", i, due - access_end_edge));
      end
    end
  endtask

  // Watchdog count bounds from the last pulse that the bench drove
  task automatic check_wdog_count(input int domain);
    logic [31:0] value;
    longint      base;
    longint      low;
    longint      high;
    base = last_pulse_edge[domain];
    reg_read(WDOG_COUNT_ADDR + 16'(4 * domain), value);
    low  = last_pulse_edge[domain] == base ? access_start_edge - base - 4 : 0;
    high = access_end_edge - base + 4;
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("WDOG_COUNT[%0d] read %0d, expected %0d to %0d", domain, value, low, high));
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;
    int          mask_mismatches;
    int          image_mismatches;
    longint      cycles;
    int          slices;

    image = new();
    bring_up();
    for (int i = 0; i < DOMAINS; i++) begin
      dep_matrix[i] = (i < DOMAINS - 1) ? 16'(1 << (i + 1)) : 16'd0;
      drain_delay[i] = rand_range(1, 3);
      stop_delay[i]  = rand_range(5, 8);
    end
    set_domains(16'hFFFF, dep_matrix);
    reg_check(UNLOAD_LEN_ADDR, 32'd512, "UNLOAD_LEN");
    reg_write(IRQ_ENABLE_ADDR, 32'h1 << CAUSE_DUMP_DONE);
    irq_check_on = 1'b0;
    set_pattern(32'h5EED_0001, 550);
    fw_trigger();

    // Checks while the dump runs
    wait_unload_start(400);
    reg_check(STATUS_ADDR, SEQ_UNLOAD, "STATUS during the dump");
    reg_check(DUMP_STATUS_ADDR, 32'h1 << DUMP_BUSY, "DUMP_STATUS during the dump");
    expect_error(1'b0, IMAGE_ADDR + 16'h0008, 32'd0, "image read during the dump");
    expect_error(1'b0, MASK_ADDR + 16'h0010, 32'd0, "mask read during the dump");
    expect_error(1'b1, IMAGE_ADDR, 32'h12345678, "image write");

    // Dump done interrupt
    begin
      int waited;
      waited = 0;
      while (irq !== 1'b1 && waited < 20000) begin
        @(negedge apb_pclk);
        waited++;
      end
      apb_idle_time = -1.0;
      if (irq !== 1'b1) begin
        fail("no DUMP_DONE interrupt");
      end
    end
    exp_image_held = 1'b1;
    irq_expect(1'b1);
    reg_check(IRQ_STATUS_ADDR, 32'h1 << CAUSE_DUMP_DONE, "IRQ_STATUS");
    image.dump(pattern, 512);
    check_frozen(image);

    // Read-back of every mask and image word
    compare_words(1'b1, image, 0, MASK_WORDS, mask_mismatches);
    compare_words(1'b0, image, 0, IMAGE_WORDS, image_mismatches);
    $display("workload: %0d nonzero bytes, %0d image words written, overflow %0d, crc %08h",
             image.image_bytes, image.words_written, image.overflow, image.crc);

    irq_expect(1'b0);
    reg_write(DUMP_STATUS_ADDR, 32'h1);
    reg_check(DUMP_STATUS_ADDR, {31'd0, image.overflow} << DUMP_OVERFLOW, "DUMP_STATUS after clear");
    wait_apb(20);
    fw_release();
    wait_state(SEQ_IDLE, 100);

    // Figures
    if (strobes == 511 && mask_mismatches == 0 && image_mismatches == 0) begin
      cycles = last_shift_edge - first_shift_edge;
      slices = (strobes - 1) * SLICES_PER_CAPTURE;
      $display("FIGURE dump_slices_per_kcycle %0d", longint'(slices) * 1000 / cycles);
    end
    $display("FIGURE stop_ack_to_req_cycles %0d", seq.ack_to_request_max);
    if (seq.ack_to_request_count < DOMAINS - 1) begin
      fail($sformatf("only %0d stop requests were released by a stop acknowledge", seq.ack_to_request_count));
    end
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic check_debug_reset_values();
    reg_check(CTRL_ADDR, 32'd0, "CTRL");
    reg_check(STATUS_ADDR, 32'd0, "STATUS");
    reg_check(DOM_ENABLE_ADDR, 32'd0, "DOM_ENABLE");
    reg_check(WDOG_EN_ADDR, 32'd0, "WDOG_EN");
    check_logs();
    reg_check(DRAIN_TIMEOUT_ADDR, 32'h1000, "DRAIN_TIMEOUT");
    reg_check(STOP_TIMEOUT_ADDR, 32'h1000, "STOP_TIMEOUT");
    reg_check(UNLOAD_LEN_ADDR, 32'h200, "UNLOAD_LEN");
    reg_check(DUMP_STATUS_ADDR, 32'd0, "DUMP_STATUS");
    reg_check(IMAGE_BYTES_ADDR, 32'd0, "IMAGE_BYTES");
    reg_check(DUMP_CRC_ADDR, 32'd0, "DUMP_CRC");
    check_all_dom_states(DOM_RUN);
    for (int i = 0; i < DOMAINS; i++) begin
      reg_check(DEP_ADDR + 16'(4 * i), 32'd0, "DEP");
      reg_check(TIMEOUT_ADDR + 16'(4 * i), 32'hFFFFFFFF, "TIMEOUT");
    end
  endtask

  task automatic test_registers();
    bit [15:0]   dep_matrix [DOMAINS];
    logic [31:0] value;
    logic [31:0] pattern_value;
    logic [15:0] unmapped [14];

    // During ccu_rst_n
    ccu_rst_n   = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(negedge apb_pclk);
    monitor_start();
    dbg_up_known_low = 1'b1;
    debug_shadow_reset();
    apb_presetn   = 1'b1;
    apb_idle_time = $realtime;
    irq_expect(1'b0);
    reg_check(ID_ADDR, ID_VALUE, "ID");
    reg_check(ID_ADDR + 16'd3, ID_VALUE, "ID at a byte offset");
    reg_check(PLL_CTRL_ADDR, PLL_CTRL_RESET, "PLL_CTRL");
    reg_check(PLL_STATUS_ADDR, 32'd0, "PLL_STATUS");
    reg_check(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS");
    reg_check(IRQ_ENABLE_ADDR, 32'd0, "IRQ_ENABLE");
    expect_error(1'b1, PLL_CTRL_ADDR, 32'h0001_0ABC, "PLL_CTRL write during ccu_rst_n");
    expect_error(1'b1, PLL_CTRL_ADDR, 32'h0000_0000, "PLL_CTRL write during ccu_rst_n");
    reg_check(PLL_CTRL_ADDR, PLL_CTRL_RESET, "PLL_CTRL after writes in reset");
    expect_error(1'b0, STATUS_ADDR, 32'd0, "debug register during ccu_rst_n");
    expect_error(1'b1, DOM_ENABLE_ADDR, 32'h1, "debug register write during ccu_rst_n");
    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFE0);
    reg_check(IRQ_ENABLE_ADDR, 32'd0, "IRQ_ENABLE unnamed bits");
    reg_write(IRQ_ENABLE_ADDR, 32'h0000_0015);
    reg_check(IRQ_ENABLE_ADDR, 32'h15, "IRQ_ENABLE");
    reg_write(IRQ_ENABLE_ADDR, 32'h0);

    // Release of ccu_rst_n, access in its first cycle
    @(negedge apb_pclk);
    ccu_rst_n     = 1'b1;
    apb_idle_time = $realtime;
    reg_check(ID_ADDR, ID_VALUE, "ID after ccu_rst_n");

    // Debug domain down until the PLL runs
    expect_error(1'b0, STATUS_ADDR, 32'd0, "debug register before DBG_UP");
    expect_error(1'b0, MASK_ADDR, 32'd0, "mask before DBG_UP");
    expect_error(1'b0, IMAGE_ADDR + 16'h0FF0, 32'd0, "image before DBG_UP");

    // PLL_CTRL write rules
    reg_check(PLL_STATUS_ADDR, 32'd0, "PLL_STATUS");
    reg_write(PLL_CTRL_ADDR, 32'h0001_0ABC);
    reg_check(PLL_CTRL_ADDR, 32'h0001_0ABC, "PLL_CTRL");
    expect_error(1'b0, STATUS_ADDR, 32'd0, "debug register before DBG_UP");
    reg_write(PLL_CTRL_ADDR, 32'hFFFF_FA5C);
    reg_check(PLL_CTRL_ADDR, 32'h0001_0A5C, "PLL_CTRL");
    reg_write(PLL_CTRL_ADDR, 32'hFFFE_F123);
    sh_pll_cfg   = 12'hA5C;
    reg_check(PLL_CTRL_ADDR, 32'h0000_0A5C, "PLL_CTRL after clearing RESET");
    reg_write(PLL_CTRL_ADDR, 32'h0000_0456);
    reg_check(PLL_CTRL_ADDR, 32'h0000_0A5C, "PLL_CTRL after a write with RESET clear");
    wait_dbg_up();

    // First access after DBG_UP, then reset values
    reg_check(STATUS_ADDR, 32'd0, "STATUS after DBG_UP");
    reg_check(PLL_STATUS_ADDR, 32'h5, "PLL_STATUS");
    check_debug_reset_values();

    // Read and write registers
    for (int round = 0; round < 2; round++) begin
      pattern_value = round == 0 ? 32'hFFFF_FFFF : rand32();
      reg_write(DOM_ENABLE_ADDR, pattern_value);
      reg_check(DOM_ENABLE_ADDR, {16'd0, pattern_value[15:0]}, "DOM_ENABLE");
      reg_write(DRAIN_TIMEOUT_ADDR, pattern_value);
      reg_check(DRAIN_TIMEOUT_ADDR, {12'd0, pattern_value[19:0]}, "DRAIN_TIMEOUT");
      reg_write(STOP_TIMEOUT_ADDR, ~pattern_value);
      reg_check(STOP_TIMEOUT_ADDR, {12'd0, ~pattern_value[19:0]}, "STOP_TIMEOUT");
      for (int i = 0; i < DOMAINS; i++) begin
        value = rand32();
        reg_write(DEP_ADDR + 16'(4 * i), value);
        reg_write(TIMEOUT_ADDR + 16'(4 * i), ~value);
      end
      for (int i = 0; i < DOMAINS; i++) begin
        reg_check(DEP_ADDR + 16'(4 * i), {16'd0, sh_dep[i]}, "DEP");
        reg_check(TIMEOUT_ADDR + 16'(4 * i), sh_timeout[i], "TIMEOUT");
      end
    end
    reg_write(WDOG_EN_ADDR, 32'hFFFF_0000);
    reg_check(WDOG_EN_ADDR, 32'd0, "WDOG_EN");
    for (int i = 0; i < DOMAINS; i++) begin
      reg_write(TIMEOUT_ADDR + 16'(4 * i), 32'hFFFF_FFFF);
    end
    reg_write(WDOG_EN_ADDR, 32'h0000_A5A5);
    reg_check(WDOG_EN_ADDR, 32'h0000_A5A5, "WDOG_EN");

    // UNLOAD_LEN range
    reg_write(UNLOAD_LEN_ADDR, 32'd1);
    reg_check(UNLOAD_LEN_ADDR, 32'd1, "UNLOAD_LEN");
    expect_error(1'b1, UNLOAD_LEN_ADDR, 32'd0, "UNLOAD_LEN of 0");
    expect_error(1'b1, UNLOAD_LEN_ADDR, 32'd513, "UNLOAD_LEN of 513");
    expect_error(1'b1, UNLOAD_LEN_ADDR, 32'd1023, "UNLOAD_LEN of 1023");
    reg_check(UNLOAD_LEN_ADDR, 32'd1, "UNLOAD_LEN after rejected writes");
    reg_write(UNLOAD_LEN_ADDR, 32'd512);
    reg_check(UNLOAD_LEN_ADDR, 32'd512, "UNLOAD_LEN");
    reg_write(UNLOAD_LEN_ADDR, 32'd300);
    reg_check(UNLOAD_LEN_ADDR, 32'd300, "UNLOAD_LEN");

    // Read-only registers ignore writes, W1C logs at zero stay zero
    reg_write(ID_ADDR, 32'h0);
    reg_write(IRQ_STATUS_ADDR, 32'h1F);
    reg_write(PLL_STATUS_ADDR, 32'hFFFF_FFFF);
    reg_write(STATUS_ADDR, 32'h7);
    reg_write(IMAGE_BYTES_ADDR, 32'h1234);
    reg_write(DUMP_CRC_ADDR, 32'hFFFF_FFFF);
    reg_write(DOM_STATE_LO_ADDR, 32'h4444_4444);
    reg_write(DOM_STATE_HI_ADDR, 32'h4444_4444);
    reg_write(WDOG_COUNT_ADDR + 16'h8, 32'h1000);
    reg_write(DUMP_STATUS_ADDR, 32'h7);
    reg_write(CTRL_ADDR, 32'hFFFF_FFFC);
    clear_logs();
    reg_check(ID_ADDR, ID_VALUE, "ID");
    reg_check(PLL_STATUS_ADDR, 32'h5, "PLL_STATUS");
    reg_check(STATUS_ADDR, 32'd0, "STATUS");
    reg_check(IMAGE_BYTES_ADDR, 32'd0, "IMAGE_BYTES");
    reg_check(DUMP_CRC_ADDR, 32'd0, "DUMP_CRC");
    reg_check(DUMP_STATUS_ADDR, 32'd0, "DUMP_STATUS");
    check_all_dom_states(DOM_RUN);
    check_logs();

    // Unmapped offsets and memory writes
    unmapped = '{16'h0014, 16'h00FC, 16'h0148, 16'h01FC, 16'h0240, 16'h02FC, 16'h0340, 16'h0440,
                 16'h0800, 16'h0FFC, 16'h1000, 16'h3FFC, 16'h6000, 16'h7FFC};
    foreach (unmapped[index]) begin
      expect_error(1'b0, unmapped[index], 32'd0, "unmapped read");
      expect_error(1'b1, unmapped[index], 32'hFFFF_FFFF, "unmapped write");
    end
    expect_error(1'b1, MASK_ADDR + 16'h1FF8, 32'h1, "mask write");
    expect_error(1'b1, IMAGE_ADDR + 16'h7FFC, 32'h1, "image write");
    reg_read(MASK_ADDR + 16'h1FFC, value);
    reg_read(IMAGE_ADDR + 16'h7FF8, value);
    reg_check(PLL_CTRL_ADDR, 32'h0000_0A5C, "PLL_CTRL");

    // Configuration writes while a watchdog condition rises every five
    // cycles. With DOM_ENABLE zero no freeze can start, so every write is
    // taken.
    reg_write(DOM_ENABLE_ADDR, 32'd0);
    reg_write(TIMEOUT_ADDR + 16'h14, 32'd3);
    progress_period[5] = 5;
    reg_write(WDOG_EN_ADDR, 32'h0020);
    exp_hang[5] = 1'b1;
    for (int step = 0; step < 60; step++) begin
      case (step % 5)
        0:       reg_write(DEP_ADDR + 16'(4 * (step % DOMAINS)), rand32());
        1:       reg_write(STOP_TIMEOUT_ADDR, 32'(100 + step));
        2:       reg_write(DRAIN_TIMEOUT_ADDR, 32'(200 + step));
        3:       reg_write(UNLOAD_LEN_ADDR, 32'(1 + step));
        default: reg_write(DOM_ENABLE_ADDR, 32'd0);
      endcase
    end
    reg_write(WDOG_EN_ADDR, 32'h0);
    progress_period[5] = 17;
    reg_check(STATUS_ADDR, SEQ_IDLE, "STATUS after a watchdog with DOM_ENABLE zero");
    reg_check(STOP_TIMEOUT_ADDR, {12'd0, sh_stop_timeout}, "STOP_TIMEOUT");
    reg_check(DRAIN_TIMEOUT_ADDR, {12'd0, sh_drain_timeout}, "DRAIN_TIMEOUT");
    reg_check(UNLOAD_LEN_ADDR, {22'd0, sh_unload_len}, "UNLOAD_LEN");
    for (int i = 0; i < DOMAINS; i++) begin
      reg_check(DEP_ADDR + 16'(4 * i), {16'd0, sh_dep[i]}, "DEP");
    end
    check_logs();
    reg_write(HANG_ADDR, 32'h0020);

    // Firmware trigger with DOM_ENABLE zero
    reg_write(DOM_ENABLE_ADDR, 32'd0);
    expect_error(1'b1, CTRL_ADDR, CTRL_TRIGGER, "trigger with DOM_ENABLE zero");
    wait_debug_cycles(40);
    reg_check(STATUS_ADDR, 32'd0, "STATUS after a rejected trigger");
    check_logs();

    // Configuration locked outside IDLE, trigger while busy
    dep_clear(dep_matrix);
    dep_matrix[0] = 16'h0002;
    set_domains(16'h0003, dep_matrix);
    reg_write(UNLOAD_LEN_ADDR, 32'd1);
    reg_write(DRAIN_TIMEOUT_ADDR, 32'd4000);
    for (int i = 0; i < DOMAINS; i++) begin
      reg_write(TIMEOUT_ADDR + 16'(4 * i), 32'hFFFF_FFFF);
    end
    drain_delay[0] = -1;
    set_pattern(32'h0000_0077, 500);
    fw_trigger();
    wait_state(SEQ_FREEZE, 20);
    expect_error(1'b1, DOM_ENABLE_ADDR, 32'hFFFF, "DOM_ENABLE write in FREEZE");
    expect_error(1'b1, DEP_ADDR + 16'h0C, 32'h0001, "DEP write in FREEZE");
    expect_error(1'b1, DRAIN_TIMEOUT_ADDR, 32'd5, "DRAIN_TIMEOUT write in FREEZE");
    expect_error(1'b1, STOP_TIMEOUT_ADDR, 32'd5, "STOP_TIMEOUT write in FREEZE");
    expect_error(1'b1, UNLOAD_LEN_ADDR, 32'd5, "UNLOAD_LEN write in FREEZE");
    reg_check(DOM_ENABLE_ADDR, 32'h0003, "DOM_ENABLE");
    reg_check(DEP_ADDR + 16'h0C, {16'd0, sh_dep[3]}, "DEP[3]");
    reg_check(DRAIN_TIMEOUT_ADDR, 32'd4000, "DRAIN_TIMEOUT");
    reg_check(STOP_TIMEOUT_ADDR, {12'd0, sh_stop_timeout}, "STOP_TIMEOUT");
    reg_check(UNLOAD_LEN_ADDR, 32'd1, "UNLOAD_LEN");
    reg_write(TIMEOUT_ADDR + 16'h3C, 32'h0012_3456);
    reg_check(TIMEOUT_ADDR + 16'h3C, 32'h0012_3456, "TIMEOUT[15] in FREEZE");
    reg_write(CTRL_ADDR, CTRL_TRIGGER);
    exp_trig_missed[1] = 1'b1;
    begin
      dom_state_e states [DOMAINS];
      for (int i = 0; i < DOMAINS; i++) begin
        states[i] = DOM_STOPPED;
      end
      states[0] = DOM_DRAIN;
      states[1] = DOM_RUN;
      check_dom_states(states);
    end
    reg_check(STATUS_ADDR, SEQ_FREEZE, "STATUS");
    check_logs();
    reg_write(TRIG_MISSED_ADDR, 32'h2);
    check_logs();

    // Release and trigger in one write: the trigger meets RELEASE
    release_allowed = 1'b1;
    reg_write(CTRL_ADDR, CTRL_TRIGGER | CTRL_RELEASE);
    exp_trig_missed[1] = 1'b1;
    wait_state(SEQ_IDLE, 100);
    check_logs();
    reg_write(TRIG_MISSED_ADDR, 32'h2);
    if (strobes != 0) begin
      fail("strobes in a freeze that was released before its unload");
    end

    // From IDLE the same write starts a freeze
    drain_delay[0] = 2;
    trigger_armed  = 1'b1;
    reg_write(CTRL_ADDR, CTRL_TRIGGER | CTRL_RELEASE);
    wait_dump_done(100);
    check_logs();
    release_to_idle();
  endtask

  // ==========================================================================
  // Test: freeze, long read-back and release
  // ==========================================================================

  task automatic test_freeze_release();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;
    int          mismatches;

    image = new();
    bring_up();
    dep_clear(dep_matrix);
    dep_matrix[0] = 16'h0002;
    dep_matrix[1] = 16'h0004;
    dep_matrix[2] = 16'h0008;
    set_domains(16'h000F, dep_matrix);
    reg_write(UNLOAD_LEN_ADDR, 32'd1);
    reg_write(TIMEOUT_ADDR + 16'h8, 32'd400);
    reg_write(WDOG_EN_ADDR, 32'h0004);
    wait_debug_cycles(40);
    check_wdog_count(2);

    // Hang of domain 2
    set_pattern(32'h0000_0B17, 300);
    trigger_armed      = 1'b1;
    watchdog_domain    = 2;
    progress_period[2] = 0;
    wait_debug_cycles(100);
    check_wdog_count(2);
    wait_dump_done(200);
    exp_hang[2] = 1'b1;
    image.dump(pattern, 1);
    check_frozen(image);
    for (int i = 0; i < 4; i++) begin
      reg_check(WDOG_COUNT_ADDR + 16'(4 * i), 32'd0, "WDOG_COUNT in a freeze");
    end

    // Long read-back: several timeouts pass while frozen
    reg_write(HANG_ADDR, 32'h0004);
    for (int pass = 0; pass < 4; pass++) begin
      compare_words(1'b1, image, 0, 2, mismatches);
      compare_words(1'b0, image, 0, image.words_written, mismatches);
    end
    wait_debug_cycles(1200);
    reg_check(WDOG_COUNT_ADDR + 16'h8, 32'd0, "WDOG_COUNT of the hung domain in a freeze");
    reg_check(STATUS_ADDR, SEQ_FROZEN, "STATUS after a long read-back");
    check_logs();

    // Release: the hung domain gets a full timeout before a second freeze
    trigger_armed   = 1'b1;
    watchdog_domain = 2;
    reg_write(DUMP_STATUS_ADDR, 32'h1);
    fw_release();
    set_pattern(32'h0000_0B18, 600);
    wait_dump_done(300);
    exp_hang[2] = 1'b1;
    image.dump(pattern, 1);
    check_frozen(image);
    compare_written(image);

    // HANG is set by the rising hang condition only
    progress_period[2] = 14;
    reg_write(WDOG_EN_ADDR, 32'h0);
    reg_write(HANG_ADDR, 32'hFFFF);
    release_to_idle();
    reg_write(DOM_ENABLE_ADDR, 32'h0);
    reg_write(TIMEOUT_ADDR + 16'h4, 32'd150);
    reg_write(WDOG_EN_ADDR, 32'h0002);
    progress_period[1] = 0;
    wait_debug_cycles(400);
    exp_hang[1] = 1'b1;
    check_logs();
    reg_check(STATUS_ADDR, SEQ_IDLE, "STATUS after a hang with DOM_ENABLE zero");
    reg_write(HANG_ADDR, 32'h0002);
    wait_debug_cycles(300);
    check_logs();
    check_wdog_count(1);
    progress_period[1] = 20;
    wait_debug_cycles(60);
    progress_period[1] = 0;
    wait_debug_cycles(40);
    reg_check(HANG_ADDR, 32'd0, "HANG before the timeout");
    wait_debug_cycles(200);
    exp_hang[1] = 1'b1;
    check_logs();

    // Every watchdog, each with its own timeout
    reg_write(WDOG_EN_ADDR, 32'h0);
    reg_write(HANG_ADDR, 32'hFFFF);
    exp_hang = '0;
    for (int i = 0; i < DOMAINS; i++) begin
      progress_period[i] = 10 + i;
      reg_write(TIMEOUT_ADDR + 16'(4 * i), 32'(150 + 23 * i));
    end
    reg_write(WDOG_EN_ADDR, 32'hFFFF);
    for (int i = 0; i < DOMAINS; i++) begin
      progress_period[i] = 0;
    end
    for (int pass = 0; pass < 14; pass++) begin
      check_hang_progress();
    end
    check_wdog_count(0);
    check_wdog_count(15);
    exp_hang = 16'hFFFF;
    check_logs();
    reg_write(WDOG_EN_ADDR, 32'h0);
    reg_write(HANG_ADDR, 32'hFFFF);

    late_acknowledge();
  endtask

  // Domain 1 registers each request twice before it answers, so its answer
  // to a request that a release meets arrives after the release. The
  // watchdog of the disabled domain 4 starts a new freeze a fixed time after
  // every return to IDLE, and a second release is swept across the drain
  // request of that freeze by the watchdog timeout and the APB gap.
  localparam int LATE_TIMEOUT_BASE = 26;
  localparam int LATE_STEPS        = 16;

  task automatic late_acknowledge();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;
    int          ages [4];

    image = new();
    domains_default();
    answer_lag[1]      = 2;
    drain_delay[1]     = 2;
    stop_delay[1]      = 2;
    progress_period[4] = 0;
    dep_clear(dep_matrix);
    set_domains(16'h0002, dep_matrix);
    reg_write(UNLOAD_LEN_ADDR, 32'd1);
    reg_write(STOP_TIMEOUT_ADDR, 32'd400);
    freeze_and_dump(image, 32'h0000_0B20, 500);

    // Plain release from a held image, which sets the watchdog floor
    reg_write(TIMEOUT_ADDR + 16'h10, 32'd40);
    reg_write(WDOG_EN_ADDR, 32'h0010);
    watchdog_repeat = 1'b1;
    trigger_armed   = 1'b1;
    watchdog_domain = 4;
    fw_release();
    wait_state(SEQ_WAIT_IMAGE, 100);
    exp_hang[4]    = 1'b1;
    watchdog_floor = watchdog_latency;
    check_logs();

    // Second release swept across the next drain request
    foreach (ages[index]) begin
      ages[index] = 0;
    end
    for (int step = 0; step < 2 * LATE_STEPS; step++) begin
      reg_write(TIMEOUT_ADDR + 16'h10, 32'(LATE_TIMEOUT_BASE + step % LATE_STEPS));
      fw_release();
      wait_apb(3 * (step / LATE_STEPS));
      fw_release();
      wait_state(SEQ_WAIT_IMAGE, 100);
      if (trace_on) begin
        $display("TRACE late acknowledge step %0d: request age %0d at the last release", step, release_age);
      end
      if (release_age >= 1 && release_age <= 3) begin
        ages[release_age]++;
      end else begin
        ages[0]++;
      end
      check_logs();
    end
    $display("late acknowledge: release met a request of one cycle %0d times, two %0d, three %0d, other %0d",
             ages[1], ages[2], ages[3], ages[0]);
    if (ages[1] == 0 || ages[2] == 0) begin
      fail("the release sweep did not meet a request one and two cycles old");
    end

    // Releases with every acknowledge low, which still hold RELEASE for four
    // cycles before the watchdog may count
    drain_delay[1] = -1;
    for (int step = 0; step < 4; step++) begin
      fw_release();
      wait_state(SEQ_FREEZE, 100);
    end
    drain_delay[1] = 2;

    // Back to IDLE without the watchdog
    watchdog_repeat = 1'b0;
    trigger_armed   = 1'b0;
    watchdog_domain = -1;
    watchdog_floor  = -1;
    reg_write(WDOG_EN_ADDR, 32'h0);
    fw_release();
    wait_state(SEQ_IDLE, 100);
    check_logs();
    reg_write(HANG_ADDR, 32'h0010);
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // A debug-domain read in which action 1 asserts ccu_rst_n and action 2
  // asserts apb_presetn at the first wait state. Returns whether the access
  // reached a wait state before the reset.
  task automatic read_with_reset(input logic [15:0] address, input int action, output bit mid_access,
                                 output bit error, output logic [31:0] read_data);
    if ($realtime != apb_idle_time) begin
      @(negedge apb_pclk);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    #1.25;
    mid_access = apb_pready !== 1'b1;
    error      = 1'b0;
    read_data  = apb_prdata;
    if (!mid_access) begin
      error = apb_pslverr;
      @(negedge apb_pclk);
      apb_psel      = 1'b0;
      apb_penable   = 1'b0;
      apb_idle_time = $realtime;
      return;
    end
    @(negedge apb_pclk);
    if (action == 1) begin
      ccu_rst_n = 1'b0;
      close_freeze(dbg_edge);
      seq.finish();
      drain_prev       = '0;
      stop_prev        = '0;
      unload_started   = 1'b0;
      dbg_up_known_low = 1'b1;
      for (int waits = 0; waits <= ACCESS_LIMIT; waits++) begin
        #1.25;
        if (apb_pready === 1'b1) begin
          break;
        end
        @(negedge apb_pclk);
      end
      error     = apb_pslverr;
      read_data = apb_prdata;
      if (apb_pready !== 1'b1) begin
        fail("access did not end after ccu_rst_n");
      end
      @(negedge apb_pclk);
      apb_psel      = 1'b0;
      apb_penable   = 1'b0;
      apb_idle_time = $realtime;
    end else begin
      apb_presetn = 1'b0;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      error       = 1'b1;
      read_data   = '0;
    end
  endtask

  // Stops the PLL reference until the debug domain drops, with back-to-back
  // debug reads in flight. Returns whether a read was cut off mid-access.
  task automatic lose_reference(input int offset, output bit cut_off);
    logic [31:0] read_data;
    logic [31:0] status;
    bit          error;
    int          waits;
    cut_off = 1'b0;
    repeat (offset) @(negedge apb_pclk);
    apb_idle_time = -1.0;
    ref_running = 1'b0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      raw_read(STATUS_ADDR, read_data, error, waits);
      if (error) begin
        cut_off = waits > 0;
        if (read_data !== 32'd0) begin
          fail("read data not zero on an error response");
        end
        break;
      end else if (read_data !== SEQ_FROZEN) begin
        fail($sformatf("STATUS read %0d while the reference was lost", read_data));
      end
    end
    reg_read(PLL_STATUS_ADDR, status);
    if (status[STATUS_DBG_UP]) begin
      reg_read(PLL_STATUS_ADDR, status);
    end
    if (status[STATUS_DBG_UP]) begin
      fail("DBG_UP still high after the reference was lost");
    end
    dbg_up_known_low = 1'b1;
    expect_error(1'b0, DUMP_CRC_ADDR, 32'd0, "debug read after lock loss");
    wait_apb(10);
    ref_running = 1'b1;
    wait_dbg_up();
  endtask

  task automatic test_resets();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;
    logic [31:0] read_data;
    bit          mid_access;
    bit          error;
    bit          cut_off;
    bit          any_cut;

    image = new();
    bring_up();
    dep_clear(dep_matrix);
    dep_matrix[4] = 16'h0100;
    dep_matrix[8] = 16'h0001;
    set_domains(16'h0111, dep_matrix);
    reg_write(UNLOAD_LEN_ADDR, 32'd4);
    freeze_and_dump(image, 32'h0000_0C01, 400);
    compare_written(image);

    // Lock lost while debug reads are in flight
    any_cut = 1'b0;
    for (int offset = 0; offset < 6 && !any_cut; offset++) begin
      lose_reference(offset, cut_off);
      any_cut |= cut_off;
      reg_check(STATUS_ADDR, SEQ_FROZEN, "STATUS, first access after DBG_UP");
    end
    if (!any_cut) begin
      fail("no debug read was cut off by the loss of lock");
    end
    reg_check(PLL_STATUS_ADDR, 32'h7, "PLL_STATUS with LOCK_LOST");
    irq_expect(1'b1);
    reg_write(IRQ_ENABLE_ADDR, 32'h10);
    check_frozen(image);

    // apb_presetn alone in the middle of a debug read
    read_with_reset(IMAGE_BYTES_ADDR, 2, mid_access, error, read_data);
    if (!mid_access) begin
      fail("the debug read finished before apb_presetn");
    end
    irq_expect(1'b0);
    sh_irq_enable = '0;
    repeat (3) @(negedge apb_pclk);
    apb_presetn   = 1'b1;
    apb_idle_time = $realtime;
    reg_check(DOM_ENABLE_ADDR, {16'd0, sh_dom_enable}, "first access after apb_presetn");
    reg_check(IRQ_ENABLE_ADDR, 32'd0, "IRQ_ENABLE after apb_presetn");
    reg_check(PLL_STATUS_ADDR, 32'h5, "PLL_STATUS after apb_presetn");
    reg_check(PLL_CTRL_ADDR, 32'd0, "PLL_CTRL after apb_presetn");
    check_frozen(image);

    // apb_presetn alone during a dump
    reg_write(DUMP_STATUS_ADDR, 32'h1);
    fw_release();
    wait_state(SEQ_IDLE, 100);
    reg_write(UNLOAD_LEN_ADDR, 32'd40);
    set_pattern(32'h0000_0C02, 450);
    fw_trigger();
    wait_unload_start(400);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (2) @(negedge apb_pclk);
    apb_presetn   = 1'b1;
    apb_idle_time = $realtime;
    reg_check(UNLOAD_LEN_ADDR, 32'd40, "first access after apb_presetn during a dump");
    wait_dump_done(100);
    image.dump(pattern, 40);
    check_frozen(image);
    compare_written(image);

    // ccu_rst_n alone in the middle of a debug read, with the domains frozen
    irq_expect(1'b1);
    reg_write(IRQ_ENABLE_ADDR, 32'h1F);
    wait_apb(20);
    irq_check_on = 1'b0;
    read_with_reset(DUMP_CRC_ADDR, 1, mid_access, error, read_data);
    if (!mid_access) begin
      fail("the debug read finished before ccu_rst_n");
    end
    if (!error) begin
      fail("a debug read cut off by ccu_rst_n ended without PSLVERR");
    end
    expect_error(1'b1, PLL_CTRL_ADDR, 32'h0001_0123, "PLL_CTRL write during ccu_rst_n");
    reg_check(PLL_CTRL_ADDR, PLL_CTRL_RESET, "PLL_CTRL during ccu_rst_n");
    reg_check(IRQ_ENABLE_ADDR, 32'h1F, "IRQ_ENABLE kept by ccu_rst_n");
    expect_error(1'b0, STATUS_ADDR, 32'd0, "debug read during ccu_rst_n");
    reg_write(PLL_STATUS_ADDR, 32'h2);
    irq_expect(1'b0);
    reg_check(IRQ_STATUS_ADDR, 32'd0, "IRQ_STATUS during ccu_rst_n");
    wait_apb(4);
    @(negedge apb_pclk);
    ccu_rst_n     = 1'b1;
    apb_idle_time = $realtime;
    debug_shadow_reset();
    sh_pll_cfg   = '0;
    reg_check(ID_ADDR, ID_VALUE, "first access after ccu_rst_n");
    expect_error(1'b0, IMAGE_ADDR, 32'd0, "image read before DBG_UP");
    pll_start();
    reg_check(STATUS_ADDR, 32'd0, "first access after DBG_UP");
    check_debug_reset_values();
    reg_check(PLL_STATUS_ADDR, 32'h5, "PLL_STATUS after ccu_rst_n");
    compare_written(image);

    // ccu_rst_n alone during a dump, at several points. Mask words are
    // written whole, so each word near the cut holds either its value from
    // the dump before or its value from the dump that was cut.
    reg_write(IRQ_ENABLE_ADDR, 32'h0);
    set_domains(16'h00F0, dep_matrix);
    reg_write(UNLOAD_LEN_ADDR, 32'd64);
    freeze_and_dump(image, 32'h0000_0C05, 450);
    release_to_idle();
    for (int cut = 0; cut < CUT_POINTS; cut++) begin
      cut_dump(image, cut);
      if (cut == 0) begin
        check_debug_reset_values();
      end
      set_domains(16'h00F0, dep_matrix);
      reg_write(UNLOAD_LEN_ADDR, 32'd64);
    end

    // A clean dump afterwards
    set_domains(16'h0003, dep_matrix);
    reg_write(UNLOAD_LEN_ADDR, 32'd3);
    freeze_and_dump(image, 32'h0000_0C04, 500);
    compare_written(image);
    release_to_idle();
  endtask

  // A 64-capture dump cut by ccu_rst_n, then the mask words around the cut
  // against the dump before and the dump that was cut
  localparam int CUT_POINTS = 6;

  task automatic cut_dump(input ccu_image image, input int cut);
    ccu_image    fresh;
    logic [31:0] low;
    logic [31:0] high;
    int          captures;
    int          first;
    int          last;

    fresh = new();
    set_pattern(32'h0000_0C30 + cut, 450);
    fw_trigger();
    wait_unload_start(400);
    repeat (1 + 5 * cut) @(negedge apb_pclk);
    #(0.4 * cut);
    captures  = strobes + 1;
    ccu_rst_n = 1'b0;
    close_freeze(dbg_edge);
    seq.finish();
    drain_prev       = '0;
    stop_prev        = '0;
    unload_started   = 1'b0;
    dbg_up_known_low = 1'b1;
    wait_apb(3);
    ccu_rst_n = 1'b1;
    debug_shadow_reset();
    sh_pll_cfg = '0;
    reg_check(PLL_CTRL_ADDR, PLL_CTRL_RESET, "PLL_CTRL after ccu_rst_n");
    pll_start();

    // Words around the cut
    fresh.dump(pattern, 64);
    if (trace_on) begin
      $display("TRACE cut at capture %0d", captures);
    end
    first = captures * CAPTURE_BYTES / 64 - 10;
    last  = captures * CAPTURE_BYTES / 64 + 4;
    first = first < 0 ? 0 : first;
    last  = last >= fresh.mask_words_written ? fresh.mask_words_written - 1 : last;
    for (int word = first; word <= last; word++) begin
      reg_read(MASK_ADDR + 16'(8 * word), low);
      reg_read(MASK_ADDR + 16'(8 * word + 4), high);
      if ({high, low} !== image.mask_word[word] && {high, low} !== fresh.mask_word[word]) begin
        fail($sformatf("mask word %0d after a cut at capture %0d: read %016h, before %016h, cut dump %016h", word,
                       captures, {high, low}, image.mask_word[word], fresh.mask_word[word]));
      end
      image.mask_word[word] = {high, low};
    end
    for (int word = 0; word < first; word++) begin
      image.mask_word[word] = fresh.mask_word[word];
    end
    for (int word = 0; word < fresh.words_written; word++) begin
      image.image_known[word] = 1'b0;
    end
  endtask

  // ==========================================================================
  // Test: PLL reset while frozen
  // ==========================================================================

  task automatic test_pll_frozen();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;
    bit [15:0]   drain_held;
    bit [15:0]   stop_held;
    longint      edges_before;
    realtime     pin_rise;

    image = new();
    bring_up();
    dep_clear(dep_matrix);
    dep_matrix[1] = 16'h0004;
    dep_matrix[3] = 16'h0004;
    dep_matrix[2] = 16'h0080;
    dep_matrix[6] = 16'h0080;
    set_domains(16'h00CE, dep_matrix);
    reg_write(UNLOAD_LEN_ADDR, 32'd8);
    freeze_and_dump(image, 32'h0000_0D01, 500);
    compare_written(image);
    drain_held = dom_drain_req;
    stop_held  = dom_stop_req;

    // PLL reset: the write that sets RESET keeps CFG
    reg_write(PLL_CTRL_ADDR, 32'h0001_05A5);
    reg_check(PLL_CTRL_ADDR, 32'h0001_0000, "PLL_CTRL after setting RESET");
    wait_apb(20);
    reg_check(PLL_STATUS_ADDR, 32'd0, "PLL_STATUS in PLL reset");
    dbg_up_known_low = 1'b1;
    edges_before = dbg_edge;
    expect_error(1'b0, STATUS_ADDR, 32'd0, "debug read in PLL reset");
    expect_error(1'b0, IMAGE_ADDR, 32'd0, "image read in PLL reset");
    expect_error(1'b1, CTRL_ADDR, CTRL_RELEASE, "release in PLL reset");
    reg_write(PLL_CTRL_ADDR, 32'h0001_05A5);
    reg_check(PLL_CTRL_ADDR, 32'h0001_05A5, "PLL_CTRL");
    wait_apb(40);
    if (dbg_edge != edges_before) begin
      fail("debug clock ran while the PLL was held in reset");
    end
    if (dom_drain_req !== drain_held || dom_stop_req !== stop_held) begin
      fail("requests changed while the PLL was held in reset");
    end

    // Relock: the write that clears RESET keeps CFG
    reg_write(PLL_CTRL_ADDR, 32'h0000_0F0F);
    reg_check(PLL_CTRL_ADDR, 32'h0000_05A5, "PLL_CTRL after clearing RESET");
    wait_dbg_up();
    reg_check(STATUS_ADDR, SEQ_FROZEN, "first access after relock");
    reg_write(PLL_CTRL_ADDR, 32'h0000_0333);
    reg_check(PLL_CTRL_ADDR, 32'h0000_05A5, "PLL_CTRL after a write with RESET clear");
    reg_check(PLL_STATUS_ADDR, 32'h5, "PLL_STATUS after relock");
    check_frozen(image);
    compare_written(image);
    if (dom_drain_req !== drain_held || dom_stop_req !== stop_held) begin
      fail("requests changed across the PLL reset");
    end
    release_to_idle();

    // A second dump with the relocked clock
    freeze_and_dump(image, 32'h0000_0D02, 700);
    compare_written(image);
    release_to_idle();

    // CFG written at once after the write that sets RESET, while the RESET
    // pin is still low. The pins must wait for it.
    reg_write(PLL_CTRL_ADDR, PLL_CTRL_RESET);
    reg_write(PLL_CTRL_ADDR, 32'h0001_0017);
    reg_check(PLL_CTRL_ADDR, 32'h0001_0017, "PLL_CTRL, CFG written before the RESET pin rose");
    pin_rise = -1.0;
    for (int cycle = 0; cycle < 12 && pin_rise < 0.0; cycle++) begin
      @(posedge apb_pclk);
      #0.1;
      if (ccu_pll_model_pkg::pin_reset === 1'b1) begin
        pin_rise = $realtime - 0.1;
      end
    end
    if (pin_rise < 0.0) begin
      fail("PLL RESET pin did not rise after the write that set RESET");
    end else if (pin_rise < pll_write_time + 39.9 || pin_rise > pll_write_time + 40.1) begin
      fail($sformatf("PLL RESET pin rose %0.3f ns after the write that set RESET, not 8 APB cycles",
                     pin_rise - pll_write_time));
    end
    @(posedge apb_pclk);
    #0.1;
    if (ccu_pll_model_pkg::pin_ctrl !== 12'h017) begin
      fail($sformatf("PLL CTRL pins %03h one APB cycle after the RESET pin rose, expected 017",
                     ccu_pll_model_pkg::pin_ctrl));
    end
    apb_idle_time = -1.0;

    // Relock with the new CFG
    reg_write(PLL_CTRL_ADDR, 32'h0000_0000);
    reg_check(PLL_CTRL_ADDR, 32'h0000_0017, "PLL_CTRL after clearing RESET");
    wait_dbg_up();
    reg_check(STATUS_ADDR, SEQ_IDLE, "first access after relock with the new CFG");
    reg_check(PLL_STATUS_ADDR, 32'h5, "PLL_STATUS after relock with the new CFG");
    if (ccu_pll_model_pkg::pin_ctrl !== 12'h017) begin
      fail($sformatf("PLL CTRL pins %03h after relock, expected 017", ccu_pll_model_pkg::pin_ctrl));
    end
  endtask

  // ==========================================================================
  // Test: release during unload and partial DOM_ENABLE
  // ==========================================================================

  task automatic test_unload_release();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;
    int          mismatches;

    image = new();
    bring_up();

    // Watchdog trigger with DOM_ENABLE zero sets only HANG
    reg_write(TIMEOUT_ADDR + 16'h10, 32'd100);
    reg_write(WDOG_EN_ADDR, 32'h0010);
    progress_period[4] = 0;
    wait_debug_cycles(300);
    exp_hang[4] = 1'b1;
    reg_check(STATUS_ADDR, SEQ_IDLE, "STATUS after a hang with DOM_ENABLE zero");
    check_logs();
    reg_write(WDOG_EN_ADDR, 32'h0);
    reg_write(HANG_ADDR, 32'h0010);
    progress_period[4] = 13;

    // Partial DOM_ENABLE: disabled domains 2 and 8 answer at random
    dep_clear(dep_matrix);
    dep_matrix[1] = 16'h000C;
    dep_matrix[3] = 16'h0080;
    dep_matrix[4] = 16'h0002;
    dep_matrix[9] = 16'h0110;
    dep_matrix[2] = 16'h0080;
    dep_matrix[8] = 16'h0002;
    garbage_acks[2] = 1'b1;
    garbage_acks[8] = 1'b1;
    set_domains(16'h029A, dep_matrix);
    reg_write(UNLOAD_LEN_ADDR, 32'd24);
    set_pattern(32'h0000_0E01, 500);
    fw_trigger();

    // Release as soon as the unload starts
    wait_unload_start(400);
    fw_release();
    wait_dump_done(100);
    image.dump(pattern, 24);
    wait_state(SEQ_IDLE, 100);
    reg_check(DUMP_STATUS_ADDR, {30'd0, image.overflow, 1'b1}, "DUMP_STATUS after a release in UNLOAD");
    reg_check(IMAGE_BYTES_ADDR, image.image_bytes, "IMAGE_BYTES");
    reg_check(DUMP_CRC_ADDR, image.crc, "DUMP_CRC");
    if (strobes != 23) begin
      fail($sformatf("release during the unload: %0d strobes", strobes));
    end
    compare_words(1'b1, image, 0, image.mask_words_written, mismatches);
    compare_words(1'b0, image, 0, image.words_written, mismatches);
    check_logs();

    // Release in WAIT_IMAGE keeps the held image
    set_pattern(32'h0000_0E02, 200);
    fw_trigger();
    wait_state(SEQ_WAIT_IMAGE, 40);
    check_all_dom_states(DOM_STOPPED);
    compare_written(image);
    fw_release();
    wait_state(SEQ_IDLE, 100);
    if (strobes != 0) begin
      fail("strobes in a freeze released in WAIT_IMAGE");
    end
    reg_check(DUMP_STATUS_ADDR, {30'd0, image.overflow, 1'b1}, "DUMP_STATUS after a release in WAIT_IMAGE");
    reg_check(DUMP_CRC_ADDR, image.crc, "DUMP_CRC after a release in WAIT_IMAGE");
    compare_written(image);

    // Release in FREEZE
    drain_delay[4] = -1;
    fw_trigger();
    wait_state(SEQ_FREEZE, 20);
    wait_debug_cycles(30);
    fw_release();
    wait_state(SEQ_IDLE, 100);
    drain_delay[4] = 3;
    check_logs();
  endtask

  // ==========================================================================
  // Test: dependency order, fabric domain and forced steps
  // ==========================================================================

  task automatic test_order();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;
    dom_state_e  states [DOMAINS];

    image = new();
    bring_up();

    // Fabric domain 0 that ten domains depend on, a chain 11 to 15 that ends
    // on it, a domain without drain acknowledge and one without stop
    // acknowledge
    dep_clear(dep_matrix);
    for (int i = 1; i <= 10; i++) begin
      dep_matrix[i] = 16'h0001;
    end
    dep_matrix[11] = 16'h1000;
    dep_matrix[12] = 16'h2000;
    dep_matrix[13] = 16'h4000;
    dep_matrix[14] = 16'h8000;
    dep_matrix[15] = 16'h0001;
    dep_matrix[3]  = 16'h0021;
    set_domains(16'hFFFF, dep_matrix);
    reg_write(DRAIN_TIMEOUT_ADDR, 32'd60);
    reg_write(STOP_TIMEOUT_ADDR, 32'd50);
    reg_write(UNLOAD_LEN_ADDR, 32'd2);
    drain_delay[5]  = -1;
    stop_delay[9]   = -1;
    drain_delay[12] = 20;
    stop_delay[13]  = 15;
    freeze_and_dump(image, 32'h0000_0F01, 500);
    if (seq.drain_forced != 16'h0020 || seq.stop_forced != 16'h0200) begin
      fail($sformatf("model expected forced drains %04h and stops %04h", seq.drain_forced, seq.stop_forced));
    end
    compare_written(image);
    clear_logs();
    check_logs();
    release_to_idle();

    // A waiting drain seen in DOM_STATE
    dep_clear(dep_matrix);
    dep_matrix[0] = 16'h0002;
    dep_matrix[1] = 16'h0004;
    set_domains(16'h0007, dep_matrix);
    reg_write(DRAIN_TIMEOUT_ADDR, 32'd1500);
    reg_write(UNLOAD_LEN_ADDR, 32'd1);
    drain_delay[1] = -1;
    drain_delay[5] = 2;
    stop_delay[9]  = 2;
    set_pattern(32'h0000_0F02, 500);
    fw_trigger();
    wait_debug_cycles(60);
    for (int i = 0; i < DOMAINS; i++) begin
      states[i] = DOM_STOPPED;
    end
    states[1] = DOM_DRAIN;
    states[2] = DOM_RUN;
    check_dom_states(states);
    reg_check(STATUS_ADDR, SEQ_FREEZE, "STATUS while a drain waits");
    check_logs();
    wait_dump_done(200);
    image.dump(pattern, 1);
    check_frozen(image);
    compare_written(image);
    release_to_idle();

    // A waiting stop and a drained domain behind it
    dep_clear(dep_matrix);
    dep_matrix[9] = 16'h0010;
    set_domains(16'h0210, dep_matrix);
    reg_write(STOP_TIMEOUT_ADDR, 32'd1500);
    drain_delay[1] = 2;
    stop_delay[9]  = -1;
    set_pattern(32'h0000_0F03, 500);
    fw_trigger();
    wait_debug_cycles(60);
    for (int i = 0; i < DOMAINS; i++) begin
      states[i] = DOM_STOPPED;
    end
    states[9] = DOM_STOP;
    states[4] = DOM_DRAINED;
    check_dom_states(states);
    reg_check(STATUS_ADDR, SEQ_FREEZE, "STATUS while a stop waits");
    wait_dump_done(200);
    image.dump(pattern, 1);
    check_frozen(image);
    stop_delay[9] = 2;
    clear_logs();
    release_to_idle();

    // Every drain and every stop forced
    dep_clear(dep_matrix);
    set_domains(16'hFFFF, dep_matrix);
    reg_write(DRAIN_TIMEOUT_ADDR, 32'd30);
    reg_write(STOP_TIMEOUT_ADDR, 32'd25);
    for (int i = 0; i < DOMAINS; i++) begin
      drain_delay[i] = -1;
      stop_delay[i]  = -1;
    end
    freeze_and_dump(image, 32'h0000_0F04, 500);
    if (seq.drain_forced != 16'hFFFF || seq.stop_forced != 16'hFFFF) begin
      fail("model did not force every domain");
    end
    clear_logs();
    check_logs();
    domains_default();
    release_to_idle();

    // Domain 0 depends on every other domain, so every other drain request
    // follows the drain acknowledge of domain 0 without a timeout or a cycle
    // choice
    dep_clear(dep_matrix);
    dep_matrix[0] = 16'hFFFE;
    set_domains(16'hFFFF, dep_matrix);
    reg_write(DRAIN_TIMEOUT_ADDR, 32'd500);
    reg_write(STOP_TIMEOUT_ADDR, 32'd500);
    freeze_and_dump(image, 32'h0000_0F05, 500);
    for (int j = 1; j < DOMAINS; j++) begin
      if (drain_rise_edge[j] <= drain_ack_edge[0] || drain_rise_edge[j] > drain_ack_edge[0] + REQUEST_SLACK) begin
        fail($sformatf("drain request %0d at edge %0d, drain acknowledge of domain 0 at edge %0d", j,
                       drain_rise_edge[j], drain_ack_edge[0]));
      end
    end
    reg_check(SEQ_CYCLE_ADDR, 32'd0, "SEQ_CYCLE with domain 0 depending on all others");
    release_to_idle();

    stop_bound();
    ack_meets_timeout();
    release_meets_timeout();
  endtask

  // Stop requests released by stop acknowledges that arrive together, one
  // cycle apart and to several dependents, and by a domain's own drain
  // acknowledge
  task automatic stop_bound();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;
    longint      latest;

    image = new();
    reg_write(DRAIN_TIMEOUT_ADDR, 32'd1000);
    reg_write(STOP_TIMEOUT_ADDR, 32'd1000);
    reg_write(UNLOAD_LEN_ADDR, 32'd1);
    for (int i = 0; i < 3; i++) begin
      answer_lag[i]  = i == 2 ? 2 : 1;
      drain_delay[i] = 2;
    end

    // Fan-in: domains 0 and 1 depend on domain 2
    dep_clear(dep_matrix);
    dep_matrix[0] = 16'h0004;
    dep_matrix[1] = 16'h0004;
    set_domains(16'h0007, dep_matrix);
    for (int apart = 0; apart < 2; apart++) begin
      stop_delay[0] = 6;
      stop_delay[1] = 6 + apart;
      stop_delay[2] = 2;
      freeze_and_dump(image, 32'h0000_0F10 + apart, 500);
      latest = stop_ack_edge[0] > stop_ack_edge[1] ? stop_ack_edge[0] : stop_ack_edge[1];
      if (stop_ack_edge[1] - stop_ack_edge[0] != apart) begin
        fail($sformatf("fan-in stop acknowledges %0d cycles apart, %0d intended", stop_ack_edge[1] - stop_ack_edge[0],
                       apart));
      end
      if (stop_rise_edge[2] != latest + STOP_ACK_TO_REQUEST) begin
        fail($sformatf("stop request 2 at edge %0d, last stop acknowledge of its dependents at edge %0d",
                       stop_rise_edge[2], latest));
      end
      for (int i = 0; i < 2; i++) begin
        if (stop_rise_edge[i] != drain_ack_edge[i] + STOP_ACK_TO_REQUEST) begin
          fail($sformatf("stop request %0d at edge %0d, its own drain acknowledge at edge %0d", i, stop_rise_edge[i],
                         drain_ack_edge[i]));
        end
      end
      release_to_idle();
    end

    // Fan-out: domain 2 depends on domains 0 and 1
    dep_clear(dep_matrix);
    dep_matrix[2] = 16'h0003;
    set_domains(16'h0007, dep_matrix);
    stop_delay[0] = 2;
    stop_delay[1] = 3;
    stop_delay[2] = 8;
    freeze_and_dump(image, 32'h0000_0F12, 500);
    for (int i = 0; i < 2; i++) begin
      if (stop_rise_edge[i] != stop_ack_edge[2] + STOP_ACK_TO_REQUEST) begin
        fail($sformatf("stop request %0d at edge %0d, stop acknowledge of domain 2 at edge %0d", i, stop_rise_edge[i],
                       stop_ack_edge[2]));
      end
    end
    if (stop_rise_edge[2] != drain_ack_edge[2] + STOP_ACK_TO_REQUEST) begin
      fail($sformatf("stop request 2 at edge %0d, its own drain acknowledge at edge %0d", stop_rise_edge[2],
                     drain_ack_edge[2]));
    end
    release_to_idle();
    domains_default();
  endtask

  // A drain acknowledge swept across its timeout. One that comes by the
  // timeout is accepted, one that comes more than three cycles later is
  // forced, and the outcome may change only once along the sweep. A forced
  // drain releases the stop request of the domain at the edge at which an
  // acknowledge launched one edge before the step would release it, which
  // places the step. That acknowledge is sampled in the cycle of the step
  // and must be accepted.
  localparam int SWEEP_TIMEOUT = 20;
  localparam int SWEEP_WIDTH   = 5;

  task automatic ack_meets_timeout();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;
    int          first_forced;
    longint      accepted_at [2 * SWEEP_WIDTH + 1];
    bit          forced [2 * SWEEP_WIDTH + 1];
    longint      last_accepted;

    image = new();
    dep_clear(dep_matrix);
    set_domains(16'h0001, dep_matrix);
    reg_write(DRAIN_TIMEOUT_ADDR, SWEEP_TIMEOUT);
    answer_lag[0] = 1;
    first_forced  = -1;
    last_accepted = -1;
    for (int index = 0; index <= 2 * SWEEP_WIDTH; index++) begin
      drain_delay[0] = SWEEP_TIMEOUT - SWEEP_WIDTH + index;
      freeze_and_dump(image, 32'h0000_0F20 + index, 500);
      accepted_at[index] = drain_ack_edge[0] - drain_rise_edge[0];
      forced[index]      = forced_read[0][0];
      if (forced[index]) begin
        last_accepted = stop_rise_edge[0] - drain_rise_edge[0] - STOP_ACK_TO_REQUEST;
        if (first_forced < 0) begin
          first_forced = drain_delay[0];
        end
      end else if (first_forced >= 0) begin
        fail($sformatf("drain acknowledge after %0d cycles accepted, after %0d forced", drain_delay[0], first_forced));
      end
      clear_logs();
      release_to_idle();
    end
    $display("drain acknowledge: forced from %0d cycles after its request, accepted when launched within %0d edges",
             first_forced, last_accepted);
    if (first_forced < SWEEP_TIMEOUT || first_forced > SWEEP_TIMEOUT + 3) begin
      fail($sformatf("drain acknowledge forced from %0d cycles, timeout %0d", first_forced, SWEEP_TIMEOUT));
    end
    for (int index = 0; index <= 2 * SWEEP_WIDTH; index++) begin
      if (forced[index] != (accepted_at[index] > last_accepted)) begin
        fail($sformatf("drain acknowledge launched %0d edges after its request, last accepted at %0d, forced bit %0d",
                       accepted_at[index], last_accepted, forced[index]));
      end
    end
    domains_default();
  endtask

  // A release swept across the expiry of a drain acknowledge that never
  // comes. The release applies and DRAIN_FORCED may go either way, but
  // nothing else may differ. The timeout is long enough for the APB port to
  // be idle before the release, so that its latency is the one measured. A
  // release lands only on APB cycles, so the timeout moves instead, by one
  // cycle a step.
  localparam int RELEASE_SWEEP_TIMEOUT = 120;

  task automatic release_meets_timeout();
    bit [15:0]   dep_matrix [DOMAINS];
    longint      rise;
    longint      write_edge;
    int          latency;
    int          outcomes [2];

    dep_clear(dep_matrix);
    set_domains(16'h0001, dep_matrix);
    reg_write(DRAIN_TIMEOUT_ADDR, RELEASE_SWEEP_TIMEOUT);
    reg_write(STOP_TIMEOUT_ADDR, 32'd2000);
    drain_delay[0] = -1;
    stop_delay[0]  = -1;
    latency        = -1;
    outcomes       = '{0, 0};
    for (int step = 0; step < 16; step++) begin
      if (step > 0) begin
        reg_write(DRAIN_TIMEOUT_ADDR, RELEASE_SWEEP_TIMEOUT - 2 + step % 12);
      end
      fw_trigger();
      while (!seq.active || drain_rise_edge[0] < 0) begin
        @(negedge apb_pclk);
      end
      rise = drain_rise_edge[0];
      if (latency < 0) begin
        wait_debug_cycles(RELEASE_SWEEP_TIMEOUT / 2);
      end else begin
        while (dbg_edge < rise + RELEASE_SWEEP_TIMEOUT - latency) begin
          @(negedge apb_pclk);
        end
        apb_idle_time = $realtime;
      end
      write_edge = dbg_edge;
      fw_release();
      wait_state(SEQ_IDLE, 100);
      if (latency < 0) begin
        latency = int'(release_edge - write_edge);
      end else begin
        if (trace_on) begin
          $display("TRACE release %0d cycles after the drain request, timeout %0d", release_edge - rise,
                   sh_drain_timeout);
        end
        check_logs();
        outcomes[forced_read[0][0]]++;
      end
      clear_logs();
    end
    $display("release across a drain timeout: %0d forced, %0d not forced", outcomes[1], outcomes[0]);
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      fail("the release sweep did not cross the drain timeout");
    end
    domains_default();
  endtask

  // ==========================================================================
  // Test: dependency cycles
  // ==========================================================================

  task automatic test_cycles();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;

    image = new();
    bring_up();
    reg_write(UNLOAD_LEN_ADDR, 32'd1);

    // Domains 0, 5 and 6 with 5 and 6 depending on each other
    dep_clear(dep_matrix);
    dep_matrix[5] = 16'h0041;
    dep_matrix[6] = 16'h0020;
    set_domains(16'h0061, dep_matrix);
    freeze_and_dump(image, 32'h0000_1001, 500);
    if (seq.seq_cycle != 16'h0020) begin
      fail($sformatf("model released %04h from the 0/5/6 cycle", seq.seq_cycle));
    end
    if (drain_rise_edge[5] >= drain_rise_edge[0] || drain_rise_edge[5] >= drain_rise_edge[6] ||
        stop_rise_edge[5] >= stop_rise_edge[0] || stop_rise_edge[5] >= stop_rise_edge[6]) begin
      fail($sformatf("0/5/6 cycle: drains at %0d %0d %0d, stops at %0d %0d %0d", drain_rise_edge[0], drain_rise_edge[5],
                     drain_rise_edge[6], stop_rise_edge[0], stop_rise_edge[5], stop_rise_edge[6]));
    end
    reg_check(SEQ_CYCLE_ADDR, 32'h0020, "SEQ_CYCLE of the 0/5/6 cycle");
    reg_check(DRAIN_FORCED_ADDR, 32'd0, "DRAIN_FORCED of the 0/5/6 cycle");
    reg_check(STOP_FORCED_ADDR, 32'd0, "STOP_FORCED of the 0/5/6 cycle");
    compare_written(image);
    clear_logs();
    release_to_idle();

    // Both waves stuck: no stop request before all three domains drained
    dep_clear(dep_matrix);
    dep_matrix[0] = 16'h0006;
    dep_matrix[1] = 16'h0005;
    dep_matrix[2] = 16'h0002;
    set_domains(16'h0007, dep_matrix);
    freeze_and_dump(image, 32'h0000_1004, 500);
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 3; k++) begin
        if (stop_rise_edge[i] <= drain_ack_edge[k]) begin
          fail($sformatf("stop request %0d at edge %0d, drain acknowledge of domain %0d at edge %0d", i,
                         stop_rise_edge[i], k, drain_ack_edge[k]));
        end
      end
    end
    reg_check(SEQ_CYCLE_ADDR, 32'h0003, "SEQ_CYCLE with both waves stuck");
    clear_logs();

    // Ring of three: the stop wave makes its own choice. Domain 0 drains
    // slowly, so that SEQ_CYCLE can be cleared between the two choices. The
    // held image keeps the freeze in WAIT_IMAGE.
    fw_release();
    wait_state(SEQ_IDLE, 100);
    dep_clear(dep_matrix);
    dep_matrix[0] = 16'h0002;
    dep_matrix[1] = 16'h0004;
    dep_matrix[2] = 16'h0001;
    set_domains(16'h0007, dep_matrix);
    drain_delay[0] = 300;
    fw_trigger();
    wait_debug_cycles(120);
    reg_check(SEQ_CYCLE_ADDR, 32'h0001, "SEQ_CYCLE after the drain choice");
    reg_write(SEQ_CYCLE_ADDR, 32'h0001);
    check_logs();
    wait_state(SEQ_WAIT_IMAGE, 100);
    reg_check(SEQ_CYCLE_ADDR, 32'h0001, "SEQ_CYCLE after the stop choice");
    check_all_dom_states(DOM_STOPPED);
    check_logs();
    clear_logs();
    fw_release();
    wait_state(SEQ_IDLE, 100);
    drain_delay[0] = 2;

    // A domain that depends on itself
    dep_clear(dep_matrix);
    dep_matrix[1] = 16'h0002;
    set_domains(16'h0002, dep_matrix);
    fw_trigger();
    wait_state(SEQ_WAIT_IMAGE, 100);
    reg_check(SEQ_CYCLE_ADDR, 32'h0002, "SEQ_CYCLE of a self dependency");
    check_logs();
    clear_logs();
    fw_release();
    wait_state(SEQ_IDLE, 100);
    reg_write(DUMP_STATUS_ADDR, 32'h1);

    // DEP bits that name the disabled domain 2 form no cycle
    dep_clear(dep_matrix);
    dep_matrix[0] = 16'h0004;
    dep_matrix[1] = 16'h0001;
    dep_matrix[2] = 16'h0003;
    set_domains(16'h0003, dep_matrix);
    garbage_acks[2] = 1'b1;
    freeze_and_dump(image, 32'h0000_1005, 500);
    if (drain_rise_edge[1] >= drain_rise_edge[0] || stop_rise_edge[1] >= stop_rise_edge[0]) begin
      fail("domain 0 drained or stopped before domain 1 that depends on it");
    end
    reg_check(SEQ_CYCLE_ADDR, 32'd0, "SEQ_CYCLE with DEP bits of a disabled domain");
    garbage_acks[2] = 1'b0;
    release_to_idle();

    // Ring of all sixteen domains
    for (int i = 0; i < DOMAINS; i++) begin
      dep_matrix[i] = 16'(1 << ((i + 1) % DOMAINS));
    end
    set_domains(16'hFFFF, dep_matrix);
    freeze_and_dump(image, 32'h0000_1002, 500);
    if (seq.seq_cycle != 16'h0001) begin
      fail($sformatf("model released %04h from the ring", seq.seq_cycle));
    end
    compare_written(image);
    clear_logs();
    release_to_idle();

    // Two cycles, one behind the other, and a self dependency
    dep_clear(dep_matrix);
    dep_matrix[2]  = 16'h0008;
    dep_matrix[3]  = 16'h0004;
    dep_matrix[9]  = 16'h0404;
    dep_matrix[10] = 16'h0200;
    dep_matrix[12] = 16'h1000;
    set_domains(16'h160C, dep_matrix);
    freeze_and_dump(image, 32'h0000_1003, 500);
    if (seq.seq_cycle != 16'h1204) begin
      fail($sformatf("model released %04h from two cycles and a self dependency", seq.seq_cycle));
    end
    compare_written(image);
    release_to_idle();

    every_dependency();

    // Random matrices, the later ones dense enough to hold cycles
    for (int round = 0; round < 6; round++) begin
      bit [15:0] enable;
      enable = 16'(rand32()) | 16'h0101;
      for (int i = 0; i < DOMAINS; i++) begin
        dep_matrix[i] = '0;
        for (int j = 0; j < DOMAINS; j++) begin
          if (round < 3 ? (j > i && rand32() % 4 == 0) : (rand32() % 7 == 0)) begin
            dep_matrix[i][j] = 1'b1;
          end
        end
        drain_delay[i] = rand_range(1, 9);
        stop_delay[i]  = rand_range(1, 9);
      end
      set_domains(enable, dep_matrix);
      freeze_and_dump(image, 32'h0000_1010 + round, 500);
      $display("random matrix %0d: DOM_ENABLE %04h, SEQ_CYCLE %04h", round, enable, seq.seq_cycle);
      clear_logs();
      release_to_idle();
    end
  endtask

  // Every DEP bit on its own. Eight paths through all sixteen domains hold
  // every pair of domains once, and each path is walked in both directions
  // as a chain in which every domain depends on the next. No domain has more
  // than one dependent, so a lost bit lets a request rise early. A last
  // freeze has every domain depend on itself.
  task automatic every_dependency();
    bit [15:0]   dep_matrix [DOMAINS];
    int          path [DOMAINS];
    ccu_image    image;

    image = new();
    reg_write(UNLOAD_LEN_ADDR, 32'd1);
    freeze_and_dump(image, 32'h0000_1006, 500);
    fw_release();
    wait_state(SEQ_IDLE, 100);
    for (int start = 0; start < DOMAINS / 2; start++) begin
      path[0] = start;
      for (int step = 1; step < DOMAINS / 2; step++) begin
        path[2 * step - 1] = (start + step) % DOMAINS;
        path[2 * step]     = (start - step + DOMAINS) % DOMAINS;
      end
      path[DOMAINS - 1] = (start + DOMAINS / 2) % DOMAINS;
      for (int direction = 0; direction < 2; direction++) begin
        dep_clear(dep_matrix);
        for (int step = 0; step < DOMAINS - 1; step++) begin
          if (direction == 0) begin
            dep_matrix[path[step]][path[step + 1]] = 1'b1;
          end else begin
            dep_matrix[path[step + 1]][path[step]] = 1'b1;
          end
        end
        set_domains(16'hFFFF, dep_matrix);
        fw_trigger();
        wait_state(SEQ_WAIT_IMAGE, 100);
        check_logs();
        fw_release();
        wait_state(SEQ_IDLE, 100);
      end
    end
    for (int i = 0; i < DOMAINS; i++) begin
      dep_matrix[i] = 16'(1 << i);
    end
    set_domains(16'hFFFF, dep_matrix);
    fw_trigger();
    wait_state(SEQ_WAIT_IMAGE, 100);
    reg_check(SEQ_CYCLE_ADDR, 32'hFFFF, "SEQ_CYCLE with every domain depending on itself");
    check_logs();
    clear_logs();
    fw_release();
    wait_state(SEQ_IDLE, 100);
    reg_write(DUMP_STATUS_ADDR, 32'h1);
  endtask

  // ==========================================================================
  // Test: held image, missed triggers and stuck acknowledges
  // ==========================================================================

  task automatic test_held_image();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;
    int          mismatches;

    image = new();
    bring_up();
    dep_clear(dep_matrix);
    dep_matrix[3] = 16'h0080;
    dep_matrix[7] = 16'h0001;
    set_domains(16'h0089, dep_matrix);
    reg_write(UNLOAD_LEN_ADDR, 32'd8);
    reg_write(STOP_TIMEOUT_ADDR, 32'd300);
    reg_write(TIMEOUT_ADDR + 16'hC, 32'd300);
    reg_write(WDOG_EN_ADDR, 32'h0008);
    freeze_and_dump(image, 32'h0000_1101, 500);

    // Trigger while frozen
    reg_write(CTRL_ADDR, CTRL_TRIGGER);
    exp_trig_missed[1] = 1'b1;
    check_logs();

    // Watchdog condition rising in a freeze
    reg_write(TIMEOUT_ADDR + 16'h18, 32'd0);
    reg_write(WDOG_EN_ADDR, 32'h0048);
    wait_debug_cycles(10);
    exp_hang[6]        = 1'b1;
    exp_trig_missed[0] = 1'b1;
    check_logs();
    reg_write(WDOG_EN_ADDR, 32'h0008);
    reg_write(TIMEOUT_ADDR + 16'h18, 32'hFFFF_FFFF);
    reg_write(HANG_ADDR, 32'h0040);
    reg_write(TRIG_MISSED_ADDR, 32'h3);
    check_logs();

    // Second hang while the image is held
    fw_release();
    wait_state(SEQ_IDLE, 100);
    reg_check(DUMP_STATUS_ADDR, {30'd0, image.overflow, 1'b1}, "DUMP_STATUS");
    set_pattern(32'h0000_1102, 600);
    trigger_armed      = 1'b1;
    watchdog_domain    = 3;
    progress_period[3] = 0;
    wait_state(SEQ_WAIT_IMAGE, 200);
    exp_hang[3] = 1'b1;
    wait_debug_cycles(100);
    if (strobes != 0) begin
      fail("unload started while IMAGE_HELD was set");
    end
    reg_check(STATUS_ADDR, SEQ_WAIT_IMAGE, "STATUS");
    compare_words(1'b1, image, 0, image.mask_words_written, mismatches);
    compare_words(1'b0, image, 0, image.words_written, mismatches);
    reg_check(DUMP_CRC_ADDR, image.crc, "DUMP_CRC of the held image");
    reg_write(CTRL_ADDR, CTRL_TRIGGER);
    exp_trig_missed[1] = 1'b1;
    check_logs();
    reg_write(DUMP_STATUS_ADDR, 32'h1);
    wait_dump_done(100);
    image.dump(pattern, 8);
    check_frozen(image);
    compare_written(image);

    // Stop acknowledge of domain 7 stuck across the release
    reg_write(DUMP_STATUS_ADDR, 32'h1);
    progress_period[3] = 15;
    stuck_stop[7] = 1'b1;
    fw_release();
    wait_state(SEQ_RELEASE, 20);
    wait_state(SEQ_IDLE, 200);
    exp_release_stuck[7] = 1'b1;
    check_logs();
    stuck_stop[7] = 1'b0;
    reg_write(RELEASE_STUCK_ADDR, 32'h0080);
    reg_write(HANG_ADDR, 32'hFFFF);
    reg_write(TRIG_MISSED_ADDR, 32'h3);
    check_logs();

    // A later watchdog trigger still works
    set_pattern(32'h0000_1103, 600);
    trigger_armed      = 1'b1;
    watchdog_domain    = 3;
    progress_period[3] = 0;
    wait_dump_done(200);
    exp_hang[3] = 1'b1;
    image.dump(pattern, 8);
    check_frozen(image);
    compare_written(image);
    reg_write(WDOG_EN_ADDR, 32'h0);
    progress_period[3] = 15;
    release_to_idle();

    // Every domain holds one acknowledge across the release, drain on one
    // half and stop on the other, then the other way round
    dep_clear(dep_matrix);
    set_domains(16'hFFFF, dep_matrix);
    reg_write(STOP_TIMEOUT_ADDR, 32'd120);
    reg_write(UNLOAD_LEN_ADDR, 32'd1);
    for (int pass = 0; pass < 2; pass++) begin
      freeze_and_dump(image, 32'h0000_1110 + pass, 500);
      for (int i = 0; i < DOMAINS; i++) begin
        stuck_drain[i] = (i % 2) == pass;
        stuck_stop[i]  = (i % 2) != pass;
      end
      reg_write(DUMP_STATUS_ADDR, 32'h1);
      fw_release();
      wait_state(SEQ_IDLE, 100);
      exp_release_stuck = 16'hFFFF;
      check_logs();
      for (int i = 0; i < DOMAINS; i++) begin
        stuck_drain[i] = 1'b0;
        stuck_stop[i]  = 1'b0;
      end
      reg_write(RELEASE_STUCK_ADDR, 32'hFFFF);
      check_logs();
    end

    held_acknowledges();
    idle_hangs();
    trigger_meets_hang();
  endtask

  // Domain 1 depends on domain 0 and holds one acknowledge high from before
  // the trigger. Held for ever, the step is forced and the next request
  // waits for the timeout. The release then logs RELEASE_STUCK, and in the
  // next freeze the same happens. Falling and rising again, the acknowledge
  // is accepted.
  localparam int HOLD_DRAIN_TIMEOUT = 60;
  localparam int HOLD_STOP_TIMEOUT  = 50;

  task automatic held_acknowledges();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;
    int          hold;
    longint      gap;

    image = new();
    domains_default();
    dep_clear(dep_matrix);
    dep_matrix[1] = 16'h0001;
    set_domains(16'h0003, dep_matrix);
    reg_write(DRAIN_TIMEOUT_ADDR, HOLD_DRAIN_TIMEOUT);
    reg_write(STOP_TIMEOUT_ADDR, HOLD_STOP_TIMEOUT);
    reg_write(UNLOAD_LEN_ADDR, 32'd1);
    for (int stop = 0; stop < 2; stop++) begin
      for (int pass = 0; pass < 3; pass++) begin
        hold = pass < 2 ? 0 : 6;
        if (stop) begin
          stop_hold[1] = hold;
        end else begin
          drain_hold[1] = hold;
        end
        freeze_and_dump(image, 32'h0000_1120 + 3 * stop + pass, 500);
        if (forced_read[stop][1] != (pass < 2)) begin
          fail($sformatf("held %s acknowledge, pass %0d: forced bit %0d", stop ? "stop" : "drain", pass,
                         forced_read[stop][1]));
        end
        gap = stop ? stop_rise_edge[0] - stop_rise_edge[1] : drain_rise_edge[0] - drain_rise_edge[1];
        if (pass < 2 && gap < (stop ? HOLD_STOP_TIMEOUT : HOLD_DRAIN_TIMEOUT)) begin
          fail($sformatf("%s request 0 only %0d cycles after the held request of domain 1", stop ? "stop" : "drain",
                         gap));
        end
        clear_logs();
        reg_write(DUMP_STATUS_ADDR, 32'h1);
        fw_release();
        wait_state(SEQ_IDLE, 100);
        if (pass < 2) begin
          exp_release_stuck[1] = 1'b1;
        end
        check_logs();
        reg_write(RELEASE_STUCK_ADDR, 32'hFFFF);
      end
      drain_hold[1] = -1;
      stop_hold[1]  = -1;
    end
  endtask

  // Hang conditions that rise while STATE is still IDLE. Domains 2 and 11
  // give their last pulse at one edge, with timeouts of 50 and 51, so the
  // second condition rises one edge after the first and one edge before
  // STATE leaves IDLE. Both set HANG, and neither is logged as missed. With
  // a timeout of 52 the second condition would rise at the edge at which
  // STATE leaves IDLE, where the counts are already held.
  task automatic idle_hangs();
    bit [15:0] dep_matrix [DOMAINS];
    ccu_image  image;
    longint    last_pulse;

    image = new();
    domains_default();
    clear_logs();
    dep_clear(dep_matrix);
    set_domains(16'h0001, dep_matrix);
    reg_write(UNLOAD_LEN_ADDR, 32'd1);
    reg_write(TIMEOUT_ADDR + 16'h08, 32'd50);
    for (int pass = 0; pass < 2; pass++) begin
      reg_write(TIMEOUT_ADDR + 16'h2C, 32'd51 + pass);
      reg_write(WDOG_EN_ADDR, 32'h0804);
      set_pattern(32'h0000_1130 + pass, 500);
      trigger_armed       = 1'b1;
      watchdog_domain     = 2;
      last_pulse          = dbg_edge + 4;
      progress_period[2]  = 0;
      progress_period[11] = 0;
      pulse_edge[2]       = last_pulse;
      pulse_edge[11]      = last_pulse;
      wait_dump_done(200);
      exp_hang = pass == 0 ? 16'h0804 : 16'h0004;
      image.dump(pattern, 1);
      check_frozen(image);
      check_irq_status(5'h03);
      reg_write(WDOG_EN_ADDR, 32'h0);
      domains_default();
      release_to_idle();
      clear_logs();
    end
  endtask

  // Plans a firmware trigger write. The APB front end launches its request
  // at the first rising edge of apb_pclk in the access, and that edge is
  // kept at least a fifth of a debug period away from any debug edge, so
  // that the cycle in which the trigger arrives is fixed. Returns the APB
  // cycles to wait from now and the debug edges counted at the launch edge.
  localparam real APB_PERIOD = 5.0;

  task automatic plan_trigger(output int apb_cycles, output longint launch_edges);
    realtime first_rise;
    longint  first_edge;
    real     period;
    real     position;
    @(posedge dbg_clk_out);
    #0.1;
    first_rise = dbg_rise_time;
    first_edge = dbg_edge;
    repeat (11) @(posedge dbg_clk_out);
    #0.1;
    period = (dbg_rise_time - first_rise) / 11.0;
    @(negedge apb_pclk);
    apb_cycles = 24;
    position   = ($realtime + APB_PERIOD * apb_cycles + APB_PERIOD / 2.0 - first_rise) / period;
    if (position - $floor(position) < 0.2 || position - $floor(position) > 0.8) begin
      apb_cycles++;
      position += APB_PERIOD / period;
    end
    launch_edges  = first_edge + longint'($floor(position));
    apb_idle_time = $realtime;
  endtask

  // A firmware trigger that reaches the sequencer in the cycle in which the
  // hang condition of domain 7 rises starts the freeze one cycle before the
  // watchdog's own would have. The hang joins that freeze and neither
  // trigger is logged as missed. The latencies from the pulse and from the
  // write's launch edge to the drain request are measured first. The single
  // pulse of domain 7 is then placed from three cycles early to one cycle
  // late against that case.
  localparam int HANG_TIMEOUT = 100;

  task automatic trigger_meets_hang();
    ccu_image image;
    int       apb_cycles;
    longint   launch_edges;
    longint   hang_latency;
    longint   trigger_latency;
    longint   ahead;

    image = new();
    domains_default();
    reg_write(TIMEOUT_ADDR + 16'h1C, HANG_TIMEOUT);
    reg_write(WDOG_EN_ADDR, 32'h0080);

    // Watchdog alone
    set_pattern(32'h0000_1140, 500);
    trigger_armed      = 1'b1;
    watchdog_domain    = 7;
    progress_period[7] = 0;
    pulse_edge[7]      = dbg_edge + 4;
    wait_dump_done(200);
    hang_latency = drain_rise_edge[0] - pulse_edge[7];
    exp_hang[7]  = 1'b1;
    image.dump(pattern, 1);
    check_frozen(image);
    domains_default();
    release_to_idle();
    clear_logs();

    // Firmware alone
    set_pattern(32'h0000_1141, 500);
    plan_trigger(apb_cycles, launch_edges);
    wait_apb(apb_cycles);
    fw_trigger();
    wait_dump_done(200);
    trigger_latency = drain_rise_edge[0] - launch_edges;
    image.dump(pattern, 1);
    check_frozen(image);
    release_to_idle();

    // Pulse sweep
    for (int offset = 3; offset >= -1; offset--) begin
      set_pattern(32'h0000_1145 + offset, 500);
      plan_trigger(apb_cycles, launch_edges);
      progress_period[7] = 0;
      pulse_edge[7]      = launch_edges + trigger_latency - hang_latency + 1 + offset;
      wait_apb(apb_cycles);
      fw_trigger();
      wait_dump_done(200);
      ahead = pulse_edge[7] + hang_latency - drain_rise_edge[0];
      if (trace_on) begin
        $display("TRACE freeze %0d cycles ahead of the watchdog of domain 7", ahead);
      end
      if (ahead != 1 + offset) begin
        fail($sformatf("freeze started %0d cycles ahead of the watchdog, planned %0d", ahead, 1 + offset));
      end
      exp_hang[7] = ahead <= 1;
      image.dump(pattern, 1);
      check_frozen(image);
      domains_default();
      release_to_idle();
      clear_logs();
    end
    reg_write(WDOG_EN_ADDR, 32'h0);
  endtask

  // ==========================================================================
  // Test: image capacity and data extremes
  // ==========================================================================

  task automatic test_capacity();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;
    int          mismatches;

    image = new();
    bring_up();
    dep_clear(dep_matrix);
    dep_matrix[0] = 16'h0002;
    set_domains(16'h0003, dep_matrix);

    // All-zero data
    reg_write(UNLOAD_LEN_ADDR, 32'd8);
    freeze_and_dump(image, 32'h0000_1201, 1000);
    compare_words(1'b1, image, 0, 16, mismatches);
    release_to_idle();

    // Exactly at capacity: 256 captures without a zero byte
    reg_write(UNLOAD_LEN_ADDR, 32'd256);
    freeze_and_dump(image, 32'h0000_1202, 0);
    compare_words(1'b1, image, 0, 2, mismatches);
    compare_words(1'b1, image, 510, 2, mismatches);
    compare_words(1'b0, image, 0, 2, mismatches);
    compare_words(1'b0, image, 2047, 2, mismatches);
    compare_words(1'b0, image, IMAGE_WORDS - 2, 2, mismatches);
    release_to_idle();

    // One capture more: bytes beyond the image are dropped
    reg_write(UNLOAD_LEN_ADDR, 32'd257);
    freeze_and_dump(image, 32'h0000_1203, 0);
    compare_words(1'b1, image, 510, 4, mismatches);
    compare_words(1'b0, image, 0, 1, mismatches);
    compare_words(1'b0, image, IMAGE_WORDS - 2, 2, mismatches);
    release_to_idle();

    // A short dump with a partial last word leaves older words in place
    reg_write(UNLOAD_LEN_ADDR, 32'd3);
    freeze_and_dump(image, 32'h0000_1204, 500);
    if (image.image_bytes % 8 == 0) begin
      fail("capacity test pattern ends on a whole word");
    end
    compare_words(1'b1, image, 0, 8, mismatches);
    compare_words(1'b0, image, 0, image.words_written + 2, mismatches);
    compare_words(1'b0, image, IMAGE_WORDS - 1, 1, mismatches);
    release_to_idle();

    // Back-to-back dumps of falling length: words beyond each dump keep the
    // contents of the one before
    for (int length = 4; length >= 1; length--) begin
      reg_write(UNLOAD_LEN_ADDR, length);
      freeze_and_dump(image, 32'h0000_1210 + length, 400);
      compare_words(1'b1, image, 0, 10, mismatches);
      compare_words(1'b0, image, 0, image.words_written + 3, mismatches);
      release_to_idle();
    end
  endtask

  // ==========================================================================
  // Test: interrupts
  // ==========================================================================

  task automatic check_irq_status(input logic [4:0] causes);
    reg_check(IRQ_STATUS_ADDR, {27'd0, causes}, "IRQ_STATUS");
  endtask

  // Every enable pattern, irq following each
  task automatic sweep_enables(input logic [4:0] causes);
    logic [4:0] enable;
    for (int step = 1; step <= 32; step++) begin
      enable = 5'(step);
      irq_expect(|(enable & causes));
      reg_write(IRQ_ENABLE_ADDR, {27'd0, enable});
      reg_check(IRQ_ENABLE_ADDR, {27'd0, enable}, "IRQ_ENABLE");
      wait_apb(18);
    end
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      enable = 5'h1F;
      irq_expect(|(enable & causes));
      reg_write(IRQ_ENABLE_ADDR, {27'd0, enable});
      wait_apb(18);
      enable[bit_index] = 1'b0;
      irq_expect(|(enable & causes));
      reg_write(IRQ_ENABLE_ADDR, {27'd0, enable});
      wait_apb(18);
    end
  endtask

  // Clears one cause at its source with every enable set
  task automatic clear_cause(input logic [15:0] address, input logic [31:0] value, input logic [4:0] remaining);
    irq_expect(1'b1);
    reg_write(IRQ_ENABLE_ADDR, 32'h1F);
    wait_apb(20);
    irq_expect(remaining != 0);
    reg_write(address, value);
    wait_apb(20);
    check_irq_status(remaining);
  endtask

  task automatic test_interrupts();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;
    longint      edges_before;
    realtime     drop_time;
    logic [31:0] status_value;
    bit          status_error;
    int          status_waits;
    real         stop_apb_cycles;

    image = new();
    bring_up();
    dep_clear(dep_matrix);
    dep_matrix[1] = 16'h0001;
    set_domains(16'h0003, dep_matrix);
    reg_write(UNLOAD_LEN_ADDR, 32'd2);
    irq_expect(1'b0);
    reg_write(IRQ_ENABLE_ADDR, 32'h1F);
    wait_apb(20);
    check_irq_status(5'h00);

    // HANG
    irq_expect(1'b0);
    reg_write(IRQ_ENABLE_ADDR, 32'h0);
    reg_write(DOM_ENABLE_ADDR, 32'h0);
    reg_write(TIMEOUT_ADDR + 16'h20, 32'd80);
    reg_write(WDOG_EN_ADDR, 32'h0100);
    progress_period[8] = 0;
    wait_debug_cycles(200);
    exp_hang[8] = 1'b1;
    check_irq_status(5'h01);
    sweep_enables(5'h01);
    reg_write(WDOG_EN_ADDR, 32'h0);
    progress_period[8] = 20;
    clear_cause(HANG_ADDR, 32'h0100, 5'h00);
    reg_write(DOM_ENABLE_ADDR, 32'h0003);

    // DUMP_DONE
    irq_check_on = 1'b0;
    freeze_and_dump(image, 32'h0000_1301, 500);
    irq_expect(1'b1);
    wait_apb(20);
    check_irq_status(5'h02);
    check_logs();
    sweep_enables(5'h02);
    check_logs();
    check_irq_status(5'h02);

    // TRIG_MISSED and DUMP_DONE together
    reg_write(CTRL_ADDR, CTRL_TRIGGER);
    exp_trig_missed[1] = 1'b1;
    wait_apb(10);
    check_irq_status(5'h06);
    check_logs();
    sweep_enables(5'h06);
    check_irq_status(5'h06);
    clear_cause(DUMP_STATUS_ADDR, 32'h1, 5'h04);
    clear_cause(TRIG_MISSED_ADDR, 32'h2, 5'h00);
    fw_release();
    wait_state(SEQ_IDLE, 100);

    // SEQ_FAULT from a forced drain
    reg_write(DRAIN_TIMEOUT_ADDR, 32'd40);
    drain_delay[1] = -1;
    irq_check_on = 1'b0;
    freeze_and_dump(image, 32'h0000_1302, 500);
    irq_expect(1'b1);
    wait_apb(20);
    check_irq_status(5'h0A);
    irq_expect(1'b1);
    reg_write(DUMP_STATUS_ADDR, 32'h1);
    wait_apb(20);
    check_irq_status(5'h08);
    sweep_enables(5'h08);
    clear_cause(DRAIN_FORCED_ADDR, 32'h0002, 5'h00);
    drain_delay[1] = 2;
    fw_release();
    wait_state(SEQ_IDLE, 100);

    // LOCK_LOST
    irq_check_on = 1'b0;
    ref_running  = 1'b0;
    wait_apb(30);
    ref_running = 1'b1;
    wait_dbg_up();
    irq_expect(1'b1);
    wait_apb(20);
    check_irq_status(5'h10);
    sweep_enables(5'h10);
    clear_cause(PLL_STATUS_ADDR, 32'h2, 5'h00);
    reg_check(PLL_STATUS_ADDR, 32'h5, "PLL_STATUS after clearing LOCK_LOST");

    // LOCK_LOST from a drop of lock of 3 ns, which falls between two rising
    // edges of apb_pclk, so only the lock filter can see it
    irq_expect(1'b0);
    reg_write(IRQ_ENABLE_ADDR, 32'h10);
    wait_apb(20);
    @(posedge apb_pclk);
    irq_expect(1'b1);
    #1.0;
    ccu_pll_model_pkg::drop_lock(3.0);
    drop_time    = $realtime;
    edges_before = dbg_edge;
    wait_apb(10);
    if (dbg_edge - edges_before > longint'(($realtime - drop_time) / pll_period()) - LOCK_FILTER_CYCLES) begin
      fail($sformatf("debug clock ran %0d cycles in the %0.1f ns after a drop of lock", dbg_edge - edges_before,
                     $realtime - drop_time));
    end
    reg_check(PLL_STATUS_ADDR, 32'h7, "PLL_STATUS after a 3 ns drop of lock");
    check_irq_status(5'h10);
    wait_dbg_up();
    reg_check(STATUS_ADDR, SEQ_IDLE, "first access after the 3 ns drop of lock");
    irq_expect(1'b0);
    reg_write(PLL_STATUS_ADDR, 32'h2);
    reg_check(PLL_STATUS_ADDR, 32'h5, "PLL_STATUS after clearing LOCK_LOST of the 3 ns drop");
    wait_apb(20);
    check_irq_status(5'h00);

    // LOCK_LOST from a loss of lock that stops the PLL output for 200 ns. The
    // lock filter gets no clock edge while LOCK is low, and only the APB-side
    // synchronizer of LOCK can see the fall.
    irq_expect(1'b1);
    ccu_pll_model_pkg::stop_output(200.0);
    @(negedge ccu_pll_model_pkg::pin_lock);
    drop_time = $realtime;
    do begin
      raw_read(PLL_STATUS_ADDR, status_value, status_error, status_waits);
      stop_apb_cycles = (access_end_time - drop_time) / 5.0;
    end while (!status_value[STATUS_LOCK_LOST] && stop_apb_cycles <= LOCK_LOST_CYCLES);
    if (status_error || status_value[1:0] !== 2'b10 || stop_apb_cycles > LOCK_LOST_CYCLES) begin
      fail($sformatf("PLL_STATUS read 0x%08h %0.1f APB cycles after LOCK fell with the PLL output stopped",
                     status_value, stop_apb_cycles));
    end else if (trace_on) begin
      $display("TRACE LOCK_LOST read 1 %0.1f APB cycles after LOCK fell with the PLL output stopped", stop_apb_cycles);
    end
    check_irq_status(5'h10);
    @(posedge ccu_pll_model_pkg::pin_lock);
    edges_before = dbg_edge;
    wait_apb(4);
    wait_dbg_up();
    reg_check(PLL_STATUS_ADDR, 32'h7, "PLL_STATUS after the PLL output restarted");
    reg_check(STATUS_ADDR, SEQ_IDLE, "STATUS after the PLL output restarted");
    if (dbg_edge == edges_before) begin
      fail("no debug clock edge after the PLL output and LOCK returned");
    end
    irq_expect(1'b0);
    reg_write(PLL_STATUS_ADDR, 32'h2);
    reg_check(PLL_STATUS_ADDR, 32'h5, "PLL_STATUS after clearing LOCK_LOST of the stopped output");
    wait_apb(20);
    check_irq_status(5'h00);
    reg_write(IRQ_ENABLE_ADDR, 32'h1F);

    // apb_presetn clears the enables and irq
    irq_check_on = 1'b0;
    set_pattern(32'h0000_1303, 500);
    fw_trigger();
    wait_dump_done(100);
    image.dump(pattern, 2);
    irq_expect(1'b1);
    wait_apb(20);
    @(negedge apb_pclk);
    irq_expect(1'b0);
    apb_presetn = 1'b0;
    @(negedge apb_pclk);
    apb_presetn   = 1'b1;
    apb_idle_time = $realtime;
    sh_irq_enable = '0;
    irq_expect(1'b0);
    reg_check(IRQ_ENABLE_ADDR, 32'd0, "IRQ_ENABLE after apb_presetn");
    check_irq_status(5'h02);
    check_frozen(image);
    release_to_idle();
  endtask

  // ==========================================================================
  // Test: test mode
  // ==========================================================================

  task automatic test_test_mode();
    bit [15:0]   dep_matrix [DOMAINS];
    ccu_image    image;

    image = new();

    // Enter shift mode with both resets asserted
    ccu_rst_n   = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(negedge apb_pclk);
    monitor_start();
    @(negedge apb_pclk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (2) @(negedge apb_pclk);
    ccu_rst_n   = 1'b1;
    apb_presetn = 1'b1;
    for (int i = 0; i < DOMAINS; i++) begin
      garbage_acks[i] = 1'b1;
    end

    // Shift with every input toggling
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(negedge scan_clk);
      scan_in     = 16'(rand32());
      apb_psel    = rand32() % 2 == 0;
      apb_penable = rand32() % 2 == 0;
      apb_pwrite  = rand32() % 2 == 0;
      apb_paddr   = 16'(rand32());
      apb_pwdata  = rand32();
      dump_chain  = random_chains();
      if (cycle == 150) begin
        scan_en = 1'b0;
      end
      if (cycle == 200) begin
        scan_en = 1'b1;
      end
    end

    // Leave shift mode with both resets asserted
    ccu_rst_n   = 1'b0;
    apb_presetn = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(negedge apb_pclk);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    repeat (2) @(negedge apb_pclk);
    domains_default();

    // Normal operation afterwards
    bring_up();
    check_debug_reset_values();
    dep_clear(dep_matrix);
    dep_matrix[0] = 16'h0002;
    set_domains(16'h0003, dep_matrix);
    reg_write(UNLOAD_LEN_ADDR, 32'd2);
    freeze_and_dump(image, 32'h0000_1401, 500);
    compare_written(image);
    release_to_idle();
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  function automatic int unsigned name_seed(string name);
    int unsigned seed;
    seed = 32'h811C9DC5;
    for (int index = 0; index < name.len(); index++) begin
      seed = (seed ^ name[index]) * 32'h01000193;
    end
    return seed == 0 ? 1 : seed;
  endfunction

  realtime run_limit = 1_000_000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace_on  = $test$plusargs("trace");
    rng_state = name_seed(test_name);
    domains_default();
    debug_shadow_reset();
    for (int i = 0; i < DOMAINS; i++) begin
      drain_pin_q[i]       = 1'b0;
      drain_pin_qq[i]      = 1'b0;
      stop_pin_q[i]        = 1'b0;
      stop_pin_qq[i]       = 1'b0;
      drain_run[i]         = 0;
      stop_run[i]          = 0;
      drain_rise_edge[i]   = -1;
      stop_rise_edge[i]    = -1;
      drain_ack_edge[i]    = -1;
      stop_ack_edge[i]     = -1;
      drain_gap[i]         = 0;
      stop_gap[i]          = 0;
      last_pulse_edge[i]   = 0;
      domain_running[i]    = 1'b1;
    end
    set_pattern(1, 500);
    if (crc32_string("123456789") != 32'hCBF43926) begin
      fail("CRC-32 model does not give the check value");
    end

    #1;
    ccu_rst_n = 1'b0;

    case (test_name)
      "workload":       test_workload();
      "registers":      test_registers();
      "freeze_release": test_freeze_release();
      "resets":         test_resets();
      "pll_frozen":     test_pll_frozen();
      "unload_release": test_unload_release();
      "order":          test_order();
      "cycles":         test_cycles();
      "held_image":     test_held_image();
      "capacity":       test_capacity();
      "interrupts":     test_interrupts();
      "test_mode":      test_test_mode();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    wait_apb(4);
    $display("%s: %0d freezes, %0d stop requests timed from a stop and %0d from a drain acknowledge", test_name, freezes,
             ack_checks, drain_ack_checks);
    $display("%s: %0d relocks and %0d gate closes timed, longest access %0d waits, %0d debug cycles", test_name,
             relock_checks, close_checks, longest_wait, dbg_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (test_name != "workload") begin
      run_limit = 300_000.0;
    end
    #(run_limit);
    $display("ERROR %0.3f ns: watchdog, test %s still running", $realtime, test_name);
    $display("BENCH FAIL: watchdog in test %s", test_name);
    $finish;
  end

endmodule
