`timescale 1ns/1ps

module mbf_scan_enable_tb;

`include "mbf_bench_common.svh"

  // TESTS

  task automatic test_table_scan();
    logic [1:0] response;
    longint     taken_edge;

    table_write(5, 32'h55555555, 32'h66666666);
    table_check(5, 32'h55555555, 32'h66666666);

    // Whole-entry write with the table's memory enable held off
    scan_en = 1'b1;
    axi_write(table_address(5, 1'b0), 32'hCAFEF00D, 4'hF, response, taken_edge);
    axi_write(table_address(5, 1'b1), 32'hCAFEF00D, 4'hF, response, taken_edge);
    wait_edges(4);
    scan_en = 1'b0;
    table_check(5, 32'h55555555, 32'h66666666);

    // The table takes writes again
    table_write(5, 32'h77777777, 32'h88888888);
    table_check(5, 32'h77777777, 32'h88888888);
  endtask

  task automatic test_history_scan();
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
  endtask

  // RUN CONTROL

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "table_scan";
    reset_both();

    case (test_name)
      "table_scan":   test_table_scan();
      "history_scan": test_history_scan();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
