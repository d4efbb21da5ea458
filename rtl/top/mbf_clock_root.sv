// Clock root: sample clock divider, regional gates, control clock mux and reset synchronizers.
module mbf_clock_root (
  input  logic       core_clk,
  input  logic       ctl_clk,
  input  logic       core_rst_n,
  input  logic       ctl_rst_n,
  input  logic       test_mode,
  input  logic       line_start,
  input  logic [4:0] gate_enable,      // partitions 0 to 3, then the datapath
  output logic [3:0] partition_clk,
  output logic       datapath_clk,
  output logic       ctl_domain_clk,
  output logic       core_reset_n,
  output logic       ctl_reset_n,
  output logic       sample_strobe,
  output logic       partition_strobe,
  output logic       sequence_strobe,
  output logic       adc_clk
);

  // CONTROL CLOCK
  mbf_clock_mux u_ctl_clk_mux (
    .clk0    (ctl_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ctl_domain_clk)
  );

  // RESETS
  mbf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  mbf_reset_sync u_ctl_reset_sync (
    .clk       (ctl_domain_clk),
    .rst_n     (ctl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ctl_reset_n)
  );

  // PHASE COUNTER
  // One-hot, all zero at rest. The start pulse of the first line, in the
  // cycle after T, loads phase 2, so phase 4 (the strobe) falls in the
  // cycle before T+4.
  logic [4:0] phase;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phase <= 5'b00000;
    end else if (phase == 5'b00000) begin
      if (line_start) begin
        phase <= 5'b00100;
      end
    end else begin
      phase <= {phase[3:0], phase[4]};
    end
  end

  assign sample_strobe = phase[4];
  assign sequence_strobe = phase[2];

  // PARTITION STROBE
  // A copy of phase 3 that drives only the partition pins, which keeps the
  // long wire off the counter and the adc_clk flop.
  (* keep *) logic partition_strobe_flop;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      partition_strobe_flop <= 1'b0;
    end else begin
      partition_strobe_flop <= phase[2];
    end
  end

  assign partition_strobe = partition_strobe_flop;

  // ADC CLOCK
  // This flop sits at the trunk root, ahead of the leaves, and is the only
  // one clocked early. It rises one edge before each capture edge.
  logic adc_clk_q;
  logic functional_mode;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      adc_clk_q <= 1'b0;
    end else begin
      adc_clk_q <= phase[3] | phase[4];
    end
  end

  assign functional_mode = ~test_mode;

  mbf_clock_and u_adc_clk_gate (
    .a (adc_clk_q),
    .b (functional_mode),
    .y (adc_clk)
  );

  // REGIONAL GATES
  // The sequencer's enable flops are set by the core reset, so the gates
  // are open while it lasts and for three cycles after.
  mbf_clock_gate u_gate_partition0 (
    .clk       (core_clk),
    .enable    (gate_enable[0]),
    .test_mode (test_mode),
    .gated_clk (partition_clk[0])
  );

  mbf_clock_gate u_gate_partition1 (
    .clk       (core_clk),
    .enable    (gate_enable[1]),
    .test_mode (test_mode),
    .gated_clk (partition_clk[1])
  );

  mbf_clock_gate u_gate_partition2 (
    .clk       (core_clk),
    .enable    (gate_enable[2]),
    .test_mode (test_mode),
    .gated_clk (partition_clk[2])
  );

  mbf_clock_gate u_gate_partition3 (
    .clk       (core_clk),
    .enable    (gate_enable[3]),
    .test_mode (test_mode),
    .gated_clk (partition_clk[3])
  );

  mbf_clock_gate u_gate_datapath (
    .clk       (core_clk),
    .enable    (gate_enable[4]),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

endmodule
