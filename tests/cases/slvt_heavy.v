module trb_port(a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire ab;
  wire abc;
  wire abc_n;
  wire y_n;

  AND2x2_ASAP7_75t_SL and_ab (
    .A(a),
    .B(b),
    .Y(ab)
  );
  AND2x2_ASAP7_75t_SL and_abc (
    .A(ab),
    .B(c),
    .Y(abc)
  );
  INVx1_ASAP7_75t_R invert (
    .A(abc),
    .Y(abc_n)
  );
  INVx1_ASAP7_75t_L restore (
    .A(abc_n),
    .Y(y_n)
  );
  INVx1_ASAP7_75t_R drive (
    .A(y_n),
    .Y(y)
  );
endmodule
