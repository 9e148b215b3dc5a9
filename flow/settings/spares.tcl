# SPARE CELLS
set SPARE_SHARE 0.02             ;# spare area over the standard-cell area
set SPARE_DISTANCE 150           ;# um, from any logic cell to the nearest island
set SPARE_MARGIN 20              ;# um, kept below that distance when the islands are placed
set SPARE_REACH 120              ;# um, rows searched above and below an island's centre for free sites
set SPARE_BIN 20                 ;# um, grid on which the logic's density is read
set SPARE_ROUNDS 8               ;# rounds that move the islands to the logic's centres of area
set SPARE_CFG_REACH 0            ;# um from a clk_cfg register within which an island's flop takes clk_cfg, 0 for none
set SPARE_CFG_LEAST 0            ;# islands that must take clk_cfg

# Kind and master of each cell of an island. The tie cell feeds every input but the flop's clock,
# scan select and scan data.
set SPARE_ISLAND {
    tie   sky130_fd_sc_hd__conb_1
    inv_0 sky130_fd_sc_hd__inv_2
    inv_1 sky130_fd_sc_hd__inv_2
    nand_0 sky130_fd_sc_hd__nand2_2
    nand_1 sky130_fd_sc_hd__nand2_2
    nor_0 sky130_fd_sc_hd__nor2_2
    nor_1 sky130_fd_sc_hd__nor2_2
    aoi   sky130_fd_sc_hd__a21oi_2
    oai   sky130_fd_sc_hd__o21ai_2
    mux   sky130_fd_sc_hd__mux2_2
    buf   sky130_fd_sc_hd__buf_4
    flop  sky130_fd_sc_hd__sdfrtp_1
}
