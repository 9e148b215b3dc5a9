# SCAN
set SCAN_CHAINS 8
set SCAN_BALANCE 0.05            ;# longest chain over shortest, less one
set LOCKUP_CELL sky130_fd_sc_hd__dlxtn_1

# Reset synchronizers by instance, and the first stage of each register synchronizer.
set SYNCHRONIZERS {u_core_reset u_cfg_reset u_link_reset u_cfg.core_sync}
