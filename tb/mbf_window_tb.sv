`timescale 1ns/1ps

module mbf_window_tb;

`include "mbf_bench_common.svh"

  localparam int DROP_PARTITION = 2;
  localparam int DROP_ELEMENT = 5;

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

  // RUN CONTROL

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "underrun";
    reset_both();

    case (test_name)
      "underrun": test_underrun();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
