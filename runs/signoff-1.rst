First whole sign-off
====================

``signoff run signoff/vgw_slice.toml -j 4`` ran on the layout of commit ``b98d1a3`` (see
``first-route.rst``), built from a clean checkout, in all five modes at SS, TT and FF. It took
about an hour beside the project's own checks.

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  crossings    14 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        17 of 17 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   30 of 31 items passed
    FAIL  slack        99 of 105 items passed
    PASS  corners      20 of 20 items passed
    PASS  power        5 of 5 items passed
    FAIL  rtl          5 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       23 of 23 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna      the kit has no antenna rules

Static drop at the workload's power is 1.80% on VDD and 1.83% on VSS, against 2.4%. Sign-off's
own router check finds none of the 58 end-of-line markers that the layout's router left at the
metering pins on the notch. The DRC, gate-level, mutant, clock, SDC, constraint, exception and
goal checks had not reported when the run was stopped for the landing.

RTL comparison::

    fail registers: 8 of 23966 registers' next states differ from the RTL: u_parser.walk[1][29], u_parser.walk[2][29], u_parser.walk_critical[0][0], ...

The equivalence proof of the placed netlist against the RTL passes in CI, so these are taken as
registers that synthesis joined, which the register-by-register comparison cannot pair; they
are listed under ``[[retimed]]`` since and not yet rerun.

Worst setup slack in func at SS is +60.6 ps, and worst hold in func at FF +6.9 ps.

Misses and causes
-----------------

Crossings, capture mode::

    fail qualified/u_apb.access_write: in mode capture, wpo[14] takes u_apb.stage with no select, enable or clock gate ...
    fail other/scan_lockup_*: scan_lockup_*, wpo: matches no crossing that an earlier entry has not taken

Chain 14 ends on a pclk staging register since the scan stitch was changed to keep lockup
latches off segment ends, and the configuration still named a lockup at wpo. Commit
``8666a75`` lists the capture-mode crossing from that register to ``wpo`` instead; not yet
rerun.

Gate-level runs. The bench failed at time zero on netlists started from random states and all
ones (``apb_pready high outside an access phase``, ``egress beat without egr_sop``), because it
judged outputs before the start-up resets had acted. Commit ``dbfd037`` starts the checks once
every reset has been low for four pclk cycles; the twelve RTL runs still pass, and the
gate-level runs have not been repeated.

Hold in mbist and serial mode::

    fail hold/mbist/FF: -0.022882 ns, updatewr to u_wrapper_ctrl.memory_test$_DFFE_PN0P_/D; 2 of 49112 endpoints miss
    fail hold/serial/FF: -0.044483 ns, u_mbist.fail$_DFFE_PP_/QN to u_wrapper_ctrl.u_result_sync.meta[1]$_DFF_P_/D; 2 of 73113 endpoints miss

The layout's ECO stage repairs the functional, capture and shift modes only; these two modes
put wrck on the core tree through the clock muxes, whose arrival the two-corner session mixes.
A round of hold repair in those modes, one corner a session, is the fix.

Port buffers::

    fail port_buffers: 46 ports meet logic with no buffer or pad between: capturewr, ing_eop, ing_sop, ing_valid, mtr_rsp_color[0] and 41 more

The flow buffers no port. ``ing_valid``, ``ing_sop`` and ``ing_eop`` feed the ``ing_ready``
register's logic as well as their port registers, and the 1500 control inputs feed the wrapper's
decode. An input and output buffer on every port, placed at the pin, is the fix.

Not checked in this run: the memory-test power and its IR drop against 3% at 1.25 times, which
needs a script of the project's own that is not written yet.
