// ----------------------------------------------------------------------------
// dump_mask_stream.sv   Mask stream rule at the packer inputs
// ----------------------------------------------------------------------------

module dump_mask_stream #(
  parameter int  COMPRESS_BYTES = 32,
  parameter bit  TEST_MODE_HELD = 1'b1
) (
  input  logic          clock,
  input  logic          reset_n,
  input  logic          test_mode,
  input  logic          dump_start,
  input  logic [9:0]    unload_length,
  input  logic [1023:0] dump_chain,
  input  logic          read_request,
  input  logic          read_mask,
  input  logic [11:0]   read_word,
  input  logic          read_high
);

  localparam int FIRST_MASK_AGE = 5;

  logic        dump_busy;
  logic        captures_done;
  logic        dump_done;
  logic [16:0] image_bytes;
  logic [31:0] dump_crc;
  logic        overflow;
  logic        dump_strobe;
  logic        read_valid;
  logic [31:0] read_data;
  logic        mask_valid;
  logic        previous_reset_n;
  logic        previous_test_mode;
  logic        reset_seen = 1'b0;
  logic        previous_mask;
  logic [2:0]  start_age;
  logic [3:0]  masks;

  ccu_dump #(
    .COMPRESS_BYTES (COMPRESS_BYTES)
  ) u_dump (
    .clock          (clock),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .dump_start     (dump_start),
    .unload_length  (unload_length),
    .dump_busy      (dump_busy),
    .captures_done  (captures_done),
    .dump_done      (dump_done),
    .image_bytes    (image_bytes),
    .dump_crc       (dump_crc),
    .overflow       (overflow),
    .dump_chain     (dump_chain),
    .dump_strobe    (dump_strobe),
    .read_request   (read_request),
    .read_mask      (read_mask),
    .read_word      (read_word),
    .read_high      (read_high),
    .read_valid     (read_valid),
    .read_data      (read_data)
  );

  assign mask_valid = u_dump.u_pack.mask_valid;

  // --------------------------------------------------------------------------
  // Interface rules
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    previous_reset_n   <= reset_n;
    previous_test_mode <= test_mode;
  end

  // Registers start at arbitrary values, and the first cycle is in reset
  always_comb begin
    if (!reset_seen) begin
      assume (!reset_n);
    end
  end

  // test_mode changes only while the debug domain is in reset
  always_comb begin
    if (TEST_MODE_HELD && previous_reset_n && reset_n) begin
      assume (test_mode == previous_test_mode);
    end
  end

  // The sequencer starts an unload only from WAIT_IMAGE, which it cannot
  // reach before the last dump is done
  always_comb begin
    if (dump_start) begin
      assume (!dump_busy);
    end
  end

  // --------------------------------------------------------------------------
  // Mask stream at the packer
  // --------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    previous_mask <= reset_seen & mask_valid & ~dump_start;
    if (!reset_seen) begin
      start_age <= 3'd0;
    end else if (dump_start) begin
      start_age <= 3'd1;
    end else if (mask_valid || start_age == 3'd0 || start_age == 3'd7) begin
      start_age <= 3'd0;
    end else begin
      start_age <= start_age + 3'd1;
    end
    if (!reset_seen || dump_start) begin
      masks <= 4'd0;
    end else if (mask_valid && masks != 4'd15) begin
      masks <= masks + 4'd1;
    end
  end

  always_comb begin
    if (reset_seen && mask_valid) begin
      assert (previous_mask || start_age == 3'(FIRST_MASK_AGE));
    end
  end

  // Masks of a second capture show that the strobes are running
  always_comb begin
    cover (reset_seen && mask_valid && masks == 4'd8);
  end

endmodule
