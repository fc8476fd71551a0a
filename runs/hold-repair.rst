Hold repair that spent the ready inputs' setup margin
======================================================

The first layout of the S4 and S5 fixes (``1589bec``) ended with +25.3 ps of setup at SS in the
layout's own report, against +95.3 ps for the layout of the third sign-off. Every one of the
worst paths ran from ``rep_ready`` to the replication skid register, through the new select of
the ready cell and two delay cells::

    rep_ready (in)                       510.0  input external delay
    input10782/Y  (BUFx6f_ASAP7_75t_SL)   23.6
    hold13896/Y   (HB1xp67_ASAP7_75t_R)   35.7
    _113348_/Y    (AO21x1_ASAP7_75t_SL)   22.6   select of the boundary cell
    ...
    hold17965/Y   (HB2xp67_ASAP7_75t_R)   61.8
    u_flood.skid[46]$_DFFE_PP_/D                 slack 25.3 ps

Both delay cells had 34 to 48 ps of hold slack left at FF in every mode, so neither was needed
on the routed layout. They came from hold repair before routing, on estimated wires, and from
the ECO round of the serial mode, which runs at the fast corner alone and so cannot see what a
delay cell costs at SS. A delay cell is about three times slower at SS than at FF. Hold repair
also padded ends that already met hold: the capture-mode ECO round found 3 failing ends and
inserted 400 delay cells. The ingress port registers showed the same: ``ing_data[52]`` carried
five delay cells (320 ps at SS) and 72.9 ps of hold slack at FF.

The fix is in the flow settings and the repair calls, not in the design: hold repair, at the
clock tree, at global route and in every ECO round, pads only the ends that miss its margin and
keeps the setup margin of 100 ps that the setup repairs before routing now aim for. The ECO
rounds aim at 12 ps of hold, since sign-off's own extraction read up to 3.6 ps less hold on the
paths between the ``pclk`` and ``clk`` trees in the test modes than the layout's timer did.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Setup at SS (layout / sign-off)
     - Hold at FF (layout / sign-off)
     - Delay cells (HB)
   * - third sign-off (``f2ef7f5``)
     - +95.3 / +100.4 ps
     - +6.1 / +6.1 ps
     - 6,275
   * - ``1589bec``, old repair settings
     - +25.3 ps / not run
     - +7.1 ps / not run
     - not counted
   * - ``12f673b`` with the repair settings above
     - +105.2 / +99.7 ps
     - +12.0 / +8.2 ps
     - 5,845

The sign-off figures of the last row are those of ``slack`` in a partial run (quick5) on the
layout that the whole sign-off then judged. The ready input's path keeps one gate more than
before S4 (the select), and sign-off reads it 0.7 ps below the third sign-off's +100.4 ps. Two
further attempts to win that back were made and not kept:

- The ECO rounds aimed setup repair at 110 ps: the path is already on SLVT cells at useful sizes,
  and the layout's slack moved from +105.2 to +105.3 ps.
- The rep_ready registers were moved behind one delay buffer on each leaf after the tree, since
  on the routed layout their leaves arrive 7 to 19 ps before the core tree's mean. Hold from the
  pin then fell short in the serial mode, whose fast-corner ECO round padded the pin's paths, and
  setup fell to +52.6 ps.
