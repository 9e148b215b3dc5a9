// One 4-input mux among allowed cells, which the banned-cell check must fail.
module banned_cell (a, b, c, d, select, y, z);
 input a;
 input b;
 input c;
 input d;
 input [1:0] select;
 output y;
 output z;

 wire picked;

 sky130_fd_sc_hd__mux4_1 u_pick (.A0(a),
    .A1(b),
    .A2(c),
    .A3(d),
    .S0(select[0]),
    .S1(select[1]),
    .X(picked));
 sky130_fd_sc_hd__buf_2 u_drive (.A(picked),
    .X(y));
 sky130_fd_sc_hd__a22oi_1 u_sum (.A1(a),
    .A2(b),
    .B1(c),
    .B2(d),
    .Y(z));
endmodule
