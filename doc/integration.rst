Pipit-PDET integration
======================

Pipit-PDET is a 2,667 x 2,667 um die in IHP SG13G2 with a ring of 75 pads, each bonded at a 70 x 70 um bond pad
outside its pad cell. It takes samples from the sensor front end on a 24-bit source-synchronous bus, sends events
on a 16-bit bus with a forwarded clock, and is configured over SPI. The behaviour at the ports is given in the
interface document and the structure in the specification, while the figures below are the ones that a package or
board design needs.

Pads and bond pads
------------------

The pinout document (*Pipit-PDET pinout*) lists every pad with its number, edge, signal or supply, pad cell, drive
and bond pad centre. It is generated from the final layout by ``scripts/pinout.py``, and ``make handoff`` writes
it again beside the other views, together with a CSV copy for your tools. Pads are numbered counterclockwise, seen
from above, from the west end of the south edge. The signals are grouped by edge as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Pads
     - Contents
   * - South
     - 1 to 14
     - ``clk_core``, ``rst_n``, SPI, test pins, two VDD, two VSS, one IOVDD and one IOVSS
   * - East
     - 15 to 38
     - Event bus with ``event_clk`` and ``event_hold``, one VDD, one VSS, one IOVDD and one IOVSS
   * - North
     - 39 to 52
     - ``sensor_data[23:16]``, two VDD, two VSS, one IOVDD and one IOVSS
   * - West
     - 53 to 75
     - ``sensor_clk``, ``sensor_valid``, ``sensor_frame``, ``sensor_data[15:0]``, one VDD, one VSS, one IOVDD
       and one IOVSS

Pad cells, drive and load
-------------------------

Every signal has its own pad from the kit's ``sg13g2_io`` library. The figures for the output pads are read from
the pad Liberty at a 0.1 ns input edge on the core side. Delay and transition are given at the board's 5 pF, for
which the chip is timed (``set_load 5.0`` in the constraints), at the slow, typical and fast corners. Transitions
are measured from 10% to 90%.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 22 22

   * - Cell
     - Used for
     - Drive
     - Delay at 5 pF, slow / typ / fast
     - Transition at 5 pF, slow / typ / fast
   * - ``sg13g2_IOPadOut16mA``
     - ``event_clk``, ``event_valid``, ``event_first``, ``event_data[15:0]``
     - 16 mA
     - rise 3.40 / 2.04 / 1.44 ns, fall 3.25 / 1.75 / 1.13 ns
     - rise 2.08 / 1.37 / 0.98 ns, fall 2.02 / 1.31 / 0.94 ns
   * - ``sg13g2_IOPadTriOut16mA``
     - ``spi_miso``
     - 16 mA
     - rise 3.52 / 2.11 / 1.48 ns, fall 3.42 / 1.85 / 1.20 ns
     - rise 2.08 / 1.37 / 0.98 ns, fall 1.99 / 1.28 / 0.93 ns

The output pads' Liberty limits the load to 2.10 pF at the slow corner (2.22 pF for the three-state pad), 4.21 pF
at the typical and 6.50 pF at the fast one. The board's 5 pF is above the first two limits but inside the delay
tables, which reach 15 pF (10 pF for the three-state pad), so the timing at 5 pF is read from the tables and not
extrapolated. Expect edges of about 2 ns at the slow corner, and keep the trace and receivers on each output at
5 pF or less. The three-state pad turns ``spi_miso`` on in 3.5 ns and off in 2.7 ns at the slow corner.

Every input uses ``sg13g2_IOPadIn``, which loads the board with 0.22 pF and accepts an edge of up to 3.5 ns. The
chip was timed with the sharp edge of a strong buffer at every input, and the input pad's falling delay at the slow
corner grows from 0.68 ns at a 0.12 ns edge to 2.39 ns at a 3.5 ns edge, so drive the sensor bus and the clocks
with fast edges.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 48

   * - Supply
     - Pads
     - Voltage, signed off
     - Feeds
   * - VDD
     - 6, pads 3, 13, 24, 40, 44, 65
     - 1.2 V, 1.08 to 1.32 V
     - Core ring and grid, every standard cell and SRAM, and the core side of every pad cell
   * - VSS
     - 6, pads 4, 14, 29, 39, 43, 61
     - 0 V
     - Core ground, as VDD
   * - IOVDD
     - 4, pads 7, 20, 42, 70
     - 3.3 V, 3.0 to 3.6 V
     - Pad ring, the output drivers and input receivers of every signal pad
   * - IOVSS
     - 4, pads 8, 34, 41, 56
     - 0 V
     - Pad ring ground

