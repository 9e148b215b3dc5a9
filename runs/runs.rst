Runs
====

Each row is one run of the flow at the commit named, and a plus marks changes on top of it that were not yet committed.
WNS and TNS are setup figures at ``ss_100C_1v60``, in shift where that mode was the worse; before the clock tree they use ideal clocks.
Rows that reached finishing give sign-off's setup and hold slack over both modes and all three corners.
Area is the standard-cell area in um2, taps included.

=========================== ========= ============== ========= ========= ========= ========== ===== =========
run                         commit    stage reached  WNS ns    TNS ns    hold ns   overflow   DRC   area um2
=========================== ========= ============== ========= ========= ========= ========== ===== =========
first synthesis, 4 lanes    0f837a1   synthesis      +0.01     0         n/a       n/a        n/a   354,357
first synthesis, 3 lanes    0f837a1   synthesis      +0.01     0         n/a       n/a        n/a   322,118
placement, density 0.50     2401316   detailed place +0.732    0         n/a       8% > 115%  n/a   474,211
south-edge fix              0e03ae2+  detailed place +0.649    0         n/a       none       n/a   not kept
max-rule wires              0e03ae2+  detailed place -0.054    -0.05     n/a       12% > 115% n/a   not kept
column channels at 10%      0e03ae2+  clock tree     +0.664    0         +0.099    none       n/a   not kept
first routed layout         0e03ae2+  finish         +0.214    0         +0.075    none       0     522,875
port buffers, clkbuf_4      0e03ae2+  finish         +0.075    0         -0.009    none       0     not kept
ECO hold margin             0e03ae2+  finish         +0.078    0         +0.073    none       0     not kept
ECO in rounds               0e03ae2+  finish         +0.109    0         +0.078    none       0     525,130
chains end on reset flops   2b2bf6f+  finish         +0.051    0         +0.092    none       0     535,597
address buffers, freeze     d67278d   detailed place +0.390    0         n/a       n/a        n/a   n/a
address buffers, freeze     d67278d   finish         +0.351    0         +0.107    none       0     538,089
2:1 outline, core = die     6576aab+  detailed place +0.538    0         n/a       none       n/a   not kept
2:1 outline, 8-tap trunk    df23312+  clock tree     n/a       n/a       n/a       n/a        n/a   not kept
2:1 outline, inset core     fec6aa5   detailed place +0.765    0         n/a       none       n/a   n/a
2:1 outline, inset core     fec6aa5   finish         +0.678    0         +0.090    none       n/a   568,597
2:1 outline, clk_cfg chain  6818cdb   finish         +0.678    0         +0.090    none       0     568,589
kit-update ECO of d67278d   c8b90b9   ECO            +0.192    0         +0.041    n/a        0     546,015
kit-update ECO, 2:1         61ec4a6   ECO            +0.388    0         +0.021    none       0     576,027
power ECO, reset behind mux 0a54881+  ECO            -1.078    -1.751    +0.021    none       n/a   not kept
power ECO, closing in scan  7633392   ECO            +0.388    0         +0.072    none       0     578,027
84.48 MHz, placement        83363c8+  detailed place +0.730    0         n/a       none       n/a   535,606
84.48 MHz, flow finished    83363c8+  finish         +0.220    0         +0.097    none       0     598,773
84.48 MHz, port buffer ECO  39d902e   ECO            +0.220    0         +0.097    none       0     598,793
compact trial 72/52/44 um   6dce068+  clock tree     -0.132    n/a       n/a       n/a        n/a   not kept
compact trial, aim 0.20     6dce068+  finish         +0.113    0         +0.088    none       0     561,562
compact 68/58/62, row 80    4740398+  ECO            -0.237*   n/a       +0.070*   none       0     not kept
compact trial, last flow    4740398+  ECO            +0.022*   0         +0.067*   none       0     not kept
compact, released           ced2a06   ECO            +0.133    0         +0.082    none       0     583,822
3 lanes, compact's slots    d60a1e7   detailed place +0.464    0         n/a       15% > 115% n/a   not kept
3 lanes, bay, 3.57 mm2      3ceb481   detailed place +0.907    0         n/a       none       n/a   483,891
3 lanes, bay, 3.57 mm2      3ceb481   clock tree     +0.617    0         +0.098    none       n/a   n/a
3 lanes, bay, 3.57 mm2      544cb4f   global route   +0.211    0         +0.114    none       n/a   519,400
release 1.5, flow as it was e76431e+  detailed place -0.032    n/a       n/a       n/a        n/a   not kept
release 1.5, routed probe   e76431e+  ECO            +0.062    0         +0.084    none       0     not kept
release 1.5, margin 0.20    e76431e+  detailed place -0.136    n/a       n/a       n/a        n/a   not kept
release 1.5, synth at 0.48  e76431e+  ECO            +0.004*   n/a       +0.091*   none       0     not kept
release 1.5                 c436f6c   detailed place +0.424    0         n/a       n/a        n/a   n/a
release 1.5                 c436f6c   ECO            +0.120    0         +0.059    none       0     598,642
=========================== ========= ============== ========= ========= ========= ========== ===== =========

Figures marked * are the flow's own on its scaled extraction, for layouts that had no sign-off run.

Records of the runs that decided something:

- *First synthesis: lane count*;
- *Placement runs*, on the placement density and the channel mouths;
- *South-edge congestion*, on the column stream's pins, the channel mouths and the column channels;
- *Clock tree*, on the two trees, their balance and the legalizing of new cells;
- *First routed layout*, on repair at global route, the ECO stage and sign-off's timing checks;
- *SRAM address drivers*, on the slew limit of the SRAM address pins;
- *RTL freeze*, on the synthesis at freeze and the outline;
- *Whole sign-off*, on the run of the frozen design;
- *Outline at 2:1*, on the outline, the channels and the placement at the new outline;
- *Whole sign-off at 2:1*, on the run of the closed layout at the new outline;
- *Kit-update ECO on the d67278d layout*, on the ECO that closes the kit update;
- *Kit-update ECO on the signed-off layout*, on the ECO of the final database and its whole sign-off;
- *Release 1.0*, on the clean run of ``make signoff`` that released the block;
- *Power ECO on the kit-update layout*, on the gated SRAM port clocks and their whole sign-off;
- *Release 1.1*, on the clean run of ``make signoff`` that released the power ECO;
- *Speed grade*, on the 84.48 MHz grade built by the whole flow, its ECO and its whole sign-off;
- *Release 1.2*, on the clean run of ``make signoff`` that released the speed grade;
- *Compact derivative*, on the 4.10 mm2 outline, its channels, spare cells, clock tree, gates and ECO, and its whole sign-off;
- *Release 1.3*, on the clean run of ``make signoff`` that released the compact derivative;
- *Metal ECO*, on the address of ``PREDICT``, the change list in spare cells, the routing below met5 and the whole sign-off of the fix;
- *Release 1.4*, on the clean run of ``make signoff`` that released the metal ECO, and the schedule of its sign-off runs by measured memory.
- *Three-lane trial layout*, on the derivative's synthesis by unit against four lanes, its seven-macro floorplan with the assigner's bay, the channels and band sized at global route, its clock spare flops and the outline to hold it to.
- *Three-lane bench and model*, on the bench and reference model at three lanes, the E8 and E7 fixes, the comparison with 7d03e32 at four lanes, the seed sweeps and the function sign-off groups at both lane counts.
- *Reset crossings and release 1.5*, on the mend of the reset crossings, the crossing check, the clear-pin timing, the placement gate and the whole sign-off of release 1.5.
