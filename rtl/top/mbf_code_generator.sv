// Sign code generator for one subaperture, a 16-bit Fibonacci LFSR.
module mbf_code_generator #(
  parameter logic [15:0] SPREAD = 16'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [15:0] seed,
  input  logic        step,
  output logic        code
);

  logic [15:0] state;
  logic [15:0] seeded;
  logic        feedback;

  assign seeded = seed ^ SPREAD;
  assign feedback = state[0] ^ state[2] ^ state[3] ^ state[5];

  // a zero state would stop the code for the whole line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 16'd0;
    end else if (load) begin
      state <= (seeded == 16'd0) ? 16'h8000 : seeded;
    end else if (step) begin
      state <= {feedback, state[15:1]};
    end
  end

  assign code = state[0];

endmodule
