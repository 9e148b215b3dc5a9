Runs
====

Each row is one run of the flow at the commit named.
WNS and TNS are setup figures at ``ss_100C_1v60``; before the clock tree they use ideal clocks.
Area is the standard-cell area in um2, taps included.

=========================== ========= ============== ========= ========= ========= ========== ===== =========
run                         commit    stage reached  WNS ns    TNS ns    hold ns   overflow   DRC   area um2
=========================== ========= ============== ========= ========= ========= ========== ===== =========
first synthesis, 4 lanes    0f837a1   synthesis      +0.01     0         n/a       n/a        n/a   354,357
first synthesis, 3 lanes    0f837a1   synthesis      +0.01     0         n/a       n/a        n/a   322,118
placement, density 0.50     2401316   detailed place +0.732    0         n/a       8% > 115%  n/a   474,211
=========================== ========= ============== ========= ========= ========= ========== ===== =========

Records of the runs that decided something:

- *First synthesis: lane count*;
- *Placement runs*, on the placement density and the channel mouths.
