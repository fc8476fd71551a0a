=============
Design review
=============

The plan of vgw_slice was reviewed against the requirements alone. The
review traced concrete cases through it in normal operation, at its limits
and across mode changes, recomputed its budgets, and kept only faults it
could show with a failing case. Each case was confirmed with the plan's own
figures before the plan was changed, and no requirement was relaxed. Cases
R1 to R9 come from that review, and S1 to S6 from a second review of the
changed plan. S4 to S6 were read in the frozen RTL, and their fixes are RTL
changes after freeze. G1 to G3 come from a review of the clock gating that
release 1.3 adds to cut the workload's power.

The review confirmed these parts of the plan: the macro area of 16,741 um2
against the LEF views, the row layouts, the pins of each edge against its
tracks, the port budgets against the mean clock arrival, the dependent read
from the VNI hit to the attribute address in one cycle, 20,480 March C-
cycles against 22,000, 84 boundary cells in each of the 16 chains, the
25 mW macro charge and its 2.4% IR equivalent, and the skew of the port
registers.

The last column names the checks that cover each fix. The testbench runs
(named by their ``+test`` plusarg) are workload, mixed, min_encap,
min_decap, exceptions, rewrite, reset_core, reset_apb, reset_wrapper,
flood_stall, meter_red and mbist. The testbench compares egress beats,
descriptors, meter requests, counters and register reads with the results
of the reference model, and checks the port protocols itself. The RTL
assertions and the floorplan check script exist as well, and so do the
scan shift simulation, the wrapper netlist simulation, the memory-test
netlist simulation and the four-state simulation, which run on the final
netlist. Sign-off's timing, clock, crossing and power checks run on the
routed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 29 29

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each direction had its own schedule. With a decapsulation packet at
       cycle 0 and an encapsulation packet at cycle 2, both meter requests
       went out together, both responses and both results were due in one
       cycle, and ``u_attr`` needed two reads in one cycle.
     - high
     - A single schedule for both directions, which gives every macro, the
       meter port and the result queue one fixed offset per packet.
     - RTL assertions: one meter request per cycle, one access per macro per
       cycle, every table access granted within two cycles. ``+test=mixed``
       (both directions interleaved, at full rate in part of the run) and
       ``+test=rewrite`` (table writes under traffic).
   * - R2
     - Registered ``egr_ready`` and ``rep_ready`` reached the core a cycle
       late, so a beat on offer was replaced while the receiver stalled. A
       registered ``ing_ready`` still stood high in the cycle after a one-beat
       packet and took a second one.
     - high
     - The two ready pins drive the enables of the output and skid registers
       without a register, and each has its own observe cell. ``ing_ready``
       drops for a cycle after every one-beat packet.
     - Testbench checks on outputs held under low ready, on first beats two
       cycles apart and on ``ing_ready`` after a one-beat packet.
       ``+test=mixed`` (ready random in every cycle), ``+test=min_encap``
       (one-beat frames back to back).
   * - R3
     - Descriptors were formed before the meter had decided, and a long low
       ``rep_ready`` did not stop ingress, so descriptors could be lost or
       issued for packets that were later dropped. An encapsulation flood
       never read its bitmap.
     - high
     - A descriptor is queued at the decision and only for a forwarded flood.
       Every packet that may flood claims a replication credit with its first
       beat. Both directions read the bitmap.
     - ``+test=flood_stall`` (``rep_ready`` held low for 1,000 cycles during
       flooding) and ``+test=meter_red`` (floods of both directions metered
       red), with the scoreboard accounting for every descriptor. RTL
       assertions against overflow of the credits and queues.
   * - R4
     - Under an IPv6 header or 32 bytes of options a 64-byte frame needs three
       egress beats, so neither one packet in two cycles nor the 16-cycle
       latency could be met or measured as written.
     - medium
     - The packet rate now applies where both sides of a packet fit in two
       beats, the latency to a packet that finds the slice idle, and each
       figure names its traffic.
     - ``+test=workload`` (bytes per cycle and latency), ``+test=min_encap``
       and ``+test=min_decap`` (cycles per packet and latency), judged
       against the goals in the specification's limits.
   * - R5
     - The template length was taken at lookup and the option row at dequeue.
       A rewrite falling between the two produced a header with lengths from
       one template and options from another.
     - medium
     - Length and row are read in one cycle and travel together in the result
       queue.
     - ``+test=rewrite``, which rewrites templates, next hops, endpoints,
       bitmaps, attributes and configuration under traffic, the later half
       with egress held back at random, and accepts only the complete old or
       the complete new version in each packet.
   * - R6
     - In WS_EXTEST the shared boundary cells kept capturing on every ``wrck``
       edge during Update and Idle, because a scan flop cannot hold, and the
       shifted pattern was lost. With ``wrck`` stopped, ``wrstn`` could not
       clear the WIR, which might then hold a test instruction.
     - high
     - Each clock mux is followed by a clock gate that opens only with
       ``shiftwr`` or ``capturewr``. The WIR flops have an asynchronous clear
       from ``wrstn``.
     - ``+test=reset_wrapper`` (``wrstn`` with ``wrck`` running and with
       ``wrck`` stopped) and ``+test=mbist`` (a memory test cut short by
       ``wrstn`` with ``wrck`` stopped, and WS_EXTEST and WS_INTEST_SCAN in
       the RTL); the wrapper netlist simulation of WS_EXTEST with ``wrck``
       free-running through Update and Idle, the scan shift simulation, and
       the four-state simulation in which the WIR and the clock mux selects
       are known while ``wrstn`` is low and before the first ``wrck`` edge,
       all on the final netlist.
   * - R7
     - ``presetn`` cleared configuration registers in the ``pclk`` domain that
       the datapath used directly, so a packet in flight could leave with a
       zero source address, and the crossing followed no safe scheme.
     - high
     - The configuration lives in the ``clk`` domain and is written over the
       qualified handshake. ``presetn`` resets the APB front end only.
     - ``+test=reset_apb`` (``presetn`` alone during traffic, with a
       forwarded write and a table write abandoned, packets unaffected,
       configuration and tables read back afterwards). The sign-off crossing
       check with every crossing listed.
   * - R8
     - At 167 um the VNI macros were taller than the 128 um upper half of the
       west arm and would have reached about 53 um into the south-west
       quarter.
     - medium
     - The VNI pair forms one column through both west quarters, inset from
       the west edge behind the ingress strip.
     - Floorplan check script (outline, macro orientation, halo and channels
       in front of the macro pins, pin edges and layers). Layout picture of
       the placement.
   * - R9
     - Sizing the outline from the netlist before scan gave about 52% at the
       start and 54 to 57% at the end, and about 1,200 macro inputs failed
       hold at FF by about 14 ps.
     - medium
     - S is taken from the synthesized netlist, with every flop counted as a
       scan flop, at 50%. The macros are clocked about 50 ps early, and the
       channels leave room for hold cells.
     - Floorplan check script (utilization at the floorplan). The count of
       hold buffers on macro inputs comes with the clock-tree checks of the
       layout.
   * - S1
     - A reset pin that asserts asynchronously reaches synchronously reset
       flops at different times, which can tear a staged APB access or a macro
       write.
     - high
     - Every reset synchronizer ends in two ordinary flops, so the reset seen
       by the logic changes only at an edge of its own clock.
     - ``+test=reset_core`` and ``+test=reset_apb`` (one reset at a time
       during traffic, with an access in the first cycle after its release)
       the sign-off crossing check, and timing of the synchronous reset nets
       as ordinary paths.
   * - S2
     - A flood in the encapsulation direction (``ing_dest`` 1023) had no outer
       destination, and its egress form was not defined.
     - medium
     - It leaves unmodified with a replication descriptor and skips the
       next-hop check. The replicator sends the fabric copies back with a real
       endpoint index.
     - ``+test=mixed`` and ``+test=flood_stall`` (encapsulation floods among
       other traffic), ``+test=meter_red`` (encapsulation floods metered),
       ``+test=exceptions`` (unmodified forwarding).
   * - S3
     - With six replication credits and the plan's 13-cycle credit loop only
       six flooded packets pass in 13 cycles, short of one packet every two
       cycles.
     - medium
     - Eight replication queue entries and credits. The cycles-per-packet runs
       gain minimum-size flooded packets.
     - ``+test=min_encap`` and ``+test=min_decap`` with flooded packets,
       through ``FIGURE cycles_per_packet``. RTL assertions against credit
       overflow.
   * - S4
     - ``egr_ready`` and ``rep_ready`` drove the hold enables of the egress
       and replication output and skid registers directly, and their cells
       only observed. In WP_INTEST and WS_INTEST_SCAN, with the neighbours'
       pins unknown, about 1,300 flops captured values that depended on
       them (432 and 75 chain cells unloaded X in WP_INTEST, 847 and 75 in
       WS_INTEST_SCAN). ``ing_valid``, ``ing_sop`` and ``ing_eop`` reached
       the ``ing_ready`` cell behind a mask that was itself a scan cell.
     - high
     - Both ready cells are control-and-observe: in the internal test
       instructions the hold enables take the cell instead of the pin. The
       same instructions block ingress from the WIR decode, not from the
       synchronized flag. The port budgets of both pins are unchanged.
     - The unknown-input simulation of the final netlist: load, capture and
       unload in WP_INTEST and WS_INTEST_SCAN with every functional input
       unknown, in which only input boundary cells may unload X. Sign-off's
       timing of the two pins' paths in func mode.
   * - S5
     - The wrapper clock gate opened on ``shiftwr`` or ``capturewr`` whatever
       ``selectwir`` was, so reloading the WIR in WS_EXTEST or
       WS_INTEST_SCAN shifted and captured the chains: 681 output pins moved
       during the reload, and 359 of 1,344 boundary bits came back wrong.
     - high
     - ``wrck`` reaches the ``clk`` and ``pclk`` trees only with ``selectwir``
       low, so only the WIR operates during an instruction load.
     - The wrapper netlist simulation: a boundary pattern loaded in
       WS_EXTEST, the WIR reloaded with WS_EXTEST while every output pin is
       watched, then capture and unload against the same pattern captured
       without the reload.
   * - S6
     - No test carried a Geneve critical option together with a drop
       reason, or one beyond ``OPT_BYTES`` in a packet that ends before its
       inner frame. The second showed that the reference model dropped such
       a packet as malformed, where the interface and the RTL forward it
       with its exception.
     - low
     - The model judges a packet by length only once it is parsed up to its
       inner frame. The specification states how an option area beyond
       ``OPT_BYTES`` is treated; the priority of the critical option stands
       in Interfaces, section Decision.
     - ``+test=exceptions``: a critical option within ``OPT_BYTES`` in
       packets 8, 9 and 133 to 150, beyond it in packets 10, 155 and 156,
       and with a drop reason in packets 146 to 154 (counted from 0 in the
       case file). The model's unit test of an early stop in a short packet.
   * - G1
     - Release 1.2 drew 99.7 mW in the workload's full-rate window, of
       which the 23,990 flops took 27.4 mW, 25.5 mW of it internal power at
       the clock pin, while only the 16 packet-buffer entries had gates.
       9,741 registers toggled in under 1% of the window's cycles and drew
       12.4 mW, so the power went mostly to clocking registers that did not
       load.
     - medium
     - 66 more gates, each on the load condition that the RTL already had
       (a stage's valid flag, a queue entry's write, a configuration write,
       the memory test's state), chosen from the measured share of cycles
       in which each register group's enable is on.
     - The activity table of release 1.2 (``runs/clock-gating-activity.rst``),
       the clock-gate behaviour test (every gate passes exactly the edges
       its enable asks for in the workload and memory-test runs, and a copy
       with one test enable inverted fails), and sign-off's power check on
       the gated layout.
   * - G2
     - The unknown-input capture simulation followed data, set and reset
       nets and took latch outputs as unknown, so its load analysis could
       not see a clock gate whose enable is fed from a functional pin in
       internal test. With ``ing_valid`` on the enable of one packet-buffer
       gate, all 514 registers below it capture an unknown, and the loads
       that the analysis chose aimed at none of them.
     - medium
     - The analysis follows each gate's output to its flops, counts the
       gate's enable and test enable in their state cones and evaluates the
       gate's latch at the capture.
     - The unknown-input simulation of the final netlist, and its negative
       test, which must pass on the netlist and fail on a copy with one
       gate's enable moved onto ``ing_valid`` ahead of its boundary cell.
   * - G3
     - A gate sees the clock at the top of its branch, earlier than its
       registers, so an enable taken from ``egr_ready`` or ``rep_ready``
       would lose that lead from the ready pins' budgets, which hold the
       design's worst setup path. The largest candidate, the egress skid
       register (567 flops, about 1.0 mW of the activity table's saving),
       loads on ``egr_ready``.
     - medium
     - No register whose load is reached from a ready pin without a register
       in between is gated, and neither are the port registers. The enable
       slack of every gate at SS is reported with the layout's figures.
     - ``make layout-figures`` (each gate's registers, its distance from them
       and its enable slack at SS in the functional mode), and sign-off's
       timing and port-skew checks.
