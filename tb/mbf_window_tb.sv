`timescale 1ns/1ps

module mbf_window_tb;

`include "mbf_bench_common.svh"

  localparam int DROP_PARTITION = 2;
  localparam int DROP_ELEMENT = 5;
  localparam string CHAIN_CASE = "fetch_chain";

  // CASE LINES

  task automatic load_chain_case(output bit ok);
    load_case(CHAIN_CASE, ok);
    if (!ok)
      return;
    reg_write(REG_CTRL, 32'd0);
    reg_write(REG_ERROR, 32'hF);
    table_write(0, table_words[0], table_words[1]);
    reg_write(REG_LINE_LAST, 32'd0);
    reg_write(REG_RX_START, case_words[2]);
    reg_write(REG_RX_LENGTH, case_words[3]);
    reg_write(REG_DIE_POS, case_words[4]);
    stimulus_seed = case_seed;
    reg_write(REG_CTRL, 32'd1);
  endtask

  // TESTS

  // The fills of one element are dropped for a whole line. Its slots stay
  // pending, every read of it in receive is an underrun, and the window
  // still holds the constant words of the line before, so the pairs keep
  // the constant prediction and only ERROR.UNDERRUN shows the fault.
  task automatic test_underrun();
    logic [31:0] value;

    table_write(0, 32'h00001234, 32'h00000000);
    stimulus_seed = 32'd2;
    reg_write(REG_RX_LENGTH, 32'd0);
    reg_write(REG_CTRL, 32'd1);
    expect_line(EXPECT_CONSTANT, 32'h1234);
    trigger_now();
    wait_line_done();
    wait_edges(4);
    reg_check(REG_ERROR, 32'h0);

    // Line with the fills dropped
    mbf_check_pkg::exempt_partition = DROP_PARTITION;
    mbf_check_pkg::exempt_element = DROP_ELEMENT;
    force dut.u_partition2.g_element[5].u_element.fill = 1'b0;
    reg_write(REG_RX_LENGTH, 32'd16);
    expect_line(EXPECT_CONSTANT, 32'h1234);
    trigger_now();
    wait_line_done();
    release dut.u_partition2.g_element[5].u_element.fill;
    wait_edges(4);
    if (mbf_check_pkg::exempt_count == 0)
      fail("the window checks saw no short slot of the element whose fills were dropped");
    reg_check(REG_ERROR, 32'h2);
    if (status_error !== 1'b1)
      fail("status_error low with ERROR.UNDERRUN set");

    // Write one to clear
    reg_write(REG_ERROR, 32'hD);
    reg_check(REG_ERROR, 32'h2);
    reg_write(REG_ERROR, 32'h2);
    reg_check(REG_ERROR, 32'h0);
    if (status_error !== 1'b0)
      fail("status_error high after ERROR was cleared");

    // The next line fetches normally again
    mbf_check_pkg::exempt_partition = -1;
    mbf_check_pkg::exempt_element = -1;
    expect_line(EXPECT_CONSTANT, 32'h1234);
    trigger_now();
    wait_line_done();
    wait_edges(4);
    reg_check(REG_ERROR, 32'h0);
    reg_read(REG_LINES_DONE, value);
    if (value != 32'd3)
      fail($sformatf("LINES_DONE reads %0d, expected 3", value));
  endtask

  // Eight elements of one SRAM shift at the same sample and some of them
  // shift again at the next, so a slot empties while a lower one still
  // waits for its grant. The line comes from the beam table alone, and the
  // window checks print each such case with its grant and fill cycles.
  task automatic test_fetch_chain();
    bit ok;
    load_chain_case(ok);
    if (!ok)
      return;
    for (int line = 0; line < 2; line++) begin
      expect_line(EXPECT_CASE, 0);
      if (line == 0)
        trigger_now();
      else
        trigger_seen_at(line_end_edge);
    end
    wait_line_done();
    wait_edges(4);
    reg_check(REG_ERROR, 32'h0);
    if (mbf_check_pkg::chains == 0)
      fail("no slot emptied while a lower slot of its element waited");
  endtask

  // A core reset alone lands in each of the four cycles after a grant in
  // receive, with the address, tag and fill registers of that grant in
  // flight. The next line is triggered in the first cycle after the reset
  // ends and must match the model with no error.
  task automatic test_reset_grant();
    bit     ok;
    bit     seen;
    longint reset_edge;
    load_chain_case(ok);
    if (!ok)
      return;
    for (int offset = 0; offset < 4; offset++) begin
      expect_line(EXPECT_CASE, 0);
      trigger_now();
      wait_until_edge(line_c0 + 5 * (line_start + 20));

      // Grant seen in the middle of its cycle g, reset in cycle g + offset
      seen = 1'b0;
      while (!seen) begin
        @(negedge core_clk);
        seen = dut.u_partition1.process_receive && (dut.u_partition1.grant != '0);
      end
      if (offset > 0)
        repeat (offset) @(posedge core_clk);
      #1;
      core_rst_n = 1'b0;
      reset_edge = cycle;
      $display("core reset in cycle g+%0d, grants %h at edge %0d", offset, dut.u_partition1.grant, reset_edge);
      wait_edges(3);

      expect_line(EXPECT_CASE, 0);
      core_reset_release();
      trigger_seen_at(cycle + 1);
      if (!line_active)
        fail($sformatf("no line after the core reset in cycle g+%0d", offset));
      wait_line_done();
      wait_edges(4);
      reg_check(REG_ERROR, 32'h0);
      reg_check(REG_LINES_DONE, 32'd1);
    end
  endtask

  // RUN CONTROL

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "underrun";
    reset_both();

    case (test_name)
      "underrun":    test_underrun();
      "fetch_chain": test_fetch_chain();
      "reset_grant": test_reset_grant();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