Bond every supply pad. The IR drop and current density were analysed with the current fed at all six VDD and six
VSS pads (see the table of figures below), so the result does not hold with fewer. VDD and VSS reach the core
through the core ring on TopMetal1 and TopMetal2 (*Pipit-PDET specification*, section Floorplan). VSS and IOVSS are
separate nets on the die.

Power-up and reset
------------------

The chip has no power-on reset of its own, and the design documents set no order between VDD and IOVDD. Bring it up
as follows.

1. Hold ``rst_n`` low, ``spi_cs_n`` high, and ``test_mode`` and ``test_scan_en`` low while the supplies ramp.
2. Start ``clk_core``, and ``sensor_clk`` if the sensor is ready. Keep ``rst_n`` low for at least 100 ns after the
   supplies are in range and ``clk_core`` runs.
3. Release ``rst_n``. The core and link sides leave reset two rising edges of their own clock later, so the link
   side waits for ``sensor_clk``. The clear sweep then runs for 512 core cycles (4.45 us), and ``BUSY`` in
   ``STATUS`` reads 1.
4. Keep ``spi_cs_n`` high for 100 ns after ``rst_n`` rises before the first transfer that must be taken.
5. Write the thresholds, merge window and gains over SPI where their reset values do not suit, then send the
   first frame start. Beats before it are discarded.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 100 ns
     - The whole chip, SPI slave included. Asserts asynchronously and is released in the core and link domains
       by a synchronizer. The SPI slave takes it directly and takes no transfer until it has seen ``spi_cs_n``
       high. The clear sweep follows.
   * - ``SOFT_RESET``
     - self-timed
     - Input, lanes and output, not the registers or the SPI slave. Waits at most 64 core cycles for the event on
       the bus, lasts 16 core cycles, then the clear sweep runs.
   * - ``spi_cs_n`` high
     - 100 ns
     - The SPI shift register and bit counter only.

The sources are *Pipit-PDET interface*, sections Resets, SPI and Integration notes.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 16 38

   * - Pin
     - Clock
     - Frequency
     - Uncertainty, setup / hold
     - Source
   * - ``clk_core``
     - ``clk_core``
     - 115 MHz (8.696 ns)
     - 0.261 / 0.05 ns
     - Board oscillator. Must run whenever the chip works, SPI transfers and BIST included.
   * - ``sensor_clk``
     - ``clk_link``
     - 100 MHz (10.0 ns)
     - 0.30 / 0.05 ns
     - Forwarded by the sensor front end with its data, which it launches on the rising edge.
   * - ``spi_sclk``
     - ``clk_spi``
     - 25 MHz at most (40.0 ns)
     - 1.2 / 0.05 ns
     - SPI master, mode 0. Runs only during a transfer.
   * - ``clk_core``
     - ``clk_scan``
     - 25 MHz (40.0 ns)
     - 1.2 / 0.05 ns
     - Tester, in scan shift only.

The three functional clocks are asynchronous to each other. The constraints take each at a 50% duty cycle, and the
source's jitter must fit within the setup uncertainty of 3% of the period. ``event_clk`` is ``sensor_clk``
forwarded through the chip with the same polarity. It has no source of its own and stops when ``sensor_clk`` stops.

Timing at the pins
------------------

Every figure is taken at the pins, with 5 pF on each output, from the constraints of each mode (``func.sdc``,
``shift.sdc`` and ``bist.sdc``). BIST is timed as functional mode, because it runs on the functional clocks and
differs only in register state.

.. list-table::
   :header-rows: 1
   :widths: 12 26 18 44

   * - Mode
     - Pins
     - Reference
     - Requirement
   * - func, bist
     - ``sensor_valid``, ``sensor_frame``, ``sensor_data[23:0]`` in
     - ``sensor_clk`` rising
     - The front end changes them 0.0 to 4.0 ns after the edge. They must then be stable until the next edge.
   * - func, bist
     - ``event_valid``, ``event_first``, ``event_data[15:0]`` out
     - ``event_clk`` rising
     - Valid from 5.0 ns after one edge until the next, so you capture on the rising edge with 5.0 ns of setup
       and 0 ns of hold.
   * - func, bist
     - ``spi_mosi``, ``spi_cs_n`` in
     - ``spi_sclk`` rising
     - Change 0 to 18 ns after the edge (45% of the period), and are sampled on the next rising edge.
   * - func, bist
     - ``spi_miso`` out
     - ``spi_sclk`` rising
     - Changes after each rising edge and is valid 18 ns before the next (0 ns of hold). The driver turns on and
       off within two SPI periods of ``spi_cs_n``.
   * - func, bist
     - ``rst_n``, ``event_hold`` in
     - none
     - Asynchronous. ``event_hold`` and ``rst_n`` pass a two-stage synchronizer, ``rst_n`` in the core and link
       domains only. After ``event_hold`` rises, at most six beats with ``event_valid`` high appear.
   * - shift
     - ``test_scan_en``, ``sensor_valid``, ``sensor_frame``, ``sensor_data[23:0]``, ``event_hold``, ``spi_mosi``
       in
     - ``clk_core`` rising
     - Change 0 to 18 ns after the edge.
   * - shift
     - ``event_valid``, ``event_first``, ``event_data[15:0]``, ``spi_miso`` out
     - ``clk_core`` rising
     - Valid 18 ns before the next edge, 0 ns of hold.

