// Interpolation lane serving a run of up to five elements, one per cycle.
module mbf_lane #(
  parameter int FIRST = 0,
  parameter int COUNT = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [4:0]             phase,
  input  logic [5:0]             sample_count,
  input  logic                   prime,
  input  logic                   receive,

  input  logic [31:0][29:0]      pointer,
  input  logic [31:0][22:0]      rate,
  input  logic [31:0][18:0]      change,
  input  logic [31:0][4:0]       pair_base,
  input  logic [31:0][1:0]       first_slot,
  input  logic [31:0][2:0][1:0]  slot_state,
  input  logic [31:0]            init,
  input  logic [31:0][2:0][23:0] window,

  input  logic [31:0]            load_strobe,
  input  logic [29:0]            load_pointer,
  input  logic [22:0]            load_rate,

  output logic [4:0]             state_write,
  output logic [29:0]            write_pointer,
  output logic [22:0]            write_rate,
  output logic [4:0]             window_write,
  output logic                   window_setup,
  output logic                   window_shift,
  output logic [4:0]             window_pair,
  output logic [1:0]             window_first,

  output logic [14:0]            product,
  output logic                   product_valid,
  output logic                   product_high,   // element of subaperture 1
  output logic                   clamp_error,
  output logic                   underrun_error
);

  localparam logic [1:0] FULL = 2'd2;
  localparam logic [29:0] POINTER_MAX = 30'h3AE00000;
  localparam logic [22:0] RATE_MAX = 23'h200000;

  logic [4:0]             position;
  logic [4:0]             high_position;
  logic [4:0]             group_position;
  logic [4:0]             load_position;

  logic [29:0]            select_pointer;
  logic [22:0]            select_rate;
  logic [18:0]            select_change;
  logic [4:0]             select_pair;
  logic [1:0]             select_first;
  logic [2:0][1:0]        select_state;
  logic                   select_init;
  logic [2:0][23:0]       select_window;
  logic                   select_group;

  logic [22:0]            step_rate;
  logic [31:0]            pointer_sum;
  logic [23:0]            rate_sum;
  logic [5:0]             whole;
  logic                   odd;
  logic [23:0]            oldest_word;
  logic [11:0]            next_sample;
  logic [1:0]             oldest_state;
  logic [1:0]             next_state;
  logic [11:0]            newer_sample;
  logic [11:0]            older_sample;
  logic [5:0]             start_position;
  logic [5:0]             shift_upper;
  logic [5:0]             shift_lower;
  logic [5:0]             pair_position;

  logic                   a_valid;
  logic                   a_receive;
  logic [4:0]             a_position;
  logic                   a_setup;
  logic [31:0]            a_pointer_sum;
  logic [23:0]            a_rate_sum;
  logic [2:0]             a_fraction;
  logic [11:0]            a_newer;
  logic [11:0]            a_older;
  logic                   a_underrun;
  logic [4:0]             a_pair;
  logic [1:0]             a_first;
  logic [4:0]             a_start_pair;
  logic [5:0]             a_shift_upper;
  logic [5:0]             a_shift_lower;

  logic                   pointer_low;
  logic                   pointer_high;
  logic [29:0]            stepped_pointer;
  logic                   rate_low;
  logic                   rate_high;
  logic [22:0]            stepped_rate;
  logic                   shift;
  logic [1:0]             next_first;
  logic [11:0]            weight_low;
  logic [11:0]            weight_mid;
  logic [11:0]            weight_top;
  logic [14:0]            interpolated;
  logic                   load_here;

  // ELEMENTS OF THIS LANE
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      position[j] = (j < COUNT) & phase[j];
      high_position[j] = (j < COUNT) & (FIRST + j >= 16);
      group_position[j] = (j < COUNT) & (((FIRST + j) % 8) >= 4);
      load_position[j] = (j < COUNT) & load_strobe[(FIRST + j) % 32];
    end
  end

  // STAGE A SELECT
  always_comb begin
    select_pointer = '0;
    select_rate = '0;
    select_change = '0;
    select_pair = '0;
    select_first = '0;
    select_state = '0;
    select_init = 1'b0;
    select_window = '0;
    for (int j = 0; j < COUNT; j++) begin
      select_pointer |= {30{phase[j]}} & pointer[FIRST + j];
      select_rate |= {23{phase[j]}} & rate[FIRST + j];
      select_change |= {19{phase[j]}} & change[FIRST + j];
      select_pair |= {5{phase[j]}} & pair_base[FIRST + j];
      select_first |= {2{phase[j]}} & first_slot[FIRST + j];
      select_state |= {6{phase[j]}} & slot_state[FIRST + j];
      select_init |= phase[j] & init[FIRST + j];
      select_window |= {72{phase[j]}} & window[FIRST + j];
    end
  end

  assign select_group = |(phase & group_position);

  // STAGE A STEP SUMS
  // Prime adds a zero rate, so the pointer sum carries the unstepped pointer.
  assign step_rate = receive ? select_rate : 23'd0;
  assign pointer_sum = {2'b00, select_pointer} + {{9{step_rate[22]}}, step_rate};
  assign rate_sum = {select_rate[22], select_rate} + {{5{select_change[18]}}, select_change};

  // STAGE A SAMPLE PICK
  // The older sample sits at window index u, and only the parity of u is needed.
  assign whole = select_pointer[29:24];
  assign odd = sample_count[0] ^ whole[0] ^ select_group ^ 1'b1;

  always_comb begin
    case (select_first)
      2'd1: begin
        oldest_word = select_window[1];
        next_sample = select_window[2][11:0];
        oldest_state = select_state[1];
        next_state = select_state[2];
      end
      2'd2: begin
        oldest_word = select_window[2];
        next_sample = select_window[0][11:0];
        oldest_state = select_state[2];
        next_state = select_state[0];
      end
      default: begin
        oldest_word = select_window[0];
        next_sample = select_window[1][11:0];
        oldest_state = select_state[0];
        next_state = select_state[1];
      end
    endcase
  end

  assign older_sample = odd ? oldest_word[23:12] : oldest_word[11:0];
  assign newer_sample = odd ? next_sample : oldest_word[23:12];

  // STAGE A WINDOW POSITIONS
  // A shift is due when the new whole pointer lands on one of these two values.
  assign start_position = sample_count - 6'd6 - {5'd0, select_group} - whole;
  assign pair_position = {select_pair, select_group};
  assign shift_upper = sample_count - 6'd8 - pair_position;
  assign shift_lower = sample_count - 6'd9 - pair_position;

  // STAGE A REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_receive <= 1'b0;
      a_position <= '0;
    end else begin
      a_valid <= (prime | receive) & (|position);
      a_receive <= receive;
      a_position <= position;
    end
  end

  always_ff @(posedge clk) begin
    a_setup <= select_init;
    a_pointer_sum <= pointer_sum;
    a_rate_sum <= rate_sum;
    a_fraction <= select_pointer[23:21];
    a_newer <= newer_sample;
    a_older <= older_sample;
    a_underrun <= (oldest_state != FULL) | (odd & (next_state != FULL));
    a_pair <= select_pair;
    a_first <= select_first;
    a_start_pair <= start_position[5:1];
    a_shift_upper <= shift_upper;
    a_shift_lower <= shift_lower;
  end

  // STAGE B CLAMPS
  assign pointer_low = a_receive & a_pointer_sum[31];
  assign pointer_high = a_receive & ~a_pointer_sum[31] & (a_pointer_sum[30:0] > {1'b0, POINTER_MAX});
  assign rate_low = a_rate_sum[23] & ~(a_rate_sum[22] & a_rate_sum[21]);
  assign rate_high = ~a_rate_sum[23] & (a_rate_sum[22] | (a_rate_sum[21] & (|a_rate_sum[20:0])));

  always_comb begin
    if (pointer_low) begin
      stepped_pointer = '0;
    end else if (pointer_high) begin
      stepped_pointer = POINTER_MAX;
    end else begin
      stepped_pointer = a_pointer_sum[29:0];
    end

    if (rate_low) begin
      stepped_rate = -RATE_MAX;
    end else if (rate_high) begin
      stepped_rate = RATE_MAX;
    end else begin
      stepped_rate = a_rate_sum[22:0];
    end
  end

  // STAGE B WINDOW ADVANCE
  assign shift = ~a_setup & ((stepped_pointer[29:24] == a_shift_upper) | (stepped_pointer[29:24] == a_shift_lower));
  assign next_first = (a_first == 2'd2) ? 2'd0 : a_first + 2'd1;

  assign window_write = a_valid ? a_position : 5'd0;
  assign window_setup = a_setup;
  assign window_shift = shift;
  assign window_pair = a_setup ? a_start_pair : a_pair + {4'd0, shift};
  assign window_first = a_setup ? 2'd0 : (shift ? next_first : a_first);

  // STAGE B STATE WRITE
  // A load shares the lane's write port and wins over a step, so loads must
  // come while the partition is idle.
  assign load_here = |load_position;
  assign state_write = load_here ? load_position : ((a_valid & a_receive) ? a_position : 5'd0);
  assign write_pointer = load_here ? load_pointer : stepped_pointer;
  assign write_rate = load_here ? load_rate : stepped_rate;

  // STAGE B INTERPOLATION
  // y = 8*y0 + f*(y1 - y0) is summed as y0 plus f[k] ? y1 : y0 at weight 2^k.
  assign weight_low = a_fraction[0] ? a_older : a_newer;
  assign weight_mid = a_fraction[1] ? a_older : a_newer;
  assign weight_top = a_fraction[2] ? a_older : a_newer;
  assign interpolated = {{3{a_newer[11]}}, a_newer}
                      + {{3{weight_low[11]}}, weight_low}
                      + {{2{weight_mid[11]}}, weight_mid, 1'b0}
                      + {weight_top[11], weight_top, 2'b00};

  // STAGE B REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_high <= 1'b0;
      clamp_error <= 1'b0;
      underrun_error <= 1'b0;
    end else begin
      product_valid <= a_valid & a_receive;
      product_high <= |(a_position & high_position);
      clamp_error <= a_valid & a_receive & (pointer_low | pointer_high | rate_low | rate_high);
      underrun_error <= a_valid & a_receive & a_underrun;
    end
  end

  always_ff @(posedge clk) begin
    product <= interpolated;
  end

endmodule
