Hand-off package
================

``make handoff`` packed the layout of the fourth whole sign-off (``runs/signoff-4.rst``) in the
clean clone at ``c248bee``, from that run's report (SIGNOFF PASS), and ``make handoff-read`` then
read the folder back as the chip integrator would. The manifest names the commit and says that
the clone's tree held one change, the ``runs/signoff.csv`` that the run had just recorded.

The folder holds 27 files and the manifest (1,069 MB): the routed database, its DEF and the GDS,
the abstract, the functional timing models at SS, TT and FF, the shift-mode timing models at the
same corners, the final netlist, one SPEF per corner, the SDC of each of the five modes as signed
off, a resolved copy of each, the chain and instruction description, the pin order and the
sign-off run's report. The SPEF files are the parasitics that sign-off's timing read, copied from
its run; the kit has one set of extraction rules, so the three are identical. The timing models
were written from the layout's own extraction.

::

    27 files in build/vgw_slice/handoff, 1069 MB
    commit c248bee0d578, tree with 1 changes
    sign-off run build/signoff/vgw_slice/report.json: SIGNOFF PASS
    vgw_slice.def: equal to build/vgw_slice/layout/final.def as sign-off read it
    vgw_slice.gds: equal to build/vgw_slice/layout/final.gds as sign-off read it

Package of release 1.0
----------------------

The package of release 1.0 was built in a clean clone of ``88a0851`` from the release run's
report (``make handoff SIGNOFF_RUN=build/signoff/release``, ``release-1.0.rst``) and read back
in the same way: 27 files and the manifest, tree clean, SIGNOFF PASS (release), and::

    hand-off read PASS: 28 files, 1 not read by design, 0 misses

Its layout is the one described here, byte for byte, so the read below holds for it file by
file.

Package of release 1.1
----------------------

The package of release 1.1 was built in the clean clone of ``release-1.1.rst`` at ``716d18a``
from that release run's report in the same way: 27 files and the manifest (1,061 MB), tree
clean, SIGNOFF PASS (release), and::

    hand-off read PASS: 28 files, 1 not read by design, 0 misses

Its layout is that of the skid register's change (``skid-enable.rst``); the read passed the same
items for it, and the figures of the sections below are those of release 1.0's layout.

Package of release 1.2
----------------------

The package of release 1.2 was built in the clean clone of ``release-1.2.rst`` at ``732113a``
from that release run's report in the same way: 27 files and the manifest (1,085 MB), tree clean, SIGNOFF PASS (release), and::

    hand-off read PASS: 28 files, 1 not read by design, 0 misses

Its layout is that of the denser M5 grid (``m5-straps.rst``); the figures of the sections below
are those of release 1.0's layout.

Timing of the parallel test port
--------------------------------

The functional models have no arcs on ``wpi``, ``wpo`` and ``wpc_shift``. In the functional
mode the instruction register holds WS_BYPASS by case analysis, which keeps the scan path off.
The package therefore carries a second model at each corner (``vgw_slice_shift_ss.lib`` and
likewise ``_tt`` and ``_ff``), written in the same way from ``shift.sdc``. In it every bit of
``wpi`` has setup and hold arcs and every bit of ``wpo`` a clock-to-output arc. ``wpi[15]`` and
``wpo[14]`` are timed against ``pclk`` and the others against ``clk``, because the registers at
those chain ends are clocked by ``pclk``. The shift mode drives ``clk`` and ``pclk`` in phase
and times them as one clock, so the read accepts these arcs for the input and output delays on
``clk``.

``wpc_shift`` has no arc in any model. The shift and capture modes hold it by case analysis, and
the functional mode keeps the parallel test port off. The read lists it as not read by design.
Its timing is given in words in the integration notes.

Constraints without the helper
------------------------------

Every signed-off SDC sources sign-off's helper for ``at_mean_arrival``, which a reader outside
this machine lacks. The package keeps these files as signed off and adds
``vgw_slice_MODE.resolved.sdc`` for each mode. The router read each mode's SDC on the final
database with the packaged parasitics at SS, TT and FF in one session, with propagated clocks,
and ``write_sdc`` wrote it back. Every port delay then names its clock and reference pin. With
the three corners loaded, the helper picks the register nearest the mean clock arrival at all of
them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Clock
     - Reference pin in every resolved copy
   * - ``clk``
     - ``u_realign.window_cur[463]$_DFFE_PP_/CLK`` (``wrck_core`` in the serial mode)
   * - ``pclk``
     - ``u_apb.apb_prdata[1]$_DFFE_PP_/CLK`` (``wrck_apb`` in the serial mode)
   * - ``wrck``
     - ``u_wrapper_ctrl.u_result_sync.meta[0]$_DFF_P_/CLK``

Sign-off times one corner a session, and there its helper may pick another register at each
corner. On the earlier package of the third sign-off's layout, the router's timing of the
functional mode put the resolved copies' reference pins within 0.17 ps of sign-off's picks at
every corner and clock; this package was not measured so.

The first copies did not load with the FF or TT libraries alone. With several corners in one
session, ``write_sdc`` names the first corner's library on every driving cell::

    [ERROR STA-0115] set_driving_cell: no library is named asap7sc7p5t_INVBUF_RVT_SS_nldm_211120.
    MISS vgw_slice_func.resolved.sdc: names the library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120,
      which a reader with another corner's libraries lacks

The views script now takes that library name out, so that the cell is found by name as in the
mode's SDC. The functional copy then loaded with the FF libraries alone, both in a router
session and in the open timer (``sta``), with all 2,766 reference pins kept. The other copies
were loaded this way only at the three corners together. Note that the copies set every clock
propagated, so they are constraints of the routed layout only.

Read
----

