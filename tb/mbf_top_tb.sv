`timescale 1ns/1ps

module mbf_top_tb;

`include "mbf_bench_common.svh"

  // Case for the protocol runs: two short lines on two different entries
  localparam string PROTOCOL_CASE = "rx_start_70";

  // CASE RUNNER

  task automatic run_case(input string name);
    bit  ok;
    int  done_before;
    int  last_entry;
    int  next_line;
    load_case(name, ok);
    if (!ok)
      return;

    reg_write(REG_CTRL, 32'd0);
    reg_write(REG_ERROR, 32'hF);
    last_entry = (case_line_last < case_lines - 1) ? case_line_last : case_lines - 1;
    for (int entry = 0; entry <= last_entry; entry++)
      table_write(entry, table_words[2 * entry], table_words[2 * entry + 1]);
    reg_write(REG_LINE_LAST, case_words[1]);
    reg_write(REG_RX_START, case_words[2]);
    reg_write(REG_RX_LENGTH, case_words[3]);
    reg_write(REG_DIE_POS, case_words[4]);
    stimulus_seed = case_seed;
    done_before = lines_done;
    reg_write(REG_CTRL, 32'd1);

    for (int line = 0; line < case_lines; line++) begin
      expect_line(EXPECT_CASE, line);
      if (line == 0)
        trigger_now();
      else
        trigger_seen_at(line_end_edge + case_gap);
      if (!line_active)
        fail($sformatf("case %s line %0d did not start", name, line));
    end
    wait_line_done();
    wait_edges(4);

    reg_check(REG_ERROR, case_error);
    if (status_error !== (case_error[3:0] != 0))
      fail($sformatf("status_error %b with ERROR expected %h", status_error, case_error));
    reg_check(REG_LINES_DONE, 32'((done_before + case_lines) & 16'hFFFF));
    next_line = case_lines % (case_line_last + 1);
    reg_check(REG_STATUS, status_value(1'b0, next_line));
    reg_write(REG_ERROR, 32'hF);
    reg_check(REG_ERROR, 32'd0);
  endtask

  // Programs line parameters from the loaded case without touching the table.
  task automatic case_parameters(input int line_last);
    reg_write(REG_LINE_LAST, 32'(line_last));
    reg_write(REG_RX_START, case_words[2]);
    reg_write(REG_RX_LENGTH, case_words[3]);
    reg_write(REG_DIE_POS, case_words[4]);
    stimulus_seed = case_seed;
  endtask

  task automatic need_case_line(input int entry, output int line);
    line = case_line_for_entry(entry);
    if (line < 0)
      fail($sformatf("case has no line for entry %0d", entry));
  endtask

  // TESTS

  task automatic test_workload();
    run_case("workload");
    if (spacing_lines == 0)
      fail("no line long enough to measure the output rate");
    $display("FIGURE cycles_per_output %0.1f", worst_spacing);
    if (worst_spacing != 5.0)
      fail($sformatf("worst line gives %f cycles per coded pair, expected 5", worst_spacing));
  endtask

  task automatic test_table();
    bit          ok;
    int          old_line;
    int          new_line;
    logic [31:0] data;
    logic [1:0]  response;
    longint      taken_edge;

    // Table access with no trigger since reset
    table_write(0, 32'h01234567, 32'h89ABCDEF);
    table_write(1, 32'hFEDCBA98, 32'h76543210);
    table_write(255, 32'hA5A5A5A5, 32'h5A5A5A5A);
    table_check(0, 32'h01234567, 32'h89ABCDEF);
    table_check(1, 32'hFEDCBA98, 32'h76543210);
    table_check(255, 32'hA5A5A5A5, 32'h5A5A5A5A);

    // Lone high word keeps the low word
    table_write(3, 32'h11111111, 32'h22222222);
    reg_write(table_address(3, 1'b1), 32'h33333333);
    table_check(3, 32'h11111111, 32'h33333333);

    // A low word staged for another entry is kept, and is not visible
    table_write(5, 32'h50505050, 32'h05050505);
    reg_write(table_address(5, 1'b0), 32'h55555555);
    reg_check(table_address(5, 1'b0), 32'h50505050);
    reg_write(table_address(3, 1'b1), 32'h44444444);
    table_check(3, 32'h11111111, 32'h44444444);
    reg_write(table_address(5, 1'b1), 32'h66666666);
    table_check(5, 32'h55555555, 32'h66666666);

    // Partial strobe on the table
    reg_write(table_address(5, 1'b0), 32'hDEADBEEF, SLVERR, 4'h3);
    reg_write(table_address(5, 1'b1), 32'hDEADBEEF, SLVERR, 4'hC);
    table_check(5, 32'h55555555, 32'h66666666);

    // Trigger between the two halves of an entry write
    load_case(PROTOCOL_CASE, ok);
    if (!ok)
      return;
    need_case_line(0, old_line);
    need_case_line(1, new_line);
    if (old_line < 0 || new_line < 0)
      return;
    if (table_words[0] == table_words[2] || table_words[1] == table_words[3])
      fail("protocol case: entries 0 and 1 must differ in both words");

    table_write(0, table_words[0], table_words[1]);
    case_parameters(0);
    reg_write(REG_CTRL, 32'd1);
    reg_write(table_address(0, 1'b0), table_words[2]);
    reg_check(table_address(0, 1'b0), table_words[0]);

    expect_line(EXPECT_CASE, old_line);
    fork
      trigger_now();
      begin
        // A table read meets the engine's read of the entry
        @(posedge core_clk);
        axi_read(table_address(0, 1'b1), data, response, taken_edge);
        if (response !== OKAY || data !== table_words[1])
          fail($sformatf("table read during line start: %h response %0d, expected %h", data, response, table_words[1]));
      end
    join
    wait_line_done();

    reg_write(table_address(0, 1'b1), table_words[3]);
    table_check(0, table_words[2], table_words[3]);
    expect_line(EXPECT_CASE, new_line);
    trigger_now();
    wait_line_done();
    wait_edges(4);
  endtask

  task automatic test_core_reset();
    bit          ok;
    logic [31:0] data;
    logic [1:0]  response;
    longint      taken_edge;
    longint      reset_edge;

    load_case(PROTOCOL_CASE, ok);
    if (!ok)
      return;
    table_write(0, table_words[0], table_words[1]);
    case_parameters(case_line_last);
    reg_write(REG_CTRL, 32'd1);

    // Core reset in mid-receive, with a table read in flight and an error set
    expect_line(EXPECT_CASE, 0);
    trigger_now();
    trigger_seen_at(line_trigger_edge + 20);
    wait_edges(2);
    if (status_error !== 1'b1)
      fail("status_error low after an ignored trigger");
    reset_edge = line_c0 + 5 * (line_start + line_length / 2 + 4) + 2;
    fork
      begin
        wait_until_edge(reset_edge - 1);
        core_reset_assert();
      end
      begin
        wait_until_edge(reset_edge - 4);
        axi_read(table_address(0, 1'b0), data, response, taken_edge);
        if (response == OKAY && data !== table_words[0])
          fail($sformatf("table read across core reset returned %h with OKAY", data));
      end
    join
    wait_edges(2);
    if (coded_valid || status_busy || adc_clk_out != 0 || coded_ch0 != 0 || coded_ch1 != 0)
      fail("core reset did not clear the line outputs");

    // Register file while the core is in reset
    reg_check(REG_STATUS, 32'd0);
    reg_check(REG_ERROR, 32'd0);
    reg_check(REG_LINES_DONE, 32'd0);
    reg_check(table_address(0, 1'b0), 32'd0, SLVERR);
    reg_check(table_address(0, 1'b1), 32'd0, SLVERR);
    reg_write(table_address(0, 1'b0), 32'hFFFFFFFF, SLVERR);
    reg_write(table_address(0, 1'b1), 32'hFFFFFFFF, SLVERR);
    reg_check(REG_CTRL, 32'd1);
    reg_check(REG_LINE_LAST, 32'(case_line_last));
    reg_check(REG_RX_START, 32'(case_rx_start));
    reg_check(REG_RX_LENGTH, 32'(case_rx_length));
    reg_check(REG_DIE_POS, 32'(case_die_pos));

    // Trigger in the first cycle after the core leaves reset
    expect_line(EXPECT_CASE, 0);
    core_reset_release();
    trigger_seen_at(cycle + 1);
    if (!line_active)
      fail("no line after the core reset");
    wait_line_done();
    wait_edges(4);
    reg_check(REG_LINES_DONE, 32'd1);
    reg_check(REG_STATUS, status_value(1'b0, (case_line_last == 0) ? 0 : 1));
    table_check(0, table_words[0], table_words[1]);

    core_reset_during_access();
    core_reset_after_choice();
    core_ready_edges();
  endtask

  // A 45 ns core reset falling in each core_clk cycle from D to D+12 of a
  // table read and of a high-word write. Z is the third edge after the fall.
  task automatic core_reset_during_access();
    localparam logic [31:0] LOW = 32'h20202020;
    localparam logic [31:0] OLD_HIGH = 32'h02020202;
    localparam logic [31:0] NEW_HIGH = 32'h2C2C2C2C;
    access_t     access;
    longint      chosen;
    longint      z;
    longint      answered;
    logic [1:0]  response;
    string       what;

    table_write(20, LOW, OLD_HIGH);
    for (int write = 0; write < 2; write++) begin
      for (int half = 0; half < 24; half++) begin
        if (write)
          reg_write(table_address(20, 1'b1), OLD_HIGH);
        @(posedge host_clk);
        #1;
        chosen = host_edges + 1;
        fork
          if (write)
            write_access(table_address(20, 1'b1), NEW_HIGH, 4'hF, 1'b1, access);
          else
            read_access(table_address(20, 1'b1), 1'b1, access);
          core_reset_pulse(chosen + half / 2, half % 2, 45.0);
        join

        z = chosen + half / 2 + 3;
        answered = ((z < chosen + 11) ? z : chosen + 11) + 1;
        response = (z <= chosen + 7) ? SLVERR : OKAY;
        what = $sformatf("table %s with core_rst_n falling %0d.%0d cycles after D", access_kind(write),
                         half / 2, (half % 2) * 5);
        if (write)
          check_access(what, access, chosen + 1, answered, response);
        else
          check_access(what, access, chosen + 1, answered, response,
                       (response == OKAY) ? OLD_HIGH : 32'd0, '1);

        // The write is done when the fall follows the core_clk edge between
        // D+3 and D+4
        wait_core_ready();
        if (write)
          table_check(20, LOW, (half >= 7) ? NEW_HIGH : OLD_HIGH);
      end
    end
  endtask

  // core_rst_n falling 1, 7 and 14 ns after an edge, first during a table
  // read chosen at that edge, then around STATUS reads.
  task automatic core_reset_after_choice();
    int          offsets[3];
    access_t     access;
    longint      chosen;

    offsets = '{1, 7, 14};
    foreach (offsets[n]) begin
      @(posedge host_clk);
      #1;
      chosen = host_edges + 1;
      fork
        read_access(table_address(20, 1'b0), 1'b1, access);
        begin
          wait_host_edge(chosen);
          #(offsets[n] - 1);
          core_rst_n = 1'b0;
          #45;
          core_rst_n = 1'b1;
        end
      join
      check_access($sformatf("table read with core_rst_n falling %0d ns after D", offsets[n]), access,
                   chosen + 1, chosen + 4, SLVERR, 32'd0, '1);
      wait_core_ready();

      for (int probe = 2; probe <= 3; probe++) begin
        @(posedge host_clk);
        #1;
        chosen = host_edges + 1;
        fork
          begin
            wait_host_edge(chosen);
            #(offsets[n] - 1);
            core_rst_n = 1'b0;
            #45;
            core_rst_n = 1'b1;
          end
          read_taken_at(REG_STATUS, chosen + probe, access);
        join
        check_access($sformatf("STATUS taken at edge %0d after core_rst_n falls (%0d ns)", probe, offsets[n]),
                     access, chosen + probe, chosen + probe + 1, OKAY, (probe == 2) ? 32'h2 : 32'h0, 32'h2);
        wait_core_ready();
      end
    end
  endtask

  // CORE_READY around core resets of 15 to 60 ns falling at both phases of
  // ctl_clk, seen through STATUS and through the first table read served.
  // R is the first ctl_clk edge at or after the eighth core_clk edge after
  // the rise. Pulses of 45 and 60 ns also meet a table read.
  task automatic core_ready_edges();
    access_t     access;
    access_t     first;
    longint      fall_edge;
    longint      ready_edge;
    string       what;

    for (int length = 1; length <= 4; length++) begin
      for (int late = 0; late < 2; late++) begin
        for (int probe = 0; probe < 10; probe++) begin
          if (probe >= 6 && length < 3)
            continue;
          @(posedge host_clk);
          #1;
          fall_edge = host_edges + 2;
          ready_edge = fall_edge + length + 4 + late;
          what = $sformatf("core reset of %0d ns falling %0.1f ns after a ctl_clk edge", 15 * length,
                           late ? 8.5 : 1.0);
          fork
            core_reset_pulse(fall_edge, late, 15.0 * length);
            begin
              if (probe >= 6) begin
                read_access(table_address(0, 1'b1), 1'b1, first);
                check_access({what, ": table read in progress"}, first, fall_edge, fall_edge + 4, SLVERR,
                             32'd0, '1);
              end
              case ((probe >= 6) ? probe - 4 : probe)
                0: begin
                  read_taken_at(REG_STATUS, fall_edge + 2, access);
                  check_access({what, ": STATUS at the 2nd edge"}, access, fall_edge + 2, fall_edge + 3, OKAY,
                               32'h2, 32'h2);
                end
                1: begin
                  read_taken_at(REG_STATUS, fall_edge + 3, access);
                  check_access({what, ": STATUS at the 3rd edge"}, access, fall_edge + 3, fall_edge + 4, OKAY,
                               32'h0, 32'h2);
                end
                2: begin
                  read_taken_at(REG_STATUS, ready_edge - 1, access);
                  check_access({what, ": STATUS an edge before R"}, access, ready_edge - 1, ready_edge, OKAY,
                               32'h0, 32'h2);
                end
                3: begin
                  read_taken_at(REG_STATUS, ready_edge, access);
                  check_access({what, ": STATUS at R"}, access, ready_edge, ready_edge + 1, OKAY,
                               32'h2, 32'h2);
                end
                4: begin
                  read_taken_at(table_address(0, 1'b1), ready_edge - 1, access);
                  check_access({what, ": table read an edge before R"}, access, ready_edge - 1, ready_edge, SLVERR,
                               32'd0, '1);
                end
                default: begin
                  read_taken_at(table_address(0, 1'b1), ready_edge, access);
                  check_access({what, ": table read at R"}, access, ready_edge, ready_edge + 11, OKAY,
                               table_words[1], '1);
                end
              endcase
            end
          join
          wait_core_ready();
        end
      end
    end
  endtask

  task automatic test_ctl_reset();
    bit          ok;
    logic [31:0] data;
    logic [1:0]  response;
    longint      taken_edge;
    longint      rise_edge;
    access_t     access;

    load_case(PROTOCOL_CASE, ok);
    if (!ok)
      return;
    table_write(0, table_words[0], table_words[1]);
    table_write(7, 32'h70707070, 32'h07070707);
    case_parameters(case_line_last);
    reg_write(REG_CTRL, 32'd1);
    reg_write(table_address(7, 1'b0), 32'h77777777);

    expect_line(EXPECT_CASE, 0);
    trigger_now();
    wait_until_edge(line_c0 + 5 * (line_start + line_length / 2));

    // Control reset in mid-line, first access as soon as the domain is up
    @(posedge host_clk);
    #1;
    ctl_rst_n = 1'b0;
    shadow_reset();
    repeat (3) @(posedge host_clk);
    #1;
    ctl_rst_n = 1'b1;
    rise_edge = host_edges;
    write_taken_at(REG_RX_LENGTH, 32'h000000AB, rise_edge + 4, access);
    check_access("write first high at the third edge after the control reset", access, rise_edge + 4,
                 rise_edge + 5, OKAY);
    reg_check(REG_RX_LENGTH, 32'h000000AB);

    // The line runs on with the parameters taken at its trigger
    reg_check(REG_STATUS, status_value(1'b1, 0));
    wait_line_done();
    wait_edges(4);

    reg_check(REG_CTRL, 32'd0);
    reg_check(REG_LINE_LAST, 32'd0);
    reg_check(REG_RX_START, 32'd70);
    reg_check(REG_DIE_POS, 32'd0);
    reg_check(REG_LINES_DONE, 32'd1);
    reg_check(REG_STATUS, status_value(1'b0, 0));

    // ENABLE is 0, so a trigger starts nothing and sets nothing
    trigger_now();
    check_idle(100);
    reg_check(REG_ERROR, 32'd0, OKAY, 32'h8);

    // The stage was emptied, so a high word alone keeps the low word
    reg_write(table_address(7, 1'b1), 32'h99999999);
    table_check(7, 32'h70707070, 32'h99999999);
    table_check(0, table_words[0], table_words[1]);

    // With a line running, CORE_READY is 1 at the first access after a
    // control reset, and the first table read is served as usual
    case_parameters(case_line_last);
    reg_write(REG_CTRL, 32'd1);
    expect_line(EXPECT_CASE, 0);
    trigger_now();
    wait_until_edge(line_trigger_edge + 40);
    ctl_reset_pulse(30.0, rise_edge);
    read_taken_at(REG_STATUS, rise_edge + 4, access);
    check_access("STATUS first after a control reset", access, rise_edge + 4, rise_edge + 5, OKAY,
                 status_value(1'b1, 0), '1);
    ctl_reset_pulse(30.0, rise_edge);
    read_taken_at(table_address(0, 1'b1), rise_edge + 4, access);
    check_access("table read first after a control reset", access, rise_edge + 4, rise_edge + 15, OKAY,
                 table_words[1], '1);
    if (!line_active)
      fail("the line ended during the control resets");
    wait_line_done();
    wait_edges(4);
    reg_check(REG_LINES_DONE, 32'd2);

    held_response_reset();
    reset_during_entry_write();
  endtask

  // Waits until the held response is high, keeps it for three more edges,
  // and resets the control domain, which must drop the response at once.
  task automatic hold_and_reset(input bit write, output longint rise_edge);
    int waited;
    waited = 0;
    do begin
      @(posedge host_clk);
      waited++;
    end while (!(write ? s_axi_bvalid : s_axi_rvalid) && waited < AXI_TIMEOUT);
    repeat (3) @(posedge host_clk);
    #1;
    ctl_rst_n = 1'b0;
    shadow_reset();
    #1;
    if (write ? s_axi_bvalid : s_axi_rvalid)
      fail($sformatf("%s still high after ctl_rst_n fell", write ? "BVALID" : "RVALID"));
    #29;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    ctl_rst_n = 1'b1;
    rise_edge = host_edges;
  endtask

  // ctl_rst_n falls while the master holds BREADY or RREADY low
  task automatic held_response_reset();
    access_t access;
    longint  rise_edge;

    s_axi_bready = 1'b0;
    fork
      write_access(REG_RX_START, 32'h00000123, 4'hF, 1'b0, access);
      hold_and_reset(1'b1, rise_edge);
    join
    if (!access.lost)
      fail("write response given although ctl_rst_n fell while it was held");
    read_taken_at(REG_RX_START, rise_edge + 4, access);
    check_access("RX_START after a control reset that ended its write's response", access, rise_edge + 4,
                 rise_edge + 5, OKAY, 32'd70, '1);

    reg_write(REG_DIE_POS, 32'd5);
    s_axi_rready = 1'b0;
    fork
      read_access(REG_DIE_POS, 1'b0, access);
      hold_and_reset(1'b0, rise_edge);
    join
    if (!access.lost)
      fail("read response given although ctl_rst_n fell while it was held");
    write_taken_at(REG_LINE_LAST, 32'h0000005A, rise_edge + 4, access);
    check_access("write after a control reset that ended a read's response", access, rise_edge + 4,
                 rise_edge + 5, OKAY);
    reg_check(REG_LINE_LAST, 32'h0000005A);
    reg_check(REG_DIE_POS, 32'd0);
  endtask

  // A 15 ns control reset falling in each core_clk cycle from the one before
  // D to the one before the response handshake at D+12 of a whole-entry
  // high-word write. The core side writes the entry in full when the fall
  // comes after the core_clk edge between D+2 and D+3.
  task automatic reset_during_entry_write();
    localparam logic [31:0] OLD_LOW = 32'h12121212;
    localparam logic [31:0] OLD_HIGH = 32'h21212121;
    localparam logic [31:0] NEW_LOW = 32'hC3C3C3C3;
    localparam logic [31:0] NEW_HIGH = 32'h3C3C3C3C;
    access_t     access;
    longint      chosen;
    longint      rise_edge;
    bit          written;
    string       what;

    for (int half = 0; half < 26; half++) begin
      table_write(12, OLD_LOW, OLD_HIGH);
      reg_write(table_address(12, 1'b0), NEW_LOW);
      @(posedge host_clk);
      #1;
      chosen = host_edges + 1;
      fork
        write_access(table_address(12, 1'b1), NEW_HIGH, 4'hF, 1'b1, access);
        begin
          wait_host_edge(chosen - 1 + half / 2);
          if (half % 2) begin
            @(posedge core_clk);
            #1;
          end
          ctl_rst_n = 1'b0;
          shadow_reset();
          #15;
          ctl_rst_n = 1'b1;
          rise_edge = host_edges;
        end
      join

      what = $sformatf("whole-entry write with ctl_rst_n falling %0.1f cycles after D", (half - 2) / 2.0);
      written = half >= 7;
      if (!access.lost)
        fail($sformatf("%s: answered", what));
      read_taken_at(table_address(12, 1'b1), rise_edge + 4, access);
      check_access({what, ", high word read"}, access, rise_edge + 4, rise_edge + 15, OKAY,
                   written ? NEW_HIGH : OLD_HIGH, '1);
      reg_check(table_address(12, 1'b0), written ? NEW_LOW : OLD_LOW);
    end
  endtask

  // A write of 1 to ERROR.TRIGGER_IGNORED with a 45 ns control reset falling
  // 1 ns into each half core_clk cycle from D to D+2. The write takes effect
  // exactly when the master saw awready and wready high at D+1, which the
  // fall cuts off before that edge and not after it. ERROR lies in the core
  // domain, so the reset itself leaves it alone.
  task automatic test_error_clear_reset();
    access_t access;
    access_t result;
    longint  chosen;
    longint  rise_edge;
    real     fall_ns;
    bit      taken;
    string   seen;
    string   what;

    table_write(0, 32'h00001234, 32'h00000000);
    stimulus_seed = 32'd1;

    for (int half = 0; half < 8; half++) begin
      // Line with an ignored trigger
      reg_write(REG_RX_LENGTH, 32'd4);
      reg_write(REG_CTRL, 32'd1);
      expect_line(EXPECT_CONSTANT, 32'h1234);
      trigger_now();
      trigger_seen_at(line_trigger_edge + 10);
      wait_line_done();
      wait_edges(4);
      reg_check(REG_ERROR, 32'h8);
      if (status_error !== 1'b1)
        fail("status_error low after an ignored trigger");

      // ERROR write cut by the control reset
      fall_ns = 1.0 + half * period_ns / 2.0;
      @(posedge host_clk);
      #1;
      chosen = host_edges + 1;
      fork
        write_access(REG_ERROR, 32'h00000008, 4'hF, 1'b1, access);
        begin
          wait_host_edge(chosen);
          #(fall_ns - 1.0);
          ctl_rst_n = 1'b0;
          shadow_reset();
          #(6.0 * period_ns);
          ctl_rst_n = 1'b1;
          rise_edge = host_edges;
        end
      join

      what = $sformatf("ERROR write with ctl_rst_n falling %0.2f ns after D", fall_ns);
      taken = access.taken_edge == chosen + 1;
      seen = taken ? "taken at D+1" : "not taken";
      if (!access.lost)
        fail($sformatf("%s: answered", what));
      if (taken != (half >= 4))
        fail($sformatf("%s: taken at edge %0d, expected %0d", what, access.taken_edge,
                       (half >= 4) ? chosen + 1 : -1));

      // First access after the reset
      read_taken_at(REG_ERROR, rise_edge + 4, result);
      $display("error_clear_reset: fall %0.2f ns after D, write %s, ERROR %h, status_error %b", fall_ns, seen,
               result.data, status_error);
      check_access({what, ", ERROR read"}, result, rise_edge + 4, rise_edge + 5, OKAY, taken ? 32'h0 : 32'h8,
                   '1);
      if (status_error !== !taken)
        fail($sformatf("%s: status_error %b", what, status_error));
    end
  endtask

  task automatic test_triggers();
    bit          ok;
    int          lines[3];
    logic [31:0] error_value;
    longint      start_edge;

    load_case(PROTOCOL_CASE, ok);
    if (!ok)
      return;
    for (int k = 0; k < 3; k++)
      need_case_line(k % (case_line_last + 1), lines[k]);
    if (lines[0] < 0 || lines[1] < 0 || lines[2] < 0)
      return;
    for (int entry = 0; entry <= 2 && entry <= case_line_last; entry++)
      table_write(entry, table_words[2 * entry], table_words[2 * entry + 1]);
    case_parameters(case_line_last);

    // Trigger while ENABLE is 0
    trigger_now();
    check_idle(40);
    reg_check(REG_ERROR, 32'd0);
    reg_check(REG_STATUS, status_value(1'b0, 0));

    // Triggers inside a line, at its middle and at its last edge
    reg_write(REG_CTRL, 32'd1);
    expect_line(EXPECT_CASE, lines[0]);
    trigger_now();
    start_edge = line_trigger_edge;
    trigger_seen_at(start_edge + 1 + 5 * line_start);
    trigger_seen_at(line_end_edge - 1);
    if (line_trigger_edge != start_edge)
      fail("a trigger inside a line restarted it");
    wait_line_done();
    wait_edges(2);
    if (!status_error)
      fail("status_error low after an ignored trigger");

    // Next line after a gap, then one back to back
    expect_line(EXPECT_CASE, lines[1]);
    trigger_seen_at(cycle + 3);
    expect_line(EXPECT_CASE, lines[2]);
    trigger_seen_at(line_end_edge);
    if (!line_active || line_trigger_edge != cycle)
      fail("back-to-back trigger did not start a line");
    wait_line_done();
    wait_edges(4);
    reg_read(REG_ERROR, error_value);
    if (error_value[3:2] !== error_predicted[3:2] || (error_value[1:0] & ~case_error[1:0]) != 0)
      fail($sformatf("ERROR %h after ignored triggers, expected TRIGGER_IGNORED set", error_value));

    // Trigger held high through the end of a core reset
    core_reset_assert();
    line_trigger = 1'b1;
    wait_edges(4);
    core_reset_release();
    check_idle(20);
    line_trigger = 1'b0;
    wait_edges(3);
    expect_line(EXPECT_CASE, lines[0]);
    trigger_now();
    if (!line_active || line_c0 != line_trigger_edge + 4)
      fail("first trigger after the core reset did not start a line");
    wait_line_done();
    wait_edges(4);
    reg_check(REG_LINES_DONE, 32'd1);
  endtask

  // FRAME RESTART

  localparam int RESTART_NONE = 0;
  localparam int RESTART_RESET = 1;   // ctl_rst_n alone
  localparam int RESTART_CTRL = 2;    // CTRL written 0, then 1

  task automatic frame_parameters();
    reg_write(REG_RX_START, 32'd70);
    reg_write(REG_RX_LENGTH, 32'd120);
    reg_write(REG_DIE_POS, 32'(case_die_pos));
    reg_write(REG_LINE_LAST, 32'd3);
  endtask

  // Collects the coded pairs of the active line and returns the case line
  // whose expected pairs all match them, or -1.
  task automatic watch_line_entry(output int entry, output int pairs);
    logic [21:0] seen0[$];
    logic [21:0] seen1[$];
    bit          match;
    while (line_active) begin
      @(posedge core_clk);
      #1;
      if (coded_valid === 1'b1) begin
        seen0.push_back(coded_ch0);
        seen1.push_back(coded_ch1);
      end
    end

    pairs = seen0.size();
    entry = -1;
    for (int line = 0; line < case_lines && entry < 0 && pairs > 0 && pairs <= case_length; line++) begin
      match = 1'b1;
      for (int i = 0; i < pairs && match; i++)
        if (seen0[i] !== expected_words[2 * (line * case_length + i)][21:0]
            || seen1[i] !== expected_words[2 * (line * case_length + i) + 1][21:0])
          match = 1'b0;
      if (match)
        entry = line;
    end
  endtask

  function automatic string restart_name(input int kind);
    if (kind == RESTART_RESET)
      return "with ctl_rst_n";
    if (kind == RESTART_CTRL)
      return "with CTRL 0 then 1";
    return "plain";
  endfunction

  task automatic restart_frame(input int kind);
    longint  rise_edge;
    access_t access;

    if (kind == RESTART_RESET) begin
      ctl_reset_pulse(45.0, rise_edge);
      read_taken_at(REG_STATUS, rise_edge + 4, access);
      check_access("STATUS first after the control reset", access, rise_edge + 4, rise_edge + 5, OKAY,
                   status_value(1'b1, 0), '1);
      frame_parameters();
    end else begin
      reg_write(REG_CTRL, 32'd0);
    end
    reg_check(REG_STATUS, status_value(1'b1, 0));
    reg_write(REG_CTRL, 32'd1);
    reg_check(REG_STATUS, status_value(1'b1, 0));
  endtask

  // Runs one line that must use the given entry, with a restart 200 core
  // cycles into it, and checks STATUS once it has ended.
  task automatic frame_line(input int entry, input int restart, input int next_line);
    int          seen;
    int          pairs;
    string       found;
    logic [31:0] status;
    expect_line(EXPECT_CASE, entry);
    trigger_now();
    if (!line_active)
      fail($sformatf("line of entry %0d did not start", entry));
    fork
      watch_line_entry(seen, pairs);
      if (restart != RESTART_NONE) begin
        wait_until_edge(line_trigger_edge + 200);
        restart_frame(restart);
        if (!line_active)
          fail("the line ended before the restart was written");
      end
    join
    wait_edges(4);

    reg_read(REG_STATUS, status);
    found = "no entry";
    if (seen >= 0)
      found = $sformatf("entry %0d", seen);
    $display("frame_restart: line %0d %s, %0d pairs matching %s, expected entry %0d; then STATUS %h",
             lines_started - 1, restart_name(restart), pairs, found, entry, status);
    if (seen != entry)
      fail($sformatf("line %0d: coded output matches %s, expected entry %0d", lines_started - 1, found, entry));
    if (status !== status_value(1'b0, next_line))
      fail($sformatf("STATUS %h after line %0d, expected %h", status, lines_started - 1,
                     status_value(1'b0, next_line)));
  endtask

  // ENABLE cleared during the line of entry 2, by a control reset and then
  // by writes of CTRL. The frame restarts, so the next lines use entries 0
  // and 1 while the interrupted line completes on entry 2.
  task automatic test_frame_restart();
    bit ok;

    load_case("workload", ok);
    if (!ok)
      return;
    if (case_lines != 4 || case_line_last != 3 || case_rx_start != 70 || case_length < 120)
      fail("case workload: four lines on entries 0 to 3 at RX_START 70 and at least 120 samples expected");
    for (int entry = 0; entry < 4; entry++)
      table_write(entry, table_words[2 * entry], table_words[2 * entry + 1]);
    frame_parameters();
    stimulus_seed = case_seed;

    // Each kind starts from a frame restarted while idle, so that a fault
    // in the first does not move the lines of the second.
    for (int kind = RESTART_RESET; kind <= RESTART_CTRL; kind++) begin
      reg_write(REG_CTRL, 32'd0);
      reg_write(REG_CTRL, 32'd1);
      reg_check(REG_STATUS, status_value(1'b0, 0));
      frame_line(0, RESTART_NONE, 1);
      frame_line(1, RESTART_NONE, 2);
      frame_line(2, kind, 0);
      frame_line(0, RESTART_NONE, 1);
      frame_line(1, RESTART_NONE, 2);
    end
    reg_check(REG_ERROR, 32'd0);
    reg_check(REG_LINES_DONE, 32'd10);
  endtask

  // Holds awvalid and wvalid high from one write to the next, with the next
  // payload 1 ns after each handshake, while a read waits beside them.
  task automatic stream_with_read();
    logic [11:0] addresses[5];
    logic [31:0] values[5];
    longint      taken[5];
    longint      answered[5];
    longint      start_edge;
    access_t     read_result;

    addresses = '{REG_LINE_LAST, REG_RX_START, REG_RX_LENGTH, REG_DIE_POS, REG_RX_LENGTH};
    values = '{32'h00000011, 32'h00000222, 32'h00000333, 32'h00000005, 32'h00000044};
    fork
      begin
        @(posedge host_clk);
        #1;
        start_edge = host_edges + 1;
        s_axi_awaddr = addresses[0];
        s_axi_wdata = values[0];
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        for (int n = 0; n < 5; n++) begin
          taken[n] = -1;
          answered[n] = -1;
          for (int waited = 0; waited < AXI_TIMEOUT && taken[n] < 0; waited++) begin
            @(posedge host_clk);
            if (s_axi_awready && s_axi_wready)
              taken[n] = host_edges;
          end
          #1;
          if (n < 4) begin
            s_axi_awaddr = addresses[n + 1];
            s_axi_wdata = values[n + 1];
          end else begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
          end
          for (int waited = 0; waited < AXI_TIMEOUT && taken[n] >= 0 && answered[n] < 0; waited++) begin
            @(posedge host_clk);
            if (s_axi_bvalid && s_axi_bready) begin
              answered[n] = host_edges;
              if (s_axi_bresp === OKAY)
                shadow_write(addresses[n], values[n]);
              else
                fail($sformatf("streamed write %0d answered %0d", n, s_axi_bresp));
            end
          end
        end
      end
      read_access(REG_RX_LENGTH, 1'b0, read_result);
    join

    if (read_result.valid_edge != start_edge)
      fail("streamed writes and the read not raised together");
    for (int n = 0; n < 5; n++)
      if (taken[n] != start_edge + 1 + 3 * n || answered[n] != start_edge + 2 + 3 * n)
        fail($sformatf("streamed write %0d taken at %0d and answered at %0d, expected E+%0d and E+%0d (E %0d)",
                       n, taken[n], answered[n], 1 + 3 * n, 2 + 3 * n, start_edge));
    check_access("read waiting beside streamed writes", read_result, start_edge + 16, start_edge + 17, OKAY,
                 values[4], '1);
  endtask

  task automatic test_registers();
    logic [11:0] rw_address[5];
    logic [31:0] rw_mask[5];
    logic [31:0] rw_reset[5];
    logic [31:0] data;
    logic [31:0] written_data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    longint      read_edge;
    longint      write_edge;
    access_t     read_result;
    access_t     write_result;
    access_t     access;
    longint      rise_edge;
    longint      fall_edge;

    rw_address = '{REG_CTRL, REG_LINE_LAST, REG_RX_START, REG_RX_LENGTH, REG_DIE_POS};
    rw_mask = '{32'h1, 32'hFF, 32'hFFF, 32'hFFF, 32'h7};
    rw_reset = '{32'd0, 32'd0, 32'd70, 32'd256, 32'd0};

    // Reset values
    for (int k = 0; k < 5; k++)
      reg_check(rw_address[k], rw_reset[k]);
    reg_check(REG_STATUS, status_value(1'b0, 0));
    reg_check(REG_ERROR, 32'd0);
    reg_check(REG_LINES_DONE, 32'd0);
    reg_check(REG_ID, ID_VALUE);

    // Read and write of each RW register
    for (int k = 0; k < 5; k++) begin
      reg_write(rw_address[k], 32'hFFFFFFFF);
      reg_check(rw_address[k], rw_mask[k]);
      reg_write(rw_address[k], 32'hA5A5A5A5);
      reg_check(rw_address[k], 32'hA5A5A5A5 & rw_mask[k]);
      reg_write(rw_address[k], 32'h00000000);
      reg_check(rw_address[k], 32'd0);
    end

    // Address bits 1 and 0 are ignored
    reg_check(REG_ID + 12'h3, ID_VALUE);
    reg_write(REG_RX_LENGTH + 12'h2, 32'h00000123);
    reg_check(REG_RX_LENGTH + 12'h1, 32'h00000123);

    // Unmapped addresses
    reg_check(12'h024, 32'd0, SLVERR);
    reg_check(12'h400, 32'd0, SLVERR);
    reg_check(12'h7FC, 32'd0, SLVERR);
    reg_write(12'h024, 32'hFFFFFFFF, SLVERR);
    reg_write(12'h7FC, 32'hFFFFFFFF, SLVERR);

    // Strobes other than 4'hF
    reg_write(REG_RX_START, 32'h00000FFF, SLVERR, 4'h1);
    reg_write(REG_RX_START, 32'h00000FFF, SLVERR, 4'h7);
    reg_write(REG_RX_START, 32'h00000FFF, SLVERR, 4'h0);
    reg_write(REG_CTRL, 32'h00000001, SLVERR, 4'h1);
    reg_check(REG_RX_START, 32'd0);
    reg_check(REG_CTRL, 32'd0);
    reg_check(REG_RX_LENGTH, 32'h00000123);

    // Read-only registers ignore writes
    axi_write(REG_STATUS, 32'hFFFFFFFF, 4'hF, write_response, write_edge);
    axi_write(REG_LINES_DONE, 32'hFFFFFFFF, 4'hF, write_response, write_edge);
    axi_write(REG_ID, 32'h00000000, 4'hF, write_response, write_edge);
    reg_check(REG_STATUS, status_value(1'b0, 0));
    reg_check(REG_LINES_DONE, 32'd0);
    reg_check(REG_ID, ID_VALUE);

    // Read and write in the same cycle, with nothing behind them: the write
    // is chosen at E, and the read at E+3
    written_data = 32'h00000456;
    fork
      write_access(REG_RX_LENGTH, written_data, 4'hF, 1'b0, write_result);
      read_access(REG_RX_LENGTH, 1'b0, read_result);
    join
    write_response = write_result.response;
    read_response = read_result.response;
    data = read_result.data;
    write_edge = write_result.taken_edge;
    read_edge = read_result.taken_edge;
    if (write_response !== OKAY || read_response !== OKAY)
      fail("simultaneous read and write not answered OKAY");
    if (data !== written_data)
      fail($sformatf("read beside a write returned %h, expected the written %h", data, written_data));
    if (write_edge < 0 || read_edge < write_edge)
      fail($sformatf("read taken at edge %0d before the write at %0d", read_edge, write_edge));
    if (read_result.valid_edge != write_result.valid_edge)
      fail("read and write valids not raised together");
    check_access("write beside a read", write_result, write_result.valid_edge + 1, write_result.valid_edge + 2,
                 OKAY);
    check_access("read beside a write", read_result, write_result.valid_edge + 4, write_result.valid_edge + 5,
                 OKAY, written_data, '1);

    // Five writes streamed with the valids held high and a read waiting
    // from E: the writes are taken every three edges, and the read after
    // the stream ends
    stream_with_read();

    // Lines on constant stimulus, with START_RAISED and TRIGGER_IGNORED
    table_write(0, 32'h00001234, 32'h00000000);
    table_write(1, 32'h00000000, 32'h00000000);
    table_write(2, 32'h0000FFFF, 32'h00000000);
    stimulus_seed = 32'd1;
    reg_write(REG_LINE_LAST, 32'd2);
    reg_write(REG_RX_START, 32'd10);
    reg_write(REG_RX_LENGTH, 32'd6);
    reg_write(REG_DIE_POS, 32'd5);
    reg_write(REG_CTRL, 32'd1);

    expect_line(EXPECT_CONSTANT, 32'h1234);
    trigger_now();
    reg_check(REG_STATUS, status_value(1'b1, 0));
    if (!status_busy)
      fail("status_busy low during a line");
    trigger_now();
    wait_line_done();
    wait_edges(4);
    reg_check(REG_STATUS, status_value(1'b0, 1));
    reg_check(REG_LINES_DONE, 32'd1);
    reg_check(REG_ERROR, 32'hC);
    if (!status_error)
      fail("status_error low with ERROR set");

    expect_line(EXPECT_CONSTANT, 32'h0000);
    trigger_now();
    wait_line_done();
    wait_edges(4);
    reg_check(REG_STATUS, status_value(1'b0, 2));
    expect_line(EXPECT_CONSTANT, 32'hFFFF);
    trigger_now();
    wait_line_done();
    wait_edges(4);
    reg_check(REG_STATUS, status_value(1'b0, 0));
    reg_check(REG_LINES_DONE, 32'd3);

    // ERROR is write-one-to-clear
    reg_write(REG_ERROR, 32'h4);
    reg_check(REG_ERROR, 32'h8);
    reg_write(REG_ERROR, 32'h0);
    reg_check(REG_ERROR, 32'h8);
    reg_write(REG_ERROR, 32'h8);
    reg_check(REG_ERROR, 32'h0);
    wait_edges(2);
    if (status_error)
      fail("status_error high with ERROR clear");

    // Length 0 is taken as 1, on the other constant stimulus
    stimulus_seed = 32'd2;
    reg_write(REG_RX_START, 32'd70);
    reg_write(REG_RX_LENGTH, 32'd0);
    reg_write(REG_LINE_LAST, 32'd0);
    expect_line(EXPECT_CONSTANT, 32'h1234);
    trigger_now();
    wait_line_done();
    wait_edges(4);
    reg_check(REG_ERROR, 32'h0);
    reg_check(REG_LINES_DONE, 32'd4);

    // ENABLE 0 holds the line index at 0
    reg_write(REG_LINE_LAST, 32'd2);
    expect_line(EXPECT_CONSTANT, 32'h1234);
    trigger_now();
    wait_line_done();
    wait_edges(4);
    reg_check(REG_STATUS, status_value(1'b0, 1));
    reg_write(REG_CTRL, 32'd0);
    reg_check(REG_STATUS, status_value(1'b0, 0));

    // Test mode with ctl_clk stopped: the control domain runs on core_clk
    // and the forwarded clock stays low while the sample clock runs
    enter_test_mode();
    wait_edges(12);
    reg_check(REG_ID, ID_VALUE);
    reg_write(REG_RX_START, 32'h000000AB);
    reg_check(REG_RX_START, 32'h000000AB);
    table_write(9, 32'h13579BDF, 32'h2468ACE0);
    table_check(9, 32'h13579BDF, 32'h2468ACE0);

    // Control reset acts without the synchronizer
    @(posedge host_clk);
    #1;
    ctl_rst_n = 1'b0;
    shadow_reset();
    repeat (2) @(posedge host_clk);
    #1;
    ctl_rst_n = 1'b1;
    rise_edge = host_edges;
    write_taken_at(REG_RX_LENGTH, 32'h000000CD, rise_edge + 2, access);
    check_access("write first high at the first edge after the control reset in test mode", access, rise_edge + 2,
                 rise_edge + 3, OKAY);
    reg_check(REG_RX_START, 32'd70);
    reg_check(REG_CTRL, 32'd0);
    reg_check(REG_RX_LENGTH, 32'h000000CD);

    // CORE_READY without the synchronizers: 0 from the third core_clk edge
    // after the fall, 1 from the fourth after the rise. The 45 ns pulses
    // rise 1 ns after the sixth edge after the fall.
    for (int probe = 0; probe < 4; probe++) begin
      @(posedge host_clk);
      #1;
      fall_edge = host_edges + 1;
      rise_edge = fall_edge + 6;
      fork
        core_reset_pulse(fall_edge, 1'b0, 45.0);
        case (probe)
          0: begin
            read_taken_at(REG_STATUS, fall_edge + 2, access);
            check_access("STATUS at the 2nd edge after a core reset in test mode", access, fall_edge + 2,
                         fall_edge + 3, OKAY, 32'h2, 32'h2);
            read_taken_at(REG_STATUS, rise_edge + 3, access);
            check_access("STATUS at the 3rd edge after a core reset ends in test mode", access, rise_edge + 3,
                         rise_edge + 4, OKAY, 32'h0, 32'h2);
          end
          1: begin
            read_taken_at(REG_STATUS, fall_edge + 3, access);
            check_access("STATUS at the 3rd edge after a core reset in test mode", access, fall_edge + 3,
                         fall_edge + 4, OKAY, 32'h0, 32'h2);
            read_taken_at(table_address(9, 1'b1), rise_edge + 4, access);
            check_access("table read at the 4th edge after a core reset ends in test mode", access, rise_edge + 4,
                         -1, OKAY, 32'h2468ACE0, '1);
          end
          2: begin
            read_taken_at(table_address(9, 1'b1), rise_edge + 3, access);
            check_access("table read at the 3rd edge after a core reset ends in test mode", access, rise_edge + 3,
                         rise_edge + 4, SLVERR, 32'd0, '1);
          end
          default: begin
            read_taken_at(REG_STATUS, rise_edge + 4, access);
            check_access("STATUS at the 4th edge after a core reset ends in test mode", access, rise_edge + 4,
                         rise_edge + 5, OKAY, 32'h2, 32'h2);
          end
        endcase
      join
      wait_core_ready();
    end

    // Core reset acts without the synchronizer, so a trigger two edges
    // after the release already starts a line
    reg_write(REG_CTRL, 32'd1);
    core_reset_assert();
    wait_edges(3);
    expect_line(EXPECT_NONE, 0);
    core_rst_n = 1'b1;
    trigger_seen_at(cycle + 2);
    if (!line_active)
      fail("no line from a trigger two edges after a core reset in test mode");
    wait_edges(10);
    core_reset_assert();
    wait_edges(3);
    core_reset_release();
    leave_test_mode();

    reset_both();
    reg_check(REG_ID, ID_VALUE);
    table_check(9, 32'h13579BDF, 32'h2468ACE0);
  endtask

  // SCAN ENABLE LINES

  // Chains of up to SHIFT_EDGES - SHIFT_COMPARED flops are found.
  localparam int SHIFT_EDGES = 8192;
  localparam int SHIFT_COMPARED = 512;

  logic [9:0] shift_applied[SHIFT_EDGES];
  logic [9:0] shift_seen[SHIFT_EDGES];

  function automatic logic shift_pattern(input int edge_number, input int chain);
    logic [11:0] word;
    word = stimulus(32'(edge_number), chain, 32'h5CA9);
    return word[7];
  endfunction

  // Returns the delay after which scan_out[chain] repeats scan_in[chain],
  // or -1 where it never does.
  function automatic int shift_delay(input int chain, output bit inverted);
    bit plain;
    bit flipped;
    inverted = 1'b0;
    for (int delay = 0; delay <= SHIFT_EDGES - SHIFT_COMPARED; delay++) begin
      plain = 1'b1;
      flipped = 1'b1;
      for (int e = SHIFT_EDGES - SHIFT_COMPARED; e < SHIFT_EDGES && (plain || flipped); e++) begin
        if (shift_seen[e][chain] !== shift_applied[e - delay][chain])
          plain = 1'b0;
        if (shift_seen[e][chain] !== !shift_applied[e - delay][chain])
          flipped = 1'b0;
      end
      if (plain || flipped) begin
        inverted = !plain;
        return delay;
      end
    end
    return -1;
  endfunction

  // Shift mode with a pattern of its own on every scan_in. The RTL drives
  // scan_out low until the chains are stitched, and a stitched netlist
  // returns each pattern a chain length later. Checks that fail meanwhile
  // are held, and they count unless the design shifts, because a design that
  // shifts is not in any state that the specification gives.
  task automatic shift_probe(output bit shifts);
    bit    silent[10];
    bit    follows;
    bit    undecided;
    bit    inverted;
    int    delay;
    string chains;

    // The RTL's own assertions around a partition netlist see its outputs
    // shift, so they are off until the reset that follows the probe.
    failures_held = 1'b1;
    held_count = 0;
    $assertoff;
    enter_test_mode();
    @(posedge core_clk);
    #1;
    scan_en = 1'b1;
    for (int e = 0; e < SHIFT_EDGES; e++) begin
      for (int chain = 0; chain < 10; chain++)
        scan_in[chain] = shift_pattern(e, chain);
      shift_applied[e] = scan_in;
      @(posedge core_clk);
      #1;
      shift_seen[e] = scan_out;
    end
    scan_en = 1'b0;
    scan_in = '0;

    follows = 1'b0;
    undecided = 1'b0;
    chains = "";
    for (int chain = 0; chain < 10; chain++) begin
      silent[chain] = 1'b1;
      for (int e = 0; e < SHIFT_EDGES; e++)
        if (shift_seen[e][chain] !== 1'b0)
          silent[chain] = 1'b0;
      if (silent[chain])
        continue;
      delay = shift_delay(chain, inverted);
      if (delay < 0) begin
        undecided = 1'b1;
        chains = {chains, $sformatf(" %0d (neither low nor its scan_in)", chain)};
      end else begin
        follows = 1'b1;
        chains = {chains, $sformatf(" %0d (%0d flops", chain, delay + 1)};
        if (inverted)
          chains = {chains, ", inverted"};
        chains = {chains, ")"};
      end
    end

    failures_held = 1'b0;
    shifts = follows && !undecided;
    if (undecided) begin
      fail($sformatf("shift probe cannot decide, scan_out chains:%s", chains));
    end else if (shifts) begin
      checks_on = 1'b0;
      $display("shift probe: the design shifts, scan_out chains:%s", chains);
      $display("shift probe: %0d checks failed while it shifted and are not counted", held_count);
    end else begin
      $display("shift probe: scan_out low on every chain for %0d edges, so no flop shifts", SHIFT_EDGES);
    end
    if (!shifts && held_count > 0) begin
      fail($sformatf("%0d checks failed in shift mode, the first at %s", held_count, held_first));
      error_count += held_count - 1;
    end
    leave_test_mode();
  endtask

  task automatic check_reset_values();
    reg_check(REG_CTRL, 32'd0);
    reg_check(REG_LINE_LAST, 32'd0);
    reg_check(REG_RX_START, 32'd70);
    reg_check(REG_RX_LENGTH, 32'd256);
    reg_check(REG_DIE_POS, 32'd0);
    reg_check(REG_STATUS, status_value(1'b0, 0));
    reg_check(REG_ERROR, 32'd0);
    reg_check(REG_LINES_DONE, 32'd0);
    reg_check(REG_ID, ID_VALUE);
  endtask

  // The history lines with scan_en high are judged only where no flop
  // shifts. A design that shifts is brought back by a reset of both domains.
  task automatic test_scan_enable_lines();
    bit shifts;
    shift_probe(shifts);
    reset_both();
    $asserton;
    check_reset_values();
    history_scan_lines(!shifts);
  endtask

  // RUN CONTROL

  task automatic run_test(input string name);
    case (name)
      "workload":       test_workload();
      "pointer_limits": begin
        run_case("pointer_limits");
        run_case("clamp_inner");
      end
      "rate_bound":     run_case("rate_bound");
      "rx_start": begin
        run_case("rx_start_69");
        run_case("rx_start_70");
      end
      "die_pos": begin
        run_case("die_corner");
        run_case("die_inner");
      end
      "codes": begin
        run_case("seeds");
        run_case("full_scale");
        run_case("full_scale_pos");
      end
      "table":          test_table();
      "core_reset": begin
        test_core_reset();
        test_scan_enable_lines();
      end
      "ctl_reset":      test_ctl_reset();
      "error_clear_reset": test_error_clear_reset();
      "triggers":       test_triggers();
      "frame_restart":  test_frame_restart();
      "registers":      test_registers();
      "basic": begin
        run_case("basic");
        run_case("rx_length_0");
        run_case("lanes");
      end
      default:          fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Sign-off allows twelve runs, so one run may name several tests,
  // separated by commas. Each test starts from a reset of both domains.
  initial begin
    string tests;
    int    first;
    if (!$value$plusargs("test=%s", tests))
      tests = "basic";

    first = 0;
    for (int k = 0; k <= tests.len(); k++) begin
      if (k == tests.len() || tests.getc(k) == ",") begin
        test_name = tests.substr(first, k - 1);
        reset_both();
        run_test(test_name);
        first = k + 1;
      end
    end

    test_name = tests;
    finish_run();
  end

endmodule
