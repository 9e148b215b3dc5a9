# OUTLINE
set OUTLINE release              ;# the checks' targets, release or compact
set CORE_UTILIZATION 45          ;# percent: cells with scan growth, taps and macros over the core
set CORE_ASPECT 2.0              ;# width over height
set CORE_INSET {4.6 2.72}        ;# um from the die edge, so that rails and well stay inside the die

# MACRO BLOCK
set MACRO_MARGIN 40              ;# west, east and north of the macro block
set MACRO_ROW_CHANNEL 100        ;# um at least, between the macro rows
set MACRO_CHANNEL_SHARES {1.0 0.6 1.0}   ;# of the spare width, column channels west to east
set MACRO_HALO 2                 ;# um kept clear round each macro
set MACRO_GRID_STEP 6.9
set MACRO_TOP_OFFSET {0.8 1.5}   ;# top edges routed clean within this span above a grid line

# KEEP-OUTS
set CHANNEL_DENSITY 30           ;# percent, row channel and margins
set COLUMN_DENSITY 20            ;# percent, column channels
set CHANNEL_MOUTH {60 30}        ;# depth into the band and reach either side, um
set MOUTH_DENSITY 15             ;# percent, below each column channel
set DRIVER_REACH 40              ;# address driver to its SRAM pin, um

# Macro, column (west to east), row (south to north), orientation.
set MACRO_PLACEMENT {
    u_pmem0.u_macro 0 0 MY
    u_pmem1.u_macro 0 1 MY
    u_pmem2.u_macro 1 0 R0
    u_pmem3.u_macro 1 1 R0
    u_cmem0.u_macro 2 0 MX
    u_cmem2.u_macro 2 1 MX
    u_cmem1.u_macro 3 0 R180
    u_cmem3.u_macro 3 1 R180
}
