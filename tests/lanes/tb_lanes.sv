// Partition testbench that checks subaperture sums against the reference model.
`timescale 1ns / 1ps

module tb_lanes;

  parameter int LANES = 8;

  localparam int PRIME_SAMPLES = 32;
  localparam int IDLE_SAMPLES = 8;

  // CLOCK AND PORTS
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         adc_clk = 1'b0;
  logic         adc_clk_out;
  logic [383:0] adc_sample = '0;
  logic         sample_strobe = 1'b0;
  logic         seq_prime = 1'b0;
  logic         seq_receive = 1'b0;
  logic         load_valid = 1'b0;
  logic [4:0]   load_element = '0;
  logic [29:0]  load_pointer = '0;
  logic [22:0]  load_rate = '0;
  logic [18:0]  load_change = '0;
  logic [18:0]  sum_sub0;
  logic [18:0]  sum_sub1;
  logic         sum_valid;
  logic [1:0]   sum_error;
  logic [1:0]   scan_out;

  always #3.75 core_clk = ~core_clk;

  mbf_partition #(.LANES(LANES)) dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .adc_clk       (adc_clk),
    .adc_clk_out   (adc_clk_out),
    .adc_sample    (adc_sample),
    .sample_strobe (sample_strobe),
    .seq_prime     (seq_prime),
    .seq_receive   (seq_receive),
    .load_valid    (load_valid),
    .load_element  (load_element),
    .load_pointer  (load_pointer),
    .load_rate     (load_rate),
    .load_change   (load_change),
    .sum_sub0      (sum_sub0),
    .sum_sub1      (sum_sub1),
    .sum_valid     (sum_valid),
    .sum_error     (sum_error),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  // CASE DATA
  logic [31:0] header [0:4];
  logic [31:0] loads [0:3071];
  logic [19:0] sums [0:49151];
  string       directory;

  int line_count;
  int rx_start;
  int rx_length;
  int partition;
  int z;

  // STIMULUS
  function automatic logic [11:0] stimulus(int s, int n, int seed);
    logic [31:0] h;
    if (seed == 1) begin
      return 12'h7FF;
    end
    if (seed == 2) begin
      return 12'h800;
    end
    h = s * 32'h9E3779B1 + n * 32'h85EBCA77 + seed * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[11:0];
  endfunction

  // EDGE COUNT
  longint edge_count = 0;
  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // SUM MONITOR
  // capture_edge[k] is the edge count at the capture edge of receive sample k.
  longint capture_edge [0:16383];
  int     received = 0;
  int     mismatches = 0;
  int     offset_seen = -1;
  int     expected_index;
  int     line_of_sample;
  int     offset;

  always @(posedge core_clk) begin
    if (rst_n && sum_valid) begin
      expected_index = 3 * received;
      line_of_sample = received / rx_length;
      offset = int'(edge_count - capture_edge[received]) - 10;
      if (offset < 1 || offset > 4) begin
        $display("LANES %0d: line %0d sample %0d sum_valid %0d cycles after C(t+2)", LANES,
                 line_of_sample, received % rx_length, offset - 1);
        mismatches++;
      end else if (offset_seen >= 0 && offset != offset_seen) begin
        $display("LANES %0d: sum_valid moved within the period", LANES);
        mismatches++;
      end
      offset_seen = offset;
      if (sum_sub0 !== sums[expected_index][18:0] || sum_sub1 !== sums[expected_index + 1][18:0]
          || sum_error !== sums[expected_index + 2][1:0]) begin
        if (mismatches < 10) begin
          $display("LANES %0d: line %0d sample %0d got %05h %05h %0d expected %05h %05h %0d", LANES,
                   line_of_sample, received % rx_length, sum_sub0, sum_sub1, sum_error,
                   sums[expected_index][18:0], sums[expected_index + 1][18:0], sums[expected_index + 2][1:0]);
        end
        mismatches++;
      end
      received++;
    end
  end

  // SEQUENCE
  // One sample period is five cycles. The strobe and the mode come two
  // cycles before the capture edge, and the adc_clk rise and the new sample
  // in the cycle before it.
  task automatic run_sample(int line, int s);
    for (int cycle = 0; cycle < 5; cycle++) begin
      @(posedge core_clk);
      sample_strobe <= (cycle == 3);
      adc_clk <= (cycle == 4) || (cycle == 0);
      load_valid <= 1'b0;
      if (cycle == 3) begin
        seq_prime <= (s >= rx_start - PRIME_SAMPLES) && (s < rx_start);
        seq_receive <= (s >= rx_start) && (s < rx_start + rx_length);
      end
      if (cycle == 4) begin
        for (int e = 0; e < 32; e++) begin
          adc_sample[12 * e +: 12] <= stimulus(s, 32 * partition + e, z);
        end
        if (s >= rx_start && s < rx_start + rx_length) begin
          capture_edge[line * rx_length + s - rx_start] = edge_count + 1;
        end
      end
      if (s >= 2 && s < 9) begin
        int element;
        element = 5 * (s - 2) + cycle;
        if (element < 32) begin
          load_valid <= 1'b1;
          load_element <= element[4:0];
          load_pointer <= loads[96 * line + 3 * element][29:0];
          load_rate <= loads[96 * line + 3 * element + 1][22:0];
          load_change <= loads[96 * line + 3 * element + 2][18:0];
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "no +cases=DIR given");
    end
    $readmemh({directory, "/partition.hex"}, header);
    $readmemh({directory, "/load.hex"}, loads);
    $readmemh({directory, "/sums.hex"}, sums);
    line_count = header[0];
    rx_start = header[1];
    rx_length = header[2];
    partition = header[3];
    z = header[4];
    if (line_count < 1 || line_count > 32 || rx_start < 70 || rx_length < 1 || line_count * rx_length > 16384) begin
      $fatal(1, "bad case header in %s", directory);
    end

    repeat (4) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge core_clk);

    // Lines are spaced by a sample count that is odd against the 64-sample history.
    for (int line = 0; line < line_count; line++) begin
      for (int s = 0; s < rx_start + rx_length + IDLE_SAMPLES + line; s++) begin
        run_sample(line, s);
      end
    end
    repeat (10) @(posedge core_clk);

    if (received != line_count * rx_length) begin
      $display("LANES %0d: %0d sums received, %0d expected", LANES, received, line_count * rx_length);
      mismatches++;
    end
    if (mismatches != 0) begin
      $display("LANES %0d: FAIL, %0d mismatches in %0d sums", LANES, mismatches, received);
      $fatal(1, "partition sums differ from the model");
    end
    $display("LANES %0d: PASS, %0d sums checked", LANES, received);
    $finish;
  end

endmodule
