`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 7.5;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECKED_CYCLES = 200;

  // CLOCKS

  // ctl_clk rises in the same step as every other core_clk rising edge.
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;

  initial
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end

  // DESIGN

  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  wire  [3:0]  adc_clk_out;
  wire  [21:0] coded_ch0;
  wire  [21:0] coded_ch1;
  wire         coded_valid;
  wire         status_busy;
  wire         status_error;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [9:0]  scan_out;

  mbf_top dut (
    .core_clk      (core_clk),
    .ctl_clk       (ctl_clk),
    .core_rst_n    (core_rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .adc_sample    ('0),
    .adc_clk_out   (adc_clk_out),
    .coded_ch0     (coded_ch0),
    .coded_ch1     (coded_ch1),
    .coded_valid   (coded_valid),
    .line_trigger  (1'b0),
    .status_busy   (status_busy),
    .status_error  (status_error),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // CHECK

  int errors = 0;

  // Every register and memory starts unknown, as Icarus leaves them.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(posedge core_clk);
      #0.5;
      if ($isunknown({coded_valid, status_busy, status_error, s_axi_awready, s_axi_wready, s_axi_bresp,
                      s_axi_bvalid, s_axi_arready, s_axi_rresp, s_axi_rvalid, adc_clk_out})) begin
        errors++;
        if (errors <= 10)
          $display("RESET X FAIL cycle %0d after reset: coded_valid %b status_busy %b status_error %b awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b adc_clk_out %b",
                   cycle, coded_valid, status_busy, status_error, s_axi_awready, s_axi_wready, s_axi_bresp,
                   s_axi_bvalid, s_axi_arready, s_axi_rresp, s_axi_rvalid, adc_clk_out);
      end
    end

    if (errors == 0)
      $display("RESET X PASS: control outputs known for %0d core cycles after reset", CHECKED_CYCLES);
    else
      $display("RESET X FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
