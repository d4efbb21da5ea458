// Subaperture adders and the per-sample error bits.
module mbf_sum #(
  parameter int LANES = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             last,           // last element of a sample in the accumulate stage
  input  logic             period_end,
  input  logic             receive,

  input  logic [LANES-1:0][14:0] product,
  input  logic [LANES-1:0] product_valid,
  input  logic [LANES-1:0] product_high,
  input  logic [LANES-1:0] clamp_error,    // one cycle after the product
  input  logic [LANES-1:0] underrun_error,

  output logic [18:0]      sum_sub0,
  output logic [18:0]      sum_sub1,
  output logic             sum_valid,
  output logic [1:0]       sum_error
);

  localparam int GROUPS = (LANES + 3) / 4;

  logic [1:0][4*GROUPS-1:0][18:0] term;      // subaperture, lane
  logic [1:0][GROUPS-1:0][18:0]   group_total;
  logic [1:0][GROUPS-1:0][16:0]   group;
  logic [1:0][18:0]               total;
  logic [1:0][18:0]               accumulator;
  logic [1:0]                     error_total;
  logic [1:0]                     error_seen;
  logic                           sample_receive;

  // ADDERS
  // Sums are reduced in carry-save form, and the last add picks its upper
  // ten bits by the carry out of the lower nine, since synthesis maps every
  // adder as a ripple chain.
  function automatic logic [1:0][18:0] compress(logic [18:0] a, logic [18:0] b, logic [18:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [18:0] resolve(logic [1:0][18:0] saved);
    logic [9:0] low;
    logic [9:0] high;
    logic [9:0] high_carry;
    low = {1'b0, saved[0][8:0]} + {1'b0, saved[1][8:0]};
    high = saved[0][18:9] + saved[1][18:9];
    high_carry = saved[0][18:9] + saved[1][18:9] + 10'd1;
    resolve = {low[9] ? high_carry : high, low[8:0]};
  endfunction

  // LANE TERMS
  for (genvar l = 0; l < 4 * GROUPS; l++) begin : g_term
    if (l < LANES) begin : g_lane
      assign term[0][l] = (product_valid[l] & ~product_high[l]) ? 19'(signed'(product[l])) : 19'd0;
      assign term[1][l] = (product_valid[l] & product_high[l]) ? 19'(signed'(product[l])) : 19'd0;
    end else begin : g_pad
      assign term[0][l] = '0;
      assign term[1][l] = '0;
    end
  end

  // GROUP SUMS
  // Four lanes are added ahead of the accumulator to keep its stage short.
  always_comb begin
    logic [1:0][18:0] saved;
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        saved = compress(term[b][4 * g], term[b][4 * g + 1], term[b][4 * g + 2]);
        saved = compress(saved[0], saved[1], term[b][4 * g + 3]);
        group_total[b][g] = resolve(saved);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int g = 0; g < GROUPS; g++) begin
          group[b][g] <= group_total[b][g][16:0];
        end
      end
    end
  end

  // ACCUMULATE
  // The error bits come from the lanes one cycle later than the products,
  // so they join here without a group stage.
  always_comb begin
    logic [1:0][18:0] saved;
    for (int b = 0; b < 2; b++) begin
      saved = compress(accumulator[b], 19'(signed'(group[b][0])), 19'(signed'(group[b][1])));
      for (int g = 2; g < GROUPS; g++) begin
        saved = compress(saved[0], saved[1], 19'(signed'(group[b][g])));
      end
      total[b] = resolve(saved);
    end
  end

  assign error_total = error_seen | {|underrun_error, |clamp_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      error_seen <= '0;
      sample_receive <= 1'b0;
    end else begin
      if (last) begin
        accumulator <= '0;
        error_seen <= '0;
      end else begin
        accumulator <= total;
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
        sum_sub0 <= total[0];
        sum_sub1 <= total[1];
        sum_error <= error_total;
      end
    end
  end

endmodule
