// Patchouli-MBF receive micro-beamformer, top level.
module mbf_top (
  input  logic          core_clk,
  input  logic          ctl_clk,
  input  logic          core_rst_n,
  input  logic          ctl_rst_n,
  input  logic [1535:0] adc_sample,
  output logic [3:0]    adc_clk_out,
  output logic [21:0]   coded_ch0,
  output logic [21:0]   coded_ch1,
  output logic          coded_valid,
  input  logic          line_trigger,
  output logic          status_busy,
  output logic          status_error,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [9:0]    scan_in,
  output logic [9:0]    scan_out
);

  // CLOCK ROOT
  logic [3:0] partition_clk;
  logic       datapath_clk;
  logic       ctl_domain_clk;
  logic       core_reset_n;
  logic       ctl_reset_n;
  logic       sample_strobe;
  logic       partition_strobe;
  logic       sequence_strobe;
  logic       adc_clk;
  logic       table_read;
  logic [4:0] gate_enable;

  mbf_clock_root u_clock_root (
    .core_clk         (core_clk),
    .ctl_clk          (ctl_clk),
    .core_rst_n       (core_rst_n),
    .ctl_rst_n        (ctl_rst_n),
    .test_mode        (test_mode),
    .line_start       (table_read),
    .gate_enable      (gate_enable),
    .partition_clk    (partition_clk),
    .datapath_clk     (datapath_clk),
    .ctl_domain_clk   (ctl_domain_clk),
    .core_reset_n     (core_reset_n),
    .ctl_reset_n      (ctl_reset_n),
    .sample_strobe    (sample_strobe),
    .partition_strobe (partition_strobe),
    .sequence_strobe  (sequence_strobe),
    .adc_clk          (adc_clk)
  );

  // SEQUENCER
  logic        enable;
  logic [7:0]  line_last;
  logic [11:0] rx_start;
  logic [11:0] rx_length;
  logic [2:0]  die_position;
  logic [3:0]  error_clear;
  logic        engine_clamp;
  logic        sum_clamp;
  logic        sum_underrun;
  logic        engine_start;
  logic [2:0]  line_die_position;
  logic [7:0]  line_index;
  logic        seq_prime;
  logic        seq_receive;
  logic [15:0] lines_done;
  logic [3:0]  error;

  mbf_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .line_trigger      (line_trigger),
    .sequence_strobe   (sequence_strobe),
    .enable            (enable),
    .line_last         (line_last),
    .rx_start          (rx_start),
    .rx_length         (rx_length),
    .die_position      (die_position),
    .error_clear       (error_clear),
    .engine_clamp      (engine_clamp),
    .sum_clamp         (sum_clamp),
    .sum_underrun      (sum_underrun),
    .gate_enable       (gate_enable),
    .table_read        (table_read),
    .engine_start      (engine_start),
    .line_die_position (line_die_position),
    .line_index        (line_index),
    .seq_prime         (seq_prime),
    .seq_receive       (seq_receive),
    .busy              (status_busy),
    .lines_done        (lines_done),
    .error             (error),
    .status_error      (status_error)
  );

  // BEAM TABLE
  logic        request;
  logic        request_write;
  logic        request_whole;
  logic        request_word;
  logic [7:0]  request_entry;
  logic [63:0] request_data;
  logic        acknowledge;
  logic [31:0] table_read_word;
  logic        core_ready;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_data;
  logic [63:0] memory_mask;
  logic [63:0] memory_read_data;

  mbf_table_port u_table_port (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .engine_read      (table_read),
    .line_index       (line_index),
    .request          (request),
    .request_write    (request_write),
    .request_whole    (request_whole),
    .request_word     (request_word),
    .request_entry    (request_entry),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .read_word        (table_read_word),
    .core_ready       (core_ready),
    .memory_enable    (memory_enable),
    .memory_write     (memory_write),
    .memory_address   (memory_address),
    .memory_data      (memory_data),
    .memory_mask      (memory_mask),
    .memory_read_data (memory_read_data)
  );

  mbf_beam_table_ram u_beam_table (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .write_mask (memory_mask),
    .read_data  (memory_read_data)
  );

  // BEAM ENGINE
  logic [7:0]  seed_load;
  logic [15:0] seed;
  logic [3:0]  load_valid;
  logic [4:0]  load_element;
  logic [29:0] load_pointer;
  logic [22:0] load_rate;
  logic [18:0] load_change;

  mbf_beam_engine u_beam_engine (
    .clk          (datapath_clk),
    .rst_n        (core_reset_n),
    .start        (engine_start),
    .table_data   (memory_read_data),
    .die_position (line_die_position),
    .seed_load    (seed_load),
    .seed         (seed),
    .load_valid   (load_valid),
    .load_element (load_element),
    .load_pointer (load_pointer),
    .load_rate    (load_rate),
    .load_change  (load_change),
    .clamp_event  (engine_clamp)
  );

  // CODE GENERATORS
  logic [7:0] code;
  logic       code_step;

  // The spread keeps the eight codes apart on their first sixteen bits.
  for (genvar j = 0; j < 8; j++) begin : g_code
    mbf_code_generator #(
      .SPREAD (16'(j * 16'h9E37))
    ) u_code_generator (
      .clk   (datapath_clk),
      .rst_n (core_reset_n),
      .load  (seed_load[j]),
      .seed  (seed),
      .step  (code_step),
      .code  (code[j])
    );
  end

  // PARTITIONS
  logic [3:0]       sum_valid;
  logic [3:0][18:0] sum_sub0;
  logic [3:0][18:0] sum_sub1;
  logic [3:0][1:0]  sum_error;
  logic [3:0][1:0]  partition_scan_out;

  mbf_partition u_partition0 (
    .core_clk      (partition_clk[0]),
    .rst_n         (core_reset_n),
    .adc_clk       (adc_clk),
    .adc_clk_out   (adc_clk_out[0]),
    .adc_sample    (adc_sample[383:0]),
    .sample_strobe (partition_strobe),
    .seq_prime     (seq_prime),
    .seq_receive   (seq_receive),
    .load_valid    (load_valid[0]),
    .load_element  (load_element),
    .load_pointer  (load_pointer),
    .load_rate     (load_rate),
    .load_change   (load_change),
    .sum_sub0      (sum_sub0[0]),
    .sum_sub1      (sum_sub1[0]),
    .sum_valid     (sum_valid[0]),
    .sum_error     (sum_error[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (partition_scan_out[0])
  );

  mbf_partition u_partition1 (
    .core_clk      (partition_clk[1]),
    .rst_n         (core_reset_n),
    .adc_clk       (adc_clk),
    .adc_clk_out   (adc_clk_out[1]),
    .adc_sample    (adc_sample[767:384]),
    .sample_strobe (partition_strobe),
    .seq_prime     (seq_prime),
    .seq_receive   (seq_receive),
    .load_valid    (load_valid[1]),
    .load_element  (load_element),
    .load_pointer  (load_pointer),
    .load_rate     (load_rate),
    .load_change   (load_change),
    .sum_sub0      (sum_sub0[1]),
    .sum_sub1      (sum_sub1[1]),
    .sum_valid     (sum_valid[1]),
    .sum_error     (sum_error[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (partition_scan_out[1])
  );

  mbf_partition u_partition2 (
    .core_clk      (partition_clk[2]),
    .rst_n         (core_reset_n),
    .adc_clk       (adc_clk),
    .adc_clk_out   (adc_clk_out[2]),
    .adc_sample    (adc_sample[1151:768]),
    .sample_strobe (partition_strobe),
    .seq_prime     (seq_prime),
    .seq_receive   (seq_receive),
    .load_valid    (load_valid[2]),
    .load_element  (load_element),
    .load_pointer  (load_pointer),
    .load_rate     (load_rate),
    .load_change   (load_change),
    .sum_sub0      (sum_sub0[2]),
    .sum_sub1      (sum_sub1[2]),
    .sum_valid     (sum_valid[2]),
    .sum_error     (sum_error[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (partition_scan_out[2])
  );

  mbf_partition u_partition3 (
    .core_clk      (partition_clk[3]),
    .rst_n         (core_reset_n),
    .adc_clk       (adc_clk),
    .adc_clk_out   (adc_clk_out[3]),
    .adc_sample    (adc_sample[1535:1152]),
    .sample_strobe (partition_strobe),
    .seq_prime     (seq_prime),
    .seq_receive   (seq_receive),
    .load_valid    (load_valid[3]),
    .load_element  (load_element),
    .load_pointer  (load_pointer),
    .load_rate     (load_rate),
    .load_change   (load_change),
    .sum_sub0      (sum_sub0[3]),
    .sum_sub1      (sum_sub1[3]),
    .sum_valid     (sum_valid[3]),
    .sum_error     (sum_error[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (partition_scan_out[3])
  );

  // CHANNEL COMBINER
  mbf_channel_combiner u_channel_combiner (
    .clk            (datapath_clk),
    .rst_n          (core_reset_n),
    .sample_strobe  (sample_strobe),
    .sum_valid      (sum_valid),
    .sum_sub0       (sum_sub0),
    .sum_sub1       (sum_sub1),
    .sum_error      (sum_error),
    .code           (code),
    .code_step      (code_step),
    .coded_ch0      (coded_ch0),
    .coded_ch1      (coded_ch1),
    .coded_valid    (coded_valid),
    .clamp_event    (sum_clamp),
    .underrun_event (sum_underrun)
  );

  // CONTROL DOMAIN
  logic        register_write;
  logic [9:0]  register_write_word;
  logic [31:0] register_write_data;
  logic        register_write_mapped;
  logic [9:0]  register_read_word;
  logic        register_read_mapped;
  logic [31:0] register_read_data;
  logic        core_ready_seen;

  mbf_axi_slave u_axi_slave (
    .clk                   (ctl_domain_clk),
    .rst_n                 (ctl_reset_n),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .register_write        (register_write),
    .register_write_word   (register_write_word),
    .register_write_data   (register_write_data),
    .register_write_mapped (register_write_mapped),
    .register_read_word    (register_read_word),
    .register_read_mapped  (register_read_mapped),
    .register_read_data    (register_read_data),
    .request               (request),
    .request_write         (request_write),
    .request_whole         (request_whole),
    .request_word          (request_word),
    .request_entry         (request_entry),
    .request_data          (request_data),
    .acknowledge           (acknowledge),
    .table_read_word       (table_read_word),
    .core_ready            (core_ready),
    .core_ready_seen       (core_ready_seen)
  );

  mbf_registers u_registers (
    .clk          (ctl_domain_clk),
    .rst_n        (ctl_reset_n),
    .write_strobe (register_write),
    .write_word   (register_write_word),
    .write_data   (register_write_data),
    .write_mapped (register_write_mapped),
    .read_word    (register_read_word),
    .read_mapped  (register_read_mapped),
    .read_data    (register_read_data),
    .busy         (status_busy),
    .core_ready   (core_ready_seen),
    .line_index   (line_index),
    .error        (error),
    .lines_done   (lines_done),
    .enable       (enable),
    .line_last    (line_last),
    .rx_start     (rx_start),
    .rx_length    (rx_length),
    .die_position (die_position),
    .error_clear  (error_clear)
  );

  // SCAN
  // Chains 8 and 9 of the top are stitched after placement.
  assign scan_out = {2'b00, partition_scan_out[3], partition_scan_out[2], partition_scan_out[1], partition_scan_out[0]};

endmodule
