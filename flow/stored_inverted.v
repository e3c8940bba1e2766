// Flop that stores its data inverted
(* techmap_celltype = "$_DFF_P_" *)
module stored_inverted (
  input  C,
  input  D,
  output Q
);

  wire inverted_d;
  wire stored;

  \$_NOT_ d_inverter (
    .A(D),
    .Y(inverted_d)
  );

  \$_DFF_P_ _TECHMAP_REPLACE_ (
    .C(C),
    .D(inverted_d),
    .Q(stored)
  );

  \$_NOT_ q_inverter (
    .A(stored),
    .Y(Q)
  );

endmodule
