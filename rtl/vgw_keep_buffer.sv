module vgw_keep_buffer (
  input logic a,
  output logic y
);

  (* dont_touch = "true" *)
  BUFx2_ASAP7_75t_R u_buf (
    .A(a),
    .Y(y)
  );

endmodule
