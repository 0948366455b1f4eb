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
macro inputs need 0.3 to 1.0 ns of hold. Each input is driven straight from a flip-flop at the pins and
gets its delay cells from hold repair. ``A_BM`` and ``A_BIST_BM`` are tied high because every write is a
whole word, which nearly halves the driven pins.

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
(enabled by an arriving beat). Every enable comes from registers or from logic of registers. While the sensor is
paused all of these gates close, which brings the standard-cell power of the paused chip under 15% of the full
load.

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

Every exception in ``constraints/`` has its reason beside it. Crossings between the three asynchronous clocks
and the asynchronous inputs keep a bound of one core period with ``set_max_delay -ignore_clock_latency`` and
drop their hold check, because the two sides have no fixed phase. Two exceptions lie inside one clock and rest
on the arguments below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Exception
     - Why it holds
   * - ``spi_cs_n`` to ``spi_miso``, two SPI periods
     - The MISO driver is enabled by chip select alone. The master samples MISO first at edge 17, and it
       keeps ``spi_cs_n`` high for at least 100 ns between transfers, so the enable has two periods either
       way. The ``spi`` bench run checks that MISO is driven from before the first edge of every transfer and
       released while ``spi_cs_n`` is high.
   * - Scan data inputs in ``func`` and ``bist``, bounded with no hold check
     - A scan flip-flop takes its scan input only while its scan enable is high. In these modes
       ``test_scan_en`` is held at 0 by case analysis, and every scan enable is driven from that pin through
       the scan-enable tree, which the floorplan and scan check traces. The chains themselves are timed in
       ``shift`` mode.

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
(commit 9e4bd28), and 28,324 with the storage clock gates (commit e887a6e, run r07).

Floorplan
---------

The core is square and is sized at synthesis for a starting utilization of 53%, counting the cells and the
macros. With 487,335 um2 of cells and 1,519,699 um2 of macros (commit 9e4bd28), the core is 1,946.9 um
square at 52.96%. Around it lie 40 um for the core ring, the 180 um pads, the 70 um bond pads and 70 um for
the seal ring, which gives a die of 2,667 um square.

The RTL is frozen at commit e887a6e, and with it this outline: a die of 2,667 x 2,667 um and a core of
1,946.88 x 1,946.7 um whose lower left corner stands at (360.0, 359.1) um. An RTL change after the freeze needs a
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

The strips are centred in the core, with 10 um halos, so the crossings between channels pass through the
gaps at their ends. The floorplan stage counts the nets that cross each strip against the vertical tracks of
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
     - ``test_mode``, ``test_scan_en``, VDD, VSS, ``rst_n``, ``clk_core``, IOVDD, IOVSS, ``spi_sclk``,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VDD, VSS

The power grid has a core ring on TopMetal1 and TopMetal2, TopMetal2 straps running east to west and
TopMetal1 straps running north to south over the whole core, and Metal5 straps east to west over every
macro strip, which reach the macros' Metal4 supply pins, and in the channels. TopMetal2 lines wider than
5 um keep 5 um from each other where they run side by side for more than 50 um.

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

Measured on the routed layout over the power-virus window (run r08), the chip draws 121.4 mW at the slow corner,
and the drop is 0.458% on VDD and 0.462% on VSS at the simulated load. The worst supply segment carries 30.8% of its
DC limit at 1.25 times the current.
