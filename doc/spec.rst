Pipit-PDET specification
========================

Pipit-PDET is the pulse detector die of a single-molecule sequencer's sensor board. It takes one
baseline-corrected 12-bit sample per well and frame for 2,048 wells, two samples per beat of a 100 MHz
source-synchronous bus, and sends a 64-bit event for every pulse that it finds. Two identical detection lanes
each take one well per 115 MHz core cycle. Each lane correlates the well's last eight samples with boxcar
templates, decides with hysteresis whether a pulse is open, and closes an event when the pulse ends. The die
is built in IHP SG13G2 with a 75-pad ring and is implemented flat as the level ``pipit``, with the top
module ``pipit_chip`` and the core module ``pipit_core``.

The behaviour at the ports and registers is given in the interface document. This document gives the
structure, the clocking, the floorplan and the budgets that the implementation follows.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Clock
     - Function
   * - ``pipit_chip``
     - none
     - 55 signal pads, 12 core supply pads, 8 I/O supply pads, corners and fillers
   * - ``u_input``
     - ``clk_link``, ``clk_core``
     - Sensor capture at the pads, dual-clock FIFO, frame rules, issue of one beat per core cycle to both
       lanes, clear sweep, drop and frame-error counting
   * - ``u_lane0``, ``u_lane1``
     - ``clk_core``
     - Bank memory, sample window, correlator, decision, accumulator, write-back
   * - ``u_output``
     - ``clk_core``, ``clk_link``
     - Lane queues, round-robin merge, dual-clock FIFO, 64-to-16 serializer, hold input
   * - ``u_spi``
     - ``clk_spi``
     - SPI slave in mode 0
   * - ``u_regs``
     - ``clk_core``
     - Registers, counters, soft reset sequencer
   * - ``u_bist``
     - ``clk_core``
     - March C- test of all twelve SRAMs through their BIST ports
   * - ``u_clocks``
     - all
     - Reset synchronizers, test clock multiplexers, clock gates

Samples enter from the west and events leave to the east. Beat k carries wells 2k and 2k+1, so lane 0 sees
every even well and lane 1 every odd well, and both lanes work in lockstep on beat k.

Lane pipeline
-------------

Each lane keeps 148 bits per well: the last seven samples (84 bits) and the open-pulse record (57 bits of
state, chosen width, count, gap count, area, moment and merged flag, in a 64-bit field). Well k of a lane
lives in bank k mod 2 at address k/2. A bank is two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros and one
``RM_IHPSG13_1P_512x32_c2_bm_bist`` macro, 160 bits wide.

.. list-table:: Record layout
   :header-rows: 1
   :widths: 20 80

   * - Macro
     - Bits
   * - 512x64 low
     - Samples x1 to x5 in bits 59:0 (x1 lowest), state in bits 61:60
   * - 512x64 high
     - Samples x6 and x7 in bits 23:0, width index 26:24, count 32:27, area 50:33, merged 51
   * - 512x32
     - First moment in bits 22:0, gap count 26:23

Unused bits are written as zero. The moment and gap count are used last, so they sit in the 512x32 macros
of the middle strip, whose data needs a cycle to cross between the middle channel and the lane channel.

The edges below count from the edge that loads the issue register (e0).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Work
   * - e0
     - FIFO read, issue register loaded
   * - e1
     - Bank address and controls registered at the macro pins
   * - e2
     - SRAM read
   * - e3
     - Read data captured by flip-flops at the macro pins
   * - e3 to e8
     - Bank select, boxcar sums, gain multiply, threshold compares, maximum across widths, decision and
       accumulator
   * - e8
     - Write-back data registered at the pins of the 512x64 macros, written at e9
   * - e9
     - Event offered to the lane queue
   * - e10
     - Write-back data registered at the pins of the 512x32 macro, written at e11

A beat is issued only in a core cycle whose phase, a free-running toggle, equals k mod 2. The read edge
(e2) and the write edges (e9 and e11) are an odd number of cycles apart, so a bank never sees a read and a
write in one cycle. When the FIFO runs empty, the next issue waits at most one extra cycle for its phase.
The event enters the queue nine cycles after the FIFO read, inside the bound of 14 that the board's event
merger relies on. An assertion in the lane holds that bound.

The SRAM access takes 6.4 to 6.7 ns at the slow corner. Of the 8.696 ns period, 0.261 ns of uncertainty and
the 5% derates leave about 1.2 ns for the capture flip-flop's setup and the clock skew, so no logic stands
between a macro's outputs and its capture flip-flops, and those flip-flops are placed at the pins. The
macro inputs need 0.3 to 1.0 ns of hold. Each input is driven straight from a flip-flop at the pins. The
macro takes its clock from its lane's tree 0.9 ns (slow corner) ahead of those flip-flops, still behind the
lane's gate, so that most inputs hold without delay cells and the read path gains the same time. The address
and write data, which have over 2 ns to spare, lose it. Hold repair adds delay cells where the lead falls short.
``A_BM`` and ``A_BIST_BM`` are tied high because every write is a whole word, which nearly halves the driven
pins.

Memory BIST
-----------

The BIST drives every macro's BIST port from registers in the middle channel. Each SRAM wrapper compares the
word that its capture flip-flops took from the macro with the expected value that the BIST broadcasts, and
returns one mismatch bit. The read data of the twelve macros therefore never crosses the channels, and the
compare fits in one cycle after the capture.

Throughput
----------

The link supplies 200 million samples per second. The two lanes take 230 million, 15% more. The phase rule
costs at most one cycle after the FIFO runs empty, so the lanes keep up with a continuous link.

Workloads
---------

