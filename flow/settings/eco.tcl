# PARASITICS
# A folder of SPEF files named by corner, such as sign-off's parasitics, times the first round in
# place of the flow's own extraction.
set ECO_PARASITICS [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]

# REPAIR
set ECO_ROUNDS 5
set ECO_SLEW_MARGIN 20           ;# percent of the slew limits, for the step to sign-off's extraction
set ECO_SETUP_MARGIN 0.02        ;# ns
set ECO_HOLD_MARGIN 0.05         ;# ns, for the step to sign-off's extraction
