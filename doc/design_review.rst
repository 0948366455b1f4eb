Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it.
A second reading of the plan later added the cases R1 to R4, and the first idle power measurement added R5.
The cases R6 to R15 came from the closure of the first full layout (runs r09 to r11): the surviving mutants, the
clock slew limit, the timing of the metal fill, the hold repair cells, the power map and the timing exceptions.
R16 to R18 came from the power tables of release 1.0 (run r14) and of the first layouts of release 1.1, and lead
release 1.1's power recovery.
Each row gives the failing case, its severity,
the fix and the bench run or flow run that covers it. Runs are those of the top-level testbench
(``+test=NAME``) unless a flow stage is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A write is followed 20 ns after its last edge by ``spi_cs_n`` rising. The chip-select reset cleared
       the held word and its request toggle before the core took them, and a toggle reset to 0 made a second
       write.
     - serious
     - The held word and toggle are reset by ``rst_n`` only. The shift register is reset by ``spi_cs_n``
       and stays reset after ``rst_n`` until ``spi_cs_n`` has been high once.
     - ``spi``, ``resets``
   * - D2
     - Scores 20, 120, 150, 40, 130, 90, 30, 30, 30 with thresholds 100 and 50 and a merge window of 3. The
       merge rule kept one pulse while the split rule cut it at 130.
     - serious
     - A split needs a rise after a fall that stayed at or above the low threshold. A dip below it is
       governed by the merge window alone.
     - ``merge_split``, model self-test
   * - D3
     - In the power-virus load both lanes close far more events than the bus carries. A fixed priority never
       granted lane 1.
     - serious
     - Round-robin merge, lane 0 first after reset.
     - ``hold_overflow``, ``workload``
   * - D4
     - BIST started during traffic accessed the macros around the change of ``A_BIST_EN`` and built events
       from test patterns.
     - serious
     - BIST holds the input, lanes and output in soft reset through the test and the sweep after it.
       ``A_MEN`` and ``A_BIST_MEN`` are 0 a cycle either side of each change, and ``A_BIST_CLK`` shares the
       lane's gated clock.
     - ``bist``
   * - D5
     - With overflow and ``event_hold``, which event is dropped follows the phase of two clocks, so an exact
       comparison fails on a correct netlist.
     - serious
     - Runs with overflow or hold check each lane's events as an in-order subsequence of the model's, with
       the missing count equal to the drop counter. An assertion holds that an event is dropped only at a
       full queue.
     - ``hold_overflow``
   * - D6
     - A deselected chip drove ``spi_miso`` against the selected one.
     - serious
     - ``spi_miso`` is a tri-state pad driven only while ``spi_cs_n`` is low.
     - ``spi``
   * - D7
     - The IR-drop budget used 1.2 V where the targets hold at 1.08 V.
     - serious
     - Power and IR drop are analysed at the slow corner. The limit is 1.6% of 1.08 V at the simulated load.
     - sign-off ``ir``
   * - D8
     - The gaps beside the 512x32 strip are 155 um, not 200 um.
     - minor
     - The floorplan stage counts the crossing nets against the tracks of each gap.
     - floorplan stage
   * - D9
     - Hold into the macros needs delay cells that the area estimate lacked.
     - minor
     - ``A_BM`` and ``A_BIST_BM`` are tied high, which nearly halves the driven pins, and the channels keep
       room for the delay cells.
     - placement and hold repair
   * - D10
     - The first frame start after each sweep counted as a frame error.
     - minor
     - The first frame start after a sweep starts beat 0 and is no error.
     - ``frames``, ``registers``
   * - D11
     - The chip-select reset was not blocked in shift mode, so the SPI registers shifted constants.
     - minor
     - ``test_mode`` blocks that reset.
     - scan shift simulation
   * - D12
     - A soft reset in the middle of an event cut it short.
     - minor
     - A soft reset waits for the serializer to finish the event. After ``rst_n`` the board discards an
       event of fewer than four beats.
     - ``resets``
   * - R1
     - Frame-alternating samples give every well the same history, so the datapaths stay still and IR drop
       signs off on too small a load.
     - serious
     - The workload alternates samples between consecutive wells of each lane and bank as well as between
       frames, and keeps ``event_hold`` low in the power window.
     - ``workload``
   * - R2
     - The sample format was not stated, and unsigned logic turns a quiet well at -5 into a full-scale
       pulse.
     - serious
     - Samples, scores, thresholds, area and moment are two's complement. Bits 11:0 carry the even well.
     - ``detect``, model self-test
   * - R3
     - Soft reset and BIST waited for the serializer, which never answers while ``sensor_clk`` is stopped.
     - serious
     - The wait ends after 64 core cycles. The link side is reset asynchronously and released when its
       clock runs.
     - ``sensor_stop``
   * - R4
     - ``rst_n`` just before the fourth beat's capture edge cleared the data registers at different times
       while ``event_valid`` was still seen high.
     - serious
     - The data registers have no reset. Only ``event_valid`` and ``event_first`` are reset.
     - ``resets``
   * - R5
     - With the sensor paused, the lane gates closed but 964 flip-flops of the event queues and the output
       FIFO stayed on the free core clock and 565 of the input FIFO on the free link clock. Standard-cell
       power read 22.5% of the full load on the routed design, against 15%.
     - serious
     - Each lane's event queue, the output FIFO's storage and the input FIFO's storage get a clock gate of
       their own, enabled by the lane's event offer, by waiting events and by an arriving beat. The clock tree
       stage feeds the storage gates and the east link tree by trunks of their own. The routed layout reads
       8.99%.
     - ``check-idle``, run r07
   * - R6
     - A storage clock gate that took the inverted clock wrote each queue entry half a cycle early. No port
       shows it, because the reader never takes the entry being written.
     - minor
     - Each clock gate asserts that its output rises only while its source clock is high.
     - every run, RTL only
   * - R7
     - A lane's sweep flag without its reset, or stuck at 0, changes only the lane's idle clock edges.
     - minor
     - The lane asserts, between clock edges, that the flag is clear in reset and set once the sweep is past
       its first address.
     - every run, RTL only
   * - R8
     - The memory wrappers' ``!bist_en`` term is redundant, so no test can show its loss.
     - minor
     - Each wrapper asserts that ``bist_en`` is high only inside its reset, and a proof shows the 512x32
       wrapper's pins unchanged without the term.
     - every run, ``make proof-interlock``
   * - R9
     - D5's fix names an assertion that an event is dropped only at a full queue, which the RTL did not hold.
       A queue that dropped and counted events at three entries passed every run.
     - serious
     - The output unit asserts it for both lanes.
     - fault ``early_drop``, ``hold_overflow``
   * - R10
     - The clock pads below the strips drove a wire round the macro: ``clk_core`` 0.34 ns and ``spi_sclk``
       0.29 ns of slew at the slow corner, and the link multiplexer 0.33 ns into five loads, against the
       specification's 225 ps.
     - serious
     - ``clk_core`` and ``spi_sclk`` take the first south pads, below the gap west of the strips, each with
       its first buffer at the core's edge, and a buffer beside the link multiplexer takes its loads.
     - ``check-slew``, runs r09 and r11
   * - R11
     - Metal fill at the rules' 0.42 um took up to 0.50 ns of setup slack at the slow corner, which neither
       the flow's nor sign-off's extraction sees.
     - serious
     - Fill keeps 1.68 um from clock nets and nets under 1.0 ns of slack, and the routed repair takes the
       wires of near-critical nets at 20% more capacitance.
     - ``check-fill``, runs r10 and r11
   * - R12
     - The flow timed with the kit's cell Liberty (revision 0.1.4) and sign-off with the platform's (0.1.3):
       on r08 the flow's own timing gave 0.096 ns of setup where sign-off gave 0.419 ns.
     - serious
     - The flow reads the platform's cell and 512x64 views, as sign-off does.
     - run r09
   * - R13
     - Hold repair with 0.1 ns in hand on the placement's wire estimate put in 3,034 cells, and the repaired
       paths kept 0.17 to 0.32 ns of hold slack after routing.
     - minor
     - 0.05 ns in hand after the clock trees, with the routed repair's own margin after routing.
     - ``make hold-cells``, run r09
   * - R14
     - Six crossing bounds reached further than their reasons, for example ``rst_n`` with no ``-to`` and the
       FIFO words bound to a whole clock.
     - minor
     - Each bound names the registers that its reason covers.
     - ``exception-report``
   * - R15
     - The hold chains of the sensor inputs made the densest tile of the die, 6.0 times its region's mean.
     - minor
     - A site of padding beside every delay cell. The power map judges each tile against its channel's
       current-density limit.
     - ``power-map``, run r11
   * - R16
     - Over the power-virus window the FIFO words and the event queue entries clock every cycle while each
       is written once in 16, 4 or 4 writes (run r14's power table: 1.47 mW in the input FIFO's 512 storage
       flip-flops, 0.96 mW in the output FIFO's 256 and 0.63 mW in the queues' 512, with their clock tree on
       top). The drop and frame error counters, 64 flip-flops, clock every cycle and change only on a drop,
       an error or a clear.
     - power
     - A clock gate for each word and entry, behind the unit's storage gate, enabled by that word's own write.
       One gate for the input unit's counters and one for the output unit's drop counters.
       The write enable stays in the register's data path, so the function is unchanged also with the gates
       open in test mode.
     - ``proof-power-rtl`` against release 1.0's modules, the bench on the RTL and both netlists,
       ``latency``
   * - R17
     - The macros took their clock one buffer before the flip-flops at their pins, and their 0.3 to 1.0 ns of
       input hold took 896 delay cells (run r14: 0.62 mW over the power-virus window).
     - power
     - Each macro takes its clock from its lane's tree about 0.9 ns at the slow corner ahead of the read data
       flip-flops, still behind the lane's gate. The read path gains the same time, and the address and write
       data, which had over 5 ns to spare, lose it.
     - CTS stage log, ``hold-cells``, sign-off's timing
   * - R18
     - Each lane's 64-bit event register loads the closing record of every beat, while the queue takes it only
       with ``event_valid``, about one cycle in three under full load (layout r14f's power table: 0.79 mW in the
       two registers).
     - power
     - A clock gate enabled by the event offer itself. Between events the register holds the last event, which
       nothing reads.
     - ``proof-power-rtl`` through the output unit, the only reader, against release 1.0's decision unit;
       the bench, ``latency``

