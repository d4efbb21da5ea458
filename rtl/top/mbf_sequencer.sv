// Receive sequencer for line start and end, sample phases, gate enables, status and error bits.
module mbf_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_trigger,
  input  logic        sample_strobe,
  input  logic        strobe_next,
  input  logic        enable,
  input  logic [7:0]  line_last,
  input  logic [11:0] rx_start,
  input  logic [11:0] rx_length,
  input  logic [2:0]  die_position,
  input  logic [3:0]  error_clear,
  input  logic        engine_clamp,
  input  logic        sum_clamp,
  input  logic        sum_underrun,
  output logic        line_accept,
  output logic [4:0]  gate_enable,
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

  // TRIGGER EDGE
  // No reset here: the first sample after reset is taken at the edge where
  // the domain leaves reset, and until then the flop follows the pin, so a
  // trigger held high through the reset never counts as a rising edge.
  logic trigger_previous;
  logic trigger_rise;
  logic line_end;
  logic trigger_ignored;
  logic start_raised;

  always_ff @(posedge clk) begin
    trigger_previous <= line_trigger;
  end

  assign trigger_rise = line_trigger & ~trigger_previous;
  assign line_accept = trigger_rise & enable & (~busy | line_end);
  assign trigger_ignored = trigger_rise & enable & busy & ~line_end;
  assign start_raised = rx_start < START_MINIMUM;

  // LINE PARAMETERS
  logic [11:0] receive_start;
  logic [11:0] receive_length;
  logic [11:0] prime_first;
  logic [12:0] receive_end;
  logic [13:0] final_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_start <= START_MINIMUM;
      receive_length <= 12'd1;
      line_die_position <= 3'd0;
      prime_first <= 12'd0;
      receive_end <= 13'd0;
      final_sample <= 14'd0;
    end else begin
      if (line_accept) begin
        receive_start <= start_raised ? START_MINIMUM : rx_start;
        receive_length <= (rx_length == 12'd0) ? 12'd1 : rx_length;
        line_die_position <= die_position;
      end
      if (table_read) begin
        prime_first <= receive_start - 12'd32;
        receive_end <= {1'b0, receive_start} + {1'b0, receive_length};
      end
      if (engine_start) begin
        final_sample <= {1'b0, receive_end} + 14'd5;
      end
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
  // Set one edge after the trigger is seen, so the gated clocks run from T+2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 5'b00000;
    end else if (table_read) begin
      gate_enable <= 5'b11111;
    end else if (line_end) begin
      gate_enable <= 5'b00000;
    end
  end

  // SAMPLE COUNT
  // Each sample's mode is set at the edge before its capture edge. The
  // hold count keeps the first capture edge of a line at T+4 or later.
  logic [1:0]  hold_count;
  logic [13:0] sample_count;
  logic        final_pending;
  logic        sample_update;

  assign sample_update = busy & strobe_next & (hold_count == 2'd0);
  assign line_end = busy & final_pending & sample_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
    end else if (line_accept) begin
      hold_count <= 2'd2;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sample_count <= 14'd0;
      seq_prime <= 1'b0;
      seq_receive <= 1'b0;
      final_pending <= 1'b0;
    end else if (line_accept) begin
      busy <= 1'b1;
      sample_count <= 14'd0;
      seq_prime <= 1'b0;
      seq_receive <= 1'b0;
      final_pending <= 1'b0;
    end else if (line_end) begin
      busy <= 1'b0;
      final_pending <= 1'b0;
    end else if (sample_update) begin
      seq_prime <= (sample_count == {2'b00, prime_first}) | (seq_prime & (sample_count != {2'b00, receive_start}));
      seq_receive <= (sample_count == {2'b00, receive_start}) | (seq_receive & (sample_count != {1'b0, receive_end}));
      final_pending <= sample_count == final_sample;
      sample_count <= sample_count + 14'd1;
    end
  end

  // LINE INDEX AND COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_index <= 8'd0;
      lines_done <= 16'd0;
    end else begin
      if (!enable) begin
        line_index <= 8'd0;
      end else if (line_end) begin
        line_index <= (line_index >= line_last) ? 8'd0 : line_index + 8'd1;
      end
      if (line_end) begin
        lines_done <= lines_done + 16'd1;
      end
    end
  end

  // ERROR BITS
  // A clear from the control domain lasts two core cycles and is applied in
  // the first only, so an event in the second cycle is kept.
  logic       clear_previous;
  logic [3:0] error_set;
  logic [3:0] error_next;

  assign error_set = {trigger_ignored, line_accept & start_raised, sum_underrun, engine_clamp | sum_clamp};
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

endmodule
