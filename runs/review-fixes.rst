Review cases S4 to S6: RTL changes after freeze
================================================

A second review of the plan, read against the frozen RTL, showed three cases that the first
whole sign-offs could not see, because sign-off does not simulate the wrapper with unknown pins
or reload the WIR. Each fix below is a change after freeze, and its reason is the review case
(Design review, rows S4 to S6).

S4: inputs that reach the core in the internal test instructions
------------------------------------------------------------------

``egr_ready`` and ``rep_ready`` drove the hold enables of the egress and replication output and
skid registers without a register, so their boundary cells only observed. The unknown-input
simulation, which drives every functional input X through load, capture and unload, showed it
on the netlist of the third sign-off (layout of ``f2ef7f5``)::

    WP_INTEST: 1126 of 23943 chain cells unloaded X, 619 input boundary cells and 507 others
    WP_INTEST: 432 cells with X have input pins egr_ready in their fan-in
    WP_INTEST: 75 cells with X have input pins rep_ready in their fan-in
    WS_INTEST_SCAN: 1541 of 23943 chain cells unloaded X, 619 input boundary cells and 922 others

Commit ``1589bec`` makes the two cells control-and-observe: in WP_INTEST and WS_INTEST_SCAN the
enables take the cell, selected by a decode of the WIR, which is static while the chains are
loaded and captured. A static fan-out of every input pin then found one more path: ``ing_valid``,
``ing_sop`` and ``ing_eop`` reach the ``ing_ready`` boundary cell through the one-beat-packet
term, whose only mask came from the synchronized test flag, itself a scan cell. The simulation's
random loads missed it, so the bench was changed to choose its loads from a three-valued
evaluation of the netlist that sensitizes every pin-to-cell path, and it then failed on the
netlist of ``1589bec``::

    WP_INTEST load 1 of 1: chain 6 position 58 u_ingress.ing_ready$_DFF_P_ unloaded x,
      input pins in its fan-in: ing_eop,ing_sop,ing_valid

Commit ``12f673b`` blocks ingress from the WIR decode in the same instructions. On the layout of
``12f673b`` only the 619 input boundary cells unload X in both instructions. Sign-off's crossing
check passes: the decode is constant under every mode's case analysis.

S5: WIR loads that clocked the boundary register
------------------------------------------------

The wrapper clock gate opened on ``shiftwr`` or ``capturewr`` whatever ``selectwir`` was. The
wrapper simulation now reloads WS_EXTEST after loading a boundary pattern, and on the netlist of
the third sign-off it reported::

    WS_EXTEST reload: 681 output pins moved, the first at 1611420.000 ns
    WS_EXTEST reload: 4 clk and 4 pclk tree pulses
    WS_EXTEST reload: 359 of 1344 bits captured after the reload differ from the prediction

Commit ``1589bec`` opens the gate only with ``selectwir`` low. On the layout of ``12f673b`` the
reload moves no pin, gives no tree pulse, and all 1,344 bits come back as predicted.

S6: Geneve critical option
--------------------------

The exceptions run had critical options within and beyond ``OPT_BYTES`` but none together with a
drop reason, and none beyond ``OPT_BYTES`` in a packet that ends before its inner frame. The last
of these showed a fault in the reference model, not the RTL: the model dropped such a packet as
malformed, where Interfaces (sections Decapsulation and Decision) and the RTL forward it with its
exception. With the expected outputs of the old model the bench reported::

    BENCH FAIL: unexpected egress packet 120: len 83 dir 1 port 5 bd 0 dest 1023 exception 1

Commit ``ad40406`` judges a packet by length only once it is parsed up to its inner frame, adds
eleven packets (146 to 156 of the exceptions run) and a model unit test, and states in the
specification how an option area beyond ``OPT_BYTES`` is treated. No RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check
     - Before (netlist of ``f2ef7f5``, model of ``12f673b``'s parent)
     - After (layout of ``12f673b``)
   * - unknown-input capture, WP_INTEST
     - 507 cells besides the input cells unload X
     - none
   * - unknown-input capture, WS_INTEST_SCAN
     - 922 cells
     - none
   * - the same with sensitizing loads, netlist of ``1589bec``
     - ``ing_ready``'s cell unloads X in both
     - none
   * - WIR reload in WS_EXTEST
     - 681 pins moved, 8 tree pulses, 359 bits wrong
     - pass
   * - exceptions run on the RTL, cases of the old model
     - BENCH FAIL (packet 156)
     - BENCH PASS
   * - RTL bench, coverage
     - 12 runs pass; 100% lines, 99.5% branches
     - 12 runs pass; 100% lines, 99.5% branches

Not covered: the unknown-input bench chooses its loads by random search over the three-valued
evaluation, which is no proof that a path needing a rare load is absent. It leaves the macros'
read data at 0 before capture, since the macros are not scanned.
