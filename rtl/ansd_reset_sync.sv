// Two-stage reset distribution pipeline

module ansd_reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic reset_stage;

  always_ff @(posedge clock) begin
    reset_stage <= ~reset_n;
    reset <= reset_stage;
  end

endmodule