The testbench has two workloads. Each prints the start and end of its window, so that power is taken over the
window alone.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Load
     - Window and use
   * - ``sustained``
     - Sixteen frames back to back at the full link rate, with plain, long, merged and split pulses on a baseline
       of uniform noise within 32 of zero. Each of the 414 events on the bus is compared with the reference
       model.
     - The 14 middle frames (143.36 us). The throughput is measured here, and the power of normal operation.
   * - ``workload``
     - The power virus. Full-scale samples of alternating sign on every well split a pulse every few samples, so
       both lanes overflow their event queues and the event bus is saturated. ``event_hold`` toggles in the
       frames before and after the window. No sample may be dropped.
     - Four frames (40.96 us). Sign-off takes power and IR drop here, where the IR limit binds.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 52

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk_core``
     - port ``clk_core``
     - 8.696 ns
     - Lanes, FIFO read sides, registers, BIST
   * - ``clk_link``
     - port ``sensor_clk``
     - 10.0 ns
     - Sensor capture, FIFO write side, event serializer
   * - ``event_clk``
     - port ``event_clk``
     - 10.0 ns
     - Generated from ``clk_link``, same polarity, forwarded with the events
   * - ``clk_spi``
     - port ``spi_sclk``
     - 40.0 ns
     - SPI shift logic only
   * - ``clk_scan``
     - port ``clk_core``
     - 40.0 ns
     - Every register, in shift mode only

``clk_core``, ``clk_link`` and ``clk_spi`` are asynchronous to each other. Data crosses between them only
through dual-clock FIFOs with Gray-coded pointers, two-stage synchronizers, and handshakes whose held data
is qualified by a synchronized flag. Setup uncertainty is 3% of each period and hold uncertainty 50 ps.

Clock gates sit at the root of each lane's tree and in front of the register file, the BIST and the output
serializer. Storage that is written seldom has its own gate: each lane's event queue (enabled by the lane's
event offer), the output FIFO's words (enabled while either queue holds an event) and the input FIFO's words
(enabled by an arriving beat). Behind these, each FIFO word and each queue entry has a gate of its own, enabled by
its own write, so that under full load a word clocks once in 16 (input FIFO) or 4 (output FIFO, queues) writes.
The drop and frame error counters also have a gate, enabled by a registered increment or a clear. Every enable
comes from registers or from logic of registers in the gate's own clock. While the sensor is paused all of these
gates close, which brings the standard-cell power of the paused chip under 15% of the full load.

Clock slew
~~~~~~~~~~

Sign-off holds every register clock pin to 150 ps at the typical corner. The slow-corner limit is that figure
scaled by the kit's own slowdown. Across the Liberty tables of ``sg13g2_buf_1`` to ``sg13g2_buf_16``, the output
transition at 1.08 V and 125 C is 1.24 to 1.65 times that at 1.20 V and 25 C for the same input slew and load,
1.52 on average, where the typical transition lies between 100 and 200 ps. 150 ps times 1.52 is 228 ps, which is
rounded down to the limit below. The tables of the scan flip-flops (``sg13g2_sdfrbpq_1`` and ``_2``, every register
of the layout) and of the clock gate ``sg13g2_slgcp_1`` are characterized for a clock transition of 18.6 ps to
2.507 ns at both corners, so 225 ps falls between their points at 174 and 329 ps and no check is extrapolated.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Limit
     - Corner
   * - Register clock pins
     - 150 ps
     - typical, judged by sign-off
   * - Every clock tree pin: pad outputs, buffers, multiplexers, gates, macro and register clock pins
     - 225 ps
     - slow, ``set_max_transition -clock_path`` on every clock of every mode

The limit holds at every corner, since an SDC has no corner, and a tree that meets it at the slow corner meets it
at the others. The pads'
outer pins are left out, because the board's driver and load set their slew. ``make -f tools/checks.mk
check-slew`` reads the slew at every pin of the clock nets in each mode and corner and fails where a pin is over
the limit, and also where a mode or one of its clocks has no limit at all. Note that in the OpenROAD build
used here ``report_check_types -max_slew`` did not apply the clock-path limit to these pins, and sign-off's
electrical check passed layout r08 while ``check-slew`` found pins over it, so only ``check-slew`` judges it.
On the released layout (run r11) the worst clock pin reaches 0.205 ns at the slow corner, and sign-off's clock
slew at the typical corner is 73 ps.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - Scan shift over eight chains at 25 MHz
   * - ``bist``
     - 0
     - 0
     - At-speed memory BIST, with the macros' ``A_BIST_EN`` at 1

In test mode, clock multiplexers put the ``clk_link`` and ``clk_spi`` registers on ``clk_core``, the clock
gates are opened by their test enable, the reset synchronizers are bypassed by ``rst_n``, and the reset
from ``spi_cs_n`` is blocked. The eight chains are balanced within one flip-flop and stitched by location
after the first global placement. Chain n is fed by ``sensor_data[n]`` and ends at ``event_data[n]``.

Timing exceptions
-----------------

The three clocks are asynchronous to each other, so every crossing and every asynchronous input keeps a bound,
one core period unless the table says otherwise (``set_max_delay -ignore_clock_latency``), and drops its hold
check, because the two sides have no fixed phase. Each bound names its real endpoints, the first stages of the
synchronizers or the registers that take the held data, and never a whole clock. Test pins are held by case
analysis. No clock groups and no disabled arcs are used, and sign-off finds no loop that needs one. Every
exception has its reason in a comment right above it or above the bound that it pairs with.

