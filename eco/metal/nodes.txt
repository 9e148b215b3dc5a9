# NEW LOGIC OF THE METAL ECO
# One node a line: name, spare kind, island, each input pin on an existing net or another node,
# and out= for a pin that the node's output takes over from its net. The nets named here are
# those of the compact derivative's finished netlist.

# PREDICT DECODE
# Word 0x101 (byte 0x404) is command_address[8] with bits 7 to 3 at zero (net5467), bit 9 at zero
# (_04115_) and bits 2 to 0 at 001 (_16499_).
predict_high     nand2  island=81  A=u_cfg.command_address[8]  B=net5467
predict_low      nand2  island=33  A=_04115_  B=_16499_
predict_hit      nor2   island=33  A=predict_high  B=predict_low

# PREDICT REGISTER
# _11923_ is perform and a register write, the write enable of every register. The register is
# reset with the configuration reset's clk_core net (net10334, that of CTRL.run).
predict_write_n  nand2  island=33  A=_11923_  B=predict_hit
predict_next     mux2   island=33  A0=u_cfg.command_data[0]  A1=predict_wire  S=predict_write_n
predict          flop   island=33  D=predict_next  RESET_B=net10334

# The flop's Q keeps its scan chain net and drives the island's buffer, which carries the register
# to its loads, the frame copy 160 um away among them.
predict_wire     buf    island=33  A=predict

# READ DATA AND RESPONSE
# _24965_ is the inverse of bit 0 of the register value at the o21ai that loads result_data[0],
# where perform selects it. _39620_ clears the response error of a decoded address at the a21oi
# that loads result_error. Its own inverse (_39619_) has a weak driver, so it is inverted again.
value_low        inv    island=33  A=_24965_
value_predict    a21oi  island=33  A1=predict_hit  A2=predict_wire  B1=value_low  out=_62560_/A2
error_decoded_n  inv    island=33  A=_39620_
error_predict    nor2   island=33  A=error_decoded_n  B=predict_hit  out=_76897_/A2

# FRAME COPY
# net19028 is accept, the D net of col_valid. first_frame_start's own Q net lies on paths with
# 0.23 ns to spare, so its copy behind rebuffer18568, with 7 ns to spare, takes the new load. The
# copy is reset with the core reset's net nearest to its island (net10273).
frame_load_n     nand2  island=84  A=net19028  B=net18568
frame_next       mux2   island=84  A0=predict_wire  A1=frame  S=frame_load_n
frame            flop   island=84  D=frame_next  RESET_B=net10273

# BASE-ROW SELECT
# col_use_memory takes frame_ok and not the frame's next copy. net16334 is frame_ok behind its
# buffer, which now loads the inverter alone, and the spare buffer drives the 200 um to the register.
frame_ok_n       inv    island=84  A=net16334
use_memory       nor2   island=84  A=frame_ok_n  B=frame_next
use_memory_wire  buf    island=84  A=use_memory  out=u_input.col_use_memory$_DFF_PP0_/D
