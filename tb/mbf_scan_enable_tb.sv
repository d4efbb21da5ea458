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
    history_scan_lines(1'b1);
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