Release 1.2 review
------------------

The plan of release 1.2, ``MIN_COUNT`` added by an ECO on release 1.1's routed layout, was read against the
requirements and release 1.1's RTL, bench, constraints and flow before any change was made, looking for faults in
normal traffic, at limits and mode changes, and against the budgets. It gave the cases E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The frozen bench's register run writes ``pattern ^ address`` to every address and expects 0x07 to read
       0. With ``MIN_COUNT`` there the first pattern reads back 0x0004. A write that overlaps streaming beats
       needs a write operation that does not park the sensor, and the bench already has its twelve runs.
     - serious
     - The frozen bench stays as it is. ``eco/bench.patch`` gives the ECO's copy the register (reset 0, write
       mask 0x003F), a write during streaming and the new cases, within twelve runs.
     - the ECO's bench (``registers_spi``, ``min_count``, ``min_count_full+min_count_live``); planted fault
       ``eco_read_zero``
   * - E2
     - After the sweep and before the first frame the host writes 5 to 0x07. The lane, BIST and queue gates pass
       no edge then, and the nearest leaf buffers of the middle channel belong to those trees, so a bit on one of
       them loses the write and short events pass.
     - serious
     - The six bits hang on the register file's own gated tree: each on the clock leaf of ``THRESH_LOW``'s bit of
       the same number, found by query in ``eco/eco.tcl``, and reset like the other configuration registers.
     - sign-off's ``equiv`` (each register's clock source and edge against the patched RTL's) and ``frozen`` (the
       clock tree's only change is the six flip-flops, listed); the ECO's bench writes the register after reset
       and before the first frame (``min_count``)
   * - E3
     - The crossing constraints name every load of the SPI slave's held word. The new D pins are not among them,
       so the path from ``clk_spi`` is timed as a related-clock path and fails setup and hold in the functional
       and BIST modes.
     - serious
     - ``eco/constraints.patch`` adds ``u_core.u_regs.min_count*/D`` to the held word's loads, with the reason the
       list already gives.
     - sign-off's ``slack``, ``crossings``, ``exceptions`` and ``constrained`` on the ECO's configuration; the
       ECO's edit stage, whose own timing before the constraints saw the new pins showed setup -1.17 ns there
   * - E4
     - The chains hold 670 and 671 flip-flops. Six flip-flops on the nearest chain would make it 676 or 677,
       against the specification's one flip-flop and the floorplan check, and six more scan-enable pins on one
       net pass that check's load limit of eight.
     - serious
     - One new flip-flop in each of six chains, the shortest first, and a buffer of their own for the scan-enable
       pins, fed where the scan enable's tree has a load to spare. The chain lengths are written in the form
       that the scan check reads.
     - ``check-floorplan`` on the ECO's database (chains of 671 and 672, at most eight loads a net),
       ``check-scan`` on its netlist
   * - E5
     - "Ports equal to release 1.1's with ``MIN_COUNT`` at 0" cannot be proved as planned: the equivalence tool
       holds inputs, not registers, a write and read of 0x07 differ by design, and in shift mode six chains are
       longer.
     - moderate
     - Prove a copy of the patched RTL whose register reads 0 (in both lanes and at 0x07) equal to the frozen
       RTL with ``test_mode`` and ``test_scan_en`` at 0, for the functional and BIST modes only.
     - ``eco-proof-tied`` and its bad inputs in ``eco-proof-tied-fault``, in CI

