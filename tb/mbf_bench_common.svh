  // REGISTER MAP

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_LINE_LAST  = 12'h004;
  localparam logic [11:0] REG_RX_START   = 12'h008;
  localparam logic [11:0] REG_RX_LENGTH  = 12'h00C;
  localparam logic [11:0] REG_DIE_POS    = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_ERROR      = 12'h018;
  localparam logic [11:0] REG_LINES_DONE = 12'h01C;
  localparam logic [11:0] REG_ID         = 12'h020;
  localparam logic [11:0] REG_TABLE      = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4D424601;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam int AXI_TIMEOUT      = 200;       // host_clk cycles
  localparam int WATCHDOG_CYCLES  = 400000;    // core_clk cycles
  localparam int MAX_PRINTED      = 40;

  // CLOCKS

  real period_ns = 7.5;
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic host_clk = 1'b0;             // clock of the control domain, for the AXI master
  bit   ctl_clk_held = 1'b0;
  logic test_mode = 1'b0;

  // Edge counts for the AXI timing. They are updated in the clock process
  // itself, before the edge, so that every process woken by the edge reads
  // the new count.
  longint host_edges = 0;            // host_clk rising edges so far
  int     core_edges_since_rise = 0; // core_clk edges since core_rst_n last rose
  int     host_edges_since_fall = 0; // host_clk edges since core_rst_n last fell
  bit     core_fall_pending = 1'b0;
  bit     core_rise_pending = 1'b0;
  bit     core_ready_expected = 1'b0; // CORE_READY as the slave sees it at this edge

  // Both clocks change in the same step, so that a ctl_clk rising edge and
  // its core_clk edge are one event for every flop. In test mode the control
  // domain runs on core_clk, and host_clk follows it.
  initial begin
    logic host_next;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    forever begin
      #(period_ns / 2.0);
      host_next = test_mode ? 1'b1 : (ctl_clk_held ? ctl_clk : ~ctl_clk);
      if (core_rise_pending)
        core_edges_since_rise++;
      if (host_next && !host_clk) begin
        host_edges++;
        update_core_ready();
      end
      core_clk = 1'b1;
      if (!ctl_clk_held)
        ctl_clk = ~ctl_clk;
      host_clk = test_mode ? 1'b1 : ctl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      if (test_mode)
        host_clk = 1'b0;
    end
  end

  // CORE_READY is seen at 0 from the third host_clk edge after core_rst_n
  // falls, and at 1 again from the first host_clk edge at or after the
  // eighth core_clk edge after it rises (the fourth in test mode).
  function automatic void update_core_ready();
    if (core_fall_pending) begin
      host_edges_since_fall++;
      if (host_edges_since_fall >= 3) begin
        core_ready_expected = 1'b0;
        core_fall_pending = 1'b0;
      end
    end
    if (core_rise_pending && !core_fall_pending && core_edges_since_rise >= (test_mode ? 4 : 8)) begin
      core_ready_expected = 1'b1;
      core_rise_pending = 1'b0;
    end
  endfunction

  // DESIGN

  logic          core_rst_n = 1'b1;
  logic          ctl_rst_n = 1'b1;
  logic [1535:0] adc_sample = '0;
  wire  [3:0]    adc_clk_out;
  wire  [21:0]   coded_ch0;
  wire  [21:0]   coded_ch1;
  wire           coded_valid;
  logic          line_trigger = 1'b0;
  wire           status_busy;
  wire           status_error;

  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_awvalid = 1'b0;
  wire           s_axi_awready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_wvalid = 1'b0;
  wire           s_axi_wready;
  wire  [1:0]    s_axi_bresp;
  wire           s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_arvalid = 1'b0;
  wire           s_axi_arready;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;
  wire           s_axi_rvalid;
  logic          s_axi_rready = 1'b1;

  logic          scan_en = 1'b0;
  logic [9:0]    scan_in = '0;
  wire  [9:0]    scan_out;

  mbf_top dut (
    .core_clk      (core_clk),
    .ctl_clk       (ctl_clk),
    .core_rst_n    (core_rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .adc_sample    (adc_sample),
    .adc_clk_out   (adc_clk_out),
    .coded_ch0     (coded_ch0),
    .coded_ch1     (coded_ch1),
    .coded_valid   (coded_valid),
    .line_trigger  (line_trigger),
    .status_busy   (status_busy),
    .status_error  (status_error),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERROR REPORTING

  int    error_count = 0;
  string test_name;

  // While failures_held is set, a failed check is counted apart until the
  // run decides whether it can be judged at all.
  bit    failures_held = 1'b0;
  int    held_count = 0;
  string held_first = "";

  function automatic void fail(input string message);
    if (failures_held) begin
      if (held_count == 0)
        held_first = $sformatf("%0t: %s", $time, message);
      held_count++;
      return;
    end
    error_count++;
    if (error_count <= MAX_PRINTED)
      $display("BENCH FAIL %s at %0t: %s", test_name, $time, message);
  endfunction

  // STIMULUS

  logic [31:0] stimulus_seed = 32'd1;
  logic [31:0] window_seed = 32'd1;   // used for line samples window_first to window_last
  int          window_first = -1;     // -1 for no window
  int          window_last = -1;

  function automatic logic [11:0] stimulus(input logic [31:0] sample, input int element, input logic [31:0] seed);
    logic [31:0] hash;
    if (seed == 32'd1)
      return 12'h7FF;
    if (seed == 32'd2)
      return 12'h800;
    hash = sample * 32'h9E3779B1 + 32'(element) * 32'h85EBCA77 + seed * 32'hC2B2AE3D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    return hash[11:0];
  endfunction

  // CASE FILES

  logic [31:0] case_words[$];
  logic [31:0] table_words[$];
  logic [31:0] expected_words[$];

  int          case_lines;
  int          case_line_last;
  int          case_rx_start;
  int          case_rx_length;
  int          case_die_pos;
  logic [31:0] case_seed;
  logic [31:0] case_error;
  int          case_gap;
  int          case_length;      // effective L of the case

  task automatic read_hex(input string path, output bit found, ref logic [31:0] words[$]);
    int          file;
    string       text;
    logic [31:0] value;
    words.delete();
    file = $fopen(path, "r");
    found = (file != 0);
    if (!found)
      return;
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0)
        break;
      if (text.len() >= 2 && text.substr(0, 1) == "//")
        continue;
      if ($sscanf(text, "%h", value) == 1)
        words.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic load_case(input string name, output bit ok);
    bit    found;
    string folder;
    folder = {"tests/cases/", name, "/"};
    ok = 1'b0;

    read_hex({folder, "case.hex"}, found, case_words);
    if (!found || case_words.size() != 8) begin
      fail($sformatf("case %s: case.hex missing or not 8 tokens", name));
      return;
    end
    case_lines     = int'(case_words[0]);
    case_line_last = int'(case_words[1] & 32'hFF);
    case_rx_start  = int'(case_words[2] & 32'hFFF);
    case_rx_length = int'(case_words[3] & 32'hFFF);
    case_die_pos   = int'(case_words[4] & 32'h7);
    case_seed      = case_words[5];
    case_error     = case_words[6];
    case_gap       = int'(case_words[7]);
    case_length    = (case_rx_length == 0) ? 1 : case_rx_length;

    read_hex({folder, "table.hex"}, found, table_words);
    if (!found || table_words.size() != 512) begin
      fail($sformatf("case %s: table.hex missing or not 512 tokens", name));
      return;
    end

    read_hex({folder, "expected.hex"}, found, expected_words);
    if (!found || expected_words.size() != 2 * case_lines * case_length) begin
      fail($sformatf("case %s: expected.hex missing or not %0d tokens", name, 2 * case_lines * case_length));
      return;
    end

    if (case_lines < 1) begin
      fail($sformatf("case %s: no lines", name));
      return;
    end
    $display("case %s: %0d lines, LINE_LAST %0d, RX_START %0d, RX_LENGTH %0d, DIE_POS %0d, seed %h",
             name, case_lines, case_line_last, case_rx_start, case_rx_length, case_die_pos, case_seed);
    ok = 1'b1;
  endtask

  function automatic int case_line_for_entry(input int entry);
    for (int line = 0; line < case_lines; line++)
      if (line % (case_line_last + 1) == entry)
        return line;
    return -1;
  endfunction

  // CONTROL REGISTER SHADOW

  // Updated by the AXI tasks when a write is answered, and by the
  // control reset task, so the core model sees the values a trigger takes.
  bit shadow_enable = 1'b0;
  int shadow_line_last = 0;
  int shadow_rx_start = 70;
  int shadow_rx_length = 256;

  function automatic void shadow_reset();
    shadow_enable = 1'b0;
    shadow_line_last = 0;
    shadow_rx_start = 70;
    shadow_rx_length = 256;
  endfunction

  // CORE DOMAIN MODEL

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_CASE = 1;    // argument is the case line
  localparam int EXPECT_CONSTANT = 2; // argument is the code seed, stimulus seed 1 or 2

  longint   cycle = 0;               // core_clk rising edges so far
  bit       checks_on = 1'b0;
  bit       core_up = 1'b0;
  int       release_edges = 0;
  bit       trigger_previous = 1'b1;

  bit       clock_running = 1'b0;
  longint   capture_reference = 0;

  bit       line_active = 1'b0;
  longint   line_trigger_edge = 0;
  longint   line_c0 = 0;
  longint   line_end_edge = 0;
  int       line_start = 70;
  int       line_length = 1;
  int       line_entry = 0;
  int       line_pair = 0;
  int       line_kind = EXPECT_NONE;
  int       line_argument = 0;
  logic [15:0] line_codes[8];
  longint   line_first_valid = -1;
  longint   line_last_valid = -1;

  int       line_index = 0;
  bit       line_index_held = 1'b0; // ENABLE was 0 during the active line
  int       lines_done = 0;
  int       lines_started = 0;
  int       pairs_checked = 0;
  logic [3:0] error_predicted = '0;  // START_RAISED and TRIGGER_IGNORED only

  int       expect_kind[$];
  int       expect_argument[$];

  real      worst_spacing = 0.0;
  int       spacing_lines = 0;

  bit       hold_known = 1'b0;
  logic [21:0] coded0_previous;
  logic [21:0] coded1_previous;

  function automatic void start_line();
    line_active = 1'b1;
    line_trigger_edge = cycle;
    if (!clock_running) begin
      clock_running = 1'b1;
      capture_reference = cycle + 4;
    end
    line_c0 = capture_reference + 5 * ((cycle + 4 - capture_reference + 4) / 5);
    if (shadow_rx_start < 70)
      error_predicted[2] = 1'b1;
    line_start = (shadow_rx_start < 70) ? 70 : shadow_rx_start;
    line_length = (shadow_rx_length == 0) ? 1 : shadow_rx_length;
    line_end_edge = line_c0 + 5 * (line_start + line_length + 5);
    line_entry = line_index;
    line_pair = 0;
    line_first_valid = -1;
    line_last_valid = -1;
    lines_started++;

    if (expect_kind.size() == 0) begin
      fail($sformatf("line started at edge %0d with no expectation queued", cycle));
      line_kind = EXPECT_NONE;
      line_argument = 0;
    end else begin
      line_kind = expect_kind.pop_front();
      line_argument = expect_argument.pop_front();
    end

    $display("line %0d: entry %0d, trigger at edge %0d (%0t), C(0) at edge %0d, S %0d, L %0d",
             lines_started - 1, line_entry, cycle, $time, line_c0, line_start, line_length);

    if (line_kind == EXPECT_CONSTANT) begin
      for (int j = 0; j < 8; j++) begin
        line_codes[j] = 16'(line_argument) ^ 16'(j * 16'h9E37);
        if (line_codes[j] == 16'h0000)
          line_codes[j] = 16'h8000;
      end
    end
  endfunction

  function automatic void finish_line();
    real spacing;
    line_active = 1'b0;
    lines_done++;
    if (line_pair != line_length)
      fail($sformatf("line %0d ended with %0d of %0d pairs", lines_started - 1, line_pair, line_length));
    if (line_length > 1 && line_first_valid >= 0) begin
      spacing = real'(line_last_valid - line_first_valid) / real'(line_length - 1);
      if (spacing_lines == 0 || spacing > worst_spacing)
        worst_spacing = spacing;
      spacing_lines++;
    end
    line_index = (line_index_held || line_index >= shadow_line_last) ? 0 : line_index + 1;
    line_index_held = 1'b0;
  endfunction

  function automatic void expected_pair(input int pair, output logic [21:0] channel0, output logic [21:0] channel1);
    int   index;
    int   level;
    int   sum0;
    int   sum1;
    logic feedback;
    channel0 = '0;
    channel1 = '0;
    if (line_kind == EXPECT_CASE) begin
      index = 2 * (line_argument * case_length + pair);
      if (pair >= case_length || index + 1 >= expected_words.size()) begin
        fail($sformatf("pair %0d is beyond the expected data of the case", pair));
        return;
      end
      channel0 = expected_words[index][21:0];
      channel1 = expected_words[index + 1][21:0];
    end else if (line_kind == EXPECT_CONSTANT) begin
      // Every element sees the same sample, so each subaperture sum is
      // 16 x 8 x x whatever the delays are.
      level = (stimulus_seed == 32'd1) ? 128 * 2047 : -128 * 2048;
      sum0 = 0;
      sum1 = 0;
      for (int p = 0; p < 4; p++) begin
        sum0 += line_codes[2 * p][0] ? -level : level;
        sum1 += line_codes[2 * p + 1][0] ? -level : level;
      end
      channel0 = 22'(sum0);
      channel1 = 22'(sum1);
      for (int j = 0; j < 8; j++) begin
        feedback = line_codes[j][0] ^ line_codes[j][2] ^ line_codes[j][3] ^ line_codes[j][5];
        line_codes[j] = {feedback, line_codes[j][15:1]};
      end
    end
  endfunction

  function automatic void check_pair();
    logic [21:0] channel0;
    logic [21:0] channel1;
    expected_pair(line_pair, channel0, channel1);
    if (coded_valid === 1'b1 && line_kind != EXPECT_NONE)
      pairs_checked++;
    if (coded_valid === 1'b1 && line_kind != EXPECT_NONE && (coded_ch0 !== channel0 || coded_ch1 !== channel1))
      fail($sformatf("line %0d (entry %0d) pair %0d at edge %0d: expected %h %h, got %h %h",
                     lines_started - 1, line_entry, line_pair, cycle, channel0, channel1, coded_ch0, coded_ch1));
  endfunction

  always @(posedge core_clk) begin
    bit     core_reset_now;
    bit     valid_due;
    bit     adc_expected;
    bit     rise;
    longint due_edge;

    cycle = cycle + 1;
    core_reset_now = !core_rst_n;

    // OUTPUT CHECKS, STATE AS OF THE PREVIOUS EDGE
    if (checks_on) begin
      if ($isunknown({adc_clk_out, coded_ch0, coded_ch1, coded_valid, status_busy, status_error,
                      s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                      s_axi_rdata, s_axi_rresp, s_axi_rvalid, scan_out}))
        fail($sformatf("an output is unknown at edge %0d", cycle));

      if (adc_clk_out != {4{adc_clk_out[0]}})
        fail($sformatf("adc_clk_out bits differ at edge %0d: %b", cycle, adc_clk_out));
      adc_expected = !core_reset_now && !test_mode && clock_running && cycle >= capture_reference
                     && ((cycle - capture_reference) % 5) < 2;
      if (adc_clk_out[0] !== adc_expected)
        fail($sformatf("adc_clk_out is %b at edge %0d, expected %b", adc_clk_out[0], cycle, adc_expected));

      if (status_busy !== (line_active && !core_reset_now))
        fail($sformatf("status_busy is %b at edge %0d, expected %b", status_busy, cycle, line_active && !core_reset_now));

      due_edge = line_c0 + 5 * (line_start + line_pair + 4) + 1;
      valid_due = !core_reset_now && line_active && line_pair < line_length && cycle == due_edge;
      if (coded_valid && line_active) begin
        if (line_first_valid < 0)
          line_first_valid = cycle;
        line_last_valid = cycle;
      end
      if (valid_due) begin
        if (coded_valid !== 1'b1)
          fail($sformatf("coded_valid missing for pair %0d of line %0d at edge %0d", line_pair, lines_started - 1, cycle));
        check_pair();
        line_pair++;
      end else if (coded_valid !== 1'b0) begin
        fail($sformatf("coded_valid high at edge %0d outside its slot (line active %b, next pair %0d due at %0d)",
                       cycle, line_active, line_pair, due_edge));
      end

      if (core_reset_now) begin
        if (coded_ch0 !== '0 || coded_ch1 !== '0)
          fail($sformatf("coded channels not 0 during core reset at edge %0d", cycle));
        if (status_error !== 1'b0)
          fail($sformatf("status_error high during core reset at edge %0d", cycle));
      end else if (hold_known && !coded_valid && (coded_ch0 !== coded0_previous || coded_ch1 !== coded1_previous)) begin
        fail($sformatf("coded channels changed without coded_valid at edge %0d", cycle));
      end
      coded0_previous = coded_ch0;
      coded1_previous = coded_ch1;
      hold_known = 1'b1;
    end

    // MODEL UPDATE AT THIS EDGE
    if (core_reset_now) begin
      core_up = 1'b0;
      release_edges = 0;
      line_active = 1'b0;
      clock_running = 1'b0;
      line_index = 0;
      line_index_held = 1'b0;
      lines_done = 0;
      error_predicted = '0;
      trigger_previous = 1'b1;
    end else if (!core_up) begin
      release_edges++;
      if (release_edges >= 2 || test_mode) begin
        core_up = 1'b1;
        trigger_previous = 1'b1;
      end
    end

    if (core_up) begin
      rise = line_trigger && !trigger_previous;
      trigger_previous = line_trigger;
      if (line_active && cycle == line_end_edge)
        finish_line();
      if (rise) begin
        if (line_active) begin
          if (shadow_enable)
            error_predicted[3] = 1'b1;
        end else if (shadow_enable) begin
          start_line();
        end
      end
      // The frame restarts at entry 0 even when ENABLE drops during a line
      if (!shadow_enable) begin
        line_index = 0;
        if (line_active)
          line_index_held = 1'b1;
      end
    end
  end

  // ADC ARRAY

  // Samples follow each rising edge of the forwarded clock by 2 ns, inside
  // the 1.0 to 3.4 ns window, and are captured at the next core edge.
  always @(posedge adc_clk_out[0]) begin
    longint      capture_edge;
    longint      sample;
    logic [31:0] seed;
    capture_edge = cycle + 1;
    #2;
    sample = (capture_edge - line_c0) / 5;
    seed = (window_first >= 0 && sample >= window_first && sample <= window_last) ? window_seed : stimulus_seed;
    for (int n = 0; n < 128; n++)
      adc_sample[12 * n +: 12] = stimulus(sample[31:0], n, seed);
  end

  // AXI HANDSHAKE MODEL

  // Follows the slave as the interface note gives it, at every host_clk edge:
  // the transfer chosen at an idle edge D, the readies in the cycle after D,
  // and the edge at which the response is first high.
  localparam int SLAVE_IDLE       = 0;
  localparam int SLAVE_CHOSEN     = 1;   // ready high in the cycle after D
  localparam int SLAVE_SERVING    = 2;   // taken at D+1, no response yet
  localparam int SLAVE_RESPONDING = 3;   // response held until its handshake

  bit          ctl_up = 1'b0;
  int          ctl_release_edges = 0;
  int          ctl_resets = 0;

  int          slave_state = SLAVE_IDLE;
  bit          slave_write = 1'b0;
  logic [11:0] slave_address = '0;
  longint      slave_chosen_edge = 0;
  int          slave_lines = 0;
  bit          slave_table = 1'b0;       // served by the core side
  bit          slave_fault_seen = 1'b0;  // CORE_READY seen at 0 while served
  longint      slave_due_edge = 0;       // first edge with the response high
  bit          slave_due_exact = 1'b0;   // otherwise the earliest such edge
  bit          slave_response_known = 1'b0;
  logic [1:0]  slave_response = 2'b00;
  logic [1:0]  slave_held_response = 2'b00;
  logic [31:0] slave_held_data = '0;

  // Ternaries pad string literals to one width, so the names come from here
  function automatic string access_kind(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic void slave_choose(input bit write, input longint edge_number);
    slave_state = SLAVE_CHOSEN;
    slave_write = write;
    slave_address = write ? s_axi_awaddr : s_axi_araddr;
    slave_chosen_edge = edge_number;
    slave_lines = lines_started;
  endfunction

  function automatic void slave_take(input longint edge_number);
    slave_state = SLAVE_SERVING;
    slave_table = 1'b0;
    slave_fault_seen = 1'b0;
    slave_due_edge = edge_number + 1;
    slave_due_exact = 1'b1;
    slave_response_known = 1'b1;
    slave_response = OKAY;
    if (slave_write && s_axi_wstrb != 4'hF)
      slave_response = SLVERR;
    else if (!slave_address[11])
      slave_response = (slave_address[11:2] <= 10'd8) ? OKAY : SLVERR;
    else if (!core_ready_expected)
      slave_response = SLVERR;
    else if (slave_write && !slave_address[2])
      slave_response = OKAY;
    else begin
      slave_table = 1'b1;
      slave_due_edge = slave_chosen_edge + 12;
      // An engine read delays the response by an amount that the note leaves
      // open. In test mode no table latency is given at all.
      if (line_active && cycle < line_trigger_edge + 20)
        slave_due_exact = 1'b0;
      if (test_mode) begin
        slave_due_edge = slave_chosen_edge + 2;
        slave_due_exact = 1'b0;
      end
    end
  endfunction

  function automatic void slave_respond(input longint edge_number);
    logic [1:0] response;
    response = slave_write ? s_axi_bresp : s_axi_rresp;
    if (slave_response_known && response !== slave_response)
      fail($sformatf("%s of %h answered %0d at edge %0d, expected %0d (chosen at %0d)",
                     access_kind(slave_write), slave_address, response, edge_number, slave_response,
                     slave_chosen_edge));
    if (!slave_write && response === SLVERR && s_axi_rdata !== '0)
      fail($sformatf("read of %h answered SLVERR with data %h", slave_address, s_axi_rdata));
    slave_held_response = response;
    slave_held_data = s_axi_rdata;
  endfunction

  function automatic void slave_serve(input longint edge_number);
    bit valid;
    bit ready;
    valid = slave_write ? s_axi_bvalid : s_axi_rvalid;
    ready = slave_write ? s_axi_bready : s_axi_rready;
    if (slave_table && lines_started != slave_lines)
      slave_due_exact = 1'b0;

    // A core reset: Z is the first edge at which CORE_READY is seen at 0
    if (slave_table && !slave_fault_seen && !core_ready_expected && edge_number <= slave_chosen_edge + 11) begin
      slave_fault_seen = 1'b1;
      if (slave_due_exact) begin
        slave_due_edge = edge_number + 1;
        slave_response = (edge_number <= slave_chosen_edge + 7) ? SLVERR : OKAY;
      end else begin
        slave_due_edge = slave_chosen_edge + 2;
        slave_response_known = 1'b0;
      end
    end

    if (slave_write ? s_axi_rvalid : s_axi_bvalid)
      fail($sformatf("%s response high during a %s at edge %0d", access_kind(!slave_write),
                     access_kind(slave_write), edge_number));
    if (!valid) begin
      if (slave_due_exact && edge_number == slave_due_edge) begin
        fail($sformatf("no response to the %s of %h at edge %0d (chosen at %0d)", access_kind(slave_write),
                       slave_address, edge_number, slave_chosen_edge));
        slave_due_exact = 1'b0;
      end
      return;
    end
    if (edge_number < slave_due_edge)
      fail($sformatf("response to the %s of %h at edge %0d, expected from edge %0d (chosen at %0d)",
                     access_kind(slave_write), slave_address, edge_number, slave_due_edge, slave_chosen_edge));
    slave_respond(edge_number);
    slave_state = ready ? SLAVE_IDLE : SLAVE_RESPONDING;
  endfunction

  function automatic void slave_hold(input longint edge_number);
    bit valid;
    bit ready;
    valid = slave_write ? s_axi_bvalid : s_axi_rvalid;
    ready = slave_write ? s_axi_bready : s_axi_rready;
    if (!valid) begin
      fail($sformatf("response to the %s of %h dropped before its handshake at edge %0d",
                     access_kind(slave_write), slave_address, edge_number));
      slave_state = SLAVE_IDLE;
      return;
    end
    if ((slave_write ? s_axi_bresp : s_axi_rresp) !== slave_held_response
        || (!slave_write && s_axi_rdata !== slave_held_data))
      fail($sformatf("response to the %s of %h changed before its handshake at edge %0d",
                     access_kind(slave_write), slave_address, edge_number));
    if (ready)
      slave_state = SLAVE_IDLE;
  endfunction

  function automatic void slave_step(input longint edge_number);
    bit write_ready;
    bit read_ready;
    write_ready = (slave_state == SLAVE_CHOSEN) && slave_write;
    read_ready = (slave_state == SLAVE_CHOSEN) && !slave_write;
    if (s_axi_awready !== write_ready || s_axi_wready !== write_ready || s_axi_arready !== read_ready)
      fail($sformatf("awready %b wready %b arready %b at edge %0d, expected %b %b %b",
                     s_axi_awready, s_axi_wready, s_axi_arready, edge_number, write_ready, write_ready, read_ready));

    case (slave_state)
      SLAVE_IDLE: begin
        if (s_axi_bvalid)
          fail($sformatf("BVALID without an open write at edge %0d", edge_number));
        if (s_axi_rvalid)
          fail($sformatf("RVALID without an open read at edge %0d", edge_number));
        if (s_axi_awvalid && s_axi_wvalid)
          slave_choose(1'b1, edge_number);
        else if (s_axi_arvalid)
          slave_choose(1'b0, edge_number);
      end
      SLAVE_CHOSEN: begin
        if (s_axi_bvalid || s_axi_rvalid)
          fail($sformatf("response high at edge %0d before the transfer is taken", edge_number));
        if (slave_write ? !(s_axi_awvalid && s_axi_wvalid) : !s_axi_arvalid)
          fail($sformatf("master dropped valid before the handshake at edge %0d", edge_number));
        slave_take(edge_number);
      end
      SLAVE_SERVING:    slave_serve(edge_number);
      SLAVE_RESPONDING: slave_hold(edge_number);
      default:          slave_state = SLAVE_IDLE;
    endcase
  endfunction

  always @(negedge core_rst_n) begin
    core_fall_pending = 1'b1;
    core_rise_pending = 1'b0;
    host_edges_since_fall = 0;
  end

  always @(posedge core_rst_n) begin
    core_rise_pending = 1'b1;
    core_edges_since_rise = 0;
  end

  // The slave's flops are reset at once, so whatever it held is gone.
  always @(negedge ctl_rst_n) begin
    ctl_resets++;
    ctl_up = 1'b0;
    ctl_release_edges = 0;
    slave_state = SLAVE_IDLE;
  end

  // The synchronizer is bypassed in test mode, so the domain is up as soon as
  // ctl_rst_n is high.
  always @(posedge host_clk) begin
    if (test_mode && ctl_rst_n)
      ctl_up = 1'b1;
    if (checks_on) begin
      if (!ctl_up) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail($sformatf("AXI ready or valid high while the control domain is in reset (edge %0d)", cycle));
      end else begin
        slave_step(host_edges);
      end
    end

    if (!ctl_rst_n) begin
      ctl_up = 1'b0;
      ctl_release_edges = 0;
      slave_state = SLAVE_IDLE;
    end else if (!ctl_up) begin
      ctl_release_edges++;
      if (ctl_release_edges >= 2)
        ctl_up = 1'b1;
    end
  end

  // AXI MASTER

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data);
    case ({address[11:2], 2'b00})
      REG_CTRL:      shadow_enable = data[0];
      REG_LINE_LAST: shadow_line_last = int'(data[7:0]);
      REG_RX_START:  shadow_rx_start = int'(data[11:0]);
      REG_RX_LENGTH: shadow_rx_length = int'(data[11:0]);
      REG_ERROR:     error_predicted = error_predicted & ~data[3:0];
      default: ;
    endcase
  endfunction

  typedef struct {
    longint      valid_edge;      // first host_clk edge with valid high
    longint      taken_edge;
    longint      response_edge;   // handshake of BVALID or RVALID
    logic [1:0]  response;
    logic [31:0] data;
    bit          lost;            // ctl_rst_n fell before the response
  } access_t;

  function automatic access_t access_start();
    access_t access;
    access.valid_edge = host_edges + 1;
    access.taken_edge = -1;
    access.response_edge = -1;
    access.response = 2'b11;
    access.data = '0;
    access.lost = 1'b0;
    return access;
  endfunction

  // The master is reset with the port, so a fall of ctl_rst_n ends the wait.
  task automatic next_host_edge(input int resets, output bit alive);
    @(posedge host_clk or negedge ctl_rst_n);
    alive = ctl_rst_n && ctl_resets == resets;
  endtask

  // Valid and payload stay until the handshake, which may come in any cycle.
  // Inputs change 1 ns after a host_clk edge, and ready and valid are sampled
  // at the edge. With at_once the valid rises now, otherwise 1 ns after the
  // next host_clk edge.
  task automatic write_access(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input bit at_once, output access_t access);
    int waited;
    int resets;
    bit alive;
    if (!at_once) begin
      @(posedge host_clk);
      #1;
    end
    access = access_start();
    resets = ctl_resets;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;

    waited = 0;
    alive = 1'b1;
    while (alive && access.taken_edge < 0 && waited <= AXI_TIMEOUT) begin
      next_host_edge(resets, alive);
      if (alive && s_axi_awready && s_axi_wready)
        access.taken_edge = host_edges;
      else if (alive && s_axi_awready != s_axi_wready)
        fail($sformatf("write to %h: awready %b and wready %b differ", address, s_axi_awready, s_axi_wready));
      waited++;
    end
    if (alive)
      #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!alive) begin
      access.lost = 1'b1;
      return;
    end
    if (access.taken_edge < 0) begin
      fail($sformatf("write to %h not taken within %0d cycles", address, AXI_TIMEOUT));
      return;
    end

    waited = 0;
    while (access.response_edge < 0) begin
      next_host_edge(resets, alive);
      if (!alive) begin
        access.lost = 1'b1;
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        access.response = s_axi_bresp;
        access.response_edge = host_edges;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no BVALID for the write to %h", address));
        break;
      end
    end
    #1;
    if (access.response == OKAY && strobe == 4'hF)
      shadow_write(address, data);
  endtask

  task automatic read_access(input logic [11:0] address, input bit at_once, output access_t access);
    int waited;
    int resets;
    bit alive;
    if (!at_once) begin
      @(posedge host_clk);
      #1;
    end
    access = access_start();
    resets = ctl_resets;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;

    waited = 0;
    alive = 1'b1;
    while (alive && access.taken_edge < 0 && waited <= AXI_TIMEOUT) begin
      next_host_edge(resets, alive);
      if (alive && s_axi_arready)
        access.taken_edge = host_edges;
      waited++;
    end
    if (alive)
      #1;
    s_axi_arvalid = 1'b0;
    if (!alive) begin
      access.lost = 1'b1;
      return;
    end
    if (access.taken_edge < 0) begin
      fail($sformatf("read of %h not taken within %0d cycles", address, AXI_TIMEOUT));
      return;
    end

    waited = 0;
    while (access.response_edge < 0) begin
      next_host_edge(resets, alive);
      if (!alive) begin
        access.lost = 1'b1;
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        access.response = s_axi_rresp;
        access.data = s_axi_rdata;
        access.response_edge = host_edges;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no RVALID for the read of %h", address));
        break;
      end
    end
    #1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output longint taken_edge);
    access_t access;
    write_access(address, data, strobe, 1'b0, access);
    if (access.lost)
      fail($sformatf("write to %h lost to a control reset", address));
    response = access.response;
    taken_edge = access.taken_edge;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint taken_edge);
    access_t access;
    read_access(address, 1'b0, access);
    if (access.lost)
      fail($sformatf("read of %h lost to a control reset", address));
    data = access.data;
    response = access.response;
    taken_edge = access.taken_edge;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [1:0] expected_response = OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    longint     taken_edge;
    axi_write(address, data, strobe, response, taken_edge);
    if (response !== expected_response)
      fail($sformatf("write %h to %h with strobe %h: response %0d, expected %0d",
                     data, address, strobe, response, expected_response));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [1:0] expected_response = OKAY, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    logic [1:0]  response;
    longint      taken_edge;
    axi_read(address, data, response, taken_edge);
    if (response !== expected_response)
      fail($sformatf("read of %h: response %0d, expected %0d", address, response, expected_response));
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h: %h, expected %h", address, data & mask, expected & mask));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    longint     taken_edge;
    axi_read(address, data, response, taken_edge);
    if (response !== OKAY)
      fail($sformatf("read of %h: response %0d", address, response));
  endtask

  // Returns 1 ns after host_clk edge n, or at once in the cycle after it.
  task automatic wait_host_edge(input longint n);
    if (host_edges > n)
      fail($sformatf("host_clk edge %0d already passed (now %0d)", n, host_edges));
    if (host_edges < n) begin
      while (host_edges < n)
        @(posedge host_clk);
      #1;
    end
  endtask

  // Presents an access so that it is chosen at edge taken - 1, and checks
  // that it is taken at the given edge.
  task automatic write_taken_at(input logic [11:0] address, input logic [31:0] data, input longint taken_edge,
                                output access_t access);
    wait_host_edge(taken_edge - 2);
    write_access(address, data, 4'hF, 1'b1, access);
    if (access.taken_edge != taken_edge)
      fail($sformatf("write to %h taken at edge %0d, expected %0d", address, access.taken_edge, taken_edge));
  endtask

  task automatic read_taken_at(input logic [11:0] address, input longint taken_edge, output access_t access);
    wait_host_edge(taken_edge - 2);
    read_access(address, 1'b1, access);
    if (access.taken_edge != taken_edge)
      fail($sformatf("read of %h taken at edge %0d, expected %0d", address, access.taken_edge, taken_edge));
  endtask

  // Edges and response of an access, against the interface note. A mask of
  // 0 leaves the data unchecked, and an edge of -1 leaves that edge unchecked.
  function automatic void check_access(input string what, input access_t access, input longint taken_edge,
                                       input longint response_edge, input logic [1:0] response,
                                       input logic [31:0] data = '0, input logic [31:0] mask = '0);
    if (access.lost) begin
      fail($sformatf("%s: lost to a control reset", what));
      return;
    end
    if (taken_edge >= 0 && access.taken_edge != taken_edge)
      fail($sformatf("%s: taken at edge %0d, expected %0d", what, access.taken_edge, taken_edge));
    if (response_edge >= 0 && access.response_edge != response_edge)
      fail($sformatf("%s: response at edge %0d, expected %0d", what, access.response_edge, response_edge));
    if (access.response !== response)
      fail($sformatf("%s: response %0d, expected %0d", what, access.response, response));
    if ((access.data & mask) !== (data & mask))
      fail($sformatf("%s: data %h, expected %h", what, access.data & mask, data & mask));
  endfunction

  // Pulses ctl_rst_n from 1 ns after the next host_clk edge and returns at
  // the rise with the number of the last edge before it.
  task automatic ctl_reset_pulse(input real low_ns, output longint rise_edge);
    @(posedge host_clk);
    #1;
    ctl_rst_n = 1'b0;
    shadow_reset();
    #(low_ns);
    ctl_rst_n = 1'b1;
    rise_edge = host_edges;
  endtask

  // core_rst_n falls 1 ns after host_clk edge n, or 1 ns after the core_clk
  // edge that follows it when late is set.
  task automatic core_reset_pulse(input longint n, input bit late, input real low_ns);
    wait_host_edge(n);
    if (late) begin
      @(posedge core_clk);
      #1;
    end
    core_rst_n = 1'b0;
    #(low_ns);
    core_rst_n = 1'b1;
  endtask

  function automatic logic [11:0] table_address(input int entry, input bit high);
    return REG_TABLE + 12'(8 * entry) + (high ? 12'h004 : 12'h000);
  endfunction

  task automatic table_write(input int entry, input logic [31:0] low, input logic [31:0] high);
    reg_write(table_address(entry, 1'b0), low);
    reg_write(table_address(entry, 1'b1), high);
  endtask

  task automatic table_check(input int entry, input logic [31:0] low, input logic [31:0] high);
    reg_check(table_address(entry, 1'b0), low);
    reg_check(table_address(entry, 1'b1), high);
  endtask

  function automatic logic [31:0] status_value(input bit busy, input int line);
    return {16'h0000, 8'(line), 6'b000000, 1'b1, busy};
  endfunction

  // LINE CONTROL

  task automatic wait_edges(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  // Returns 1 ns after the given edge.
  task automatic wait_until_edge(input longint target_edge);
    if (cycle > target_edge)
      fail($sformatf("edge %0d already passed (now %0d)", target_edge, cycle));
    while (cycle < target_edge) begin
      @(posedge core_clk);
      #1;
    end
  endtask

  task automatic trigger_seen_at(input longint target_edge);
    wait_until_edge(target_edge - 1);
    line_trigger = 1'b1;
    @(posedge core_clk);
    #1;
    line_trigger = 1'b0;
  endtask

  task automatic trigger_now();
    @(posedge core_clk);
    #1;
    trigger_seen_at(cycle + 1);
  endtask

  task automatic expect_line(input int kind, input int argument);
    expect_kind.push_back(kind);
    expect_argument.push_back(argument);
  endtask

  task automatic wait_line_done();
    int guard;
    guard = 0;
    while (line_active) begin
      @(posedge core_clk);
      #1;
      guard++;
      if (guard > 40000) begin
        fail("line did not end");
        break;
      end
    end
  endtask

  task automatic check_idle(input int cycles);
    int started;
    started = lines_started;
    wait_edges(cycles);
    if (lines_started != started || line_active)
      fail("a line started where none should");
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int attempt = 0; attempt < 50; attempt++) begin
      reg_read(REG_STATUS, status);
      if (status[1])
        return;
    end
    fail("STATUS.CORE_READY never set");
  endtask

  // RESETS

  task automatic reset_both();
    #1;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    shadow_reset();
    repeat (6) @(posedge host_clk);
    checks_on = 1'b1;
    #1;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (4) @(posedge host_clk);
    #1;
    wait_core_ready();
  endtask

  task automatic core_reset_assert();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
  endtask

  // Returns 1 ns after the edge at which the core domain leaves reset.
  task automatic core_reset_release();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    wait_edges(2);
  endtask

  // TEST MODE

  // ctl_clk stops low and test_mode rises while core_clk is low, so the
  // control clock mux switches between two low inputs and makes no edge.
  task automatic enter_test_mode();
    @(negedge ctl_clk);
    #1;
    ctl_clk_held = 1'b1;
    @(negedge core_clk);
    #1;
    test_mode = 1'b1;
  endtask

  task automatic leave_test_mode();
    @(negedge core_clk);
    #1;
    test_mode = 1'b0;
    @(posedge core_clk);
    #1;
    ctl_clk_held = 1'b0;
  endtask

  // WATCHDOG

  initial begin
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog after %0d core cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // RUN END

  task automatic finish_run();
    wait_edges(20);
    if (expect_kind.size() != 0)
      fail($sformatf("%0d expected lines never started", expect_kind.size()));
    if (line_active)
      fail("a line is still active at the end of the run");
    $display("%0d lines started, %0d coded pairs checked", lines_started, pairs_checked);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // HISTORY LINES WITH SCAN_EN

  // With scan_en_judged low the lines that raise scan_en are left out, and
  // the others run as written.
  task automatic history_scan_lines(input bit scan_en_judged);
    // A line on constant 0x800 that is long enough to write every history word
    table_write(0, 32'h00001234, 32'h00000000);
    stimulus_seed = 32'd2;
    reg_write(REG_RX_LENGTH, 32'd0);
    reg_write(REG_CTRL, 32'd1);
    expect_line(EXPECT_CONSTANT, 32'h1234);
    trigger_now();
    wait_line_done();
    wait_edges(4);
    reg_check(REG_ERROR, 32'h0);

    // Every pointer clamps to 58.875, so receive samples 3 to 7 read line
    // samples 10 to 13. Those are presented as 0x7FF, and with their writes
    // held off the history still holds 0x800 there.
    table_write(0, 32'h06011234, 32'h00000008);
    reg_write(REG_RX_LENGTH, 32'd16);
    if (scan_en_judged) begin
      window_seed = 32'd1;
      window_first = 10;
      window_last = 13;
      expect_line(EXPECT_CONSTANT, 32'h1234);
      trigger_now();
      wait_until_edge(line_c0 + 5 * 10);
      scan_en = 1'b1;
      wait_until_edge(line_c0 + 5 * 16);
      scan_en = 1'b0;
      wait_line_done();
      wait_edges(4);
      reg_check(REG_ERROR, 32'h1);
      reg_check(REG_LINES_DONE, 32'd2);

      // The same line with samples 10 to 13 written, and scan_en high from
      // C(60) to C(90), across every fetch that receive uses. With the reads
      // held off, each read register repeats the last word read before C(60),
      // which holds 0x800, so the pairs again match the constant prediction.
      reg_write(REG_ERROR, 32'hF);
      expect_line(EXPECT_CONSTANT, 32'h1234);
      trigger_now();
      wait_until_edge(line_c0 + 5 * 60);
      scan_en = 1'b1;
      wait_until_edge(line_c0 + 5 * 90);
      scan_en = 1'b0;
      wait_line_done();
      window_first = -1;
      window_last = -1;
      wait_edges(4);
      reg_check(REG_ERROR, 32'h1);
      reg_check(REG_LINES_DONE, 32'd3);
    end else begin
      $display("scan_en lines not judged: the fill and the fetches with scan_en high");
    end

    // After a core reset no element may fetch before its window is set up
    // in prime. This line leaves 0x7FF in the history from line sample 60
    // on, which includes every element's pairs 0 to 2 for the sample count
    // that the reset restarts, but reads only samples below 30. Each read
    // register therefore holds a word of 0x800 after the line.
    core_reset_assert();
    wait_edges(3);
    core_reset_release();
    window_seed = 32'd1;
    window_first = 60;
    window_last = 95;
    expect_line(EXPECT_CONSTANT, 32'h1234);
    trigger_now();
    wait_line_done();
    window_first = -1;
    window_last = -1;
    wait_edges(4);
    reg_check(REG_ERROR, 32'h1);

    // The next line after another core reset runs with scan_en high from
    // C(2), so every fetch returns the word held from the line before. A
    // read between the reset and C(2) would hold 0x7FF instead.
    if (scan_en_judged) begin
      core_reset_assert();
      wait_edges(3);
      core_reset_release();
      expect_line(EXPECT_CONSTANT, 32'h1234);
      trigger_now();
      wait_until_edge(line_c0 + 5 * 2);
      scan_en = 1'b1;
      wait_line_done();
      scan_en = 1'b0;
      wait_edges(4);
      reg_check(REG_ERROR, 32'h1);
      reg_check(REG_LINES_DONE, 32'd1);
    end else begin
      $display("scan_en lines not judged: the line after a core reset with scan_en high from C(2)");
    end
  endtask