In shift mode ``test_mode`` and ``rst_n`` are held high, ``sensor_clk`` and ``spi_sclk`` low and ``spi_cs_n`` high.
The sign-off times every mode at the three corners. The Liberty views give the chip's own arcs at each corner, for
the functional mode.

Test modes
----------

Scan uses eight chains, each from ``sensor_data[n]`` to ``event_data[n]`` for n from 0 to 7: of 670 and 671
flip-flops in release 1.1, and of 671 and 672 in release 1.2, whose six ``MIN_COUNT`` flip-flops each joined
another chain. Hold ``test_mode`` high for scan, raise ``test_scan_en`` to shift at up to 25 MHz on ``clk_core``,
and lower it for capture. A load or unload takes 671 shifts (672 in release 1.2). In test mode every register runs
on ``clk_core``, the clock gates are open, and ``rst_n`` drives every register's reset directly (*Pipit-PDET
specification*, section Modes).

The memory BIST runs a March C- test of all twelve SRAMs at the core clock, started over SPI.

1. Write 0x0002 to ``CONTROL`` (command byte 0x01, then the 16 data bits) to set ``BIST_START``.
2. Poll ``STATUS`` (command byte 0x82). ``BUSY`` stays set for 6,177 or 6,178 core cycles (53.7 us) while
   ``sensor_clk`` runs and no event is in progress, and for 6,236 cycles with ``sensor_clk`` stopped.
3. Read ``BIST_DONE`` and ``BIST_FAIL`` in ``STATUS``, and ``BIST_FAIL_MAP`` (0x14) for the failing macros.

A frame in progress is abandoned, and the chip waits for a frame start afterwards (*Pipit-PDET interface*, sections
Memory BIST and Registers).

Power, IR drop and current density
----------------------------------

The figures come from ``make workloads`` on the layout of run r45, release 1.1's layout. Power is at the slow
corner over each workload's window of the testbench (*Pipit-PDET specification*, section Workloads), the IR drop is
static with the current fed at the core supply pads, and current density is the worst supply segment or via at
1.25 times the simulated current against 70% of the technology's DC limit (*Project checks*, section Checks). The
idle figure is the standard-cell power with the sensor paused against that workload's standard-cell power.

.. list-table:: Both workloads at the slow corner, run r45
   :header-rows: 1
   :widths: 14 10 9 8 8 13 13 15 10

   * - Workload
     - Standard cells (mW)
     - of which clock (mW)
     - Macros (mW)
     - Pads (mW)
     - IR drop VDD / VSS at load (%)
     - IR drop VDD / VSS at 1.25 times (%)
     - Worst current density at 1.25 times (% of DC limit, layer)
     - Idle (% of the workload)
   * - Power virus (``workload``)
     - 38.35
     - 7.52
     - 47.03
     - 30.17
     - 0.480 / 0.456
     - 0.600 / 0.571
     - 32.22, Metal1 (VSS)
     - 7.94
   * - Sustained (``sustained``)
     - 36.27
     - 7.18
     - 46.06
     - 8.42
     - 0.471 / 0.438
     - 0.589 / 0.548
     - 32.05, Metal1 (VSS)
     - 8.40

The power virus draws 115.5 mW in all (release 1.0: 120.3 mW) and the sustained workload 90.7 mW (92.8 mW). The
IR limit (2% at 1.25 times the load) binds on the power virus, and both workloads keep it with a wide margin.

Short-pulse suppression (release 1.2)
-------------------------------------

