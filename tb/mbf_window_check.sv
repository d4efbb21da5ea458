// White-box checks of the partition's windows, fetches and reset release, bound into the RTL.
package mbf_check_pkg;

  longint core_cycle = 0;        // core_clk rising edges, counted as the benches count them
  int     exempt_partition = -1; // element whose fills a test drops on purpose
  int     exempt_element = -1;
  int     exempt_count = 0;
  bit     strict = 1'b0;         // +window_strict: no exemption

  function automatic int index_after(input string path, input string name);
    int value;
    for (int i = 0; i + name.len() < path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        value = 0;
        for (int k = i + name.len(); k < path.len() && path.getc(k) >= 8'd48 && path.getc(k) <= 8'd57; k++) begin
          value = 10 * value + int'(path.getc(k)) - 48;
        end
        return value;
      end
    end
    return -1;
  endfunction

  // A failure stops the run at once, so the first one is the one printed.
  function automatic void report(input string path, input int element, input int slot, input string message);
    int partition;
    partition = index_after(path, "u_partition");
    if (!strict && exempt_element >= 0 && partition == exempt_partition && element == exempt_element) begin
      exempt_count++;
      return;
    end
    $display("WINDOW FAIL partition %0d element %0d slot %0d cycle %0d: %s (%s)",
             partition, element, slot, core_cycle, message, path);
    $fatal(1, "window check failed");
  endfunction

endpackage

// CYCLE COUNT
module mbf_cycle_count (
  input logic core_clk
);
  initial begin
    if ($test$plusargs("window_strict"))
      mbf_check_pkg::strict = 1'b1;
  end

  always @(posedge core_clk) begin
    mbf_check_pkg::core_cycle = mbf_check_pkg::core_cycle + 1;
  end
endmodule

// LANE READS
// Element j of a lane's run is read in cycle j after each capture edge,
// for sample t = sample_count - 1, with u = (t - 6 - Pint - g - 2Q) mod 64.
// u must be 0 or 1 for every element that has been set up, in prime and
// receive. The words that y uses (window samples u and u + 1) must be full
// at every read in receive. Idle and prime form no y, and prime still
// drains the set-up backlog, so neither is held to the fill rules.
module mbf_lane_check #(
  parameter int FIRST = 0,
  parameter int COUNT = 4
) (
  input logic                  clk,
  input logic                  strobe,
  input logic [5:0]            sample_count,
  input logic                  prime,
  input logic                  receive,
  input logic [31:0][29:0]     pointer,
  input logic [31:0][4:0]      pair_base,
  input logic [31:0][1:0]      first_slot,
  input logic [31:0][2:0][1:0] slot_state,
  input logic [31:0]           init
);

  localparam logic [1:0] FULL = 2'd2;
  localparam int DEADLINE = 14;  // cycles from request to a full slot

  logic [COUNT-1:0] reading = '0;
  int               short_cycles [COUNT][3];
  string            here;

  initial begin
    here = $sformatf("%m");
    for (int j = 0; j < COUNT; j++) begin
      for (int s = 0; s < 3; s++) begin
        short_cycles[j][s] = 0;
      end
    end
  end

  always @(posedge clk) begin
    int         element;
    logic [5:0] offset;
    logic [1:0] oldest;
    logic [1:0] next;

    // READ AT EACH ELEMENT'S CYCLE
    for (int j = 0; j < COUNT; j++) begin
      element = FIRST + j;
      offset = sample_count - 6'd7 - pointer[element][29:24] - 6'(((element % 8) >= 4) ? 1 : 0) - {pair_base[element], 1'b0};
      oldest = first_slot[element];
      next = (oldest == 2'd2) ? 2'd0 : oldest + 2'd1;
      if (reading[j] && (prime || receive) && !init[element] && offset > 6'd1)
        mbf_check_pkg::report(here, element, oldest, $sformatf("window offset u = %0d, not 0 or 1", offset));
      if (reading[j] && receive && init[element])
        mbf_check_pkg::report(here, element, oldest, "read in receive before the window set-up");
      if (reading[j] && receive && !init[element] && slot_state[element][oldest] != FULL)
        mbf_check_pkg::report(here, element, oldest, $sformatf("first slot read in state %0d, not full", slot_state[element][oldest]));
      if (reading[j] && receive && !init[element] && offset == 6'd1 && slot_state[element][next] != FULL)
        mbf_check_pkg::report(here, element, next, $sformatf("second slot read in state %0d, not full", slot_state[element][next]));
    end

    // FILL DEADLINE IN RECEIVE
    // In receive a shift empties one slot at a time, which the element
    // requests at once, so time short of full is time since the request.
    for (int j = 0; j < COUNT; j++) begin
      element = FIRST + j;
      for (int s = 0; s < 3; s++) begin
        if (receive && !init[element] && slot_state[element][s] != FULL)
          short_cycles[j][s] = short_cycles[j][s] + 1;
        else
          short_cycles[j][s] = 0;
        if (short_cycles[j][s] == DEADLINE + 1)
          mbf_check_pkg::report(here, element, s, $sformatf("not full %0d cycles after its request", DEADLINE + 1));
      end
    end

    reading <= {reading[COUNT-2:0], strobe};
  end

endmodule

// ELEMENT FETCHES
// Every grant gets one fill with the granted pair three cycles later. A
// pair granted again while its first word is on the way wastes a read
// slot, and a marked element requests nothing. A load marks the element
// long after its last fill, so the count of words on the way starts again
// there, which also forgets the fills that a test drops.
module mbf_element_check (
  input logic       clk,
  input logic       rst_n,
  input logic       init,
  input logic       request,
  input logic       grant,
  input logic [4:0] grant_pair,
  input logic       fill,
  input logic [4:0] fill_pair
);

  logic [31:0] outstanding;
  string       here;
  int          element;

  initial begin
    here = $sformatf("%m");
    element = mbf_check_pkg::index_after(here, "g_element[");
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (init) begin
      outstanding <= '0;
      if (request)
        mbf_check_pkg::report(here, element, -1, "marked for set-up and requesting");
    end else begin
      if (grant && outstanding[grant_pair])
        mbf_check_pkg::report(here, element, -1, $sformatf("pair %0d granted again before its word returned", grant_pair));
      for (int q = 0; q < 32; q++) begin
        if (grant && grant_pair == 5'(q))
          outstanding[q] <= 1'b1;
        else if (fill && fill_pair == 5'(q))
          outstanding[q] <= 1'b0;
      end
    end
  end

endmodule

// RESET RELEASE
// Resets assert at once and release on the second edge of their own
// clock, or follow the pin while test_mode is high.
module mbf_reset_check (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic rst_n_out
);

  int    high_edges = 0;
  bit    seen_reset = 1'b0;
  string here;

  initial here = $sformatf("%m");

  always @(negedge rst_n) begin
    seen_reset = 1'b1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      high_edges <= 0;
    else if (high_edges < 3)
      high_edges <= high_edges + 1;
  end

  always @(negedge clk) begin
    if (seen_reset && test_mode === 1'b1 && rst_n_out !== rst_n)
      mbf_check_pkg::report(here, -1, -1, "reset output does not follow its pin in test mode");
    if (seen_reset && test_mode === 1'b0 && rst_n_out !== ((rst_n === 1'b1) && high_edges >= 2))
      mbf_check_pkg::report(here, -1, -1, $sformatf("reset output %b after %0d edges with the pin high", rst_n_out, high_edges));
  end

endmodule

// BINDINGS
bind mbf_top mbf_cycle_count u_cycle_count (
  .core_clk (core_clk)
);

bind mbf_lane mbf_lane_check #(
  .FIRST (FIRST),
  .COUNT (COUNT)
) u_lane_check (
  .clk          (clk),
  .strobe       (strobe),
  .sample_count (sample_count),
  .prime        (prime),
  .receive      (receive),
  .pointer      (pointer),
  .pair_base    (pair_base),
  .first_slot   (first_slot),
  .slot_state   (slot_state),
  .init         (init)
);

bind mbf_element mbf_element_check u_element_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .init       (init),
  .request    (request),
  .grant      (grant),
  .grant_pair (grant_pair),
  .fill       (fill),
  .fill_pair  (fill_pair)
);

bind mbf_reset_sync mbf_reset_check u_reset_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .rst_n_out (rst_n_out)
);
