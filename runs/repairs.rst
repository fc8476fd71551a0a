Repairs: a request across a short rst_n, the serial clock switch and WP_EXTEST timing
=====================================================================================

Three faults of the gated tree needed changes to the RTL or the constraints after its layouts. Each
change below has its reason, the test that failed before it and passes after it, and the commit.
All three went into one new layout, which the whole sign-off then judged (`Layout and sign-off`_).

A configuration write carried out after a short rst_n
-----------------------------------------------------

With ``clk`` at 0.943 ns and ``pclk`` at 10 ns, a write of UDP_PORTS (0x030, ``pwdata``
0xAAAA_5548, ``pstrb`` 0001) whose access phase was met by an ``rst_n`` pulse of six ``clk``
cycles, 21 ns after the setup edge, ended with ``apb_pslverr`` as it should, but UDP_PORTS then
read 0x17C1_1248: the reset value with byte 0 of the write merged in. The ``clk`` side left its
reset a few ``clk`` cycles after the pin rose and left ARM as soon as it saw the request low.
The ``pclk`` side learns of ``rst_n`` through its own synchronizer at the third ``pclk`` edge,
and in between it raised the request of the access from before the reset, which the ``clk``
side carried out. A table write or a drop-counter clear could be carried out the same way.

Commit ``52a7bb5`` takes the ``pclk`` side's core reset into the ``clk`` side through a two-flop
synchronizer. After its own reset the table access unit stays in ARM until it has seen that
reset come and go, and then the request low. ``tb/reset_access_tb.sv`` (``make
tb-reset-access``) runs 840 cases from power-up: a register write, a table row write and a
counter clear, each met by ``rst_n`` pulses of 4 to 40 ``clk`` cycles falling 15 to 35 ns after
the setup edge at three ``clk`` phases. It checks the ports and watches the macros' write
enables, the counter clears and the configuration for a write after the reset.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases failed
     - First failure
   * - before ``52a7bb5``
     - 328 of 840 (198 register writes, 65 table writes, 65 clears; pulses of 4 to 12 cycles)
     - UDP_PORTS reads 17c11248, expected 17c112b5; configuration write 44.4 ns after the setup
       edge, after the reset, for a request from before it
   * - ``52a7bb5``
     - 0 of 840
     -

A serial instruction load that clocked the core
-----------------------------------------------

Loading WS_INTEST_SCAN or WS_EXTEST moved ``ing_ready`` at the update edge in about half of the
phases of ``wrck`` against ``clk``. The clock select was loaded at the update edge and the root
gates' enable was decoded from it, so both changed at one edge. With ``clk`` low the mux output
rose with ``wrck`` while the gate's latch still held the enable of 1, and one edge reached the
tree. The ``pclk`` tree did the same. Nothing ordered the two changes, so in the layout it was a
race on the clock path.

Commit ``1e05e6d`` closes both gates at the update edge and moves the select at the falling edge
after it, while ``wrck`` is low, where the mux output can only fall or stay low. On the way back
to ``clk`` and ``pclk`` the gates open again at the next rising edge. ``tb/clock_switch_tb.sv``
(``make tb-clock-switch``) loads both serial instructions from WS_BYPASS, WP_INTEST and
WP_EXTEST with the update at 24 phases against each clock, and leaves them again. It checks that
no root clock edge and no output pin change comes between the update and the first shift or
capture edge, that both gates' latches hold 0 whenever the select changes, that no runt pulse
or unknown level appears on either root clock, and that the functional clocks come back.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases failed
     - First failure
   * - before ``1e05e6d``
     - 144 of 144
     - ``clk_core`` rose 0.000 ns after the update edge, before any shift or capture edge;
       ``clock_select`` became 1 with both gate enables 1
   * - ``1e05e6d``
     - 0 of 144
     -

WP_EXTEST timed in no mode
--------------------------

The shift and capture modes held the instruction register at WP_INTEST by case analysis, and
the other modes exclude WP_EXTEST too. No mode timed the 16 paths from the last boundary cell of
each segment to ``wpo``, which only WP_EXTEST selects, nor the ready pins acting on the hold
enables under a scan clock in capture, and the shift-mode Liberty views held only WP_INTEST's
arcs.

The two parallel instructions share no instruction bit, so commit ``8d7b75e`` registers a
parallel flag at the update, and the shift and capture modes hold the flag instead of the bits,
which times both instructions at SS and FF. The first layout of that change read one path at
-7409 ps in both modes: the last core cell of chain 15 to ``wso``, which only a serial
instruction can select. Commit ``f3843b8`` declares the paths from ``clk`` and ``pclk``
registers to ``wso`` false in the two modes, since the flag is loaded with the instruction and
is high only in the parallel instructions, and the clock-switch bench checks that flag against
the instruction at every falling ``wrck`` edge.

