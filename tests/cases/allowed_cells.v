// Allowed cells only, which the banned-cell check must pass.
module allowed_cells (a, b, c, d, select, y, z);
 input a;
 input b;
 input c;
 input d;
 input select;
 output y;
 output z;

 wire picked;

 sky130_fd_sc_hd__mux2_1 u_pick (.A0(a),
    .A1(b),
    .S(select),
    .X(picked));
 sky130_fd_sc_hd__clkbuf_2 u_drive (.A(picked),
    .X(y));
 sky130_fd_sc_hd__a22oi_1 u_sum (.A1(a),
    .A2(b),
    .B1(c),
    .B2(d),
    .Y(z));
endmodule
