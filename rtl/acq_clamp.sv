// ============================================================================
// acq_clamp.sv  Isolation clamp of switched-domain outputs
// ============================================================================

module acq_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso_open,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  assign out = in & {WIDTH{iso_open}};

endmodule
