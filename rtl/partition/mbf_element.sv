// Delay state and three-slot history window of one element.
module mbf_element (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             state_write,
  input  logic [29:0]      write_pointer,
  input  logic [22:0]      write_rate,
  input  logic             load,
  input  logic [18:0]      load_change,

  input  logic             window_write,
  input  logic             window_setup,
  input  logic             window_shift,
  input  logic [4:0]       window_pair,
  input  logic [1:0]       window_first,

  input  logic             grant,
  input  logic [4:0]       grant_pair,
  input  logic             fill,
  input  logic [4:0]       fill_pair,
  input  logic [23:0]      fill_word,

  output logic [29:0]      pointer,
  output logic [22:0]      rate,
  output logic [18:0]      change,
  output logic [4:0]       pair_base,      // pair held by logical slot 0
  output logic [1:0]       first_slot,     // physical slot that is logical slot 0
  output logic [2:0][1:0]  slot_state,
  output logic             init,
  output logic [2:0][23:0] window,
  output logic             request,
  output logic [4:0]       request_pair
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  logic [2:0] empty;
  logic [2:0] logical_empty;
  logic [2:0] logical_take;
  logic [2:0] claim;
  logic [4:0] grant_distance;
  logic [1:0] grant_slot;
  logic [1:0] offset;
  logic [2:0] clear;
  logic [2:0] accept;
  logic [4:0] distance;
  logic [1:0] fill_slot;

  // DELAY STATE
  always_ff @(posedge clk) begin
    if (state_write) begin
      pointer <= write_pointer;
      rate <= write_rate;
    end
    if (load) begin
      change <= load_change;
    end
  end

  // FETCH REQUEST
  // Slots are kept in place and renamed by first_slot, so a shift moves no data.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      empty[s] = slot_state[s] == EMPTY;
    end

    case (first_slot)
      2'd1: logical_empty = {empty[0], empty[2], empty[1]};
      2'd2: logical_empty = {empty[1], empty[0], empty[2]};
      default: logical_empty = empty;
    endcase

    logical_take = logical_empty & ~(logical_empty - 3'd1);
    offset = {logical_take[2], logical_take[1]};
  end

  assign request = ~init & (|empty);
  assign request_pair = pair_base + {3'd0, offset};

  // GRANT TARGET
  // The fetch unit grants from requests registered a cycle earlier, so the
  // granted pair is looked up in the window as it stands now: its slot is
  // marked pending if it is still empty, and a pair that has left the
  // window marks nothing.
  assign grant_distance = grant_pair - pair_base;

  always_comb begin
    case (grant_distance[1:0])
      2'd1: grant_slot = (first_slot == 2'd2) ? 2'd0 : first_slot + 2'd1;
      2'd2: grant_slot = (first_slot == 2'd0) ? 2'd2 : first_slot - 2'd1;
      default: grant_slot = first_slot;
    endcase
  end

  // FILL TARGET
  // A returned word fills the physical slot that holds its pair now. Slots
  // keep their place when the window shifts, so a pair that is still in the
  // window keeps its slot; one that has left it is dropped, and a slot that
  // was emptied since the grant refuses the word.
  assign distance = fill_pair - pair_base;

  always_comb begin
    case (distance[1:0])
      2'd1: fill_slot = (first_slot == 2'd2) ? 2'd0 : first_slot + 2'd1;
      2'd2: fill_slot = (first_slot == 2'd0) ? 2'd2 : first_slot - 2'd1;
      default: fill_slot = first_slot;
    endcase
  end

  // SLOT STATES
  // A shift or setup empties its slots even when a grant or fill lands in the same cycle.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      clear[s] = window_write & (window_setup | (window_shift & (first_slot == 2'(s))));
      claim[s] = grant & (grant_distance < 5'd3) & (grant_slot == 2'(s)) & (slot_state[s] == EMPTY);
      accept[s] = fill & (distance < 5'd3) & (fill_slot == 2'(s)) & (slot_state[s] == PENDING);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= {3{EMPTY}};
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (clear[s]) begin
          slot_state[s] <= EMPTY;
        end else if (claim[s]) begin
          slot_state[s] <= PENDING;
        end else if (accept[s]) begin
          slot_state[s] <= FULL;
        end
      end
    end
  end

  // WINDOW POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_base <= '0;
      first_slot <= '0;
      init <= 1'b1;
    end else begin
      if (window_write) begin
        pair_base <= window_pair;
        first_slot <= window_first;
      end
      if (load) begin
        init <= 1'b1;
      end else if (window_write & window_setup) begin
        init <= 1'b0;
      end
    end
  end

  // WINDOW DATA
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (accept[s]) begin
        window[s] <= fill_word;
      end
    end
  end

endmodule
