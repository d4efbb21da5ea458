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
  // Sums of receive sample t arrive in one of the first four cycles after
  // C(t+2) and are held here until the next capture edge C(t+3).
  logic                    sum_arrived;
  logic [3:0][18:0]        held_sub0;
  logic [3:0][18:0]        held_sub1;
  logic                    sum_pending;

  assign sum_arrived = |sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sub0 <= '0;
      held_sub1 <= '0;
      sum_pending <= 1'b0;
      clamp_event <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      if (sum_arrived) begin
        held_sub0 <= sum_sub0;
        held_sub1 <= sum_sub1;
      end
      if (sum_arrived) begin
        sum_pending <= 1'b1;
      end else if (sample_strobe) begin
        sum_pending <= 1'b0;
      end
      clamp_event <= sum_arrived & (sum_error[0][0] | sum_error[1][0] | sum_error[2][0] | sum_error[3][0]);
      underrun_event <= sum_arrived & (sum_error[0][1] | sum_error[1][1] | sum_error[2][1] | sum_error[3][1]);
    end
  end

  // SIGNS
  // Taken at capture edge C(t+3), where the code generators also step.
  logic [3:0][19:0]        signed_sub0;
  logic [3:0][19:0]        signed_sub1;
  logic                    coded_pending;

  assign code_step = sample_strobe & sum_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signed_sub0 <= '0;
      signed_sub1 <= '0;
      coded_pending <= 1'b0;
    end else if (sample_strobe) begin
      for (int p = 0; p < 4; p++) begin
        signed_sub0[p] <= code[2*p] ? -$signed({held_sub0[p][18], held_sub0[p]}) : $signed({held_sub0[p][18], held_sub0[p]});
        signed_sub1[p] <= code[2*p+1] ? -$signed({held_sub1[p][18], held_sub1[p]}) : $signed({held_sub1[p][18], held_sub1[p]});
      end
      coded_pending <= sum_pending;
    end
  end

  // ADDER TREE
  logic signed [20:0] pair_ch0_low;
  logic signed [20:0] pair_ch0_high;
  logic signed [20:0] pair_ch1_low;
  logic signed [20:0] pair_ch1_high;
  logic signed [21:0] total_ch0;
  logic signed [21:0] total_ch1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ch0_low <= 21'sd0;
      pair_ch0_high <= 21'sd0;
      pair_ch1_low <= 21'sd0;
      pair_ch1_high <= 21'sd0;
      total_ch0 <= 22'sd0;
      total_ch1 <= 22'sd0;
    end else begin
      pair_ch0_low <= $signed(signed_sub0[0]) + $signed(signed_sub0[1]);
      pair_ch0_high <= $signed(signed_sub0[2]) + $signed(signed_sub0[3]);
      pair_ch1_low <= $signed(signed_sub1[0]) + $signed(signed_sub1[1]);
      pair_ch1_high <= $signed(signed_sub1[2]) + $signed(signed_sub1[3]);
      total_ch0 <= pair_ch0_low + pair_ch0_high;
      total_ch1 <= pair_ch1_low + pair_ch1_high;
    end
  end

  // OUTPUT
  // Registered at capture edge C(t+4), two cycles after the tree settles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coded_ch0 <= 22'd0;
      coded_ch1 <= 22'd0;
      coded_valid <= 1'b0;
    end else begin
      if (sample_strobe & coded_pending) begin
        coded_ch0 <= total_ch0;
        coded_ch1 <= total_ch1;
      end
      coded_valid <= sample_strobe & coded_pending;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (sum_valid == 4'b0000) || (sum_valid == 4'b1111));
  assert property (@(posedge clk) disable iff (!rst_n) !(sum_arrived && sample_strobe));

endmodule
