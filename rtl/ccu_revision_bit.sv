// ----------------------------------------------------------------------------
// ccu_revision_bit.sv   Metal-programmable revision bit
// ----------------------------------------------------------------------------

module ccu_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic level
);

  logic high;
  logic low;

  // Both tie cells are kept, the unused one too, so that a metal-only
  // release can change the bit by moving the output wire to the other cell.
  (* keep *)
  TIEHIx1_ASAP7_75t_L u_high (
    .H (high)
  );

  (* keep *)
  TIELOx1_ASAP7_75t_L u_low (
    .L (low)
  );

  if (VALUE) begin : g_high
    assign level = high;
  end else begin : g_low
    assign level = low;
  end

endmodule