The table gives every exception with its endpoint count on layout r08 at the slow corner. ``bist`` sources the
functional constraints and has the same counts as ``func``. For a path exception the count is the timing endpoints
that its paths reach, and "in one clock" counts those reached from a startpoint of the same clock. For case
analysis it is the endpoints in the pin's fanout that take a constant. Line numbers are those of the constraints
as the table was made.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 12 44

   * - SDC line
     - Exception
     - Modes
     - Endpoints
     - Reason, proof or assertion
   * - ``func.sdc:32``
     - ``set_case_analysis 0 test_mode``
     - func, bist
     - 10
     - The clock multiplexers, clock gates and reset bypasses stay in their functional state.
   * - ``func.sdc:34``
     - ``set_case_analysis 0 test_scan_en``
     - func, bist
     - 5,367
     - Every scan flip-flop takes its functional data outside scan shift.
   * - ``func.sdc:41``
     - ``set_max_delay 8.696`` to every ``SCD`` pin
     - func, bist
     - 5,366 (5,270 in one clock)
     - The scan input acts only while its scan enable is high, and the flip-flops' Liberty checks do not depend on ``SCE``, so without the bound every chain link is timed as a functional path, across clocks too. Proof for the links inside one clock: the report finds ``SCE`` held at 0 by case analysis on every one of the 5,270 flip-flops, and the cells' next state is ``(SCE*SCD)+(!SCE*D)``. The chains are timed in ``shift`` mode.
   * - ``func.sdc:42``
     - ``set_false_path -hold`` to every ``SCD`` pin
     - func, bist
     - 5,366 (5,270 in one clock)
     - Hold check of the bound above, with the same proof.
   * - ``func.sdc:50``
     - ``set_max_delay 22.0`` through the ``sensor_data`` pads to ``SCD``
     - func, bist
     - 8 (6 in one clock)
     - The chain inputs reach the first flip-flop of each chain, which needs the hold delay of the shift clock, and the one-period bound above would forbid it. 22 ns is the shift period less the tester's input delay. Proof as for the ``SCD`` bound: ``SCE`` is held at 0 on all six flip-flops in ``clk_link``.
   * - ``func.sdc:71``
     - ``set_multicycle_path 2 -setup``, ``spi_cs_n`` to ``spi_miso``
     - func, bist
     - 1 (in one clock)
     - The MISO driver is enabled by chip select alone. The master samples MISO first at edge 17 and keeps ``spi_cs_n`` high for at least 100 ns between transfers, so the enable has two SPI periods either way. Testbench assertions in ``pipit_tb``: "spi_miso is ... before edge N, expected 0" (driven before each of the first 16 edges of every transfer) and "spi_miso drives ... while spi_cs_n is high" (released, checked on every falling edge of ``clk_core``).
   * - ``func.sdc:72``
     - ``set_multicycle_path 1 -hold``, ``spi_cs_n`` to ``spi_miso``
     - func, bist
     - 1 (in one clock)
     - Hold edge of the multicycle path above, with the same assertions.
   * - ``crossings.sdc:15``
     - ``set_max_delay 8.696`` from ``rst_n``
     - func, bist
     - 52
     - ``rst_n`` asserts asynchronously at the core reset synchronizer (2 pins) and the SPI registers (50 pins). It is released through two stages of ``clk_core``, and on the SPI side while ``spi_cs_n`` keeps the slave unarmed.
   * - ``crossings.sdc:16``
     - ``set_false_path -hold`` from ``rst_n``
     - func, bist
     - 52
     - Hold check of the bound above. ``rst_n`` has no input delay, so the hold exception is not on a
       clocked port.
   * - ``crossings.sdc:20``
     - ``set_max_delay 8.696`` from ``event_hold``
     - func, bist
     - 1
     - The board drives ``event_hold`` with no relation to any clock; it enters a synchronizer in ``clk_link``.
   * - ``crossings.sdc:21``
     - ``set_false_path -hold`` from ``event_hold``
     - func, bist
     - 1
     - Hold check of the bound above, now to the synchronizer alone.
   * - ``crossings.sdc:26``
     - ``set_max_delay 26.696`` from ``spi_cs_n``
     - func, bist
     - 1
     - Chip select arms the SPI slave through a synchronizer in ``clk_core``. The bound counts from the SPI clock edge, so it holds the 18 ns input delay and one core period.
   * - ``crossings.sdc:27``
     - ``set_false_path -hold`` from ``spi_cs_n``
     - func, bist
     - 1
     - Hold check of the bound above, to the synchronizer alone.
   * - ``crossings.sdc:31``
     - ``set_max_delay``, input FIFO write pointer
     - func, bist
     - 5
     - Gray code: one bit changes at a time, so skew under a period keeps the pointer whole.
   * - ``crossings.sdc:33``
     - ``set_false_path -hold``, input FIFO write pointer
     - func, bist
     - 5
     - Hold check of the bound above.
   * - ``crossings.sdc:36``
     - ``set_max_delay``, input FIFO read pointer
     - func, bist
     - 5
     - Gray code, as above.
   * - ``crossings.sdc:38``
     - ``set_false_path -hold``, input FIFO read pointer
     - func, bist
     - 5
     - Hold check of the bound above.
   * - ``crossings.sdc:48``
     - ``set_max_delay``, input FIFO words
     - func, bist
     - 68
     - A word is read two core cycles after its pointer is synchronized. Bound to the read-side registers that decode it, in place of all of ``clk_core``.
   * - ``crossings.sdc:49``
     - ``set_false_path -hold``, input FIFO words
     - func, bist
     - 68
     - Hold check of the bound above.
   * - ``crossings.sdc:53``
     - ``set_max_delay``, output FIFO write pointer
     - func, bist
     - 3
     - Gray code, as above.
   * - ``crossings.sdc:55``
     - ``set_false_path -hold``, output FIFO write pointer
     - func, bist
     - 3
     - Hold check of the bound above.
   * - ``crossings.sdc:58``
     - ``set_max_delay``, output FIFO read pointer
     - func, bist
     - 3
     - Gray code, as above.
   * - ``crossings.sdc:60``
     - ``set_false_path -hold``, output FIFO read pointer
     - func, bist
     - 3
     - Hold check of the bound above.
   * - ``crossings.sdc:64``
     - ``set_max_delay``, output FIFO words
     - func, bist
     - 64
     - A word is read two link cycles after its pointer is synchronized. Bound to the serializer's registers, in place of all of ``clk_link``.
   * - ``crossings.sdc:65``
     - ``set_false_path -hold``, output FIFO words
     - func, bist
     - 64
     - Hold check of the bound above.
   * - ``crossings.sdc:69``
     - ``set_max_delay``, stop request
     - func, bist
     - 1
     - A level that the register file holds until it is answered.
   * - ``crossings.sdc:71``
     - ``set_false_path -hold``, stop request
     - func, bist
     - 1
     - Hold check of the bound above.
   * - ``crossings.sdc:74``
     - ``set_max_delay``, serializer stopped flag
     - func, bist
     - 1
     - A level held until the request falls. The bound now starts at ``serial_stopped`` only.
   * - ``crossings.sdc:76``
     - ``set_false_path -hold``, serializer stopped flag
     - func, bist
     - 1
     - Hold check of the bound above.
   * - ``crossings.sdc:81``
     - ``set_max_delay``, SPI write and read toggles
     - func, bist
     - 2
     - Each toggle changes once a transfer. The bound now starts at the two toggles only.
   * - ``crossings.sdc:83``
     - ``set_false_path -hold``, SPI write and read toggles
     - func, bist
     - 2
     - Hold check of the bound above.
   * - ``crossings.sdc:93``
     - ``set_max_delay``, held SPI word
     - func, bist
     - 114
     - The word stands from edge 24 until the next transfer, and the register file takes it only once the write or read toggle has passed its synchronizer. Bound to the registers that it writes or addresses.
   * - ``crossings.sdc:94``
     - ``set_false_path -hold``, held SPI word
     - func, bist
     - 114
     - Hold check of the bound above.
   * - ``crossings.sdc:100``
     - ``set_max_delay``, read data
     - func, bist
     - 16
     - The data stands from its acknowledge toggle, which the SPI side synchronizes during the turnaround byte, until the next read. Bound to the shift register and the MISO flip-flop.
   * - ``crossings.sdc:101``
     - ``set_false_path -hold``, read data
     - func, bist
     - 16
     - Hold check of the bound above.
   * - ``crossings.sdc:103``
     - ``set_max_delay``, read acknowledge toggle
     - func, bist
     - 1
     - A toggle into its synchronizer.
   * - ``crossings.sdc:105``
     - ``set_false_path -hold``, read acknowledge toggle
     - func, bist
     - 1
     - Hold check of the bound above.
   * - ``crossings.sdc:111``
     - ``set_max_delay``, core block reset
     - func, bist
     - 2
     - Asserts the link reset synchronizer asynchronously and is released by two stages of ``clk_link``.
   * - ``crossings.sdc:113``
     - ``set_false_path -hold``, core block reset
     - func, bist
     - 2
     - Hold check of the bound above.
   * - ``crossings.sdc:119``
     - ``set_max_delay``, SPI arming flag
     - func, bist
     - 26
     - Rises once after ``rst_n``, while ``spi_cs_n`` is high and the shift logic is held in reset. Bound to the SPI registers that it enables.
   * - ``crossings.sdc:120``
     - ``set_false_path -hold``, SPI arming flag
     - func, bist
     - 26
     - Hold check of the bound above.
   * - ``shift.sdc:16``
     - ``set_case_analysis 1 test_mode``
     - shift
     - 461
     - The multiplexers put every register on ``clk_core`` and the clock gates open.
   * - ``shift.sdc:18``
     - ``set_case_analysis 1 rst_n``
     - shift
     - 481
     - In test mode ``rst_n`` reaches every register's reset, and the tester keeps it released while shifting.
   * - ``shift.sdc:20``
     - ``set_case_analysis 0`` on ``sensor_clk`` and ``spi_sclk``
     - shift
     - 4
     - The tester stops both clocks while shifting, so ``event_clk`` stands still.
   * - ``shift.sdc:22``
     - ``set_case_analysis 1 spi_cs_n``
     - shift
     - 26
     - The tester deselects the SPI slave, so ``spi_miso`` stays at high impedance.

