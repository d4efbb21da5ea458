// Control registers and register read multiplexer.
module mbf_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_strobe,
  input  logic [9:0]  write_word,      // byte address [11:2]
  input  logic [31:0] write_data,
  output logic        write_mapped,
  input  logic [9:0]  read_word,
  output logic        read_mapped,
  output logic [31:0] read_data,
  input  logic        busy,
  input  logic        core_ready,
  input  logic [7:0]  line_index,
  input  logic [3:0]  error,
  input  logic [15:0] lines_done,
  output logic        enable,
  output logic [7:0]  line_last,
  output logic [11:0] rx_start,
  output logic [11:0] rx_length,
  output logic [2:0]  die_position,
  output logic [3:0]  error_clear
);

  localparam logic [9:0] CTRL = 10'd0;
  localparam logic [9:0] LINE_LAST = 10'd1;
  localparam logic [9:0] RX_START = 10'd2;
  localparam logic [9:0] RX_LENGTH = 10'd3;
  localparam logic [9:0] DIE_POS = 10'd4;
  localparam logic [9:0] STATUS = 10'd5;
  localparam logic [9:0] ERROR = 10'd6;
  localparam logic [9:0] LINES_DONE = 10'd7;
  localparam logic [9:0] ID = 10'd8;

  localparam logic [31:0] BLOCK_ID = 32'h4D424601;

  // DECODE
  assign write_mapped = write_word <= ID;
  assign read_mapped = read_word <= ID;

  // WRITE
  // The core domain samples these registers at every core_clk edge, so they
  // change only at clock edges: the synchronized reset is taken at the next
  // edge, not at once. With test_mode low it stays low through the next two
  // edges after any fall of ctl_rst_n, so every reset reaches them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      line_last <= 8'd0;
      rx_start <= 12'd70;
      rx_length <= 12'd256;
      die_position <= 3'd0;
      error_clear <= 4'd0;
    end else begin
      error_clear <= 4'd0;
      if (write_strobe) begin
        case (write_word)
          CTRL: enable <= write_data[0];
          LINE_LAST: line_last <= write_data[7:0];
          RX_START: rx_start <= write_data[11:0];
          RX_LENGTH: rx_length <= write_data[11:0];
          DIE_POS: die_position <= write_data[2:0];
          ERROR: error_clear <= write_data[3:0];
          default: ;
        endcase
      end
    end
  end

  // READ
  always_comb begin
    case (read_word)
      CTRL: read_data = {31'd0, enable};
      LINE_LAST: read_data = {24'd0, line_last};
      RX_START: read_data = {20'd0, rx_start};
      RX_LENGTH: read_data = {20'd0, rx_length};
      DIE_POS: read_data = {29'd0, die_position};
      STATUS: read_data = {16'd0, line_index, 6'd0, core_ready, busy};
      ERROR: read_data = {28'd0, error};
      LINES_DONE: read_data = {16'd0, lines_done};
      ID: read_data = BLOCK_ID;
      default: read_data = 32'd0;
    endcase
  end

endmodule
