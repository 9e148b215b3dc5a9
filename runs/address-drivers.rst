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

Third attempt: a ``clkinv_16`` behind an ``inv_16``
---------------------------------------------------

The ``ss_100C_1v60`` tables show that the ``inv_16`` is not the best driver for this load.
Into 9 fF the ``clkinv_16`` gives 0.028 ns from a 0.05 ns input edge and 0.029 ns from 0.07 ns, against 0.034 and 0.035 ns for the ``inv_16`` (rising output, which was the one over).
Its input is 38 fF, which a ``buf_8`` drives at 0.117 ns and an ``inv_16`` at 0.072 ns rising and 0.036 ns falling.
The ``inv_16`` then gives the ``clkinv_16`` 0.072 ns for its falling output and 0.036 ns for its rising one, which makes 0.031 ns and 0.029 ns into 12 fF, with room for the 5% derate and the extracted pin shapes.
Two inverters keep the address's polarity, so the wrapper now drives each pin with an ``inv_16`` (predriver) and a ``clkinv_16`` (driver) (commit d4b633f).

The floorplan places each driver at the free site whose output lies nearest its pin, outside the macro's halo, and the predriver at the free site nearest the driver's input, so both abut and the last wire runs straight.
Driver outputs lie 7.3 um from their pins on average and 13.8 um at most (``make check_floorplan``); the first attempts had up to 25 um of wire on the south faces, where two drivers had competed for one spot.

The floorplan review then showed that the pair holds 0.04 ns only while the ``inv_16``'s input stays under about 0.29 ns, and the library allows 1.5 ns there.
The constraints cannot bound one pin's slew (``set_max_transition`` takes no pins), so the clock tree stage and the repair rounds give each predriver whose input is slower than 0.25 ns at ``ss`` a ``buf_8`` of its own: 112 after the tree and 10 more on extracted wires on the first layout at 2:1.

Sign-off's electrical check on that layout (``signoff run signoff/lpe.toml --only slack,electrical,clocks,sdc,constrained``, flow of commit fec6aa5)::

    pass slew/func/ss_100C_1v60: 0 pins over; worst u_cmem1.u_macro/addr1[8] 0.03693 ns (at most 0.04)
    pass slew/func/tt_025C_1v80: 0 pins over; worst u_cmem2.u_macro/addr0[1] 0.02457 ns (at most 0.04)
    pass slew/func/ff_n40C_1v95: 0 pins over; worst u_cmem1.u_macro/addr1[8] 0.01909 ns (at most 0.04)

================ ============ ============ ============ ============
corner           first        second       third        pins over
================ ============ ============ ============ ============
ss_100C_1v60     0.1326 ns    0.0517 ns    0.0369 ns    0
tt_025C_1v80     0.0759 ns    met          0.0246 ns    0
ff_n40C_1v95     0.0500 ns    met          0.0191 ns    0
================ ============ ============ ============ ============

The row for the slew at ``ss`` left the pending list.

What is left
------------

The SRAM's timing view is typical only, so its limit at ``ss`` is itself an estimate.
The statement of the first two attempts that the ``inv_16`` is the strongest driver for the pin was wrong for this load: the ``clkinv_16`` has the faster output edge, at a larger input.