Exceptions inside one clock need a proof or a testbench assertion, and only four lines have any such endpoints:
the ``SCD`` bound and its hold exception, the chain-input bound, and the two multicycle lines. The report finds no
crossing exception that reaches a path inside one clock, and none at all in ``shift``.

Narrowing the bounds to their endpoints took the excepted endpoints of ``func`` from 11,554 to 11,472 (sign-off
counts 23,108 before and 22,944 after, over ``func`` and ``bist``). The endpoints that left were scan inputs
reached by a word or a held register through a chain, which the ``SCD`` bound already covers, and five pins of
reset-bypass gates and the ``rst_n`` bond pad that ``rst_n`` reached with no ``-to``. Sign-off's slack did not
change in any mode or corner, and its timed endpoints fell from 43,075 to 43,065, by those five pins in two modes.

``make -f tools/checks.mk exception-report`` reads each mode's constraints on the layout, counts the endpoints of
every exception with the clocks of its paths, and writes ``build/checks/exceptions/MODE.tsv`` and a list of the
endpoints beside it. For each exception inside one clock it checks that the scan enable of every such endpoint is
held at 0. It fails when an exception names no object or reaches no endpoint, and when any pattern that a
constraint looks up finds nothing. ``exception-report-fault`` shows both on exceptions whose registers do not
exist.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - Core clock, link clock, SPI clock
     - 115 MHz, 100 MHz, 25 MHz at the slow corner (1.08 V, 125 C), hold at the fast corner too
   * - Sensor bus input delay
     - 0.0 to 4.0 ns on ``sensor_clk``
   * - Event bus output delay
     - 5.0 ns on ``event_clk``
   * - SPI
     - 45% of its period
   * - Scan shift
     - 25 MHz
   * - Signal layers, grid layers
     - Metal1 to Metal5, and TopMetal2, TopMetal1 and Metal5
   * - Starting core utilization
     - 53%, square die with seal ring and fill
   * - Static IR drop
     - 2% per rail at 1.25 times the power-virus load, from the core pads
   * - Supply current density
     - under 70% of the technology's DC limit at 1.25 times the load
   * - Standard-cell power, sensor paused
     - at most 15% of the full load
   * - FIFO read to event entry
     - at most 14 core cycles

