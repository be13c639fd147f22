===================
Design review cases
===================

Before design work the plan was checked against the requirements by working
concrete cases through it: area and pins against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and the
design's own hazards. Each row below is a case that broke the plan, with the
fix now in it and the run that covers it. DR-1 to DR-13 come from the first
review and DR-14 to DR-17 from a second review of the revised plan. DR-18 to
DR-23 come from a read of the implementation after the base revision's first
sign-off, and changed the constraints, the flow and the RTL of the read
engine. DR-27 comes from a read of release 1.1's flow and specification,
and DR-28 to DR-30 from a read of release 1.2. DR-31 to DR-43 come from a
review of the spare cell plan and the metal-only ECO method of release 1.3,
made from the requirements and the specification's sections "Spare cells"
and "The discard ECO" alone. DR-44 and DR-45 come from the read of release
1.3 (its findings R-14 and R-15). DR-46 to DR-59 come from a review of the
register clock gates of release 1.4, made from the requirements and the
specification's sections "Lane partition", "Arrival-order queue", "Crossbar
and egress", "Clocking", "Register clock gates" and "Modes and scan" alone.
DR-60 to DR-62 come from a read of the paths that release 1.4's first run
failed, and DR-63 from the read of its second run's clock arrivals (run
record 014). DR-64 to DR-72 come from a review of the port skew guard, the
change of the routed top's clock cells in release 1.4, made from the
requirements and the specification's sections "Clocking", "Power grid" and
"Power" alone.

