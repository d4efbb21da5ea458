// Kit clock buffer for forwarded clocks.
module mbf_clock_buffer (
  input  logic a,
  output logic y
);

  sg13g2_buf_8 u_cell (
    .A (a),
    .X (y)
  );

endmodule
