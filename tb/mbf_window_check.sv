// White-box checks of the partition's windows, fetches and reset release, bound into the RTL.
package mbf_check_pkg;

  longint core_cycle = 0;        // core_clk rising edges, counted as the benches count them
  int     exempt_partition = -1; // element whose fills a test drops on purpose
  int     exempt_element = -1;
  int     exempt_count = 0;
  bit     strict = 1'b0;         // +window_strict: no exemption

  // FIGURES OF RECEIVE
  // Cycles count from the first cycle in which a slot is empty (cycle 0).
  int     reads_checked = 0;
  int     refills = 0;           // slots emptied and filled in receive
  int     longest_to_full = -1;  // cycle in which a slot is full again
  int     shortest_lead = -1;    // cycle of the first read of the new word
  int     shortest_margin = -1;  // cycles between full and that read
  int     chains = 0;            // slots emptied while a lower slot still waited
  int     chain_latest_lower = -1;
  int     chain_latest_upper = -1;
  string  chain_worst = "";
  int     chains_printed = 0;

  // FILLS AGAINST WINDOW WRITES
  int     fills = 0;
  int     fills_in_shift = 0;
  int     fills_cleared = 0;     // pending target emptied by the shift in the fill cycle
  int     fills_in_setup = 0;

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

  function automatic bit exempt(input string path, input int element);
    return !strict && exempt_element >= 0 && index_after(path, "u_partition") == exempt_partition
           && element == exempt_element;
  endfunction

  function automatic int keep_low(input int best, input int value);
    return (best < 0 || value < best) ? value : best;
  endfunction

  function automatic int keep_high(input int best, input int value);
    return (value > best) ? value : best;
  endfunction

endpackage

