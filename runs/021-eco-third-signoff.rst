.. ---------------------------------------------------------------------------
.. 021-eco-third-signoff.rst
.. Third sign-off of the strobe width ECO
.. ---------------------------------------------------------------------------

==============================================
Run 021: Third Sign-off of the Strobe Width ECO
==============================================

Run 021 is the whole sign-off command under
``signoff/carrier_sync_strobe_width.toml`` with ``--record``, on the ECO
layout of commit 74982de: new flops on leaves within reach of their
drivers (two new leaf buffers), and the patch's nets routed with every other
net held. The clock check passed (122 ps of clock slew at worst on a new
flop at the typical corner), and so did every other check but two.

.. code-block:: text

   PASS  clocks       24 of 24 items passed, 1532 s
   FAIL  electrical   25 of 28 items passed, 995 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pss_correlator.product_high[0][13]$_DFF_P_/Q 301.5 fF (at most 300)
   FAIL  goals        13 of 15 items passed, 0 s
           fail setup_slack_func_slow_1p08V_125C_ns: 0.11726 (at least 0.25)

The worst setup path ran from ``u_cic_decimator.dec_carrier[2]`` through the
frame strobe comparison into a stretch counter. The comparison ends on an
``sg13g2_nor2_1``, sized in release 1.1 for the frame strobe register alone,
which now drove five more loads and 100 fF over 270 um (1.09 ns, with a
slew of 1.27 ns). A start net that takes three or more new data pins now
drives them through an ``sg13g2_buf_4`` beside its start driver. The flow's
own timing of that path went from +0.36 to +0.95 ns.

``u_pss_correlator.product_high[0][13]`` had the least load margin of any
net in release 1.1 (293.8 of 300 fF). Its wiring was held exactly, but its
Metal4 run at x = 2,285 um crossed the counters' new cells and wires, and
its load rose by 7.7 fF. No new cell now stands within 3 um of that net's
wiring, and the flow's extraction of its load fell below release 1.1's.
