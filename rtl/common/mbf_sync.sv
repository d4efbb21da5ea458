// Two-flop synchronizer.
module mbf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // The stages have no reset, so a reset of the receiving domain alone
  // never shows a false value of the sending domain's signal.
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
