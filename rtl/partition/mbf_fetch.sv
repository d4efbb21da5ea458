// Round-robin fetch grant and window fill for the eight elements of one SRAM.
module mbf_fetch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  request,
  input  logic [7:0][4:0] request_pair,
  output logic [7:0]  grant,
  output logic [4:0]  grant_pair,

  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,

  output logic [7:0]  fill,
  output logic [4:0]  fill_pair,
  output logic [23:0] fill_word
);

  logic [7:0]  priority_mask;     // elements after the last grant
  logic [7:0]  request_q;
  logic [7:0][4:0] request_pair_q;
  logic [7:0]  last_grant;
  logic [7:0]  eligible;
  logic [7:0]  masked;
  logic [7:0]  candidates;
  logic [2:0]  element;
  logic [4:0]  pair;

  logic        tag_valid;
  logic [2:0]  tag_element;
  logic [4:0]  tag_pair;

  // REQUEST REGISTER
  // Requests are registered here, so that the loop from an element's slot
  // states through the arbiter and back to them takes two cycles, each with
  // one trip between the element and this unit. The element granted in the
  // last cycle is left out, since its registered request was made before
  // the grant marked its slot pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= '0;
      last_grant <= '0;
    end else begin
      request_q <= request;
      last_grant <= grant;
    end
  end

  always_ff @(posedge clk) begin
    request_pair_q <= request_pair;
  end

  // GRANT
  assign eligible = request_q & ~last_grant;
  assign masked = eligible & priority_mask;
  assign candidates = (|masked) ? masked : eligible;
  assign grant = candidates & ~(candidates - 8'd1);

  always_comb begin
    element = '0;
    pair = '0;
    for (int i = 0; i < 8; i++) begin
      element |= {3{grant[i]}} & 3'(i);
      pair |= {5{grant[i]}} & request_pair_q[i];
    end
  end

  // The granted element marks pending the slot that holds the granted pair.
  assign grant_pair = pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (|eligible) begin
      priority_mask <= ~(grant | (grant - 8'd1));
    end
  end

  // PORT B
  // The grant drives the macro's own address register, whose setup time is negative.
  assign read_enable = |eligible;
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

  // FILL STROBE
  // The strobe and the pair reach the granted element with the registered
  // word. The element finds the slot that holds the pair in its own window
  // (mbf_element), so no element state comes back to this unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      fill_pair <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        fill[i] <= tag_valid & (tag_element == 3'(i));
      end
      fill_pair <= tag_pair;
    end
  end

  // READ REGISTER
  // Bits [15:12] and [31:28] of every word are written as zero and are not kept.
  always_ff @(posedge clk) begin
    fill_word <= {read_data[27:16], read_data[11:0]};
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      one_grant : assert ((grant & (grant - 8'd1)) == 8'd0);
      one_fill : assert ((fill & (fill - 8'd1)) == 8'd0);
    end
  end

endmodule