Size
----

The number of template widths moves the size most, so it was chosen by trial synthesis of the whole chip
at each accepted value (run r01). Buffers, ties, macros and pads are left out of the count.

.. list-table::
   :header-rows: 1

   * - Widths
     - Registers
     - Logic cells
   * - 3
     - 4,970
     - 20,991
   * - 4
     - 5,102
     - 23,264
   * - 5
     - 5,234
     - 25,914
   * - 6
     - 5,366
     - 28,510

Six widths come nearest the planned 31,000 cells, so ``NUM_WIDTHS`` is 6. The throughput does not depend
on it. After the BIST compare moved to the macro pins, synthesis gives 28,364 logic cells at six widths
(commit 9e4bd28), and 28,324 with the storage clock gates (commit e887a6e, run r07). The released layout holds
28,486 logic cells and 5,366 registers in 658,729 um2 (run r11), with the platform's Liberty and fewer hold cells.

Floorplan
---------

The core is square and is sized at synthesis for a starting utilization of 53%, counting the cells and the
macros. With 487,335 um2 of cells and 1,519,699 um2 of macros (commit 9e4bd28), the core is 1,946.9 um
square at 52.96%. Around it lie 40 um for the core ring, the 180 um pads, the 70 um bond pads and 70 um for
the seal ring, which gives a die of 2,667 um square.

The RTL is frozen at commit e887a6e, and with it this outline: a die of 2,667 x 2,667 um and a core of
1,946.88 x 1,946.7 um whose lower left corner stands at (360.0, 359.1) um. The floorplan settings hold the core
as 515 rows of 4,056 sites since release 1.1, whose clock gates would otherwise have grown it by 4 um. An RTL change after the freeze needs a
reason taken from a report, a review or a failing test, and that reason goes in its commit message and in the
design review.

A row of one bank's three macros would be as long as the core is wide and would leave no gap for signals,
since the macros block Metal1 to Metal4. The macros therefore stand in five strips with the logic in the
three channels between them, from north to south:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Row
     - Contents
     - Orientation
   * - 1
     - Lane 0 even bank, both 512x64 macros
     - pins facing south
   * - 2
     - Lane 0 channel, the lane's pipeline and pin registers
     -
   * - 3
     - Lane 0 odd bank, both 512x64 macros
     - pins facing north
   * - 4
     - Middle channel, input unit at the west end, output unit at the east end, registers, SPI, BIST and the
       clock root between them, and the pin registers of the 512x32 macros
     -
   * - 5
     - The four 512x32 macros
     - pins facing north
   * - 6
     - Lane 1 even bank
     - pins facing south
   * - 7
     - Lane 1 channel
     -
   * - 8
     - Lane 1 odd bank
     - pins facing north, at the south core edge

The strips are centred in the core, with 10 um halos (2 um on the edge that holds a macro's pins, so that the
first row and the read data flip-flops in it stand close to the pins), so the crossings between channels pass
through the gaps at their ends. The floorplan stage counts the nets that cross each strip against the vertical tracks of
its gaps. Samples enter from the west and events leave to the east, in the direction of their pads.

.. list-table:: Pads
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pads, in order (west and east from south to north, north and south from west to east)
   * - West
     - ``sensor_data[0:4]``, IOVDD, ``sensor_data[5:8]``, VDD, ``sensor_valid``, ``sensor_clk``,
       ``sensor_frame``, VSS, ``sensor_data[9:12]``, IOVSS, ``sensor_data[13:15]``
   * - North
     - ``sensor_data[16:23]``, VDD, VSS, IOVDD, IOVSS, VDD, VSS
   * - East
     - ``event_data[0:4]``, IOVDD, ``event_data[5:7]``, VDD, ``event_valid``, ``event_first``, ``event_clk``,
       ``event_hold``, VSS, ``event_data[8:11]``, IOVSS, ``event_data[12:15]``
   * - South
     - ``clk_core``, ``spi_sclk``, VDD, VSS, ``rst_n``, ``test_mode``, IOVDD, IOVSS, ``test_scan_en``,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD, VSS

``clk_core`` and ``spi_sclk`` take the first south pads, below the gap west of the strips, so that each clock's
first buffer stands at the core's edge beside its pad. A pad below a strip must reach the rows round the macro,
and in run r08 that wire (0.08 pF) gave the ``clk_core`` pad a slew of 0.34 ns at the slow corner.

The power grid has a core ring on TopMetal1 and TopMetal2, TopMetal2 straps running east to west and
TopMetal1 straps running north to south over the whole core, and Metal5 straps east to west over every
macro strip, which reach the macros' Metal4 supply pins, and in the channels. TopMetal2 lines wider than
5 um keep 5 um from each other where they run side by side for more than 50 um.

