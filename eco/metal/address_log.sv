// Address logger for the choice of the PREDICT address (metal ECO, release 1.4).
// Bound to lpe_top beside the locked bench, it prints one line for each accepted AXI4-Lite
// command: 'AXI_LOG write WORD DATA STROBE' or 'AXI_LOG read WORD', WORD being the byte
// address in hexadecimal. scripts/address_log.py reads the lines of every run.
module lpe_address_log (
  input logic        clk_cfg,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [11:0] s_axil_awaddr,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready,
  input logic [11:0] s_axil_araddr
);
  always @(posedge clk_cfg) begin
    if (s_axil_awvalid && s_axil_awready)
      $display("AXI_LOG write %03h %08h %1h", {s_axil_awaddr[11:2], 2'b00}, s_axil_wdata, s_axil_wstrb);
    if (s_axil_arvalid && s_axil_arready)
      $display("AXI_LOG read %03h", {s_axil_araddr[11:2], 2'b00});
  end
endmodule

bind lpe_top lpe_address_log u_address_log (.*);