The package and its read took a few minutes each on this layout. The routed database was opened by the router in a session of its own and
written as DEF, which equalled the packaged DEF byte for byte. For each
mode, two router sessions loaded the packaged netlist with the kit's views at the three corners.
One read the packaged SDC with the helper on the packaged parasitics, the other read the resolved
copy without the helper, and both wrote back what they had read. Every other file was read
against the DEF, the netlist or the sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - File
     - Read against
     - Result
   * - manifest
     - checksums of the 27 files, no file unlisted
     - pass
   * - routed database
     - its DEF, byte for byte with the packaged DEF
     - pass
   * - abstract
     - DEF: 1,391 pins with layers and rectangles, the outline against the L on OVERLAP and on
       M1 to M9
     - pass
   * - netlist
     - DEF: 61 ports (1,389 bits), 99,398 instances with their cells, the 155,028 fill and
       decap cells left out
     - pass
   * - sign-off report
     - packaged DEF, GDS and SDC checksums against those that sign-off read
     - pass, SIGNOFF PASS, release
   * - SDC, five modes
     - ``constraints/`` and sign-off's checksums
     - pass, equal
   * - resolved SDC, five modes
     - no helper named or loaded, no library named. Port delays (value, clock, edge and
       reference pin) on every port and every other command, as read in a plain session,
       against the signed-off SDC as read with the helper
     - pass, 1,383 ports with 2,766 delays (1,382 in capture and shift)
   * - functional models, three corners
     - netlist ports, bus widths, clock pins, and the arcs that ``func.sdc`` asks for, the
       parallel test port aside
     - pass
   * - shift models, three corners
     - netlist ports, bus widths, clock pins, and the arcs that ``shift.sdc`` asks for, the
       port that it holds by case analysis aside
     - pass
   * - ``wpc_shift``
     - no arc in any model, held by case analysis in ``capture.sdc`` and ``shift.sdc``
     - not read, by design
   * - SPEF, three corners
     - netlist ports, the 92,626 DEF nets with a load
     - pass
   * - chain description
     - DEF scan connections: every cell of the 16 chains in order, lengths, inversions,
       lockups and clocks; serial lengths of the instructions
     - pass, 1,496 to 1,497 (0.07%), 4 lockups
   * - pin order
     - DEF: edge, layer, direction, position and order of 1,389 pins
     - pass
   * - GDS
     - DEF: top cell, its extent, and 254,426 placements of 254 cells
     - pass

::

    timing models: wpc_shift   by design  not read, by design: no model gives it an arc, because
        capture.sdc and shift.sdc hold it by case analysis and the functional mode keeps the
        parallel test port off
    hand-off read PASS: 28 files, 1 not read by design, 0 misses

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Package
     - Before
     - After
   * - files
     - 19
     - 27
   * - timing models
     - functional mode
     - functional and shift mode
   * - SDC that reads without the helper
     - none
     - one for each mode
   * - misses of the read
     - 6, the parallel test port in each model
     - 0, ``wpc_shift`` not read by design

On the earlier package of the third sign-off's layout, a copy with four damaged files made the
read fail on each of them, and on their
checksums. The shift model at SS lost the arcs of ``wpi[3]``, the one at TT gained arcs on
``wpc_shift``, the functional resolved copy got another reference pin on the late input delay of
``ing_valid``, and the capture copy was replaced by the signed-off ``capture.sdc``::

    MISS vgw_slice_capture.resolved.sdc: still needs the helper: at_mean_arrival source /opt/signoff/sdc.tcl
    MISS vgw_slice_capture.resolved.sdc: did not load in a plain timer session: ... loaded the clock
      arrival helper (at_mean_arrival mean_clock_arrival)
    MISS vgw_slice_func.resolved.sdc: 1 port(s) with other delays than func.sdc gives: ing_valid; ing_valid
      has set_input_delay 380 ... -reference_pin [get_pins {u_buffer.g_entry[5].entry[140]$_DFF_P_/CLK}],
      where func.sdc gives set_input_delay 380 ... -reference_pin [get_pins {u_buffer.g_entry[14].entry[47]$_DFF_P_/CLK}]
    MISS vgw_slice_shift_ss.lib: inputs without a setup arc: wpi[3] to clk
    MISS timing models: wpc_shift is judged in no model (arcs in vgw_slice_shift_tt.lib)
    hand-off read FAIL: 28 files, 0 not read by design, 9 misses

The earlier damaged copies (a pin taken out of the abstract, two chain cells swapped, a pin on
the wrong layer, a hold arc removed, an input delay changed in ``func.sdc``, a port turned into
an output in the netlist, an extra file) each failed on its own file. Packing against a sign-off
report whose DEF checksum differs wrote the difference into the manifest and failed.

Not checked
-----------

- The database is read only as far as it reaches its DEF. Some of its bytes do not reach the
  DEF, so only the manifest's checksum covers them.
- The GDS is checked for its cells and their placements, not for its shapes, which are
  sign-off's DRC and LVS.
- The timing models and SPEF are checked for their pins, arcs and nets, not for their values.
- The resolved copies are compared with the signed-off SDC as the router's timer reads it with
  the three corners in one session. They do not reproduce the reference pins that sign-off
  picked at each corner alone, and only the functional mode's picks were measured against them.
- The resolved copies other than the functional one were loaded only with the three corners
  together. A copy that names one corner's library fails the read's text check instead.
- The signed-off SDC files still source ``/opt/signoff/sdc.tcl``, so the read of them and the
  writing of the resolved copies need the sign-off command's helper.
- The per-cell inversions of the chain description are not checked here, because the scan
  shift simulation proves them. The opcodes are not checked against the RTL, which is not in
  the package.
