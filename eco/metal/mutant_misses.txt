# Mutation probes that the ECO bench cannot catch, one a line: NAME and the reason.
frame_reset_value  the frame's copy reset to 1 is never seen, because frame_ok is 0 after a core reset and rises only at the end of a complete frame, whose frame_start column has loaded the copy first