// CYCLE COUNT AND FIGURES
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

  final begin
    $display("WINDOW FIGURES reads %0d, refills %0d, full again by cycle %0d, first read at cycle %0d or later, margin %0d or more",
             mbf_check_pkg::reads_checked, mbf_check_pkg::refills, mbf_check_pkg::longest_to_full,
             mbf_check_pkg::shortest_lead, mbf_check_pkg::shortest_margin);
    $display("WINDOW FIGURES chains %0d, lower slot granted by cycle %0d, upper slot granted by cycle %0d",
             mbf_check_pkg::chains, mbf_check_pkg::chain_latest_lower, mbf_check_pkg::chain_latest_upper);
    if (mbf_check_pkg::chain_worst != "")
      $display("WINDOW CHAIN WORST %s", mbf_check_pkg::chain_worst);
    $display("WINDOW FIGURES fills %0d, in a shift cycle %0d, target emptied by that shift %0d, in a set-up cycle %0d",
             mbf_check_pkg::fills, mbf_check_pkg::fills_in_shift, mbf_check_pkg::fills_cleared,
             mbf_check_pkg::fills_in_setup);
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

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam int FULL_ALONE = 11;   // cycle by which a slot is full again
  localparam int FULL_BEHIND = 14;  // the same behind a lower waiting slot

  logic [COUNT-1:0]       reading = '0;
  logic [COUNT-1:0][2:0][1:0] last_state;
  int                     now = 0;
  int                     short_cycles [COUNT][3];
  int                     emptied_at [COUNT][3];
  int                     granted_at [COUNT][3];
  int                     full_at [COUNT][3];
  int                     read_at [COUNT][3];   // first read of the word
  bit                     counted [COUNT][3];   // emptied in receive
  bit                     read_since [COUNT][3];
  int                     lower_of [COUNT][3];  // slot that still waited when this one emptied
  int                     lower_emptied [COUNT][3];
  string                  here;

  initial begin
    here = $sformatf("%m");
    for (int j = 0; j < COUNT; j++) begin
      for (int s = 0; s < 3; s++) begin
        short_cycles[j][s] = 0;
        emptied_at[j][s] = 0;
        granted_at[j][s] = -1;
        full_at[j][s] = -1;
        read_at[j][s] = -1;
        counted[j][s] = 1'b0;
        read_since[j][s] = 1'b1;
        lower_of[j][s] = -1;
        lower_emptied[j][s] = 0;
      end
    end
    last_state = '0;
  end

  function automatic string chain_text(input int j, input int s);
    int    low;
    int    zero;
    low = lower_of[j][s];
    zero = emptied_at[j][s];
    return $sformatf("partition %0d element %0d: lower slot emptied %0d, granted %0d, full %0d, first read %0d; upper slot emptied 0, granted %0d, full %0d, first read %0d (core cycle %0d)",
                     mbf_check_pkg::index_after(here, "u_partition"), FIRST + j,
                     lower_emptied[j][s] - zero, granted_at[j][low] - zero, full_at[j][low] - zero,
                     read_at[j][low] - zero,
                     granted_at[j][s] - zero, full_at[j][s] - zero, now - zero, mbf_check_pkg::core_cycle);
  endfunction

  always @(posedge clk) begin
    int         element;
    logic [5:0] offset;
    logic [1:0] oldest;
    logic [1:0] next;
    int         logical;
    int         low_read;
    int         bound;

    // SLOT HISTORY
    for (int j = 0; j < COUNT; j++) begin
      element = FIRST + j;
      for (int s = 0; s < 3; s++) begin
        if (slot_state[element][s] == EMPTY && last_state[j][s] != EMPTY) begin
          emptied_at[j][s] = now;
          granted_at[j][s] = -1;
          full_at[j][s] = -1;
          read_at[j][s] = -1;
          counted[j][s] = receive && !init[element];
          read_since[j][s] = 1'b0;
          lower_of[j][s] = -1;
          for (int other = 0; other < 3; other++) begin
            logical = (other - int'(first_slot[element]) + 3) % 3;
            if (other != s && slot_state[element][other] == EMPTY
                && logical < (s - int'(first_slot[element]) + 3) % 3) begin
              lower_of[j][s] = other;
              lower_emptied[j][s] = emptied_at[j][other];
            end
          end
          if (counted[j][s] && lower_of[j][s] >= 0)
            mbf_check_pkg::chains++;
        end
        if (!receive || init[element])
          counted[j][s] = 1'b0;
        if (slot_state[element][s] == PENDING && last_state[j][s] != PENDING)
          granted_at[j][s] = now - 1;
        if (slot_state[element][s] == FULL && last_state[j][s] != FULL) begin
          full_at[j][s] = now;
          if (counted[j][s]) begin
            mbf_check_pkg::refills++;
            mbf_check_pkg::longest_to_full = mbf_check_pkg::keep_high(mbf_check_pkg::longest_to_full, now - emptied_at[j][s]);
          end
        end
      end
    end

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

      // first read of each refilled word
      if (reading[j] && receive && !init[element] && !mbf_check_pkg::exempt(here, element)) begin
        mbf_check_pkg::reads_checked++;
        for (int s = 0; s < 3; s++) begin
          low_read = (s == int'(oldest)) || (offset == 6'd1 && s == int'(next));
          if (low_read && !read_since[j][s] && slot_state[element][s] == FULL) begin
            read_since[j][s] = 1'b1;
            read_at[j][s] = now;
            if (counted[j][s]) begin
              mbf_check_pkg::shortest_lead = mbf_check_pkg::keep_low(mbf_check_pkg::shortest_lead, now - emptied_at[j][s]);
              mbf_check_pkg::shortest_margin = mbf_check_pkg::keep_low(mbf_check_pkg::shortest_margin, now - full_at[j][s]);
            end
            if (counted[j][s] && lower_of[j][s] >= 0) begin
              if (mbf_check_pkg::chains_printed < 8) begin
                $display("WINDOW CHAIN %s", chain_text(j, s));
                mbf_check_pkg::chains_printed++;
              end
              if (granted_at[j][lower_of[j][s]] - emptied_at[j][s] > mbf_check_pkg::chain_latest_lower)
                mbf_check_pkg::chain_worst = chain_text(j, s);
              mbf_check_pkg::chain_latest_lower = mbf_check_pkg::keep_high(mbf_check_pkg::chain_latest_lower,
                                                                           granted_at[j][lower_of[j][s]] - emptied_at[j][s]);
              mbf_check_pkg::chain_latest_upper = mbf_check_pkg::keep_high(mbf_check_pkg::chain_latest_upper,
                                                                           granted_at[j][s] - emptied_at[j][s]);
            end
          end
        end
      end
    end

    // FILL DEADLINE IN RECEIVE
    // The count reaches the bound plus one only if the slot is still short
    // in the cycle after its bound. A slot that emptied while a lower one
    // still waited has the later bound, and so does a slot left short by
    // prime, whose count starts with receive.
    for (int j = 0; j < COUNT; j++) begin
      element = FIRST + j;
      for (int s = 0; s < 3; s++) begin
        if (receive && !init[element] && slot_state[element][s] != FULL)
          short_cycles[j][s] = short_cycles[j][s] + 1;
        else
          short_cycles[j][s] = 0;
        bound = (counted[j][s] && lower_of[j][s] < 0) ? FULL_ALONE : FULL_BEHIND;
        if (short_cycles[j][s] == bound + 1)
          mbf_check_pkg::report(here, element, s, $sformatf("still short in cycle %0d after it emptied", bound));
      end
    end

    for (int j = 0; j < COUNT; j++) begin
      last_state[j] = slot_state[FIRST + j];
    end
    now = now + 1;
    reading <= {reading[COUNT-2:0], strobe};
  end

endmodule

// ELEMENT FETCHES
// The request names the lowest empty slot in window order with its pair.
// A grant marks that slot pending at the end of the grant cycle, unless a
// set-up or a shift empties it in that cycle, and brings exactly one fill
// with the granted pair three cycles later. A fill makes its pending slot
// full unless a set-up or shift empties the slot in the fill cycle, and a
// full slot always holds the pair of its place in the window. No pair is
// granted again while its word is on the way, and a marked element
// requests nothing.
module mbf_element_check (
  input logic            clk,
  input logic            rst_n,
  input logic            init,
  input logic            request,
  input logic [4:0]      request_pair,
  input logic            grant,
  input logic            fill,
  input logic [4:0]      fill_pair,
  input logic            window_write,
  input logic            window_setup,
  input logic            window_shift,
  input logic [4:0]      pair_base,
  input logic [1:0]      first_slot,
  input logic [2:0][1:0] slot_state
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  bit          running = 1'b0;
  logic [31:0] outstanding = '0;
  logic [2:0]  granted = '0;          // grants of the last three cycles, newest in bit 0
  logic [2:0][4:0] granted_pair = '0;
  logic [2:0][4:0] tag = '0;          // pair of the word in each slot

  bit          last_grant;
  int          last_claim;
  bit          last_fill;
  int          last_target;
  logic [2:0]  last_clear;
  logic [1:0]  last_first;
  logic [4:0]  last_base;
  logic [4:0]  last_fill_pair;
  logic [2:0][1:0] last_state;

  string       here;
  int          element;

  initial begin
    here = $sformatf("%m");
    element = mbf_check_pkg::index_after(here, "g_element[");
  end

  function automatic int physical(input logic [1:0] first, input int logical);
    return (int'(first) + logical) % 3;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    int         lowest;
    logic [2:0] clear;
    logic [4:0] distance;
    int         target;
    logic [4:0] expected;

    if (!rst_n) begin
      running = 1'b0;
      outstanding = '0;
      granted = '0;
    end else begin
      // REQUEST
      lowest = -1;
      for (int l = 2; l >= 0; l--) begin
        if (slot_state[physical(first_slot, l)] == EMPTY)
          lowest = l;
      end
      if (init && request)
        mbf_check_pkg::report(here, element, -1, "marked for set-up and requesting");
      if (!init && request != (lowest >= 0))
        mbf_check_pkg::report(here, element, -1, $sformatf("request %b with an empty slot %b", request, lowest >= 0));
      if (request && lowest >= 0 && request_pair != pair_base + 5'(lowest))
        mbf_check_pkg::report(here, element, physical(first_slot, lowest),
                              $sformatf("request names pair %0d, lowest empty slot holds pair %0d", request_pair, pair_base + 5'(lowest)));
      if (grant && !request)
        mbf_check_pkg::report(here, element, -1, "granted without a request");
      if (init)
        outstanding = '0;
      if (grant && request && outstanding[request_pair])
        mbf_check_pkg::report(here, element, -1, $sformatf("pair %0d granted again before its word returned", request_pair));

      // CLAIM AND FILL OF THE CYCLE BEFORE
      if (running && last_grant && last_claim >= 0) begin
        expected = last_clear[last_claim] ? EMPTY : PENDING;
        if (slot_state[last_claim] != expected[1:0])
          mbf_check_pkg::report(here, element, last_claim,
                                $sformatf("claimed slot in state %0d after the grant, expected %0d", slot_state[last_claim], expected));
      end
      if (running && last_fill && last_target >= 0) begin
        expected = last_clear[last_target] ? EMPTY : FULL;
        if (slot_state[last_target] != expected[1:0])
          mbf_check_pkg::report(here, element, last_target,
                                $sformatf("pending slot in state %0d after the fill of pair %0d, expected %0d",
                                          slot_state[last_target], last_fill_pair, expected));
      end
      for (int s = 0; s < 3; s++) begin
        if (running && slot_state[s] == FULL && last_state[s] != FULL) begin
          if (last_fill && last_target == s)
            tag[s] = last_fill_pair;
          else
            mbf_check_pkg::report(here, element, s, "slot full without a fill");
        end
      end

      // FILL THREE CYCLES AFTER THE GRANT
      if (fill && !granted[2])
        mbf_check_pkg::report(here, element, -1, $sformatf("fill of pair %0d without a grant three cycles before", fill_pair));
      if (!fill && granted[2])
        mbf_check_pkg::report(here, element, -1, $sformatf("no fill three cycles after the grant of pair %0d", granted_pair[2]));
      if (fill && granted[2] && fill_pair != granted_pair[2])
        mbf_check_pkg::report(here, element, -1, $sformatf("fill of pair %0d for the grant of pair %0d", fill_pair, granted_pair[2]));
      if (fill)
        outstanding[fill_pair] = 1'b0;
      if (grant && request)
        outstanding[request_pair] = 1'b1;

      // FULL SLOTS HOLD THEIR WINDOW PAIRS
      for (int l = 0; l < 3; l++) begin
        target = physical(first_slot, l);
        if (slot_state[target] == FULL && tag[target] != pair_base + 5'(l))
          mbf_check_pkg::report(here, element, target,
                                $sformatf("full slot holds pair %0d, the window places pair %0d there", tag[target], pair_base + 5'(l)));
      end

      // WINDOW WRITES OF THIS CYCLE
      for (int s = 0; s < 3; s++) begin
        clear[s] = window_write && (window_setup || (window_shift && first_slot == 2'(s)));
      end
      distance = fill_pair - pair_base;
      target = (fill && distance < 5'd3 && slot_state[physical(first_slot, int'(distance))] == PENDING)
               ? physical(first_slot, int'(distance)) : -1;
      if (fill && !mbf_check_pkg::exempt(here, element)) begin
        mbf_check_pkg::fills++;
        if (window_write && window_shift && !window_setup)
          mbf_check_pkg::fills_in_shift++;
        if (window_write && window_setup)
          mbf_check_pkg::fills_in_setup++;
        if (target >= 0 && clear[target])
          mbf_check_pkg::fills_cleared++;
      end

      last_grant = grant && request;
      last_claim = (grant && request && lowest >= 0) ? physical(first_slot, lowest) : -1;
      last_fill = fill;
      last_target = target;
      last_clear = clear;
      last_first = first_slot;
      last_base = pair_base;
      last_fill_pair = fill_pair;
      last_state = slot_state;
      granted = {granted[1:0], grant && request};
      granted_pair = {granted_pair[1:0], request_pair};
      running = 1'b1;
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
  .clk          (clk),
  .rst_n        (rst_n),
  .init         (init),
  .request      (request),
  .request_pair (request_pair),
  .grant        (grant),
  .fill         (fill),
  .fill_pair    (fill_pair),
  .window_write (window_write),
  .window_setup (window_setup),
  .window_shift (window_shift),
  .pair_base    (pair_base),
  .first_slot   (first_slot),
  .slot_state   (slot_state)
);

bind mbf_reset_sync mbf_reset_check u_reset_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .rst_n_out (rst_n_out)
);