Lesser points of the same review, each handled in the ECO: the ECO writes its own fill keep-out list from its own
timing, since the GDS step of release 1.1 reads the list of release 1.1's timing; the registers already on a clock
leaf that gains a flip-flop count as touched paths for setup and hold; touched nets are routed globally, and only
then in detail; and a one-sample pulse closes at the merge window plus one, so the interface document gives the
setting for a wanted pulse length.

Release 1.3 review
------------------

The plan of release 1.3, spare cells added by a stage on release 1.2's routed layout, was read against the
requirements, release 1.2's stages and configuration, the fill and floorplan scripts and the signoff command's notes
on the frozen check and on ECOs, looking for faults in ordinary operation, at limits and in the metal-only change
that the plan must allow. It found the base-layer fill free of metal. It gave the cases S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fix that uses a spare flip-flop moves its ``RESET_B`` from the tie to its neighbours' reset, but reset nets
       are held to the fanout limit and the group had no tie-high cell, so a spare flip-flop could be left unknown
       after reset and fail the four-state check.
     - serious
     - The spare report lists, for each group, the nearest net of every reset root within 200 um with a load to
       spare, and each group holds a tie-high cell.
     - ``views/release_1_3/spares.rst`` (54 reset rows in the 28 groups that have registers with a reset within
       200 um; one tie-high cell in each of the 48 groups), compared by sign-off's ``rebuilt`` check;
       ``check-fourstate`` on the layout with spares
   * - S2
     - "A clock leaf with a load to spare" ignored the domain, the gate and the slew: the nearest leaf can be
       another clock's or another gate's, and one more pin and 100 um of wire can pass the slew limit and move
       its other sinks' hold.
     - serious
     - The report lists the nearest leaf of every clock and clock gate whose registers lie within 200 um, keyed
       by both, with its slow-corner slew; a trial on a scratch copy prices one added pin and 100 um of wire.
     - the report's 253 clock rows (the worst leaf slew listed 0.106 ns); ``make spares-trial`` (run r54)
   * - S3
     - The group had no delay cell, so hold could not be mended in metal.
     - serious
     - Two ``sg13g2_dlygate4sd3_1`` in every group, and six in groups within 100 um of a macro's pin row.
     - the report's group table; ``spares/place.tcl``'s record
   * - S4
     - Routing the tie nets would move released wires: the router moves neighbouring wires and clock trunks on a
       full database.
     - serious
     - Only the tie nets are routed, on Metal1 and Metal2, in a scratch copy in which every other net's shapes
       near the groups are obstructions and every other signal net is taken out; the wiring is given to the real
       database from a record. ``nets_rerouted`` is bounded at the number of tie nets.
     - sign-off's ``frozen`` and ``goals`` (``nets_rerouted`` 348, the tie nets); ``spares-check`` (the bound
       equals the tie nets); the DEF's nets of release 1.2 compared one by one (run r53)
   * - S5
     - The group had no antenna diode, so a metal-only change could not mend an antenna fault on a long new wire.
     - moderate
     - Two unconnected ``sg13g2_antennanp`` in every group.
     - the report's spare table; ``spares-check`` (an unused diode on a net fails)

