// Beam table port, serving the engine's read first and then requests from the control domain.
module mbf_table_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_read,
  input  logic [7:0]  line_index,
  input  logic        request,
  input  logic        request_write,
  input  logic        request_whole,
  input  logic        request_word,
  input  logic [7:0]  request_entry,
  input  logic [63:0] request_data,
  output logic        acknowledge,
  output logic [31:0] read_word,
  output logic        core_ready,
  output logic        memory_enable,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_data,
  output logic [63:0] memory_mask,
  input  logic [63:0] memory_read_data
);

  // REQUEST
  logic        request_seen;
  logic        access;
  logic        access_done;
  logic        access_taken;
  logic [31:0] read_half;

  mbf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // A request still raised from before a core reset is never served: the
  // ready flag is set only after the request has been seen low.
  assign access = request_seen & core_ready & ~access_done & ~access_taken & ~acknowledge & ~engine_read;

  // The SRAM output goes into a register without an enable, because its
  // clock-to-output leaves little of the cycle. The read word and the
  // acknowledge follow one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      access_done <= 1'b0;
      access_taken <= 1'b0;
      acknowledge <= 1'b0;
      read_half <= 32'd0;
    end else begin
      core_ready <= core_ready | ~request_seen;
      access_done <= access;
      access_taken <= access_done;
      read_half <= request_word ? memory_read_data[63:32] : memory_read_data[31:0];
      if (access_taken) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The read word has no reset. The control domain copies it two edges
  // after the acknowledge, and a core reset in between must not clear it.
  always_ff @(posedge clk) begin
    if (access_taken & ~request_write) begin
      read_word <= read_half;
    end
  end

  // MEMORY
  assign memory_enable = engine_read | access;
  assign memory_write = access & request_write;
  assign memory_address = engine_read ? line_index : request_entry;
  assign memory_data = request_data;
  assign memory_mask = request_whole ? {64{1'b1}} : {{32{1'b1}}, 32'd0};

endmodule
