// Receive sequencer for line start and end, sample phases, gate enables, status and error bits.
module mbf_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_trigger,
  input  logic        sequence_strobe,  // three edges before each capture edge
  input  logic        enable,
  input  logic [7:0]  line_last,
  input  logic [11:0] rx_start,
  input  logic [11:0] rx_length,
  input  logic [2:0]  die_position,
  input  logic [3:0]  error_clear,
  input  logic        engine_clamp,
  input  logic        sum_clamp,
  input  logic        sum_underrun,
  output logic [4:0]  gate_enable,      // partitions 0 to 3, then the datapath
  output logic        table_read,
  output logic        engine_start,
  output logic [2:0]  line_die_position,
  output logic [7:0]  line_index,
  output logic        seq_prime,
  output logic        seq_receive,
  output logic        busy,
  output logic [15:0] lines_done,
  output logic [3:0]  error,
  output logic        status_error
);

  localparam logic [11:0] START_MINIMUM = 12'd70;
  localparam logic [11:0] PRIME_LAST = 12'd31;      // 32 prime samples
  localparam logic [11:0] DRAIN_LAST = 12'd5;       // line ends at C(S+L+5)

  typedef enum logic [1:0] {
    FILL,
    PRIME,
    RECEIVE,
    DRAIN
  } segment_t;

  // TRIGGER EDGE
  // No reset here: the first sample after reset is taken at the edge where
  // the domain leaves reset, and until then the flop follows the pin, so a
  // trigger held high through the reset never counts as a rising edge.
  logic trigger_previous;
  logic trigger_rise;
  logic line_accept;
  logic line_end;

  always_ff @(posedge clk) begin
    trigger_previous <= line_trigger;
  end

  // The trigger pin arrives late in the cycle, so only busy, the start
  // pulse and the ignored flag are set from it. Everything else starts
  // from the start pulse one edge later.
  assign trigger_rise = line_trigger & ~trigger_previous;
  assign line_accept = trigger_rise & enable & (~busy | line_end);

  // LINE PARAMETERS
  // Sampled at every edge, so the values held in the cycle after T are
  // the ones taken at T. The derived counts are formed here, off the
  // start path.
  logic        start_raised;
  logic [11:0] fill_last;
  logic [11:0] receive_last;
  logic        receive_single;
  logic [2:0]  die_position_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_raised <= 1'b0;
      fill_last <= START_MINIMUM - 12'd33;
      receive_last <= 12'd0;
      receive_single <= 1'b1;
      die_position_taken <= 3'd0;
    end else begin
      start_raised <= rx_start < START_MINIMUM;
      fill_last <= (rx_start < START_MINIMUM) ? START_MINIMUM - 12'd33 : rx_start - 12'd33;
      receive_last <= (rx_length == 12'd0) ? 12'd0 : rx_length - 12'd1;
      receive_single <= rx_length <= 12'd1;
      die_position_taken <= die_position;
    end
  end

  logic [11:0] line_receive_last;
  logic        line_receive_single;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_receive_last <= 12'd0;
      line_receive_single <= 1'b1;
      line_die_position <= 3'd0;
    end else if (table_read) begin
      line_receive_last <= receive_last;
      line_receive_single <= receive_single;
      line_die_position <= die_position_taken;
    end
  end

  // START PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      table_read <= line_accept;
      engine_start <= table_read;
    end
  end

  // GATE ENABLES
  // Kept apart in synthesis, one flop per gate. They are set by the reset
  // and cleared three cycles after the domain leaves it unless a line has
  // started, so the partitions' own reset synchronizers see clock edges.
  (* keep *) logic [4:0] gate_flop;
  logic [2:0] reset_hold;
  logic       reset_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 3'b111;
    end else begin
      reset_hold <= {1'b0, reset_hold[2:1]};
    end
  end

  assign reset_done = reset_hold[0] & ~reset_hold[1] & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_flop <= 5'b11111;
    end else if (table_read) begin
      gate_flop <= 5'b11111;
    end else if (line_end | reset_done) begin
      gate_flop <= 5'b00000;
    end
  end

  assign gate_enable = gate_flop;

  // SAMPLE SEQUENCE
  // A sample is updated three edges before its capture edge, so that its
  // phase reaches the partitions two edges before. Each segment counts
  // down, and the flag for its last sample is formed one update ahead.
  // The start pulse blocks an update that would put line sample 0 before
  // T+4.
  segment_t    segment;
  logic [11:0] countdown;
  logic        segment_last;
  logic        sample_update;
  logic        end_due;

  assign sample_update = busy & sequence_strobe & ~table_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= FILL;
      countdown <= 12'd0;
      segment_last <= 1'b0;
      seq_prime <= 1'b0;
      seq_receive <= 1'b0;
      end_due <= 1'b0;
    end else begin
      end_due <= 1'b0;
      if (table_read) begin
        segment <= FILL;
        countdown <= fill_last;
        segment_last <= 1'b0;
      end else if (sample_update) begin
        seq_prime <= segment == PRIME;
        seq_receive <= segment == RECEIVE;
        if (segment_last) begin
          case (segment)
            FILL: begin
              segment <= PRIME;
              countdown <= PRIME_LAST;
              segment_last <= 1'b0;
            end
            PRIME: begin
              segment <= RECEIVE;
              countdown <= line_receive_last;
              segment_last <= line_receive_single;
            end
            RECEIVE: begin
              segment <= DRAIN;
              countdown <= DRAIN_LAST;
              segment_last <= 1'b0;
            end
            default: begin
              segment <= FILL;
              end_due <= 1'b1;
            end
          endcase
        end else begin
          countdown <= countdown - 12'd1;
          segment_last <= countdown == 12'd1;
        end
      end
    end
  end

  // LINE END
  // Registered, one edge before the capture edge C(S+L+5) where it acts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_end <= 1'b0;
      busy <= 1'b0;
    end else begin
      line_end <= end_due;
      if (line_accept) begin
        busy <= 1'b1;
      end else if (line_end) begin
        busy <= 1'b0;
      end
    end
  end

  // LINE INDEX AND COUNT
  // While ENABLE is 0 the index is held at 0. A line during which ENABLE
  // was 0 leaves it at 0 when it ends, so that the first line triggered
  // after ENABLE is set again uses entry 0. The flag is cleared by the start
  // pulse, off the late trigger pin.
  logic enable_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_dropped <= 1'b0;
    end else if (!enable) begin
      enable_dropped <= 1'b1;
    end else if (table_read) begin
      enable_dropped <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_index <= 8'd0;
      lines_done <= 16'd0;
    end else begin
      if (!enable) begin
        line_index <= 8'd0;
      end else if (line_end) begin
        line_index <= (enable_dropped || line_index >= line_last) ? 8'd0 : line_index + 8'd1;
      end
      if (line_end) begin
        lines_done <= lines_done + 16'd1;
      end
    end
  end

  // ERROR BITS
  // A clear from the control domain lasts two core cycles and is applied in
  // the first only, so an event in the second cycle is kept. The ignored
  // trigger is registered first, off the late trigger pin.
  logic       trigger_ignored;
  logic       clear_previous;
  logic [3:0] error_set;
  logic [3:0] error_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_ignored <= 1'b0;
    end else begin
      trigger_ignored <= trigger_rise & enable & busy & ~line_end;
    end
  end

  assign error_set = {trigger_ignored, table_read & start_raised, sum_underrun, engine_clamp | sum_clamp};
  assign error_next = (error & ~(error_clear & {4{~clear_previous}})) | error_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_previous <= 1'b0;
      error <= 4'd0;
      status_error <= 1'b0;
    end else begin
      clear_previous <= |error_clear;
      error <= error_next;
      status_error <= |error_next;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(seq_prime && seq_receive));
  assert property (@(posedge clk) disable iff (!rst_n) !(line_end && sample_update));
  assert property (@(posedge clk) disable iff (!rst_n) !(table_read && line_end));

endmodule
