`timescale 1ns/1ps

module scan_shift_tb;

`include "chains.svh"

  localparam real PERIOD_NS = 40.0;    // 25 MHz shift clock
  localparam int  CHECKED_BITS = 256;  // compared at every scan_out after its chain is full

`ifdef MBF_TOP
  localparam int PORTS = 10;
`else
  localparam int PORTS = 2;
`endif

  // CLOCK AND TEST CONTROLS

  logic             core_clk = 1'b0;
  logic             test_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // DESIGN

`ifdef MBF_TOP
  mbf_top dut (
    .core_clk      (core_clk),
    .ctl_clk       (1'b0),
    .core_rst_n    (1'b1),
    .ctl_rst_n     (1'b1),
    .adc_sample    ('0),
    .adc_clk_out   (),
    .coded_ch0     (),
    .coded_ch1     (),
    .coded_valid   (),
    .line_trigger  (1'b0),
    .status_busy   (),
    .status_error  (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  mbf_partition dut (
    .core_clk      (core_clk),
    .rst_n         (1'b1),
    .adc_clk       (1'b0),
    .adc_clk_out   (),
    .adc_sample    ('0),
    .sample_strobe (1'b0),
    .seq_prime     (1'b0),
    .seq_receive   (1'b0),
    .load_valid    (1'b0),
    .load_element  ('0),
    .load_pointer  ('0),
    .load_rate     ('0),
    .load_change   ('0),
    .sum_sub0      (),
    .sum_sub1      (),
    .sum_valid     (),
    .sum_error     (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // SHIFT AND COMPARE

  localparam int STEPS = LONGEST + CHECKED_BITS;

  int          errors = 0;
  int          compared[CHAINS];
  bit          stream[CHAINS][STEPS];
  logic [30:0] state;

  initial begin
    load_chains();
    for (int c = 0; c < CHAINS; c++) begin
      // own LFSR sequence for each chain
      state = 31'h1234567 + 31'(c) * 31'h0F0F0F1;
      for (int k = 0; k < STEPS; k++) begin
        stream[c][k] = state[0];
        state = {state[29:0], state[30] ^ state[27]};
      end
      compared[c] = 0;
    end
    $display("shifting %0d chains, longest %0d flops, at %0.1f ns", CHAINS, LONGEST, PERIOD_NS);

    // The bit driven at step i is taken at the next rising edge, so the end
    // of a chain of L flops shows it at step i + L.
    for (int step = 0; step < STEPS; step++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (step >= chain_length[c] && compared[c] < CHECKED_BITS) begin
          if (scan_out[chain_out[c]] !== (stream[c][step - chain_length[c]] ^ chain_inverts[c])) begin
            errors++;
            if (errors <= 20)
              $display("SCAN FAIL chain %0d: scan_out[%0d] is %b at step %0d, expected bit %0d of the stream (%b)",
                       c, chain_out[c], scan_out[chain_out[c]], step, step - chain_length[c],
                       stream[c][step - chain_length[c]] ^ chain_inverts[c]);
          end
          compared[c]++;
        end
        scan_in[chain_in[c]] = stream[c][step];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared", c, chain_length[c], compared[c]);
      if (compared[c] != CHECKED_BITS) begin
        errors++;
        $display("SCAN FAIL chain %0d: only %0d bits compared", c, compared[c]);
      end
    end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