Release 1.2 adds ``MIN_COUNT`` (0x07, bits 5:0), with which the chip leaves out the events of short pulses before
they reach its queues, so that noise at a low threshold neither fills the event bus nor pushes the queues into
drops (*Pipit-PDET interface*, section Minimum pulse length). Releases 1.0 and 1.1 read 0 there and ignore writes.

* After ``rst_n`` the register is 0 and every event is sent, as in release 1.1. A soft reset or BIST keeps it.
* To leave out pulses of up to k samples at or above ``THRESH_LOW`` and send longer ones, write k + M' + 1, where
  M' is ``MERGE_WINDOW``, or 1 when that is 0. With the reset value M = 2, write 4 for k = 1 or 5 for k = 2. Write
  it after ``MERGE_WINDOW``, since the setting depends on it.
* A write takes effect for both lanes from the same beat; a write while frames stream changes the rule at a beat
  that depends on the phase of the clocks, so events near the write may be judged by either value. Write it
  before the first frame where the exact beat matters. Reading 0x07 back returns the six bits.
* Left-out events are not drops: ``EVENT_DROPS0`` and ``EVENT_DROPS1`` count only events lost at a full queue,
  and the event merger sees no sign of a left-out event. A pulse that reaches 63 samples always sends its event.
* The value does not change the chip's latency for the events that pass: nine core cycles from FIFO read to
  event entry, as in release 1.1.

Release 1.2 has release 1.1's pinout, abstract (``views/pipit.lef``), die, pads and power figures within the
differences that the release notes give. Its timing models, built from its own layout, are
``views/release_1_2/pipit_*.lib``; they differ from release 1.1's by up to 30 ps, at the arc of ``clk_core`` on
itself at the slow corner. ``make eco-handoff`` builds all of release 1.2's views into ``build/eco/handoff/``.

Hand-off views
--------------

``make handoff`` builds every view from the flow's final database into ``build/handoff/``. Set
``HANDOFF_SOURCE`` to build them from another layout folder, and ``HANDOFF`` to write them elsewhere, for example
``make handoff HANDOFF_SOURCE=build/r08/flow HANDOFF=build/r08/handoff``. Each file is also a make target of its
own, such as ``make build/handoff/pipit.lef``.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - View
     - File
     - Built by
   * - GDS with seal ring and fill
     - ``pipit.gds``
     - ``make gds``, copied from ``11_gds.gds``
   * - LEF abstract
     - ``pipit.lef``
     - ``flow/handoff_views.tcl``
   * - Netlist without supply pins
     - ``pipit.v``
     - the final stage, copied from ``10_final.v``
   * - Netlist with supply pins
     - ``pipit.pg.v``
     - ``flow/handoff_views.tcl``
   * - Parasitics
     - ``pipit_slow_1p08V_125C.spef``, ``pipit_typ_1p20V_25C.spef``, ``pipit_fast_1p32V_m40C.spef``
     - ``flow/handoff_views.tcl`` extracts with the kit's rules, and the slow and fast files scale the
       capacitance by 1.12 and 0.88 through their ``*C_UNIT`` line
   * - Timing models
     - ``pipit_slow_1p08V_125C.lib``, ``pipit_typ_1p20V_25C.lib``, ``pipit_fast_1p32V_m40C.lib``
     - ``flow/handoff.tcl``, one session for each corner with that corner's Liberty and parasitics alone
   * - Constraints
     - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/bist.sdc``, with ``sdc/board.sdc`` and ``sdc/crossings.sdc``
       that they read
     - copied from ``constraints/``
   * - Pinout
     - ``pinout.rst``, ``pinout.csv``
     - ``scripts/pinout.py`` on ``10_final.def`` and the typical pad Liberty

The netlists leave out the physical-only cells (bond pads, pad corners and fillers, and the core's filler cells),
which the GDS and the LEF hold.

Open items
----------

* The timing models cover functional mode only. Shift and BIST have no model, and scan capture is not timed as a
  mode of its own.
* The models are written without the path exceptions that name ``-through`` or ``-to`` points, so they can be
  tighter than the chip, for example from ``spi_cs_n`` to ``spi_miso``. Their setup and hold checks include the
  constraints' 5% derates on cells and wires, so derating them again counts the variation twice.
* The corners of the parasitics differ in capacitance only, because the kit's extraction rules hold one model.
  The SPEF holds no metal fill, since the extractor reads none. The fill check of the project times the layout
  with the fill drawn as grounded wires (*Project checks*, section Metal fill): on run r45 fill took 0.147 ns of
  functional setup and left the worst path at +0.203 ns; hold stayed positive (+0.072 ns).
* The order of VDD and IOVDD at power-up has not been analysed.
