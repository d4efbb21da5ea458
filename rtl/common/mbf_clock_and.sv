// Clock AND gate on a kit cell.
module mbf_clock_and (
  input  logic a,
  input  logic b,
  output logic y
);

  sg13g2_and2_1 u_cell (
    .A (a),
    .B (b),
    .X (y)
  );

endmodule
