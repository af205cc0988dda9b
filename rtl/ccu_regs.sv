// ----------------------------------------------------------------------------
// ccu_regs.sv   Debug-domain registers and APB access port
// ----------------------------------------------------------------------------

module ccu_regs (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         request,
  input  logic [15:2]  request_address,
  input  logic [31:0]  request_wdata,
  input  logic         request_write,
  input  logic         request_tag,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_error,
  output logic         ack_tag,

  output logic [15:0]  dom_enable,
  output logic [255:0] dependency,
  output logic [19:0]  drain_timeout,
  output logic [19:0]  stop_timeout,
  output logic         firmware_trigger,
  output logic         release_request,
  output logic         image_held,
  input  logic [2:0]   sequencer_state,
  input  logic [63:0]  domain_state,
  input  logic         missed_watchdog,
  input  logic         missed_firmware,
  input  logic [15:0]  drain_forced_set,
  input  logic [15:0]  stop_forced_set,
  input  logic [15:0]  seq_cycle_set,
  input  logic [15:0]  release_stuck_set,

  output logic [15:0]  watchdog_enable,
  output logic [511:0] timeout,
  input  logic [15:0]  hang_set,
  input  logic [511:0] count,

  output logic [9:0]   unload_length,
  input  logic         dump_busy,
  input  logic         dump_done,
  input  logic         overflow,
  input  logic [16:0]  image_bytes,
  input  logic [31:0]  dump_crc,
  output logic         read_request,
  output logic         read_mask,
  output logic [11:0]  read_word,
  output logic         read_high,
  input  logic         read_valid,
  input  logic [31:0]  read_data,

  output logic [3:0]   irq_causes
);

  // --------------------------------------------------------------------------
  // Register indices in the 0x100 block
  // --------------------------------------------------------------------------

  localparam logic [4:0] CTRL          = 5'd0;
  localparam logic [4:0] STATUS        = 5'd1;
  localparam logic [4:0] DOM_ENABLE    = 5'd2;
  localparam logic [4:0] WDOG_EN       = 5'd3;
  localparam logic [4:0] HANG          = 5'd4;
  localparam logic [4:0] TRIG_MISSED   = 5'd5;
  localparam logic [4:0] DRAIN_FORCED  = 5'd6;
  localparam logic [4:0] STOP_FORCED   = 5'd7;
  localparam logic [4:0] SEQ_CYCLE     = 5'd8;
  localparam logic [4:0] RELEASE_STUCK = 5'd9;
  localparam logic [4:0] DRAIN_TIMEOUT = 5'd10;
  localparam logic [4:0] STOP_TIMEOUT  = 5'd11;
  localparam logic [4:0] UNLOAD_LEN    = 5'd12;
  localparam logic [4:0] DUMP_STATUS   = 5'd13;
  localparam logic [4:0] IMAGE_BYTES   = 5'd14;
  localparam logic [4:0] DUMP_CRC      = 5'd15;
  localparam logic [4:0] DOM_STATE_LO  = 5'd16;
  localparam logic [4:0] DOM_STATE_HI  = 5'd17;

  localparam int UNLOAD_MAX = 512;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    DECODE = 3'd1,
    SELECT = 3'd2,
    MEMORY = 3'd3,
    RESULT = 3'd4,
    HOLD   = 3'd5
  } phase_t;

  typedef struct packed {
    logic ctrl;
    logic dom_enable;
    logic wdog_en;
    logic hang;
    logic trig_missed;
    logic drain_forced;
    logic stop_forced;
    logic seq_cycle;
    logic release_stuck;
    logic drain_timeout;
    logic stop_timeout;
    logic unload_len;
    logic dump_status;
    logic dep;
    logic timeout;
  } write_strobe_t;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic          request_seen;
  logic          armed;
  logic          accept;
  logic          finish;
  phase_t        phase;

  logic [15:2]   address;
  logic [31:0]   wdata;
  logic          write;
  logic [4:0]    misc_index;
  logic [3:0]    array_index;

  logic          block_hit;
  logic          misc_hit;
  logic          misc_known;
  logic          dep_hit;
  logic          timeout_hit;
  logic          count_hit;
  logic          mask_hit;
  logic          image_hit;
  logic          unload_bad;
  logic          decode_error;
  write_strobe_t decoded;

  write_strobe_t strobe;
  logic [17:1]   misc_select;
  logic [15:0]   dep_select;
  logic [15:0]   timeout_select;
  logic [15:0]   count_select;
  logic          memory_read;
  logic          error_known;

  logic          config_open;
  logic          config_write;
  logic          config_refused;
  logic          trigger_refused;
  logic          busy_refused;
  logic          memory_go;

  logic [15:0][15:0] dep;
  logic [15:0][31:0] timeout_word;
  logic [31:0]   count_word [16];
  logic [15:0]   hang;
  logic [1:0]    trig_missed;
  logic [15:0]   drain_forced;
  logic [15:0]   stop_forced;
  logic [15:0]   seq_cycle;
  logic [15:0]   release_stuck;

  logic [15:0]   index_onehot;
  logic [31:0]   misc_value;
  logic [31:0]   array_value;
  logic [31:0]   misc_partial;
  logic [31:0]   array_partial;

  // --------------------------------------------------------------------------
  // Request synchronizer and acceptance
  // --------------------------------------------------------------------------

  // Left without reset so that its output is a real sample of the request
  // when the debug reset ends. A request is accepted only after it has been
  // seen low since reset, so one left high across a reset is never taken.
  ccu_sync u_request_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign accept = (phase == IDLE) & armed & request_seen;
  assign finish = (phase == RESULT) | ((phase == MEMORY) & read_valid);

  always_ff @(posedge clock) begin
    if (!reset_n)
      armed <= 1'b0;
    else
      armed <= ~request_seen | (armed & ~accept);
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      address <= request_address;
      wdata   <= request_wdata;
      write   <= request_write;
      ack_tag <= request_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (accept)
            phase <= DECODE;
        end
        DECODE: begin
          phase <= SELECT;
        end
        SELECT: begin
          if (memory_go)
            phase <= MEMORY;
          else
            phase <= RESULT;
        end
        MEMORY: begin
          if (read_valid)
            phase <= HOLD;
        end
        RESULT: begin
          phase <= HOLD;
        end
        default: begin
          if (!request_seen)
            phase <= IDLE;
        end
      endcase
    end
  end

  // The acknowledge is reset at once with the debug reset, because the
  // APB side reads it while the debug clock may be stopped.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      ack <= 1'b0;
    else if (finish)
      ack <= 1'b1;
    else if (!request_seen)
      ack <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  assign misc_index  = address[6:2];
  assign array_index = address[5:2];

  assign block_hit   = (address[15:12] == 4'h0);
  assign misc_hit    = block_hit & (address[11:7] == 5'b00010);
  assign misc_known  = misc_index <= DOM_STATE_HI;
  assign dep_hit     = block_hit & (address[11:6] == 6'b001000);
  assign timeout_hit = block_hit & (address[11:6] == 6'b001100);
  assign count_hit   = block_hit & (address[11:6] == 6'b010000);
  assign mask_hit    = (address[15:13] == 3'b010);
  assign image_hit   = address[15];

  assign unload_bad = (wdata[9:0] == 10'd0) | (wdata[9:0] > 10'(UNLOAD_MAX));

  for (genvar i = 0; i < 16; i++) begin : g_index
    assign index_onehot[i] = array_index == 4'(i);
  end

  always_comb begin
    decoded = '0;
    if (write && misc_hit) begin
      case (misc_index)
        CTRL:          decoded.ctrl          = 1'b1;
        DOM_ENABLE:    decoded.dom_enable    = 1'b1;
        WDOG_EN:       decoded.wdog_en       = 1'b1;
        HANG:          decoded.hang          = 1'b1;
        TRIG_MISSED:   decoded.trig_missed   = 1'b1;
        DRAIN_FORCED:  decoded.drain_forced  = 1'b1;
        STOP_FORCED:   decoded.stop_forced   = 1'b1;
        SEQ_CYCLE:     decoded.seq_cycle     = 1'b1;
        RELEASE_STUCK: decoded.release_stuck = 1'b1;
        DRAIN_TIMEOUT: decoded.drain_timeout = 1'b1;
        STOP_TIMEOUT:  decoded.stop_timeout  = 1'b1;
        UNLOAD_LEN:    decoded.unload_len    = 1'b1;
        DUMP_STATUS:   decoded.dump_status   = 1'b1;
        default:       ;
      endcase
    end
    decoded.dep     = write & dep_hit;
    decoded.timeout = write & timeout_hit;
  end

  assign decode_error = ~((misc_hit & misc_known) | dep_hit | timeout_hit | count_hit | mask_hit | image_hit)
                      | (write & (mask_hit | image_hit))
                      | (write & misc_hit & (misc_index == UNLOAD_LEN) & unload_bad);

  always_ff @(posedge clock) begin
    if (!reset_n || phase != DECODE) begin
      strobe         <= '0;
      misc_select    <= '0;
      dep_select     <= '0;
      timeout_select <= '0;
      count_select   <= '0;
      memory_read    <= 1'b0;
      error_known    <= 1'b0;
    end else begin
      strobe         <= decode_error ? '0 : decoded;
      for (int k = 1; k <= 17; k++)
        misc_select[k] <= ~write & misc_hit & (misc_index == 5'(k));
      dep_select     <= {16{~write & dep_hit}} & index_onehot;
      timeout_select <= {16{~write & timeout_hit}} & index_onehot;
      count_select   <= {16{~write & count_hit}} & index_onehot;
      memory_read    <= ~write & (mask_hit | image_hit);
      error_known    <= decode_error;
    end
  end

  // --------------------------------------------------------------------------
  // Write permission
  // --------------------------------------------------------------------------

  // A configuration write that meets a freezing watchdog trigger in the same
  // cycle is refused as if the freeze had started first, so the sequencer
  // never sees its configuration change under a freeze.
  assign config_open    = (sequencer_state == 3'd0) & ~(|hang_set & |dom_enable);
  assign config_write   = strobe.dom_enable | strobe.drain_timeout | strobe.stop_timeout | strobe.unload_len | strobe.dep;
  assign config_refused = config_write & ~config_open;

  assign trigger_refused = strobe.ctrl & wdata[0] & ~|dom_enable;
  assign busy_refused    = memory_read & dump_busy;
  assign memory_go       = memory_read & ~dump_busy;

  always_ff @(posedge clock) begin
    if (phase == SELECT)
      ack_error <= error_known | config_refused | trigger_refused | busy_refused;
  end

  // --------------------------------------------------------------------------
  // Control pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      firmware_trigger <= 1'b0;
      release_request  <= 1'b0;
    end else begin
      firmware_trigger <= strobe.ctrl & wdata[0] & |dom_enable;
      release_request  <= strobe.ctrl & wdata[1];
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dom_enable      <= '0;
      watchdog_enable <= '0;
      drain_timeout   <= 20'h01000;
      stop_timeout    <= 20'h01000;
      unload_length   <= 10'h200;
    end else begin
      if (strobe.dom_enable && config_open)
        dom_enable <= wdata[15:0];
      if (strobe.wdog_en)
        watchdog_enable <= wdata[15:0];
      if (strobe.drain_timeout && config_open)
        drain_timeout <= wdata[19:0];
      if (strobe.stop_timeout && config_open)
        stop_timeout <= wdata[19:0];
      if (strobe.unload_len && config_open)
        unload_length <= wdata[9:0];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_domain
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        dep[i]          <= '0;
        timeout_word[i] <= '1;
      end else begin
        if (strobe.dep && config_open && index_onehot[i])
          dep[i] <= wdata[15:0];
        if (strobe.timeout && index_onehot[i])
          timeout_word[i] <= wdata;
      end
    end

    assign dependency[16*i+:16] = dep[i];
    assign timeout[32*i+:32]    = timeout_word[i];
    assign count_word[i]        = count[32*i+:32];
  end

  // --------------------------------------------------------------------------
  // Logs
  // --------------------------------------------------------------------------

  // A hardware set in the cycle of a clearing write wins.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hang          <= '0;
      trig_missed   <= '0;
      drain_forced  <= '0;
      stop_forced   <= '0;
      seq_cycle     <= '0;
      release_stuck <= '0;
      image_held    <= 1'b0;
    end else begin
      hang          <= (hang & ~({16{strobe.hang}} & wdata[15:0])) | hang_set;
      trig_missed   <= (trig_missed & ~({2{strobe.trig_missed}} & wdata[1:0])) | {missed_firmware, missed_watchdog};
      drain_forced  <= (drain_forced & ~({16{strobe.drain_forced}} & wdata[15:0])) | drain_forced_set;
      stop_forced   <= (stop_forced & ~({16{strobe.stop_forced}} & wdata[15:0])) | stop_forced_set;
      seq_cycle     <= (seq_cycle & ~({16{strobe.seq_cycle}} & wdata[15:0])) | seq_cycle_set;
      release_stuck <= (release_stuck & ~({16{strobe.release_stuck}} & wdata[15:0])) | release_stuck_set;
      image_held    <= (image_held & ~(strobe.dump_status & wdata[0])) | dump_done;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt causes
  // --------------------------------------------------------------------------

  // Reset at once with the debug reset, because the APB side samples them
  // while the debug clock may be stopped.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      irq_causes <= '0;
    end else begin
      irq_causes[0] <= |hang;
      irq_causes[1] <= image_held;
      irq_causes[2] <= |trig_missed;
      irq_causes[3] <= |{drain_forced, stop_forced, seq_cycle, release_stuck};
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  // The selects are one-hot flops from DECODE, so each source needs one
  // AND-OR level and no select bit fans out to every word.
  always_comb begin
    misc_value = ({32{misc_select[STATUS]}}        & {29'd0, sequencer_state})
               | ({32{misc_select[DOM_ENABLE]}}    & {16'd0, dom_enable})
               | ({32{misc_select[WDOG_EN]}}       & {16'd0, watchdog_enable})
               | ({32{misc_select[HANG]}}          & {16'd0, hang})
               | ({32{misc_select[TRIG_MISSED]}}   & {30'd0, trig_missed})
               | ({32{misc_select[DRAIN_FORCED]}}  & {16'd0, drain_forced})
               | ({32{misc_select[STOP_FORCED]}}   & {16'd0, stop_forced})
               | ({32{misc_select[SEQ_CYCLE]}}     & {16'd0, seq_cycle})
               | ({32{misc_select[RELEASE_STUCK]}} & {16'd0, release_stuck})
               | ({32{misc_select[DRAIN_TIMEOUT]}} & {12'd0, drain_timeout})
               | ({32{misc_select[STOP_TIMEOUT]}}  & {12'd0, stop_timeout})
               | ({32{misc_select[UNLOAD_LEN]}}    & {22'd0, unload_length})
               | ({32{misc_select[DUMP_STATUS]}}   & {29'd0, dump_busy, overflow, image_held})
               | ({32{misc_select[IMAGE_BYTES]}}   & {15'd0, image_bytes})
               | ({32{misc_select[DUMP_CRC]}}      & dump_crc)
               | ({32{misc_select[DOM_STATE_LO]}}  & domain_state[31:0] & 32'h7777_7777)
               | ({32{misc_select[DOM_STATE_HI]}}  & domain_state[63:32] & 32'h7777_7777);
  end

  always_comb begin
    array_value = '0;
    for (int i = 0; i < 16; i++) begin
      array_value = array_value
                  | ({32{dep_select[i]}} & {16'd0, dep[i]})
                  | ({32{timeout_select[i]}} & timeout_word[i])
                  | ({32{count_select[i]}} & count_word[i]);
    end
  end

  // First stage in SELECT, second in RESULT.
  always_ff @(posedge clock) begin
    misc_partial  <= misc_value;
    array_partial <= array_value;
  end

  always_ff @(posedge clock) begin
    if (phase == RESULT)
      ack_rdata <= misc_partial | array_partial;
    else if (phase == MEMORY && read_valid)
      ack_rdata <= read_data;
  end

  // --------------------------------------------------------------------------
  // Memory read port
  // --------------------------------------------------------------------------

  assign read_request = memory_go;
  assign read_mask    = mask_hit;
  assign read_word    = mask_hit ? {2'd0, address[12:3]} : address[14:3];
  assign read_high    = address[2];

endmodule