The APB access fields' crossing entry in the sign-off configuration said that the fields are
held from before the request rises until the acknowledge is seen, which ``presetn`` breaks. It
now gives the condition that holds: the ``clk`` side captures them within one ``pclk`` cycle of
the request's rise at a ``clk`` period of at most a quarter of the ``pclk`` period, before
``presetn`` can clear them.

Layout and sign-off
-------------------

The three changes were laid out together by the flow from the RTL, in one new layout, with no ECO
script or metal patch outside it. The first layout with the instruction bits free stopped in the
ECO rounds at -7409 ps in shift and capture, which ``f3843b8`` removed; its ECO rounds then met
every mode::

    eco_func: slow setup 109.0 ps, total 0.0 ps; hold 17.3 ps, total 0.0 ps
    eco_func: fast setup 233.8 ps, total 0.0 ps; hold 8.1 ps, total 0.0 ps
    eco_shift: slow setup 745.1 ps, total 0.0 ps; hold 16.4 ps, total 0.0 ps
    eco_serial: fast setup 925.3 ps, total 0.0 ps; hold 8.1 ps, total 0.0 ps

The first whole sign-off of that layout failed only in its crossing check, which found 2,522
crossings with no entry in the capture mode: the instruction register into the egress, flood and
ingress registers and ``wpo``, and the chain ends into ``wpo`` and ``wso``. ``8bad72e`` lists them
with their reasons, and ``signoff run --only crossings`` then passed (18 of 18 items).

A clean clone of ``5262a08`` rebuilt the layout byte for byte (``final.def`` ``897184db``, GDS
``5b7b868a``) in 16 minutes and ran ``make signoff SIGNOFF_ARGS=--record`` on eight cores: the
sign-off took 72 minutes and the own checks 29::

    SIGNOFF PASS vgw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan shift PASS
    wrapper simulation PASS
    memory test simulation PASS
    four-state simulation PASS
    unknown-input capture simulation PASS
    unknown-input negative test PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of ``c600da8`` (partial run)
     - Layout of ``5262a08`` (whole run)
   * - setup at SS, worst mode
     - +111.4 ps
     - +108.1 ps
   * - hold at FF, worst mode
     - +8.1 ps
     - +8.0 ps (serial)
   * - workload power at TT
     - 82.76 mW
     - 82.43 mW
   * - memory test power
     - 66.31 mW
     - 66.13 mW
   * - IR drop, workload and memory test
     - 0.87%, 0.76%
     - 0.88%, 0.75%
   * - placed cells, hold cells
     - 73,403, 5,518
     - 72,879, 5,044
   * - port skew
     - 10.0 ps
     - 15.2 ps
   * - mutants caught
     - 29 of 30, 17 of 20
     - 29 of 30, 16 of 20

The new control survivor, mutant 95, is the reset wait flag toggling while the ``pclk`` side's
reset is unseen. The testbench's reset runs meet no access in that window; ``make
tb-reset-access`` fails 301 of its 840 cases on a copy with that change and runs it in CI.

The timing report of ``tb/extest_timing.tcl`` (``make extest-timing``) lists every path that only
WP_EXTEST selects. On the constraints before ``8d7b75e`` it found the 16 scan-out paths blocked by
case analysis in every shift and capture session at SS and FF, and the ready pins reaching no
register past their boundary cells in capture::

    wpo[3]    blocked    -    -    u_ingress.beat_data[176]$_DFF_P_    B2 to Y of _057990_ held by A2=1, A3=1, B1=0

With the constraints of ``8d7b75e`` on the routed layout of ``5262a08`` it passes at both
corners in both modes, with the worst hold of these paths at FF in capture::

    wpo[14]   timed            5868.1      74.2  u_apb.pwrite_q$_DFF_P_
    egr_ready timed            5723.5      22.2        1137 endpoints past egr_ready_observe
    rep_ready timed            5754.7      19.8          97 endpoints past rep_ready_observe
    EXTEST TIMING PASS

``make ci`` runs it on the placed layout. The shift-mode Liberty views written from the new
constraints carry the arcs of both instructions (``wpo[15]`` against ``clk`` and ``pclk``).
The hand-off package of the clean clone's run read back with no miss::

    hand-off read PASS: 28 files, 1 not read by design, 0 misses