Metal fill
----------

The density rules need fill on every metal. The kit's filler draws tiles 0.42 um (rule MFil.b) from any metal,
and the flow's own fill adds tiles in the 800 um windows that stay under 26%. The parasitic extraction that sign-off
and the flow use reads no fill, so the fill's capacitance is invisible to both. Drawn at 0.42 um from every wire,
fill took up to 0.50 ns of setup slack at the slow corner in run r08, measured with the tiles taken as grounded
wires, which overstates floating tiles.

Fill therefore keeps 1.68 um from the wires of every clock net and of every net with less than 1.0 ns of setup
slack, on the wire's own metal. At 1.68 um the extraction rules give a wire the capacitance of one with no
neighbour (Metal2 over Metal1 0.0575 fF/um at 1.68 and 2.1 um, against 0.0878 fF/um at 0.42 um), and 1.0 ns is
twice the largest loss above, so every path that fill at the rules' spacing could take near zero is kept clear.
The other nets keep the rules' 0.42 um. A clear band on the metals above and below as well left windows over the
strips under the 25% minimum (Metal4 22%), so the fill over and under a listed wire stays, and the repair after
routing covers it: it takes the wires of the nets near its target at 20% more capacitance (the slow corner's 12%
and about 10% for fill), and keeps 2% of the period for fill on top of the 0.05 ns that it keeps for the
extraction.

The fill check extracts the routed layout with and without the GDS's metal fill, the tiles drawn as grounded
wires, and times every mode at the slow and fast corners. Fill may take at most 0.40 ns of setup slack and 0.02 ns
of hold slack, and must leave every slack positive. The 0.40 ns is the largest loss that remained in r08 once the
keep-out stood, on a BIST compare path whose cells drive 0.2 to 0.4 pF with 1.4 ns transitions.

Power budget
------------

In the power-virus load every macro is accessed in every cycle, because one bank reads while the other
writes back. Static IR drop is linear in the load current, so 2% of 1.08 V at 1.25 times the load is 21.6
mV, or 1.6% (17.3 mV) at the simulated load. Current density is judged at 1.25 times the simulated current
against 70% of the DC limits of the technology LEF.

The grid is sized from that budget. The power-virus load draws about 125 mA on each rail, 156 mA at 1.25 times,
fed by six pads. TopMetal1 straps of 6 um and TopMetal2 straps of 10 um, each net every 100 um, give the core about
0.35 and 0.145 ohm per square, so the mesh from the ring to the centre drops near 1 mV, and the rest of the budget
is left to the vias and the Metal1 rails. A 512x64 macro draws up to 10 mA at 1.25 times the load, and a Via4 cut
carries 0.28 mA at 70% of its DC limit, so each macro needs 36 cuts on each net. Metal5 straps of 2 um every
15.12 um over the macro strips cross the macros' Metal4 supply pins with several cuts each. In the channels, 0.8 um
Metal5 straps along every 14th row tie the TopMetal1 straps together east to west and take 5% of the Metal5 tracks
that the lanes' buses share.

Measured on the released layout over the power-virus window (run r11), the chip draws 120.3 mW at the slow corner,
and the drop is 0.458% on VDD and 0.463% on VSS at the simulated load. The worst supply segment, a Metal1 rail of
VDD, carries 31.56% of its DC limit at 1.25 times the current. The sustained workload draws 92.8 mW, with a drop of
0.449% and 0.414%.

Power density
~~~~~~~~~~~~~

Clock gates near the root and the buffers of the trunks can bunch into tiles that draw far more than the channel
around them. A tile's power reaches the grid through the Metal1 rails of its rows, so current density sets the limit:
a tile may draw at most what its rails carry at 70% of their DC limit at 1.25 times the load. That ceiling is read
off the worst rail of the layout, as the power density of its two rows times 70% over its share of the limit (138
mW/mm2 in run r11, 109 mW/mm2 in r08), and against each channel's mean it is that channel's limit for its worst
tile: 5.1 times the mean in the middle channel, 7.1 and 7.8 in the lanes' channels, 8.4 and 14.4 in the gaps at
the strips' ends (r11). IR drop allows far more, over 28 times the mean in every channel (16.6 uV per mW/mm2 of tile
density against the 17.3 mV budget). The power map of ``make signoff`` fails on a tile over its channel's limit.
In run r11 no tile is over it. The densest tile, 113 mW/mm2 and 6.4 times its channel's mean, holds registers of
lane 1, and tiles that hold the clock root, a trunk buffer or a gate reach 4.2 times their mean.

MIN_COUNT and the event register
--------------------------------

``MIN_COUNT`` (interface document, sections Minimum pulse length and Registers) stands in the RTL as follows.

* ``u_regs`` holds the six bits at address 0x07. They are written and read like ``MERGE_WINDOW``, reset by
  ``rst_n`` and kept by a soft reset, and clocked by the register file's own gated clock. A lane, BIST or queue
  gate can be closed when the host writes (after the sweep and before the first frame, say), so a bit on one of
  those trees could lose the write.
* ``u_core`` takes one copy to both lanes, so a write applies to both from the same beat.
* Each lane's decision compares the closing event's width count with the register where it forms the event's
  valid (e8 to e9), before the output unit's queue. A short event never reaches the queue, so it takes no slot and
  is counted in no drop counter. The comparison adds no pipeline stage, so FIFO read to event entry stays nine
  cycles.
* The lane's event register (``event_data`` in the decision unit) is clocked through ``u_event_gate``, enabled by
  ``event_load && long_enough``. It loads only an event that is sent, and between events it holds the last event
  sent. Nothing but the queue reads it, and the queue only while ``event_valid`` is high.