A case is serious when the block would lose, misdeliver or stop traffic, or
a sign-off figure could not be trusted. It is minor when an estimate or a
margin was wrong, or a rare sequence misbehaves.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A packet of 8,129 bytes or more reaches an empty lane and takes all
       128 words. With 7-bit pointers its start and end are equal, as for an
       empty packet, so the top either never frees the words or frees 128
       words that were never read.
     - The record carries 8-bit start and end pointers with a lap bit, and
       the beat count is sized for 128 words.
     - ``+test=admission``, packets of 8,192 and 9,000 bytes into an empty
       lane, then normal traffic on that port
   * - DR-2
     - serious
     - After one cycle of ``tready`` low the beats pass through the egress
       FIFO macros. A two-entry output stage then turns each entry over once
       in three cycles, so egress falls to two thirds of a beat a cycle and
       the lanes fill. A bypass taken with a FIFO read in flight reorders
       beats. The record stream has the same faults.
     - Three-entry output stages, macro reads issued from words held plus
       reads in flight, and the bypass only when the FIFO and its reads in
       flight are empty.
     - ``+test=drain`` (``drain_rate_pct``), ``+test=stalls``,
       ``+test=mixed``
   * - DR-3
     - serious
     - A port is disabled in mid-packet, the packet is closed with an error
       record, and the port is enabled again while the rest of the packet
       and its record still arrive. A second record is written with no
       queue entry, and from then on every entry of that lane takes the
       previous packet's record. A missing or misplaced start does the same.
     - The framer follows the stream whatever the enable, and writes a
       record only for an admitted packet. After a forced close or a broken
       start, beats are dropped up to the next start and counted once as an
       error.
     - ``+test=admission``, ``+test=rules``
   * - DR-4
     - serious
     - Under the ECO one lane can see a finished packet, a discarded one and
       a newly issued one in the same cycle, which needs two releases and
       two record credits into a frozen lane. Single-bit signals lose one,
       and every port then stops. A queue output stage refilled one entry a
       cycle also cannot supply the next entry after a discard.
     - ``release_count`` and ``rec_credit`` are counts of 0 to 2. The queue
       is banked even and odd, with a four-entry output stage refilled two a
       cycle, and each lane's prefetch can retire two records. The discarded
       packet's record is dropped too.
     - The ECO's discard cases, and the lockstep comparison with the discard
       bit clear
   * - DR-5
     - serious
     - A ``clk`` reset arrives one ``lite_clk`` cycle after AXI4-Lite ready
       was raised. The handshake completes one ``clk`` cycle after the
       register block has entered reset, so the transfer is accepted and
       lost.
     - Ready is blocked from an earlier stage of the reset than the one that
       resets the register block, and every accepted transfer is answered at
       a fixed latency.
     - ``+test=reset_core``, ``+test=reset_lite``
   * - DR-6
     - serious
     - The macros' Liberty charges 1.345 pJ on every edge of ``rclk`` and
       ``wclk``, so an ungated macro draws about 5.5 mW instead of the stated
       1.0 or 0.8 mW, and the IR drop shares mean nothing.
     - Each macro clock passes a clock gate enabled by its read or write
       enable. Sign-off adds the stated macro power to the Liberty power, and
       the documents mark power and drop as estimates.
     - Sign-off power and IR drop at each level
   * - DR-7
     - serious
     - A zero-length or fully truncated packet is delivered as one beat that
       reads a word it does not own, possibly while that word is written,
       which gives random uncorrectable flags and ECC counts.
     - Such a packet sends an empty read, which reads no macro and returns
       zeros with no ECC flag.
     - ``+test=zero`` with an injection armed
   * - DR-8
     - minor
     - The registers planned at the top come to about 7,200 flip-flops, so
       the top has 21,000 cells or more at any accepted queue depth, not
       16,000.
     - The first synthesis counts the cells, ``ORDER_DEPTH`` is set on the
       total, and the planned size is corrected from that count.
     - The first synthesis's cell count in the run table
   * - DR-9
     - minor
     - Counted at the ports, the planned path took exactly 13 cycles and left
       nothing for the ECC decode, which has about 100 ps of slack at the
       slow corner.
     - The record is complete in the lane's record output register, which
       gives 12 cycles and one spare. The measurement is defined at the
       ports.
     - ``+test=latency`` (``idle_latency_cycles``)
   * - DR-10
     - minor
     - A ``rst_n`` pulse of two cycles or less releases the top while the
       lanes are still in reset, and a stale queue entry then shifts a lane's
       records.
     - The internal reset lasts at least four cycles, and the top leaves
       reset on the same edge as the lanes, never earlier.
     - ``+test=reset_core``, a one-cycle pulse in mid-traffic
   * - DR-11
     - minor
     - A strobe one ``lite_clk`` cycle long is seen on two ``clk`` edges, so
       an injection fires twice. One-cycle ``clk`` pulses can be missed by
       the ``lite_clk`` domain.
     - The ``clk`` domain follows the phase of ``lite_clk`` and takes each
       request once. Status passed the other way is held, not pulsed.
     - ``+test=ecc``, exactly one word corrupted per arm
   * - DR-12
     - minor
     - A ``clk`` reset in mid-traffic flushes beats whose records have left,
       so a DMA engine that is not reset pairs later records with the wrong
       packets.
     - ``rst_n`` resets both egress streams, and the integration notes
       require the DMA engine to be reset with it.
     - ``+test=reset_core``, with the stream checker restarted at the reset
   * - DR-13
     - minor
     - With 64-byte frames and ``tready`` high every packet is one beat and
       credits never run out, so a lockstep run on that workload cannot show
       that a restructured loop keeps multi-beat and stalled behavior.
     - The lockstep workload mixes frame sizes (64, 65, 96, 1518 and over
       8 KB) with random ``tready`` on both streams. The line-rate figure
       comes from the 64-byte workload.
     - The lockstep comparison on ``+test=mixed``
   * - DR-14
     - serious
     - The base never retires two records or releases two packets, so
       synthesis sees those controls as constant and removes the logic that
       the ECO needs. The ECO would then need about 456 cells for the
       second-record select alone, against a budget of 300.
     - The controls are driven by registers that kept tie cells load with 0,
       so the logic survives synthesis and its paths are timed (DR-20).
     - The ECO stage on the routed top (``eco/discard.tcl``) and the ECO
       revision's sign-off (``signoff/cib_eco.toml``)
   * - DR-15
     - serious
     - A closing record takes the lane's record FIFO bypass while an older
       record is still being read from the FIFO macros, overtakes it, and
       pairs every later packet of that lane with the wrong record.
     - The bypass is taken only when the FIFO is empty, no FIFO read is in
       flight, and a credit is held.
     - ``+test=stalls`` and the protocol model
   * - DR-16
     - serious
     - AXI4-Lite ready opens before the register block has left reset, so a
       write presented at the release is lost, at one ``lite_clk`` phase
       only.
     - Ready is blocked while either the early reset stage or the register
       block's own reset is active.
     - ``+test=reset_core``, release at both ``lite_clk`` phases
   * - DR-17
     - minor
     - Traffic on a disabled port is counted as truncated packets.
     - A packet that starts on a disabled port changes no counter.
     - ``+test=admission``
   * - DR-18
     - minor
     - The specification held two copies of its sections from "Levels and
       names" to "Port budgets", with different lane budgets (0.6 against
       0.75 ns on the east edge, 0.5 against 0.45 ns on ``rx_*``), so a
       reader could not tell which budgets hold.
     - One copy stays, the one whose budgets the constraints apply. CI
       builds every document with docutils and fails on any warning.
     - ``make ci-docs`` and its bad-input cases in ``make check-cases``
   * - DR-19
     - serious
     - The decision loop's slack was never measured. With its discard and
       hold paths timed, the worst loop path at SS read 62.8 ps, under the
       100 ps that the discard ECO needs on the frozen layout.
     - The constraints name the loop's registers once. The flow closes them
       against 100 ps more setup uncertainty (``LOOP_RESERVE``), and sign-off
       times the plain constraints. The loop group is reported on the routed
       top and must keep 100 ps.
     - ``flow/scripts/report_loop.tcl`` in the own scripts, run records 006
       and 007
   * - DR-20
     - serious
     - The discard and hold nets were driven by tie cells, so static timing
       took them as constants, and about 5,100 cells of decision logic behind
       them were never timed or sized. Launched from two flip-flops on a copy
       of the routed top, those paths missed by 260 ps, and the top's worst
       path fell to -532 ps.
     - Both controls come from registers held at 0, and the flow closes the
       paths from them 250 ps early, the delay of the ECO's port decode and
       flag tests.
     - ``flow/scripts/report_tie_launch.tcl`` (run record 006), the ECO
       revision's timing
   * - DR-21
     - minor
     - Flat timing printed ``min(0, slack)`` for setup, so every run read
       "setup WNS 0.0 ps" and could not be compared with the levels' own
       slack.
     - It prints the worst setup and hold slack as measured and the worst
       path into and out of each lane, and fails where a lane edge has no
       constrained path.
     - ``make flat-timing``, case ``flat_timing_edge``
   * - DR-22
     - minor
     - ECC injection flips group 0 only, so the correction of the other
       groups was never seen at the ports, and its mutant survived in the
       lane.
     - The bench upsets one and two bits of stored words in the macro
       models, in every group, in data and check bits.
     - ``+test=ecc``; the lane's mutants rose from 29 to 30 of 30
   * - DR-23
     - minor
     - Crosstalk repair is turned off and no run analyses signal integrity,
       and no document said so.
     - The specification and the README list signal integrity among what
       is not checked, with the reason.
     - Not checked
   * - DR-24
     - minor
     - The hand-off SDC files sourced the sign-off command's helper to refer
       the port budgets to the clock tree, so an integrator without that
       command could not read them.
     - Each hand-off SDC holds every port delay as a plain number with the
       clock arrival of one corner folded in, one file for each level, mode
       and corner. ``make handoff`` times the hand-off netlist and SPEF with
       each file and with the project's constraints in fresh sessions and
       fails on a difference over 0.1 ps.
     - ``make handoff-check`` (``sdc_check.txt`` in each hand-off folder),
       case ``handoff_sdc_output`` in ``make check-cases-signoff``
   * - DR-25
     - minor
     - The README and the integration note named release 1.0 by a tag that
       the repository does not hold.
     - Each release is named by its commit. A tag, where one is made, is
       only in addition.
     - README release lines
   * - DR-26
     - minor
     - The README gave "63,647 logic cells over all levels" beside the
       estimate of about 104,000 as placed, without saying what was counted.
     - The README gives the standard cells as placed over the top and its
       four lanes, and says which classes are in the count (flops, gates,
       tie cells, buffers, clock cells) and which are not (taps, fill,
       decap, macros).
     - ``make cell-count``, cases ``cell_count_buffer`` and
       ``cell_count_missing`` in ``make check-cases``
   * - DR-27
     - minor
     - In ``flow/scripts/cts_finish.tcl`` the loop that delays each lane
       clock pin stopped on ``gap < CLOCK_DELAY_STEP / 2 - lag``, with the
       lag of ``LITE_CLOCK_LAG``, which was meant for ``lite_clk`` alone.
       Release 1.1's clock tree stage put the lanes' registers 40.8 to
       68.6 ps after the top's registers at SS (FLW-0956: 504.4 to 532.2 ps
       against 463.6 ps), while the specification said that both see the
       same arrival.
       The lane-to-top paths, the worst lane edge class at 0.909 ns, paid
       the lag. ``CLOCK_DELAY_STEP`` was also 15 ps where one delay buffer
       takes 31 ps, so each delayed pin could end a whole buffer past its aim.
     - The lane clock pins take no lag: each lane's registers are clocked
       with the top's within half a delay step. ``LITE_CLOCK_LAG`` (15 ps,
       with its reason in ``flow/cib/cts.mk``) acts on ``lite_clk`` alone,
       and ``CLOCK_DELAY_STEP`` is the buffer's 31 ps. The Clocking section
       of the specification gives the arrivals of the release 1.2 layout.
     - Lines FLW-0955 and FLW-0956 of the top's clock tree log; flat timing
       across the hierarchy in ``make signoff``; run record 011
   * - DR-28
     - minor
     - Release 1.2 held the router's own options and messages outside
       ``tools/``. ``flow/scripts/cts_finish.tcl`` set the repair prices
       with ``set_opt_config -area_per_period`` and ``-close_reachable``,
       which OpenROAD's ``set_opt_config`` does not have, so the clock tree
       stage would stop on OpenROAD. Run record 011 and the top's
       clock tree settings quoted the tools' messages. A check of every
       layout script against OpenROAD 26Q2's help found three more such
       forms: extraction handed to the timer with ``-for_timing``, a
       netlist linked from Liberty alone with ``-no_black_boxes``, and a
       path end's ``check_crpr``.
     - The four forms are procedures in ``tools/layout_commands.tcl``,
       which every stage loads with ``tools/layout_session.tcl`` and every
       layout script sources from ``LAYOUT_COMMANDS_TCL``. They run the
       same commands at the same points of the flow. The messages are in
       the log excerpts of ``tools/README.rst``, and the run record speaks
       of synthesis and the router's repair. The clock tree limits are
       settings of each level (``CTS_MAX_SKEW``, ``CTS_MAX_SINK_SLEW``,
       ``CTS_CLUSTER_DIAMETER`` in ``flow/*/cts.mk``), and
       ``tools/layout_session.tcl`` builds the clock tree builder's options
       from them. No comment outside ``tools/`` names a message of the
       tools.
     - The list of commands and options checked against OpenROAD 26Q2's
       help in ``tools/README.rst``. The lane rebuilt with the moved clock
       tree options gave the same final DEF, byte for byte, as release 1.2.
   * - DR-29
     - minor
     - Four scripts new in release 1.2 (``vt_swap.tcl``, ``hold_trim.tcl``,
       ``report_classes.tcl`` and ``report_lane_edges.tcl``) opened with a
       paragraph on their method and a list of their settings. The reasons
       for the settings, such as the 20 ps aim of the threshold swaps or the
       10 ps of hold slack that the hold trim keeps, stood there and nowhere
       in the specification.
     - Each script opens with its title alone, and its code is unchanged.
       The specification gives each setting with its reason at the step
       that uses it (Power grid for the swaps, the hold trim and the class
       report, Port budgets for the lane edge report).
     - ``make ci-docs``
   * - DR-30
     - minor
     - The README's ECO size row gave 67 cells added and 1 moved (68 of
       300) and left out the 3 removed and the 2,463 resized, most of them
       threshold swaps. The specification said that the swaps add and move
       no cell but gave no count of them, and neither document gave the
       earlier releases' counts in full.
     - The README row and the specification's section on the discard ECO
       give the frozen check's four counts (cells added, removed, resized
       and moved) for releases 1.0, 1.1 and 1.2.
     - The frozen check of each release's ``cib_eco`` sign-off
       (``runs/signoff/cib_eco.txt``, run records 008, 010 and 012)
   * - DR-31
     - serious
     - The base's loop margin of 100 ps is measured over the loop's
       registers, but the metal-only ECO puts its cones (a flag test, a wire
       of up to 230 um, the lane select and the AND with ``discard_set``) in
       front of the paths that start at ``discard_set`` and ``hold_set``.
       A base could meet its margin and leave the ECO short, with no
       threshold swap to recover as in release 1.2.
     - The base closes the paths from the two registers 330 ps early
       (``DISCARD_RESERVE``, in synthesis and layout). With 250 ps the ECO
       missed by 94 ps, with 400 ps the base's own loop margin fell to
       65.6 ps. The ECO is run on every base and its loop is reported by
       ``report_loop.tcl``.
     - Sign-off ``slack`` of ``cib_eco``, ``make loop-margin`` on both
       revisions (run record 013)
   * - DR-32
     - serious
     - Each lane's flag tests drive up to 230 um of wire to the decision
       gates. A ``NAND2x1`` alone took 215 ps over it at SS.
     - Head record clusters carry three SLVT ``BUFx12f``, the ECO drives
       each new net over 40 um from the strongest spare buffer beside its
       driver and routes it on M6 and M7. With ``BUFx4`` lane 3's wires
       ended in a 0.35 ns edge, over the 0.32 ns limit. A trial that also
       split the two longest wires at a grid ``BUFx2`` near their middle
       lost 70 ps, so no repeater is used.
     - The ECO log's list of buffered nets, sign-off ``slack`` and
       ``electrical`` of ``cib_eco`` (run record 013)
   * - DR-33
     - minor
     - The ECO's last gate drives the root of the ``discard`` tree, which a
       flip-flop drove in the base, and the gate estimate counts eight
       buffers on the discard net that the cones do not have.
     - ``discard_set`` is one register whose output net has three loads in
       the routed base. The cones' last gate is an SLVT spare beside them,
       and the long-net rule buffers any net over 40 um. The specification
       reconciles the estimate with the cones.
     - ``eco_binding.txt`` of the ECO, sign-off ``electrical`` of
       ``cib_eco``
   * - DR-34
     - serious
     - The spare flip-flop that becomes CONTROL bit 8 has no reset pin, and
       its clock leaf is not named, so the bit could be unknown after reset
       or clocked behind a gate.
     - The cones clear the bit synchronously on the ``clk``-domain core
       reset, as the RTL does. Every spare flip-flop's clock pin is on the
       ``clk`` net before the tree is built, so each hangs from an ungated
       leaf. The register block runs on ``clk``, and ``lite_clk``'s reset
       alone leaves the bit as it is, as the interface specification says.
     - ECO bench runs ``reset_core`` and ``reset_lite`` on the ECO netlist
       (sign-off ``gatesim``), the four-state check on both revisions,
       sign-off ``equiv`` and ``rtl`` of ``cib_eco``
   * - DR-35
     - minor
     - The cones take their inputs from named base registers and the read
       data register's input. Synthesis could have removed a register that
       the base never reads, such as ``request_data[8]``.
     - Synthesis keeps every register of the source, and the ECO stops with
       a named error when a register or pin that it reads is missing.
     - The ECO stage of every ``make signoff``
   * - DR-36
     - minor
     - Hold repair may use only spare delay cells and buffers, one of each a
       cluster, and an end far from a cluster gets a wire as well as a
       delay.
     - Each end under 5 ps of hold slack gets the nearest free ``HB1xp67``
       (18 in the base). The successor of ``discard_set`` in its scan
       chain, whose input now takes the register's output straight, was
       the one end that needed one in the trials.
     - ECO figures (delay cells for hold), sign-off ``slack`` of
       ``cib_eco`` at FF
   * - DR-37
     - minor
     - A second change of the rule's size elsewhere may find no spare of its
       function within reach, and the plan gave no reach.
     - The specification gives the grid's reach (about 24 um across the
       band and 14 um along it) and its functions. A change in another
       place, or one that needs many ``AOI21``, ``OAI22`` or ``AO22``, takes
       them from the dense clusters or maps them to NAND and NOR. The map of
       each cell's distance to the nearest spare of each function, open
       here, is made since DR-45.
     - The specification's "Spare cells" section
   * - DR-38
     - minor
     - One ``TIELOx1`` holds 21 to 41 spare inputs, a used spare could have
       an input that needs a 1, and tie cells are left without loads after
       the ECO.
     - The cones map every gate onto a spare function exactly, so no used
       spare has a free input. Neither Liberty nor the constraints limit
       fanout, and the tie nets meet the slew and capacitance limits. Tie
       cells without loads stay in place, as the metal-only rule asks.
     - Sign-off ``electrical`` and ``structure`` of ``cib`` and ``cib_eco``
   * - DR-39
     - minor
     - The flow's later steps (repair, threshold swaps, hold trim, fill)
       could size, move or remove spares, and the flip-flops are free of
       ``dont_touch`` until the scan stitching.
     - Gates, ties and tie nets are ``dont_touch`` from their insertion, the
       flip-flops from ``spare_hold.tcl`` after detailed placement, where
       all spares become ``FIRM``. The threshold swaps and the hold trim
       pass over ``dont_touch`` cells.
     - ``make report-spares`` (294 spares with the masters inserted), the
       frozen check of ``cib_eco``
   * - DR-40
     - serious
     - The base has 21 registers that the RTL lacks, and the ECO's CONTROL
       bit lives in a register with a spare's name, so equivalence and the
       RTL check could fail to match them.
     - The spare flip-flops' data is tied low and their outputs feed only
       the scan chains, so the checks see no output that depends on them
       with ``scan_en`` at 0. The check matches the renamed register by its
       function.
     - Sign-off ``equiv`` and ``rtl`` of ``cib`` and ``cib_eco``
   * - DR-41
     - minor
     - The ECO's new register takes a chain place, and ``discard_set``'s and
       ``hold_set``'s outputs move to new nets, so the chains could differ
       between revisions.
     - The spare flip-flops were stitched with the base, and the ECO keeps
       every chain as it is (its chain list is the base's). Each register
       keeps its scan path.
     - Scan shift simulation through every chain of both revisions (own
       scripts)
   * - DR-42
     - minor
     - Routing only the changed nets is not guaranteed: the router may move
       other wires near the edit, and the frozen check counts cells alone.
     - The ECO reports the nets that it edited and the nets whose wiring
       changed, with the layers. Still open: the router also reroutes some
       neighbouring nets, which the ECO reports but does not prevent.
     - ECO figures, sign-off ``routing`` of ``cib_eco``
   * - DR-43
     - minor
     - An integrator needs the spares' area, leakage and clock power, and
       144 of them are SLVT, which leak and count against the level's 25%.
     - ``make report-spares`` gives their count, area, leakage and the clock
       power of the spare flip-flops at the typical corner, and the
       specification and README give them. The layout target check counts
       the spares in the SLVT share.
     - ``make report-spares``, ``make layout-targets`` (run record 013)
   * - DR-44
     - minor
     - The ECO's hold repair pads every end under 5 ps, but in release 1.3 it
       found none, while the extraction of its routed result read +2.2 ps
       at FF in both modes (flat timing and the hand-off timing) and
       sign-off +2.4 ps. The end is the scan input of
       ``u_read_engine.more``, behind ``discard_set``. Its net is the ECO's
       own edit: ``discard_set``'s output moves to a new net that takes its
       scan successor's input straight, where the base's path ran through
       five buffers and inverters (53 ps at FF, 56.4 ps of hold slack). The
       two clock leaf nets are the base's, wires included, so the router's
       rewiring (373 nets changed for the 119 edited) plays no part. The
       repair asked the timer for ends under ``5e-12`` in the session's
       unit, which is the libraries' ps, so it looked for ends under 0 ps,
       and it timed only the router's own look after the edits, which
       prices a selection of nets, and only the ``func`` mode.
     - The ECO changes its margins to the session's unit before it compares
       them. From the setup recovery on, it times the extraction of the
       detailed routes (``extract_for_timing``, every net priced) in the
       ``func`` and ``shift`` modes at SS and FF, each mode with its own
       constraints, pads every end under 5 ps in any of the four with the
       nearest free spare ``HB1xp67``, routes the pad, and extracts and
       times again. It writes the worst setup and hold of each mode and
       corner, and any end left under 5 ps with the nearest free delay cell,
       to ``eco_figures.txt``. On the release base it padded the one end,
       2.18 ps on its extraction, with ``spare_decision_1_hb1xp67_0`` (SLVT,
       4.4 um away); its extraction then read 8.9 ps at FF in both modes, at
       the scan input of ``spare_decision_0_flop``, and setup 16.9 ps at SS.
       Sign-off hold of ``cib_eco`` went from +2.4 to +7.8 ps at FF in both
       modes, now at ``D`` of the CONTROL bit's spare flip-flop (the scan
       input of ``u_read_engine.more`` from +2.4 to +16.6 ps), and setup
       stayed at +17.1 ps. The frozen counts stay 0, with the base layers
       unchanged, 375 nets' wiring changed, and the loop keeps 59.4 ps.
       Still open: the margin does not cover the ``lite_clk`` to ``clk``
       crossings, where sign-off reads the CONTROL bit's flip-flop at
       7.8 ps and the ECO's view 18.2 ps.
     - ``eco_figures.txt`` of ``make eco``; sign-off ``slack``,
       ``electrical`` and ``frozen`` of ``cib_eco``; flat timing of the ECO
       revision (``make flat-timing REVISION=eco``: hold 8.9 ps at FF in
       both modes); ``make report-loop``
   * - DR-45
     - minor
     - The spare grid's reach was one figure for the band, and no map of each
       cell's distance to a spare was made (DR-37). The crossbar cells west
       of the band, the egress FIFO's logic on the east and the register
       block lie outside the grid's column, so a second change there could
       find its functions beyond the ECO's buffer reach with nothing to
       tell.
     - ``report_spares.tcl`` gives, for each unit of the top (order queue,
       read engine, crossbar, egress FIFO, register block and top glue),
       the largest and the mean distance from its cells to the nearest free
       spare of each function, and the share of its cells over
       ``ECO_BUFFER_REACH`` (15 um). Cells take their units as the pictures
       give them: by their names where synthesis kept a unit's prefix, else
       by the named cells in their fan-out and fan-in, and port and scan
       buffers, the clock tree and unlinked cells are the top glue. The
       script finds units, spares and functions by query. On the ECO
       revision the cells of the band's units lie up to 34 to 49 um from
       the nearest free ``NAND2x1`` (mean 11 to 29 um), and up to 59 to
       80 um from an ``AOI21x1``. Over 15 um from a ``NAND2x1`` lie 97% of
       the egress FIFO's cells, 79% of the crossbar's, 60% of the order
       queue's, 53% of the register block's and 27% of the read engine's.
       The specification's "Reach" gives the map and where a second change
       of the rule's size would not find its functions within the buffer
       reach: the egress FIFO, the crossbar, the order queue and the top
       glue, and ``AOI21``, ``OAI22`` and ``AO22`` nearly everywhere.
     - ``make report-spares`` on both revisions
       (``build/cib/report_spares.txt``, ``build/cib_eco/report_spares.txt``)
   * - DR-46
     - serious
     - An empty read follows the read of a word with a double-bit error in
       the same lane. The syndrome stage no longer loads on an empty read,
       so it still holds that word and its syndrome. If nothing cleared
       them after the stage, ``rd_data`` would return the old word,
       ``rd_fatal`` would rise again and the uncorrectable count would go
       up twice. An empty first read after reset would return unknown data.
     - The read's empty flag (``syndrome_word``) stays on the free-running
       clock with its reset, and clears ``rd_data``, ``rd_fatal`` and both
       ECC events of an empty read, whatever the syndrome stage holds. The
       specification's lane section says so.
     - ``make unit``: the lane unit testbench's empty reads after a single-
       bit and a double-bit error word and as the first read after reset,
       in four states; ``make check-cases-unit`` fails it on a read port
       without the clear; ``+test=ecc`` and ``+test=admission`` in the
       lockstep comparison against release 1.3
   * - DR-47
     - serious
     - If the pair registers of the crossbar loaded on the read engine's
       issue of a beat and not in the cycle its data returns, a one-beat
       packet after an idle gap would take the lane's previous word, which
       ``rd_data`` now holds between reads.
     - The read engine's beat registers are the stage that meets the lanes'
       read data registers, so ``beat_valid`` is high exactly when the
       selected lane's ``rd_data_valid`` is. The specification's crossbar
       section states it.
     - the assertion ``lane_in_step`` of ``u_crossbar`` in every bench and
       lockstep run; ``make lockstep-release`` on the RTL and the final
       netlists of both revisions
   * - DR-48
     - serious
     - If the packer's gated chunk registers held the realignment's carry,
       or the store stage held the macros' write enables, a start beat's
       bytes would be lost, or the last chunk's word would be written again
       in every cycle after it.
     - The carry (``pending_bytes``) is not gated, and the write enables
       (``store_enable``) stay on the free-running clock with their reset;
       only the chunk's bytes, last flag, position and address and the
       store stage's data, select, address and check bytes are gated. The
       specification's clock gate section lists what stays on the free
       clock.
     - ``+test=rules``, ``+test=admission`` (disable in mid-packet) and
       ``+test=zero`` in the lockstep comparison against release 1.3; the
       sign-off mutants of ``cib_lane``
   * - DR-49
     - minor
     - ``beat_valid`` now also drives the enables of the crossbar's pair
       and description gates. If it fed back into the decision, the added
       load would lengthen the decision loop.
     - ``beat_valid`` is loaded by the decision and feeds no loop register,
       so the loop does not see its load. The loop margin is measured on
       the routed base.
     - ``make loop-margin`` at SS on the base (100 ps asked)
   * - DR-50
     - minor
     - A gate's clock pin sees the clock before its bank, by the depth of
       the branch behind it, so its enable has less than a cycle. The
       record FIFO's single gate drives 121 flip-flops and its enable lies
       on the lane's record path.
     - Every gate's enable is timed as a clock gating check at SS, and the
       layout places each gate by its bank. The specification states both.
     - sign-off's ``slack`` check (setup, gating included) at every level
   * - DR-51
     - minor
     - The clock figures of the specification came from release 1.2, before
       175 gates were added to each lane and about 300 to the top. A longer
       lane tree would change the delay buffers at the lane clock pins and
       the lane-to-top paths.
     - The clocking table gives release 1.4's figures, and the lane clock
       pin rule is applied to the new trees by the clock tree stage.
     - flat timing across the hierarchy (``make flat-timing``) and sign-
       off's port register skew on release 1.4's layouts
   * - DR-52
     - minor
     - The gated registers have no reset and stay unknown until their first
       load, where release 1.3 loaded them every cycle. One that reached a
       control output while its valid is low would show an unknown value.
     - Only data registers are gated. Every valid, write enable and empty
       flag stays on the free-running clock with its reset, so every
       control output is known from reset on.
     - the four-state check (``make xcheck``) on both revisions
   * - DR-53
     - minor
     - A synthesized gate whose test enable the layout missed would stop
       its bank in ``shift``, and a chain through it would break.
     - Every gate, inferred or explicit, has ``scan_en`` on its test
       enable.
     - the scan shift simulation through every chain of both revisions
       (``make scan-shift``), and shift-mode hold at FF in sign-off
   * - DR-54
     - minor
     - A spare flip-flop that the ECO binds could stand on a leaf behind
       one of the new gates, and would then load only when that gate opens.
     - The spare flip-flops stand on ungated leaves of the register tree,
       which ``flow/scripts/top_spares.tcl`` chooses, and no gate of this
       release lies between them and the clock.
     - ``make lockstep`` and ``make lockstep-release`` on the ECO revision;
       the ECO's own bench runs
   * - DR-55
     - note
     - A group of starts that crosses a group of eight rows would open the
       wrong gate if the banks shared one write row, and an entry would be
       lost.
     - Each bank keeps its own write row, and its gate's enable is that
       bank's write with the top bits of its row.
     - ``+test=mixed`` and ``+test=workload`` in the lockstep comparison
       against release 1.3, and the sign-off mutants of ``cib``
   * - DR-56
     - minor
     - The discard register's path figures were synthesis's estimates,
       which moved by about 25 ps without a change in the loop.
     - The routed figures decide. The run record gives the discard paths
       and the loop on the routed base and ECO.
     - ``make loop-margin`` on both revisions; sign-off's ``slack`` on
       ``cib_eco``
   * - DR-57
     - note
     - The queue's banks were said to write on about 11% of cycles, fewer
       than the 14% of cycles with a record in each lane.
     - Entries that go straight to the output stage while the array is
       empty are not written, which the specification now says.
     - the workload run's activity in ``make report-power``
   * - DR-58
     - minor
     - Neither the power saved nor the cost of the new gates' own clock
       pins was shown, and nothing said how the workload's activity reaches
       the inferred gates, which the RTL does not hold.
     - The specification's power section gives the breakdown of release 1.3
       and 1.4 by group and unit, from a gate-level run of the final
       netlists, which holds every gate.
     - ``make report-power`` and ``make report-power-idle`` on both
       revisions; sign-off's ``power``
   * - DR-59
     - note
     - "No top port changes" left open what the lane's own ports and the
       egress streams do while their valids are low.
     - The specification says that the lane's ``rd_data`` now holds between
       reads and that ``rd_fatal`` is low while ``rd_data_valid`` is low.
       The interface says that every egress signal is driven in every cycle
       as release 1.3 drives it.
     - ``make lockstep-release``, which compares every port in every cycle
   * - DR-60
     - minor
     - The base kept 110.6 ps on the decision loop, but the ECO's loop
       missed by 13.3 ps from lane 0's head record flag (``first[112]``):
       the repairs had sized that register to an ``SDFHx1`` by its base
       load, and it drove the ECO's new load of about 20 fF with a slow
       edge after a 191 ps clock-to-output delay.
     - The 16 head record flag registers (``first`` and ``second``, bits
       112 and 113, of each lane's prefetch) become ``SDFHx4``
       (``SPARE_FLAG_MASTER``) after global placement, and are held at that
       size once the tree is built, so the repairs and the recovery keep it
       (``flow/scripts/top_spares.tcl``, ``flow/scripts/cts_finish.tcl``).
     - ``make loop-margin`` on both revisions in the second release 1.4
       run: +111.0 ps on the base, +53.0 ps on the ECO revision (run
       record 014)
   * - DR-61
     - minor
     - The base closed the register block's read data with 69 to 77 ps of
       setup, and ten hold buffers stayed on the paths from
       ``request_word`` to ``read_data``, which the hold trim leaves on
       paths with more than 20 ps. The ECO's read of CONTROL bit 8 costs
       about 117 ps there (a larger load on ``request_word`` and the AND
       gate, two spare gates and their wires), and it missed by 40.1 ps.
     - The flow closes the register block's read data ``READ_DATA_RESERVE``
       (150 ps) early, as a setup uncertainty on those registers' clock pins
       in the flow's constraints only; sign-off and the hand-off
       constraints do not hold it (``constraints/cib.sdc``).
     - sign-off's ``slack`` on ``cib_eco`` (+3.8 ps) and ``make
       flat-timing`` on the ECO revision (+3.5 ps) in the second release
       1.4 run
   * - DR-62
     - minor
     - Sign-off times the top with the lanes' views and counts the port
       budgets from the mean arrival at the top's registers, but flat
       timing counts the lanes' registers too, whose mean arrival is about
       27 ps later. The ``tready`` paths into the egress FIFO's clock gate
       enables, which sign-off read at +6.4 ps, missed flat by 32.4 ps.
     - The layout flow tightens the ingress and ``tready`` budgets by the
       move of the mean when the lanes' registers are weighed in, plus a
       20 ps margin (``FLAT_INPUT_SHIFT``, ``flow/scripts/tree_constraints.tcl``);
       sign-off and the hand-off constraints keep the locked budgets.
     - ``make flat-timing`` on both revisions in the second release 1.4
       run: +10.5 ps on the base, +3.5 ps on the ECO revision
   * - DR-63
     - minor
     - The threshold swap on the routed top takes every cell of a late path,
       its launch clock buffers and gates too. In the second release 1.4
       run it moved the clock cells above the egress output stage's
       ``head`` banks to LVT and SLVT, and 38 of those registers, which
       drive the output ports, were clocked 51.7 ps before the mean arrival
       at SS, past the 45.45 ps (5% of the period) that the integrator's
       port budgets allow. Keeping clock cells out of the swap altogether
       gave up the early clock of the discard and hold registers that pays
       for the 330 ps discard reserve.
     - After the swap, ``vt_port_skew_guard`` (``flow/scripts/vt_swap.tcl``)
       measures every register on a port path against its clock's mean
       arrival as sign-off does, and moves back one threshold voltage, a
       round at a time, the swapped clock cell nearest the leaf of each
       register that is more than 36 ps early (``VT_PORT_SKEW_BAR``,
       ``flow/cib/route.mk``). A clock gate is moved back only where its
       own enable keeps its setup slack above 0 ps or loses none, since
       its threshold voltage sets that setup time too; otherwise the
       buffer above it is taken. The stage's log reports the offsets again
       once the repair and the recovery are done.
     - sign-off's ``clocks`` on ``cib`` and ``cib_eco`` in the fourth
       release 1.4 run (commit e569846): port skew 34.3 ps at SS; with
       its ``slack`` (+16.2 / +4.5 ps), ``make flat-timing`` (+10.6 /
       +3.6 ps) and ``make loop-margin`` (+114.0 / +55.6 ps) on both
       revisions

   * - DR-64
     - serious
     - Every register below a swapped clock cell is clocked early, not only
       those on port paths, and the paths it launches to registers outside
       that subtree lose the same amount of hold. Scan shift hops, timed
       only in the shift mode, are the most exposed.
     - The routed repair after the guard times hold at SS and FF with the
       scan enable free, so shift paths get hold buffers too
       (``flow/scripts/tree_constraints.tcl``); the specification now says
       so. No change of the flow.
     - sign-off's ``slack`` on ``cib`` and ``cib_eco`` in the fourth
       release 1.4 run, func and shift at SS, TT and FF: hold +12.6 and
       +7.4 ps; ``make flat-timing`` shift mode at FF, +12.7 and +7.5 ps
   * - DR-65
     - serious
     - The swap may take clock cells whose delay is designed: the lane clock
       pins' delay buffers and the ``lite_clk`` delay buffers that make
       ``LITE_CLOCK_LAG``. A faster ``lite_clk`` root shortens the lag, and
       hold repair then pads the register block's request paths, which have
       one ``clk`` period. In the signed-off top the six ``lite_clk`` delay
       buffers, placed as RVT, are LVT; the lane pins' buffers stayed RVT.
     - Open. The swap should leave the designed delay cells alone
       (``lane_clock_delay*``, ``lite_clock_delay*``); release 1.4 does
       not, and the README lists it.
     - sign-off's ``slack`` in the fourth run (the ``lite_clk`` to ``clk``
       reads pass setup and hold in both revisions) and ``make
       flat-timing``, lane edges +31.1 ps setup at SS and +26.8 ps hold at
       FF
   * - DR-66
     - serious
     - The specification's clock figures (mean arrival 521 ps, port register
       skew 27.9 ps) came from an earlier layout, before the swap took clock
       cells and before the guard, so an integrator would budget from
       another layout's numbers.
     - The "Clocking" table gives the signed-off layout's sign-off figures
       (``clk`` mean 442.8 ps, ``lite_clk`` 427.8 ps, clock skew 96.2 ps,
       port register skew 34.3 ps, both revisions within 0.1 ps). The
       hand-off SDC counts the port budgets from the routed layout's own
       mean, so it follows the layout.
     - the sign-off reports of the fourth run (``clock_arrival_*`` and
       ``port_skew_ns``); ``make handoff`` SDC check of that run
   * - DR-67
     - minor
     - The guard's loop was not stated as closed: which registers form the
       mean, at which corners, whether late registers are checked, and what
       stops it when no swapped cell is left.
     - The specification states the mean (every register of the clock,
       macros and clock gates aside, at SS and FF), the round limit
       (``VT_PORT_SKEW_ROUNDS``, 12), the warning when an early register has
       no swapped cell left (FLW 987), and that late registers are reported.
     - the route stage's log of the fourth run (FLW 986: -34.6 and +16.8 ps
       after the stage); sign-off's ``clocks``
   * - DR-68
     - minor
     - Each cell moved back gives up setup that the swap bought, on ends
       under the 20 ps aim, and a register may stay up to 36 ps early, which
       the ``tready`` capture paths pay for.
     - The guard runs once, after the last swap round and before the routed
       repair, which recovers setup; the swap does not run again. The
       specification states the order.
     - ``make flat-timing`` in the fourth run (+10.6 and +3.6 ps at SS,
       ``tready`` paths included) and sign-off's ``slack``
   * - DR-69
     - minor
     - Where a gate cannot go back, "the buffer above it" could be a buffer
       that the swap never moved, and the move is not checked for slew,
       load or the gate's enable hold; the enable may be left at 0 ps.
     - The walk takes only cells that the swap moved, never past their
       threshold voltage before the swap (the specification now says "the
       next swapped cell"). A flavor change keeps the footprint and pins;
       the routed repair that follows works every enable toward 10 ps.
     - sign-off's ``electrical`` (13 of 13) and ``slack`` (the gating
       checks, setup and hold) on both tops in the fourth run
   * - DR-70
     - minor
     - It was not stated whether the ECO revision swaps clock cells or runs
       the guard, and its port register figure was not given.
     - The metal-only ECO swaps no cell and keeps the base's tree; its new
       register is a spare flip-flop already on the tree. Its port register
       skew, 34.3 ps, is in the README and run record 014.
     - sign-off's ``frozen`` (0 added, removed, resized, moved) and
       ``clocks`` on ``cib_eco`` in the fourth run
   * - DR-71
     - minor
     - Clock cells that the swap made faster stay so after the recovery, and
       their threshold voltage mix and leakage were not given.
     - No change: the own power report gives the clock network's leakage,
       2 uW of the block's 7.364 mW, so the swapped clock cells cannot
       account for the leakage miss.
     - ``make report-power`` in the fourth run, group table
   * - DR-72
     - minor
     - The guard's 9.5 ps allowance to sign-off was asserted, not measured,
       and computing sign-off's figure inside the flow could drift from it.
     - The specification records the measured differences of the flow's
       reading and sign-off's (at most 0.6 ps in three layouts). The guard
       is a repair aim that uses the constraints' own arrival procedures;
       the verdict is sign-off's.
     - sign-off's ``clocks`` in the third and fourth runs (36.2 and 34.3 ps)