// Channel combiner forming each coded channel from four sign-coded subaperture sums.
module mbf_channel_combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sample_strobe,
  input  logic [3:0]       sum_valid,
  input  logic [3:0][18:0] sum_sub0,
  input  logic [3:0][18:0] sum_sub1,
  input  logic [3:0][1:0]  sum_error,
  input  logic [7:0]       code,          // subaperture 2p+b
  output logic             code_step,
  output logic [21:0]      coded_ch0,
  output logic [21:0]      coded_ch1,
  output logic             coded_valid,
  output logic             clamp_event,
  output logic             underrun_event
);

  // ARRIVAL
  // The partitions hold their sums until the next sum_valid, so the sums
  // are registered at every edge without an enable. Sums of receive sample
  // t are registered in the partitions at C(t+2)+3 and are here from the
  // edge after, so arrived falls in the strobe cycle before C(t+3).
  logic                    arrived;
  logic                    sum_pending;
  logic                    sum_ready;
  logic [3:0][18:0]        held_sub0;
  logic [3:0][18:0]        held_sub1;
  logic [3:0][1:0]         held_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      sum_pending <= 1'b0;
      held_sub0 <= '0;
      held_sub1 <= '0;
      held_error <= '0;
      clamp_event <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      arrived <= |sum_valid;
      sum_pending <= sum_ready & ~sample_strobe;
      held_sub0 <= sum_sub0;
      held_sub1 <= sum_sub1;
      held_error <= sum_error;
      clamp_event <= arrived & (held_error[0][0] | held_error[1][0] | held_error[2][0] | held_error[3][0]);
      underrun_event <= arrived & (held_error[0][1] | held_error[1][1] | held_error[2][1] | held_error[3][1]);
    end
  end

  assign sum_ready = arrived | sum_pending;

  // SAMPLE AND CODES
  // Taken at capture edge C(t+3). The code generators step at the edge
  // after, from a registered pulse, so their 128 flops hang off a flop.
  logic [3:0][18:0]        taken_sub0;
  logic [3:0][18:0]        taken_sub1;
  logic [7:0]              taken_code;
  logic                    coded_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_sub0 <= '0;
      taken_sub1 <= '0;
      taken_code <= 8'd0;
      coded_pending <= 1'b0;
      code_step <= 1'b0;
    end else begin
      if (sample_strobe) begin
        taken_sub0 <= held_sub0;
        taken_sub1 <= held_sub1;
        taken_code <= code;
        coded_pending <= sum_ready;
      end
      code_step <= sample_strobe & sum_ready;
    end
  end

  // CARRY-SAVE TREE
  // A negated sum is formed as its complement plus one, and the four ones
  // of a channel are added as a fifth operand. Three carry-save levels
  // reduce the five operands to two, modulo 2^22, which is exact because
  // every coded value fits in 22 bits.
  function automatic logic [21:0] carry_out(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [1:0][3:0][21:0] term;
  logic [1:0][21:0]      ones;
  logic [1:0][21:0]      first_sum;
  logic [1:0][21:0]      first_carry;
  logic [1:0][21:0]      second_sum;
  logic [1:0][21:0]      second_carry;
  logic [1:0][21:0]      save_sum;
  logic [1:0][21:0]      save_carry;

  for (genvar p = 0; p < 4; p++) begin : g_term
    assign term[0][p] = {{3{taken_sub0[p][18]}}, taken_sub0[p]} ^ {22{taken_code[2*p]}};
    assign term[1][p] = {{3{taken_sub1[p][18]}}, taken_sub1[p]} ^ {22{taken_code[2*p+1]}};
  end

  for (genvar c = 0; c < 2; c++) begin : g_tree
    assign ones[c] = 22'(taken_code[c]) + 22'(taken_code[c+2]) + 22'(taken_code[c+4]) + 22'(taken_code[c+6]);
    assign first_sum[c] = term[c][0] ^ term[c][1] ^ term[c][2];
    assign first_carry[c] = carry_out(term[c][0], term[c][1], term[c][2]);
    assign second_sum[c] = first_sum[c] ^ first_carry[c] ^ term[c][3];
    assign second_carry[c] = carry_out(first_sum[c], first_carry[c], term[c][3]);
    assign save_sum[c] = second_sum[c] ^ second_carry[c] ^ ones[c];
    assign save_carry[c] = carry_out(second_sum[c], second_carry[c], ones[c]);
  end

  // FINAL ADDERS
  // The last addition of each channel is split at bit 11 over two edges,
  // because a 22-bit adder does not fit one cycle on this kit.
  logic [1:0][21:0] partial_sum;
  logic [1:0][21:0] partial_carry;
  logic [1:0][11:0] low_total;
  logic [1:0][21:0] total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
      low_total <= '0;
      total <= '0;
    end else begin
      partial_sum <= save_sum;
      partial_carry <= save_carry;
      for (int c = 0; c < 2; c++) begin
        low_total[c] <= {1'b0, partial_sum[c][10:0]} + {1'b0, partial_carry[c][10:0]};
        total[c] <= {partial_sum[c][21:11] + partial_carry[c][21:11] + 11'(low_total[c][11]), low_total[c][10:0]};
      end
    end
  end

  // OUTPUT
  // The total of sample t is ready three edges after C(t+3) and is
  // registered at C(t+4).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coded_ch0 <= 22'd0;
      coded_ch1 <= 22'd0;
      coded_valid <= 1'b0;
    end else begin
      if (sample_strobe & coded_pending) begin
        coded_ch0 <= total[0];
        coded_ch1 <= total[1];
      end
      coded_valid <= sample_strobe & coded_pending;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (sum_valid == 4'b0000) || (sum_valid == 4'b1111));
  assert property (@(posedge clk) disable iff (!rst_n) !((sum_valid != 4'b0000) && sample_strobe));

endmodule
