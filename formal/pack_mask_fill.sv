// ----------------------------------------------------------------------------
// pack_mask_fill.sv   Packer against its mask count hold mutant
// ----------------------------------------------------------------------------

module pack_mask_fill #(
  parameter int COMPRESS_BYTES = 32,
  parameter int FIRST_MASK_AGE = 5
) (
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        dump_start,
  input  logic                        mask_valid,
  input  logic [COMPRESS_BYTES-1:0]   mask_bits,
  input  logic                        packed_valid,
  input  logic                        packed_last,
  input  logic [8*COMPRESS_BYTES-1:0] packed_data,
  input  logic [5:0]                  packed_count
);

  localparam int OUTPUT_BITS = 4 + 40 + 256 + 1 + 10 + 64 + 1 + 17 + 1;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;
  logic                   previous_mask;
  logic [2:0]             start_age;

  // --------------------------------------------------------------------------
  // Packer and mutant
  // --------------------------------------------------------------------------

  ccu_pack #(
    .COMPRESS_BYTES (COMPRESS_BYTES)
  ) u_design (
    .clock          (clock),
    .reset_n        (reset_n),
    .dump_start     (dump_start),
    .mask_valid     (mask_valid),
    .mask_bits      (mask_bits),
    .packed_valid   (packed_valid),
    .packed_last    (packed_last),
    .packed_data    (packed_data),
    .packed_count   (packed_count),
    .image_write    (design_outputs[3:0]),
    .image_index    (design_outputs[43:4]),
    .image_word     (design_outputs[299:44]),
    .mask_write     (design_outputs[300]),
    .mask_index     (design_outputs[310:301]),
    .mask_word      (design_outputs[374:311]),
    .pack_done      (design_outputs[375]),
    .image_bytes    (design_outputs[392:376]),
    .overflow       (design_outputs[393])
  );

  ccu_pack_mutant #(
    .COMPRESS_BYTES (COMPRESS_BYTES)
  ) u_mutant (
    .clock          (clock),
    .reset_n        (reset_n),
    .dump_start     (dump_start),
    .mask_valid     (mask_valid),
    .mask_bits      (mask_bits),
    .packed_valid   (packed_valid),
    .packed_last    (packed_last),
    .packed_data    (packed_data),
    .packed_count   (packed_count),
    .image_write    (mutant_outputs[3:0]),
    .image_index    (mutant_outputs[43:4]),
    .image_word     (mutant_outputs[299:44]),
    .mask_write     (mutant_outputs[300]),
    .mask_index     (mutant_outputs[310:301]),
    .mask_word      (mutant_outputs[374:311]),
    .pack_done      (mutant_outputs[375]),
    .image_bytes    (mutant_outputs[392:376]),
    .overflow       (mutant_outputs[393])
  );

  // --------------------------------------------------------------------------
  // Mask stream rule
  // --------------------------------------------------------------------------

  // start_age counts the cycles since dump_start while no mask has come, and
  // is 0 once a mask has come or the count has passed the first mask
  always_ff @(posedge clock) begin
    previous_mask <= mask_valid & ~dump_start;
    if (dump_start) begin
      start_age <= 3'd1;
    end else if (mask_valid || start_age == 3'd0 || start_age == 3'd7) begin
      start_age <= 3'd0;
    end else begin
      start_age <= start_age + 3'd1;
    end
  end

  // The first mask of a dump comes exactly FIRST_MASK_AGE cycles after
  // dump_start and every later mask follows a mask, as dump_mask_stream.sby
  // proves for the dump unit
  always_comb begin
    if (mask_valid) begin
      assume (previous_mask || start_age == 3'(FIRST_MASK_AGE));
    end
  end

  // --------------------------------------------------------------------------
  // Equal outputs
  // --------------------------------------------------------------------------

  always_comb begin
    assert (design_outputs == mutant_outputs);
  end

  // A mask word written in a dump shows that the rule admits real streams
  always_comb begin
    cover (design_outputs[300] && previous_mask);
  end

endmodule
