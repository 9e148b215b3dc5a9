// SRAM wrapper of the laser profile engine, one 512x32 macro with pin drivers.
module lpe_sram #(
  parameter bit READ_PORT = 1'b1,               // port 1 in use, else tied inactive
  parameter bit READ_BACK = 1'b1                // port 0 read data in use
) (
  input  logic        clk,
  input  logic        read_clk,                 // clock of the port-1 read register
  input  logic        csb0,
  input  logic        web0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic       macro_csb1;
  logic [8:0] macro_addr0;
  logic [8:0] macro_addr1;
  logic [8:0] addr0_n;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  // ADDRESS DRIVERS
  // The address pins allow 0.04 ns of slew at every corner. A clkinv_16
  // beside the pin meets it at ss only from an edge that an inv_16 next to
  // it gives, whatever the slew of the address logic.
  sky130_fd_sc_hd__inv_16 u_addr0_predrive [8:0] (
    .A (addr0),
    .Y (addr0_n)
  );

  sky130_fd_sc_hd__clkinv_16 u_addr0_drive [8:0] (
    .A (addr0_n),
    .Y (macro_addr0)
  );

  // PORT 1
  if (READ_PORT) begin : g_port1
    logic [8:0] addr1_n;

    assign macro_csb1 = csb1;

    sky130_fd_sc_hd__inv_16 u_addr1_predrive [8:0] (
      .A (addr1),
      .Y (addr1_n)
    );

    sky130_fd_sc_hd__clkinv_16 u_addr1_drive [8:0] (
      .A (addr1_n),
      .Y (macro_addr1)
    );

    always_ff @(posedge read_clk)
      dout1 <= macro_dout1;
  end else begin : g_tied
    assign macro_csb1 = 1'b1;
    assign macro_addr1 = 9'd0;
    assign dout1 = '0;
  end

  // PORT 0 READ DATA
  // The read data pins allow little load, so each used pin drives one buffer
  // that the flow places beside the macro.
  if (READ_BACK) begin : g_port0
    sky130_fd_sc_hd__buf_2 u_dout0_buffer [31:0] (
      .A (macro_dout0),
      .X (dout0)
    );
  end else begin : g_unread
    assign dout0 = '0;
  end

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'b1111),
    .addr0  (macro_addr0),
    .din0   (din0),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (macro_csb1),
    .addr1  (macro_addr1),
    .dout1  (macro_dout1)
  );

endmodule