* The crossing constraints name the six D pins among the loads of the SPI slave's held word, with the reason that
  the list already gives. Without them the path from ``clk_spi`` would be timed as a related-clock path.

Refused beats
-------------

The input FIFO holds 16 words of 40 bits. Besides a beat's valid and frame-start flags and its 24 data bits, a word
carries what the FIFO refused since the word before it was written, in three saturating counts:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Count
     - Bits
     - Refused beats counted
   * - ``before``
     - 6
     - before the first refused frame start, or all of them when no frame start was refused
   * - ``frames``
     - 2
     - frame starts, up to three
   * - ``tail``
     - 6
     - from the last refused frame start on, that frame start included

When a second or later frame start is refused in the same run, the beats counted in ``tail`` since the one before it
move into ``before``, so that the two counts hold every refused beat. A word is written for every beat that finds
room, and for the counts alone when the sensor pauses. The read side takes the refused beats ahead of the word
before the word itself.

* With no refused frame start, the refused beats count on from the next expected beat, and the word is numbered
  after them. A number past beat 1023 means that the frame has ended, as for a beat without frame start after beat
  1023.
* With refused frame starts, each one after the first is a frame error, and the first is one when ``before`` leaves
  the next expected beat other than 0. The word is numbered from ``tail``. With two or more refused frame starts,
  ``before`` also holds the beats moved into it, so where those beats carry the sum past beat 1023 the first is
  taken as no frame error; the interface document gives this case.
* ``DROPPED`` counts two samples for each refused beat. Before the first frame start after a sweep, the beats in
  ``before`` are discarded and not counted, as every beat is there.
* After a frame error the unit waits for the lanes with the word at the FIFO's head. Its refused beats are counted
  at once, and a flag marks them taken until the word is read, so that the word is then judged again: a frame start
  as beat 0, and any other beat by the number that its refused beats gave it.

These decisions come before the FIFO read, so FIFO read to event entry stays nine cycles, and a continuous bus
drops nothing. The FIFO fills only while the unit waits for the lanes or while ``clk_core`` stops. The second
bench's runs ``refused_beat_wells`` and ``refused_frame_start`` refuse a beat and a frame start while the unit waits
after a frame error on a continuous bus, and check every well's event.

Spare cells for metal-only changes
----------------------------------

A fault found after the base masks are made can be mended only in metal and vias, and only with cells that already
stand in the base layers. A scripted stage in ``spares/`` adds spare cells to the flow's final database and changes
nothing else.

The spare group
~~~~~~~~~~~~~~~

A group holds the plan's list: two ``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one each of
``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
and ``sg13g2_buf_4``, two ``sg13g2_sdfrbpq_1`` (the design's own scan flip-flop), two ``sg13g2_dlygate4sd3_1`` and
two unconnected ``sg13g2_antennanp``. The plan calls this 20 cells; the list holds 19, and the stage places the list
as it stands. A group whose centre lies within 100 um of a macro's pin row holds four more delay cells, six in all,
since the macros' inputs need 0.3 to 1.0 ns of hold and a metal-only change cannot add delay cells.

Ties. Every input of a spare, ``CLK`` and ``RESET_B`` included, is on a ``sg13g2_tielo`` of its own group, so a
spare flip-flop is held in reset with its output at 0 and no spare switches. A tie-low cell holds at most eight
inputs, the fanout limit: the cells are packed into clusters of up to eight inputs, the most inputs first, and each
cluster stands side by side with its tie cell amid it. Where a cluster finds no room near the group's centre it is
split in two, each half with a tie cell of its own, down to single cells; so a group has five tie-low cells where
room is plentiful and up to fifteen where it is not. Each group also holds one ``sg13g2_tiehi`` with its output
open, for a spare flip-flop that a change uses without a reset. Outputs are open. No spare is in a scan chain or on
a clock net.

Names. Each spare and tie cell is ``spare_<group>_<cell>``: ``spare_g07_nand2_1_1`` is group 7's second
``sg13g2_nand2_1``, ``spare_g07_tielo_3`` its fourth tie-low cell. Tie nets are ``spare_<group>_tie_<n>``, each
driven by the tie-low cell of the same number.

Coverage. Every logic cell (a core cell other than fillers, diodes, tie cells and spares) has a group within
200 um, Manhattan, from its origin to the group's nearest cell's origin. Each lane's event-register clock gate has
a group within 100 um, since a change to what the register loads is made beside it, and in lane 1 the gate stands
two SRAM strips from the lane's decision logic.

Where the groups stand
~~~~~~~~~~~~~~~~~~~~~~

``spares/place.tcl`` (``10_spares_place.odb``) puts groups, in this order, along each macro's pin row (one for
each 420 um of the row, unless a group already stands within 150 um), beside each lane's event-register clock
gate, and then at the centre that reaches the most logic cells still uncovered, until none is left; coverage is
measured from the placed cells. A group's cells take free sites from filler runs nearest to its centre, and only
the fillers under a new cell go; no placed cell moves. A site counts as free only where no other net's wire or via
on Metal1, Via1, Metal2 or Via2 lies above it, one site away: there another net's Metal2 would cover the spare's pins,
and a tie wire on Metal1 and Metal2 could not reach them without a short. Such clear runs are few in the channels
between the macros and beside the input unit at the west edge, so a group there spreads: each block of a group
stands within the first of 20, 40, 60, 80, 100, 150, 200, 250 and 300 um of its centre at which the whole group finds
room (``spares/settings.tcl``), and the spare report gives each group's outline. A coverage group is placed only
where its planned blocks reach an uncovered logic cell, so that no group takes room that covers nothing, and a
centre whose group still covers no new cell is dropped.

