// Round-robin fetch grant and window fill for the eight elements of one SRAM.
module mbf_fetch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  request,
  input  logic [7:0][4:0] request_pair,
  input  logic [7:0][4:0] pair_base,
  input  logic [7:0][1:0] first_slot,
  output logic [7:0]  grant,

  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,

  output logic [7:0][2:0] fill,
  output logic [23:0] fill_word
);

  logic [7:0]  priority_mask;     // elements after the last grant
  logic [7:0]  masked;
  logic [7:0]  candidates;
  logic [2:0]  element;
  logic [4:0]  pair;

  logic        tag_valid;
  logic [2:0]  tag_element;
  logic [4:0]  tag_pair;
  logic [4:0]  distance;
  logic [1:0]  slot;
  logic [1:0]  tag_first;

  logic        fill_valid;
  logic [2:0]  fill_element;
  logic [1:0]  fill_slot;

  // GRANT
  assign masked = request & priority_mask;
  assign candidates = (|masked) ? masked : request;
  assign grant = candidates & ~(candidates - 8'd1);

  always_comb begin
    element = '0;
    pair = '0;
    for (int i = 0; i < 8; i++) begin
      element |= {3{grant[i]}} & 3'(i);
      pair |= {5{grant[i]}} & request_pair[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (|request) begin
      priority_mask <= ~(grant | (grant - 8'd1));
    end
  end

  // PORT B
  // The grant drives the macro's own address register, whose setup time is negative.
  assign read_enable = |request;
  assign read_address = {element, pair};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_element <= '0;
      tag_pair <= '0;
    end else begin
      tag_valid <= read_enable;
      tag_element <= element;
      tag_pair <= pair;
    end
  end

  // FILL TARGET
  // The target slot is found from the window while the macro reads. A shift or
  // setup before the fill lands only empties slots, and an empty slot refuses it.
  assign distance = tag_pair - pair_base[tag_element];
  assign tag_first = first_slot[tag_element];

  always_comb begin
    case (distance[1:0])
      2'd1: slot = (tag_first == 2'd2) ? 2'd0 : tag_first + 2'd1;
      2'd2: slot = (tag_first == 2'd0) ? 2'd2 : tag_first - 2'd1;
      default: slot = tag_first;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_element <= '0;
      fill_slot <= '0;
    end else begin
      fill_valid <= tag_valid & (distance < 5'd3);
      fill_element <= tag_element;
      fill_slot <= slot;
    end
  end

  // READ REGISTER
  // Bits [15:12] and [31:28] of every word are written as zero and are not kept.
  always_ff @(posedge clk) begin
    fill_word <= {read_data[27:16], read_data[11:0]};
  end

  for (genvar i = 0; i < 8; i++) begin : g_fill
    for (genvar s = 0; s < 3; s++) begin : g_slot
      assign fill[i][s] = fill_valid & (fill_element == 3'(i)) & (fill_slot == 2'(s));
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      one_grant : assert ((grant & (grant - 8'd1)) == 8'd0);
    end
  end

endmodule