Lesser points of the same review, each handled in the stage: each lane's event-register clock gate has a group
within 100 um (lane 0: 8.5 um, lane 1: 56.5 um; ``spares-check``, whose ``gate`` bad input fails); the spare check
reads a list of spares in use, ``spares/used.txt``, empty in release 1.3; and a group spreads where its channel has
no room, with each group's outline in the report. One more point came up while building the stage: another net's
Metal2 over a spare's pins leaves no way for a tie wire on Metal1 and Metal2 to reach them (the first trial left
281 markers, run x53), so spares stand only in filler runs clear of other nets' low wiring, which makes the groups
in the channels between the macros spread up to 269 um.

Release 1.4 review
------------------

The review of release 1.4's plan (the event register's clock enable, by a metal-only change on release 1.3's final
database) read the plan against release 1.3's stage, its spare check and sign-off's ``frozen`` check. It gave the
cases M1 to M5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The gate's enable leaves the offer's net, which gains no spare input, so the plan held its wire, whose end
       still lands on the moved pin: a short between two nets, and once cut, one more rerouted net a lane.
     - serious
     - Every net that loses a pin is a changed net: its whole wire is taken off and routed again, and it is
       counted.
     - ``metal/change.tcl``'s record (8 changed nets, the old enable nets ``_05721_`` and ``net7442`` among them);
       the splice check's router markers (0) and sign-off's ``routing`` and ``lvs``; ``nets_rerouted`` bounded
       at 8
   * - M2
     - Release 1.3's scratch copy held only Metal1 to Metal3 near each group and took every other net out, so a
       long run crosses places where nothing is held and lands on another net's track.
     - serious
     - Every other net's wires and vias on Metal1 to Metal5 become obstructions over each changed net's region
       with a margin, and the spliced wiring is checked for shorts, spacing and antennas against the whole real
       database before the final stage.
     - ``metal/route.tcl`` (each net inside its region) and ``metal/splice.tcl`` (0 markers, 0 antenna
       violations), run r58; sign-off's ``routing``
   * - M3
     - Release 1.3's spare check fails unless the configuration's ``nets_rerouted`` bound equals the tie nets
       (348), and release 1.4's bound is its few changed nets.
     - serious
     - The spare check runs on release 1.4's layout with release 1.4's list of used spares and no configuration;
       a check of release 1.4 compares the bound with the stage's record.
     - ``metal-spare-check``; ``metal-bound-check``, its fault (a bound one over) and its cases (a record with one
       net fewer)
   * - M4
     - A lane-level proof cannot pass: each lane's SRAM models hold unreset words, so the two copies differ after
       reset.
     - serious
     - Prove the decision unit alone, the only module that the patch changes, on the same inputs from reset.
     - ``metal-proof`` (SymbiYosys, ``abc pdr``) and ``metal-proof-fault`` (the comparison inverted in the
       enable gives a counterexample on the event word)
   * - M5
     - The command's netlist leaves out unconnected cells, so a spare diode or tie-high cell that the change
       connects counts as added, and the enable pin's antenna allowance is shorter than a long run.
     - moderate
     - Mend antennas first by a jump to a higher layer beside the gate; raise the ``cells_added`` bound only by
       the record's count of connected diodes and tie-high cells.
     - the splice check's antenna count (0, with the long runs on Metal4 and Metal5); ``cells_added`` bounded at
       0, since the change connects two buffers whose inputs were tied in release 1.3