Routing. ``spares/route.tcl`` routes the tie nets in a scratch copy of that database in which nothing else can
move: around each group every other net's shapes on Metal1 to Metal3 become obstructions, and every other signal net
is taken out of the copy. The router then sees the tie nets alone, on Metal1 and Metal2; their wiring is checked to
stay inside its group and on those layers, and written to a record. ``spares/final.tcl`` (``10_final.odb``) gives
each tie net of the real database its wire from that record, checks placement, antennas and the router's rules on
the whole layout, times every mode at both corners, and writes the views and the fill keep-out list by the final
stage's rule. It repairs nothing, since the spares add no function. The GDS is made from this database.

The base layers. A later metal-only change must leave the base layers as they are, fill included. The Activ and
GatPoly fill of ``flow/fill.py`` reads the cells' outlines and their shapes on the base layers listed in its
keep-out table, and no metal layer (read in the file), so the same placement gives the same base-layer fill
whatever the metal. ``make spares-feol-check`` shows it on the GDS: the fill step run again on its input with the
kit's metal fill stripped from every metal layer gives the same Activ and GatPoly fill, and its fault, with NWell
stripped, gives another.

The spare report and its check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``views/release_1_5/spares.rst``, written by ``make spares-handoff`` (``spares/report.tcl``) from the final database
and compared by sign-off's ``rebuilt`` check, lists every spare and tie cell (name, cell, group, place, tie net),
each group's outline, the coverage figures, and for each group the nearest net with a load to spare of every clock
source (clock and clock gate) and every reset root that has registers within 200 um of it, with its distance and,
for a clock leaf, its slow-corner slew.

``make spares-check`` (``scripts/spare_check.py``) reads the final DEF and the list of spares in use,
``spares/used.txt`` (empty), and fails on an unused spare with an input off a tie-low cell of its
group, an unused spare with a pin on a scan chain or clock net, an unused spare whose output drives anything, a
logic cell farther than 200 um from a group, and a lane's event-register clock gate with no group within 100 um.
``make spares-check-fault`` shows that each of five bad copies of the layout's DEF fails with its own fault, and ``make spares-check-cases`` does the same on a small case by hand in ``tests/cases/spares``, which
continuous integration runs.

``make spares-trial`` prices one use on a scratch copy of the final database: the spare flip-flop nearest to lane 0's
event-register clock gate takes a ``clk_core`` leaf with a load to spare about 100 um away, the leaf is routed again
and the layout extracted anew. The leaf's worst slew and its registers' worst hold slack, before and after, are its
record (run r54 in ``runs/r53_r57_spares.rst``).

How a metal-only change uses a spare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Choose spares from the report, in the group nearest to the logic that changes, and list each one used in
   ``spares/used.txt``.
2. Take each input that the change uses off its tie net, and connect it to its logic net; connect the spare's
   output to the pins that it drives, taking them off their old nets. Inputs that the change does not use stay on
   the tie. A tie net that loses loads keeps its tie cell and wire where they still serve; its freed stubs are cut.
3. A spare flip-flop takes its clock from the net that the report lists for the clock and clock gate of the logic
   it joins, never another source's, and its ``RESET_B`` from the listed net of that logic's reset root, or from
   the group's tie-high cell for a register without reset. ``SCD`` and ``SCE`` stay on the tie, so the flip-flop
   stays out of the scan chains. The trial's figures bound what one such pin costs the leaf's slew and its other
   registers' hold.
4. Hold misses are mended with the group's delay cells (``sg13g2_dlygate4sd3_1``) in front of the failing input.
5. A new wire longer than an input's antenna allowance (about 240 um of Metal2 for a two-input NAND's input) gets
   one of the group's ``sg13g2_antennanp`` beside the gate, or a jump to a higher layer beside it.
6. The change's sign-off configuration starts its ``[frozen]`` table from the released final DEF and keeps
   ``placement``, ``pins``, ``pin_order``, ``outline`` and ``base_layers`` (the same cells in the same places, the
   base-layer fill too), with ``layers`` naming the metal and via layers that the change leaves as they are; its
   ``except`` names the spares in use and the nets that they join, with its reason. The spare check then runs with
   the list of spares in use.

Sign-off
--------

``signoff/pipit.toml`` includes the locked limits and signs off the layout with spares (``build/spares/flow``)
against the synthesis of the RTL (``build/synth/pipit.v``). Its bench is a copy of the locked bench with the bench
patches ``eco/bench.patch`` (the ``MIN_COUNT`` runs) and ``eco/metal_bench.patch`` (the run ``min_count_power``),
which ``make bench-sources`` writes to ``build/src``. Its second bench is ``tests/pipit_extra_tb.sv``, and a third
is the copy of the locked bench with ``tests/event_clock_check.sv`` bound, which checks that each lane's event
register takes a clock edge only for an event sent. ``make signoff`` builds the layout from a clean checkout and runs
the command with ``--record``, the project's checks, the power map, the spare check and the event-register clock
check.

Earlier releases
----------------

Releases 1.2 to 1.4 changed a released layout: release 1.2 added ``MIN_COUNT`` by an ECO on release 1.1's routed
database, release 1.3 added the spares to release 1.2's, and release 1.4 moved each event register's clock enable
by a metal-only change on release 1.3's. Release 1.5 is a new layout. Its sources hold those changes and the mend of
the input unit, and the flow builds it from synthesis. The scripts and patches that only the earlier releases used
stay in the tree outside the build (the ECO stage in ``eco/``, the metal-only change in ``metal/``, and
``signoff/pipit_eco.toml``, ``pipit_spares.toml`` and ``pipit_metal.toml``). They run at commit 76b03a0, whose ``make
signoff`` builds releases 1.1 to 1.4 and signs off release 1.4. The release notes give each release's figures.
