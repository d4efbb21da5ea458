// Sample capture, pair hold registers and port A write schedule.
module mbf_capture (
  input  logic         clk,
  input  logic [383:0] adc_sample,
  input  logic         sample_strobe,
  input  logic [3:0]   phase,
  input  logic         hold_group,      // group that holds the captured sample
  input  logic [4:0]   write_pair,
  output logic [3:0]   write_enable,
  output logic [3:0][7:0]  write_address,
  output logic [3:0][31:0] write_data
);

  logic [11:0] sample [32];
  logic [11:0] hold [32];
  logic [1:0]  place;
  logic        write_group;

  // CAPTURE AND HOLD
  // Only the group that completes no pair with this sample keeps it for the next period.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (sample_strobe) begin
        sample[e] <= adc_sample[12 * e +: 12];
      end
      if (sample_strobe & (hold_group == e[2])) begin
        hold[e] <= sample[e];
      end
    end
  end

  // PORT A WRITES
  assign write_group = ~hold_group;
  assign place = {phase[3] | phase[2], phase[3] | phase[1]};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_enable[m] = |phase;
      write_address[m] = {write_group, place, write_pair};
      write_data[m] = '0;
      for (int c = 0; c < 4; c++) begin
        write_data[m] |= {32{phase[c]}} & {4'd0, sample[8 * m + 4 * write_group + c], 4'd0, hold[8 * m + 4 * write_group + c]};
      end
    end
  end

endmodule