Lesser points of the same review: the power saving needs a run with pulses and ``MIN_COUNT`` set, with its own
power window, simulated on each netlist from the same stimulus (``+test=min_count_power`` and ``make
metal-power-saving``); the new clock-edge check would be empty in the extra bench's only run, whose samples are all
zero, so it is judged in that run with pulses, where it must count edges; and the timing trial also timed the
``event_valid`` register's own D path, whose net gains a load (run x54).

Faults of the input unit
------------------------

Two faults of the input unit were found after release 1.4 by working a continuous bus through a frame error, and a
false alarm of the SRAM model by pulling ``rst_n`` during BIST. Release 1.5 mends them in the RTL and the model and
is a new layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A continuous bus, a frame error after a first frame of 59 to 139 beats, then beats 1 to 299 of the new
       frame. While the unit waits for the lanes, the input FIFO refuses one beat, and the next word was loaded as
       the next expected beat without the refused count: every later beat of the frame went to the wells of the
       beat before it (566 of 600 wells wrong), and the next frame start counted a frame error that never
       happened.
     - serious
     - The word is numbered on from the next expected beat by the refused beats ahead of it, with the phase test
       on that number. A number past beat 1023 ends the frame.
     - second bench ``refused_beat_wells``; fault ``refused_beats_numbered_short``
   * - I2
     - The same bus with a frame of 15 or 16 beats after the first frame error and then a second frame start,
       which arrives while the unit still waits for the lanes and is refused. Only the lost-beat count reached the
       read side, so the frame start was no frame error and started no frame (398 wells wrong).
     - serious
     - Each word carries the refused beats before the first refused frame start, the number of refused frame
       starts and the refused beats from the last of them (specification, section Refused beats). A refused frame
       start counts as a frame error by the usual rule and starts its frame,
       after the wait for the lanes. A word that waits at the head has its counts marked taken.
     - second bench ``refused_frame_start``; fault ``refused_frame_start_lost``
   * - I3
     - ``rst_n`` for 100 to 200 ns during the march. ``rst_n`` clears the BIST enables as the lane clock gates
       close, and the SRAM model paired that change with the access of the last edge before the reset, 192 ns
       earlier in one run, and stopped the run.
     - moderate
     - The corrected model from the locked files leaves out a change made while the clock pauses for more than
       two periods and at least one period before the next edge. The RTL is unchanged.
     - second bench ``reset_during_bist``; fault ``bist_no_guard`` (a BIST without its guard cycle still fails)

