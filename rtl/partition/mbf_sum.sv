// Subaperture adders and the per-sample error bits.
module mbf_sum #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             last,           // last element of a sample in the adder stage
  input  logic             period_end,
  input  logic             receive,

  input  logic [LANES-1:0][14:0] product,
  input  logic [LANES-1:0] product_valid,
  input  logic [LANES-1:0] product_high,
  input  logic [LANES-1:0] clamp_error,
  input  logic [LANES-1:0] underrun_error,

  output logic [18:0]      sum_sub0,
  output logic [18:0]      sum_sub1,
  output logic             sum_valid,
  output logic [1:0]       sum_error
);

  localparam int PAIRS = (LANES + 1) / 2;

  logic [2*PAIRS-1:0][15:0] term0;
  logic [2*PAIRS-1:0][15:0] term1;
  logic [PAIRS-1:0][15:0]   pair0;
  logic [PAIRS-1:0][15:0]   pair1;
  logic [1:0]               pair_error;
  logic [18:0]              part0;
  logic [18:0]              part1;
  logic [18:0]              total0;
  logic [18:0]              total1;
  logic [1:0]               error_total;
  logic [18:0]              accumulator0;
  logic [18:0]              accumulator1;
  logic [1:0]               error_seen;
  logic                     sample_receive;

  // LANE TERMS
  for (genvar l = 0; l < 2 * PAIRS; l++) begin : g_term
    if (l < LANES) begin : g_lane
      assign term0[l] = (product_valid[l] & ~product_high[l]) ? 16'(signed'(product[l])) : 16'd0;
      assign term1[l] = (product_valid[l] & product_high[l]) ? 16'(signed'(product[l])) : 16'd0;
    end else begin : g_pad
      assign term0[l] = '0;
      assign term1[l] = '0;
    end
  end

  // PAIR SUMS
  // Lanes are added in pairs first to keep the accumulate stage short.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair0[p] <= '0;
        pair1[p] <= '0;
      end else begin
        pair0[p] <= term0[2 * p] + term0[2 * p + 1];
        pair1[p] <= term1[2 * p] + term1[2 * p + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_error <= '0;
    end else begin
      pair_error <= {|underrun_error, |clamp_error};
    end
  end

  always_comb begin
    part0 = '0;
    part1 = '0;
    for (int p = 0; p < PAIRS; p++) begin
      part0 = part0 + 19'(signed'(pair0[p]));
      part1 = part1 + 19'(signed'(pair1[p]));
    end
  end

  // ACCUMULATE
  assign total0 = accumulator0 + part0;
  assign total1 = accumulator1 + part1;
  assign error_total = error_seen | pair_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator0 <= '0;
      accumulator1 <= '0;
      error_seen <= '0;
      sample_receive <= 1'b0;
    end else begin
      if (last) begin
        accumulator0 <= '0;
        accumulator1 <= '0;
        error_seen <= '0;
      end else begin
        accumulator0 <= total0;
        accumulator1 <= total1;
        error_seen <= error_total;
      end
      if (period_end) begin
        sample_receive <= receive;
      end
    end
  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_sub0 <= '0;
      sum_sub1 <= '0;
      sum_valid <= 1'b0;
      sum_error <= '0;
    end else begin
      sum_valid <= last & sample_receive;
      if (last & sample_receive) begin
        sum_sub0 <= total0;
        sum_sub1 <= total1;
        sum_error <= error_total;
      end
    end
  end

endmodule
