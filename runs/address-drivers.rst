SRAM address drivers
====================

The kit's SRAM Liberty gives its address and mask pins a slew limit of 0.04 ns, and the plan answered it with an ``inv_16`` beside each used address pin (review finding R6).
Sign-off's electrical check reads that limit at every corner, and these runs are the attempts to meet it.

First attempt: ``inv_16`` beside the pin
----------------------------------------

The whole sign-off run on the first routed layout (commit 42d4a99 with the flow of that commit) found every address pin over the limit::

    slew/func/ss_100C_1v60 fail 122 pins over; worst ... u_pmem2.u_macro/addr0[1] 0.1326 ns (at most 0.04)
    slew/func/tt_025C_1v80 fail 100 pins over; worst u_pmem2.u_macro/addr0[1] 0.07594 ns (at most 0.04)
    slew/func/ff_n40C_1v95 fail 9 pins over; worst u_pmem2.u_macro/addr0[1] 0.04996 ns (at most 0.04)

The drivers stood within a few microns of their pins, but their inputs came from repair inverters (``inv_4``, ``inv_6``) placed far away.
The output slew of an ``inv_16`` follows its input slew: at ``ss`` with 9 fF of load it gives 0.035 ns from a 0.1 ns edge and 0.138 ns from a 0.8 ns edge.

Second attempt: a ``buf_8`` ahead of each driver
------------------------------------------------

A ``buf_8`` placed next to each driver gives the ``inv_16`` an edge of about 0.11 ns whatever the address logic's slew, which keeps the driver's output at 0.035 ns into 9 fF at ``ss`` by the library tables.
The wrapper instantiates both cells (commit 862075f), and the floorplan places the buffer beside its driver.
The whole sign-off run on that layout:

================ ============ ============ ============
corner           pins over    worst first  worst now
================ ============ ============ ============
ss_100C_1v60     108          0.1326 ns    0.0517 ns
tt_025C_1v80     100          0.0759 ns    met
ff_n40C_1v95     9            0.0500 ns    met
================ ============ ============ ============

At ``ss`` every address pin is still over, by 3 to 12 ps.
The worst pins have 25 um of wire (``addr0[1]`` on the south faces), and pins with 4 um of wire still read 0.043 ns, since the extracted pin shapes and the 5% derate add to the 6.9 fF of the pin.
The ``inv_16`` is the strongest inverter of the hd library, and ``buf_16`` and ``clkbuf_16`` give slower edges (0.049 and 0.054 ns into 9 fF at ``ss``).

What is left
------------

The miss at ``ss`` stands in the pending list with its figure.
A third attempt would shorten the south-face nets to a few microns, which brings the worst pins to about 0.043 ns and leaves all of them over.
The SRAM's timing view is typical only, so its limit at ``ss`` is itself an estimate.