Planted faults
--------------

Each serious case that a change to the RTL can show has a planted fault in ``tests/faults``. The sign-off
faults check applies each patch to a copy of the project and requires the bench to fail, while the bench
passes on the unchanged copy. The faults that only the second bench or the event-register clock check can show
name that command instead. The table gives the runs that fail with each patch and the first error they print. D7 and R1 have no planted fault, for the reasons given in
their rows.

.. list-table::
   :header-rows: 1
   :widths: 6 24 22 48

   * - Case
     - Planted fault
     - Runs that fail
     - First error
   * - D1
     - ``spi_chip_select_reset``: chip select resets the held word and its toggles again.
     - every run
     - ``registers_spi``: register 03 (after write): expected a5c0, read 0100. ``resets``: STATUS 0008 in
       the first access after soft reset, BUSY expected.
   * - D2
     - ``split_after_dip``: a rise after a dip below the low threshold splits the pulse.
     - ``merge_split``, ``detect``, ``sustained``
     - ``merge_split``: bus event 0 expected bc6c3800237fffa6 (well 1507, split), seen 028c38000a7fff42
       (well 20).
   * - D3
     - ``fixed_priority_merge``: lane 0 always wins the merge.
     - ``workload``, ``hold_overflow``
     - ``hold_overflow``: lane 0 granted twice in a row after a hold while both queues are full.
   * - D4
     - ``bist_without_soft_reset``: the soft reset is released when the BIST starts.
       ``bist_no_guard``: ``A_BIST_EN`` falls in the cycle after the last BIST access.
     - ``bist``, ``sensor_stop``, ``bist_fault`` (both faults)
     - ``bist``: the first fault trips the macro wrapper's assertion that ``bist_en`` comes only inside the
       block reset, and the SRAM model reports an access within a cycle of ``A_BIST_EN`` changing to 1. The
       second fault gives an access within a cycle of ``A_BIST_EN`` changing to 0.
   * - D5
     - ``uncounted_drop``: lane 1 loses events at a full queue without counting them.
       ``early_drop``: lane 1 drops and counts events at three entries.
     - ``hold_overflow``, ``workload`` (first fault); the output unit's drop assertion (second)
     - ``hold_overflow``: lane 1 lost 325 events but EVENT_DROPS1 reads 0.
   * - D6
     - ``miso_always_driven``: ``spi_miso`` is driven while the chip is deselected.
     - every run
     - spi_miso drives 0 while spi_cs_n is high, 14.1 ns into each run.
   * - D7
     - none
     - none
     - The fix lies in the corner and the limit of the IR-drop check, which the specification's limits set
       and the lock check guards, and going back to 1.2 V would only make the check easier to pass.
   * - R1
     - none
     - none
     - The fix lies in the workload stimulus, and a weaker stimulus only lowers the load that power and IR
       drop are judged on, so no check fails.
   * - R2
     - ``unsigned_samples``: the correlator extends samples as unsigned numbers.
     - ``detect``, ``merge_split``, ``frames``, ``hold_overflow``, ``resets``, ``workload``, ``sustained``
     - ``detect``: bus event 0 expected 3da428020d00012e (well 493), seen 000429ffff800000 (well 0).
   * - R3
     - ``drain_without_timeout``: soft reset and BIST wait for the serializer with no time limit.
     - ``sensor_stop``
     - STATUS.BUSY still set 8300 ns after the CONTROL write or rst_n (bound 656 core cycles).
   * - R4
     - ``reset_event_data``: ``rst_n`` clears the event data registers as well.
     - ``resets``
     - event_data changed to 0000 between event_clk edges.
   * - E1
     - ``eco_read_zero``: a read of ``MIN_COUNT`` at 0x07 returns 0.
     - ``registers_spi``, ``min_count``
     - ``registers_spi``: register 07 (after write): expected 0004, read 0000 (run r49).
   * - rule
     - ``eco_count_above``: only counts above ``MIN_COUNT`` pass, not those equal to it.
     - ``min_count``, ``min_count_full+min_count_live``
     - ``min_count``: bus event 0 expected 16042000057fff42 (well 176, count 2 with ``MIN_COUNT`` 2), seen
       76083000057ffe84 (well 944) (run r49).
   * - M
     - ``metal_enable_on_offer``: the event register's clock gate is enabled by the offer alone.
     - ``make event-clock``, run ``min_count_power``
     - took a clock edge for no event sent.
   * - I1
     - ``refused_beats_numbered_short``: a word after refused beats is numbered as the next expected beat.
     - second bench ``refused_beat_wells``
     - 598 events captured, 598 wells expected to close, 568 wells wrong.
   * - I2
     - ``refused_frame_start_lost``: a refused frame start counts as a refused beat alone.
     - second bench ``refused_frame_start``
     - FRAME_ERRORS 1 after two frame errors, the second refused at a full FIFO.
