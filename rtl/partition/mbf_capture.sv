// Sample capture, pair hold registers and port A write schedule.
module mbf_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [383:0]     adc_sample,
  input  logic [3:0]       capture_strobe,  // one copy per SRAM
  input  logic [3:0][1:0]  hold_strobe,     // per SRAM and group
  input  logic [4:0]       write_pair,
  output logic [3:0]       write_enable,
  output logic [3:0][7:0]  write_address,
  output logic [3:0][31:0] write_data
);

  logic [11:0] sample [32];
  logic [11:0] hold [32];

  // One-hot element of SRAM m that writes in this cycle. Each SRAM keeps its
  // own copy, so that the select of its data mux stays local.
  (* keep *) logic [3:0][7:0] write_slot;

  // CAPTURE AND HOLD
  // Only the group that completes no pair with this sample keeps it for the next period.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (capture_strobe[e / 8]) begin
        sample[e] <= adc_sample[12 * e +: 12];
      end
      if (hold_strobe[e / 8][e % 8 / 4]) begin
        hold[e] <= sample[e];
      end
    end
  end

  // WRITE SCHEDULE
  // The group that has just held a sample completes its pairs in the next
  // four cycles, one element per cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        for (int g = 0; g < 2; g++) begin
          write_slot[m][4 * g] <= hold_strobe[m][g];
          for (int c = 1; c < 4; c++) begin
            write_slot[m][4 * g + c] <= write_slot[m][4 * g + c - 1];
          end
        end
      end
    end
  end

  // PORT A WRITES
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_enable[m] = |write_slot[m];
      write_address[m] = {|write_slot[m][7:4],
                          |{write_slot[m][7:6], write_slot[m][3:2]},
                          |{write_slot[m][7], write_slot[m][5], write_slot[m][3], write_slot[m][1]},
                          write_pair};
      write_data[m] = '0;
      for (int k = 0; k < 8; k++) begin
        write_data[m] |= {32{write_slot[m][k]}} & {4'd0, sample[8 * m + k], 4'd0, hold[8 * m + k]};
      end
    end
  end

endmodule
