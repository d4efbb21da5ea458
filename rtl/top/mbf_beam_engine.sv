// Beam engine, which reads the line's beam-table entry and loads the 128 delay states.
module mbf_beam_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] table_data,
  input  logic [2:0]  die_position,     // {ROW, COL}
  output logic [7:0]  seed_load,        // one copy per code generator
  output logic [15:0] seed,
  output logic [3:0]  load_valid,
  output logic [4:0]  load_element,
  output logic [29:0] load_pointer,
  output logic [22:0] load_rate,
  output logic [18:0] load_change,
  output logic        clamp_event
);

  localparam logic signed [22:0] POINTER_LIMIT = 23'sd241152;   // 58.875 samples in 2^-12 units

  // ENTRY
  // The table output goes straight into a register without an enable,
  // because the SRAM's clock-to-output leaves little of the cycle. The
  // word read for the line is there at the start edge.
  logic [63:0] table_word;
  logic [63:0] entry;
  logic        entry_load;
  logic        offset_load;

  (* keep *) logic [7:0] seed_flop;

  assign seed_load = seed_flop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_word <= 64'd0;
      entry <= 64'd0;
      entry_load <= 1'b0;
      seed_flop <= 8'd0;
      offset_load <= 1'b0;
    end else begin
      table_word <= table_data;
      if (entry_load) begin
        entry <= table_word;
      end
      entry_load <= start;
      seed_flop <= {8{entry_load}};
      offset_load <= seed_flop[0];
    end
  end

  logic signed [9:0] slope_x;
  logic signed [9:0] slope_y;
  logic signed [9:0] focus_offset;
  logic signed [9:0] focus_rate;
  logic signed [7:0] focus_change;

  assign seed = entry[15:0];
  assign slope_x = entry[25:16];
  assign slope_y = entry[35:26];
  assign focus_offset = entry[45:36];
  assign focus_rate = entry[55:46];
  assign focus_change = entry[63:56];

  // STEERING OFFSET
  logic [9:0]  slope_x_magnitude;
  logic [9:0]  slope_y_magnitude;
  logic [10:0] slope_magnitude;
  logic [15:0] steer_offset;

  assign slope_x_magnitude = slope_x[9] ? 10'(-slope_x) : slope_x;
  assign slope_y_magnitude = slope_y[9] ? 10'(-slope_y) : slope_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_magnitude <= 11'd0;
      steer_offset <= 16'd0;
    end else begin
      if (seed_flop[0]) begin
        slope_magnitude <= {1'b0, slope_x_magnitude} + {1'b0, slope_y_magnitude};
      end
      if (offset_load) begin
        steer_offset <= {slope_magnitude, 5'd0} - {5'd0, slope_magnitude};
      end
    end
  end

  // ELEMENT COUNTER
  // Partition in [6:5], element in [4:0]. Loading starts once the steering
  // offset is registered.
  logic       issuing;
  logic [6:0] element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      element <= 7'd0;
    end else if (offset_load) begin
      issuing <= 1'b1;
      element <= 7'd0;
    end else if (issuing) begin
      issuing <= element != 7'd127;
      element <= element + 7'd1;
    end
  end

  // ELEMENT POSITION
  // Column u and row v on the array give X = 2u - 31 and Y = 2v - 31, which
  // is {u, 1} with its top bit inverted.
  logic [4:0]        column;
  logic [4:0]        row;
  logic              p_valid;
  logic [6:0]        p_element;
  logic signed [5:0] x_position;
  logic signed [5:0] y_position;
  logic [4:0]        x_magnitude;
  logic [4:0]        y_magnitude;

  assign column = {die_position[0], element[6:5], element[1:0]};
  assign row = {die_position[2:1], element[4:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_element <= 7'd0;
      x_position <= 6'sd0;
      y_position <= 6'sd0;
      x_magnitude <= 5'd0;
      y_magnitude <= 5'd0;
    end else begin
      p_valid <= issuing;
      p_element <= element;
      x_position <= {~column[4], column[3:0], 1'b1};
      y_position <= {~row[4], row[3:0], 1'b1};
      x_magnitude <= {column[4] ? column[3:0] : ~column[3:0], 1'b1};
      y_magnitude <= {row[4] ? row[3:0] : ~row[3:0], 1'b1};
    end
  end

  // STAGE A: STEERING PRODUCTS AND SQUARES
  logic               a_valid;
  logic [6:0]         a_element;
  logic signed [15:0] a_steer_x;
  logic signed [15:0] a_steer_y;
  logic [9:0]         a_x_square;
  logic [9:0]         a_y_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_element <= 7'd0;
      a_steer_x <= 16'sd0;
      a_steer_y <= 16'sd0;
      a_x_square <= 10'd0;
      a_y_square <= 10'd0;
    end else begin
      a_valid <= p_valid;
      a_element <= p_element;
      a_steer_x <= slope_x * x_position;
      a_steer_y <= slope_y * y_position;
      a_x_square <= x_magnitude * x_magnitude;
      a_y_square <= y_magnitude * y_magnitude;
    end
  end

  // STAGE B: STEERING AND RADIUS SQUARED
  logic signed [16:0] steer_sum;
  logic               b_valid;
  logic [6:0]         b_element;
  logic [15:0]        b_steer;
  logic [10:0]        weight;       // 1922 - r2

  // One copy of the weight for each pair of focus products, to keep the
  // fanout of each bit low on the multiplier inputs.
  (* keep *) logic [10:0] b_weight_offset;
  (* keep *) logic [10:0] b_weight_rate;
  (* keep *) logic [10:0] b_weight_change;

  // never negative, at most 63488
  assign steer_sum = a_steer_x + a_steer_y + $signed({1'b0, steer_offset});
  assign weight = 11'd1922 - ({1'b0, a_x_square} + {1'b0, a_y_square});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_element <= 7'd0;
      b_steer <= 16'd0;
      b_weight_offset <= 11'd0;
      b_weight_rate <= 11'd0;
      b_weight_change <= 11'd0;
    end else begin
      b_valid <= a_valid;
      b_element <= a_element;
      b_steer <= steer_sum[15:0];
      b_weight_offset <= weight;
      b_weight_rate <= weight;
      b_weight_change <= weight;
    end
  end

  // STAGE C: FOCUS PARTIAL PRODUCTS
  // Each product with the focusing weight is split at bit 6 to keep the stage short.
  logic signed [6:0]  offset_weight_low;
  logic signed [5:0]  offset_weight_high;
  logic signed [6:0]  rate_weight_low;
  logic signed [5:0]  rate_weight_high;
  logic signed [6:0]  change_weight_low;
  logic signed [5:0]  change_weight_high;
  logic               c_valid;
  logic [6:0]         c_element;
  logic [15:0]        c_steer;
  logic signed [15:0] c_offset_low;
  logic signed [14:0] c_offset_high;
  logic signed [15:0] c_rate_low;
  logic signed [14:0] c_rate_high;
  logic signed [13:0] c_change_low;
  logic signed [12:0] c_change_high;

  assign offset_weight_low = {1'b0, b_weight_offset[5:0]};
  assign offset_weight_high = {1'b0, b_weight_offset[10:6]};
  assign rate_weight_low = {1'b0, b_weight_rate[5:0]};
  assign rate_weight_high = {1'b0, b_weight_rate[10:6]};
  assign change_weight_low = {1'b0, b_weight_change[5:0]};
  assign change_weight_high = {1'b0, b_weight_change[10:6]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_element <= 7'd0;
      c_steer <= 16'd0;
      c_offset_low <= 16'sd0;
      c_offset_high <= 15'sd0;
      c_rate_low <= 16'sd0;
      c_rate_high <= 15'sd0;
      c_change_low <= 14'sd0;
      c_change_high <= 13'sd0;
    end else begin
      c_valid <= b_valid;
      c_element <= b_element;
      c_steer <= b_steer;
      c_offset_low <= offset_weight_low * focus_offset;
      c_offset_high <= offset_weight_high * focus_offset;
      c_rate_low <= rate_weight_low * focus_rate;
      c_rate_high <= rate_weight_high * focus_rate;
      c_change_low <= change_weight_low * focus_change;
      c_change_high <= change_weight_high * focus_change;
    end
  end

  // STAGE D: FOCUS, RATE AND RATE CHANGE
  logic               d_valid;
  logic [6:0]         d_element;
  logic [15:0]        d_steer;
  logic signed [20:0] d_focus;
  logic signed [20:0] d_rate;
  logic signed [18:0] d_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_element <= 7'd0;
      d_steer <= 16'd0;
      d_focus <= 21'sd0;
      d_rate <= 21'sd0;
      d_change <= 19'sd0;
    end else begin
      d_valid <= c_valid;
      d_element <= c_element;
      d_steer <= c_steer;
      d_focus <= 21'(c_offset_low) + $signed({c_offset_high, 6'd0});
      d_rate <= 21'(c_rate_low) + $signed({c_rate_high, 6'd0});
      d_change <= 19'(c_change_low) + $signed({c_change_high, 6'd0});
    end
  end

  // STAGE E: POINTER BEFORE CLAMP
  // In 2^-12 sample units: steer (2^-8) times 16 plus focus.
  logic               e_valid;
  logic [6:0]         e_element;
  logic signed [22:0] e_position;
  logic signed [20:0] e_rate;
  logic signed [18:0] e_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_element <= 7'd0;
      e_position <= 23'sd0;
      e_rate <= 21'sd0;
      e_change <= 19'sd0;
    end else begin
      e_valid <= d_valid;
      e_element <= d_element;
      e_position <= 23'($signed({1'b0, d_steer, 4'd0})) + 23'(d_focus);
      e_rate <= d_rate;
      e_change <= d_change;
    end
  end

  // LOAD BUS
  logic        position_below;
  logic        position_above;
  logic [17:0] pointer_high;
  logic [3:0]  partition_select;

  assign position_below = e_position < 23'sd0;
  assign position_above = e_position > POINTER_LIMIT;
  assign partition_select = 4'b0001 << e_element[6:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 4'd0;
      load_element <= 5'd0;
      pointer_high <= 18'd0;
      load_rate <= 23'd0;
      load_change <= 19'd0;
      clamp_event <= 1'b0;
    end else begin
      load_valid <= e_valid ? partition_select : 4'd0;
      load_element <= e_element[4:0];
      if (position_below) begin
        pointer_high <= 18'd0;
      end else if (position_above) begin
        pointer_high <= POINTER_LIMIT[17:0];
      end else begin
        pointer_high <= e_position[17:0];
      end
      load_rate <= 23'($signed({e_rate, 1'b0}));
      load_change <= e_change;
      clamp_event <= e_valid & (position_below | position_above);
    end
  end

  // the pointer's 12 lowest bits are always zero at load
  assign load_pointer = {pointer_high, 12'd0};

endmodule
