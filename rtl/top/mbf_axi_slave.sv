// AXI4-Lite slave with the beam-table window and its request to the core domain.
module mbf_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        register_write,
  output logic [9:0]  register_write_word,
  output logic [31:0] register_write_data,
  input  logic        register_write_mapped,
  output logic [9:0]  register_read_word,
  input  logic        register_read_mapped,
  input  logic [31:0] register_read_data,
  output logic        request,
  output logic        request_write,
  output logic        request_whole,
  output logic        request_word,
  output logic [7:0]  request_entry,
  output logic [63:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] table_read_word,
  input  logic        core_ready,
  output logic        core_ready_seen
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  // CORE HANDSHAKE SYNCHRONIZERS
  logic acknowledge_seen;

  mbf_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  mbf_sync u_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // HANDSHAKE
  // Ready comes from a register. The slave chooses at one edge from the
  // valids it sees and takes the transfer at the next, which is safe because
  // valid stays high until its handshake. A write needs its address and data
  // together and goes ahead of a read seen at the same edge.
  state_t state;
  logic   accepting;
  logic   write_chosen;
  logic   read_chosen;
  logic   write_take;
  logic   read_take;

  assign accepting = (state == IDLE) & ~s_axi_bvalid & ~s_axi_rvalid & ~write_take & ~read_take;
  assign write_chosen = accepting & s_axi_awvalid & s_axi_wvalid;
  assign read_chosen = accepting & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_take <= 1'b0;
      read_take <= 1'b0;
    end else begin
      write_take <= write_chosen;
      read_take <= read_chosen;
    end
  end

  assign s_axi_awready = write_take;
  assign s_axi_wready = write_take;
  assign s_axi_arready = read_take;

  // DECODE
  logic       strobe_full;
  logic       write_table;
  logic       read_table;
  logic [7:0] write_entry;
  logic       stage_match;

  assign strobe_full = s_axi_wstrb == 4'hF;
  assign write_table = s_axi_awaddr[11];
  assign read_table = s_axi_araddr[11];
  assign write_entry = s_axi_awaddr[10:3];

  assign register_write = write_take & strobe_full & ~write_table;
  assign register_write_word = s_axi_awaddr[11:2];
  assign register_write_data = s_axi_wdata;
  assign register_read_word = s_axi_araddr[11:2];

  // STAGED LOW WORD
  logic        stage_valid;
  logic [7:0]  stage_entry;
  logic [31:0] stage_data;

  assign stage_match = stage_valid & (stage_entry == write_entry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_entry <= 8'd0;
      stage_data <= 32'd0;
    end else if (write_take & strobe_full & write_table & core_ready_seen) begin
      if (!s_axi_awaddr[2]) begin
        stage_valid <= 1'b1;
        stage_entry <= write_entry;
        stage_data <= s_axi_wdata;
      end else if (stage_match) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // TRANSACTIONS
  // Request fields have no reset, so that a request still being served on
  // the core side after a control reset keeps its data.
  always_ff @(posedge clk) begin
    if (write_take) begin
      request_write <= 1'b1;
      request_whole <= stage_match;
      request_word <= 1'b1;
      request_entry <= write_entry;
      request_data <= {s_axi_wdata, stage_data};
    end else if (read_take) begin
      request_write <= 1'b0;
      request_whole <= 1'b0;
      request_word <= s_axi_araddr[2];
      request_entry <= s_axi_araddr[10:3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (write_take) begin
            if (!strobe_full) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= SLVERR;
            end else if (!write_table) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= register_write_mapped ? OKAY : SLVERR;
            end else if (!core_ready_seen) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= SLVERR;
            end else if (!s_axi_awaddr[2]) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= OKAY;
            end else begin
              state <= REQUEST;
            end
          end else if (read_take) begin
            if (!read_table) begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= register_read_mapped ? OKAY : SLVERR;
              s_axi_rdata <= register_read_data;
            end else if (!core_ready_seen) begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= SLVERR;
              s_axi_rdata <= 32'd0;
            end else begin
              state <= REQUEST;
            end
          end else begin
            if (s_axi_bvalid & s_axi_bready) begin
              s_axi_bvalid <= 1'b0;
            end
            if (s_axi_rvalid & s_axi_rready) begin
              s_axi_rvalid <= 1'b0;
            end
          end
        end

        // Raise the request once an older acknowledge has dropped. A core
        // reset drops it and answers SLVERR at once.
        REQUEST: begin
          if (!core_ready_seen) begin
            request <= 1'b0;
            state <= IDLE;
            s_axi_bvalid <= request_write;
            s_axi_bresp <= SLVERR;
            s_axi_rvalid <= ~request_write;
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= 32'd0;
          end else if (request & acknowledge_seen) begin
            request <= 1'b0;
            state <= RELEASE;
            s_axi_rdata <= table_read_word;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
          end
        end

        RELEASE: begin
          if (!acknowledge_seen | !core_ready_seen) begin
            state <= IDLE;
            s_axi_bvalid <= request_write;
            s_axi_bresp <= OKAY;
            s_axi_rvalid <= ~request_write;
            s_axi_rresp <= OKAY;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
