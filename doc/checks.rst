Project checks
==============

Sign-off judges timing, layout, power, IR drop and the testbench. A few targets of the specification are left to
the project, and short scripts of its own cover them. Each one reads a file that the flow or sign-off has written,
prints its figures as it runs, and ends with a non-zero status when the figure is over its limit or when a file, a
tool or a report section that it needs is missing or cannot be read. Each one also has a bad input under
``tests/cases/`` and a ``-fault`` target that shows that the failure is caught.

Running the checks
------------------

``make checks`` runs every check whose inputs exist and fails if any of them fails. Current density needs the IR
output of a sign-off run, so it is left out, with a message, until that output exists. ``make check-faults`` runs
every bad input. The results go to ``build/checks/``.

The checks take the final layout. The inputs are make variables, so that the same targets serve the placed design
(``6_place``) before routing:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Variable
     - Default
     - Used by
   * - ``CHECK_NETLIST``
     - ``build/flow/10_final.v``
     - scan shift, four-state, idle power
   * - ``CHECK_DEF``
     - ``build/flow/10_final.def``
     - idle power, TopMetal2 spacing, clock slew
   * - ``CHECK_GDS``
     - empty
     - TopMetal2 spacing, in place of the DEF
   * - ``CHECK_SPEF``
     - ``build/flow/10_final.spef``, or empty to estimate wires from placement
     - idle power, at the slow corner
   * - ``CHECK_SPEF_DIR``
     - empty, so wires are estimated from placement
     - clock slew, one ``CORNER.spef`` for each corner
   * - ``SCAN_REPORT``
     - ``build/flow/5_scan_stitch.log``
     - scan shift
   * - ``SIGNOFF_OUT``
     - ``build/signoff/pipit``
     - current density, from its ``ir/`` and ``layout/final.def``

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Target
     - What is measured
     - Limit
     - Bad input
   * - ``check-scan``
     - A random pattern shifted through each of the eight chains, from ``sensor_data[n]`` to ``event_data[n]``,
       with ``test_mode`` and ``test_scan_en`` high and ``clk_core`` at 25 MHz
     - Every bit emerges after exactly the chain's length
     - One flip-flop of chain 0 with its scan enable tied low
   * - ``check-fourstate``
     - ``event_valid``, ``event_first`` and ``event_clk`` at every clock edge after reset, and ``spi_miso``
       through a read of ``ID``, in a four-state simulation of the RTL and of the netlist
     - No unknown value, ``spi_miso`` at high impedance while deselected, ``ID`` reads 0x9D01
     - The ``event_valid`` register without its reset
   * - ``check-idle``
     - Standard-cell power at the slow corner in the testbench's idle window against its workload window
     - At most 15%
     - Both lane clock gates tied open
   * - ``check-current``
     - Current in each supply wire segment and via at 1.25 times the simulated load, against the technology
       LEF's ``DCCURRENTDENSITY``
     - At most 70% of the DC limit
     - A 10 um TopMetal2 strap carrying 100 mA
   * - ``check-tm2``
     - Spacing between TopMetal2 shapes where one is wider than 5 um and they run side by side for more than
       50 um, straps, rings and pads included (the kit's TM2.bR)
     - At least 5 um
     - Two close pairs beside three legal ones
   * - ``check-slew``
     - Slew at every pin of each clock's network in every mode and corner, when an SDC in ``constraints/`` sets
       ``set_max_transition -clock_path``
     - The SDC's clock-path limit
     - A 50 ps limit on every clock
   * - ``check-floorplan``
     - Utilization, outline, macro strips, pin sides and chains of the placed design (the flow's own check)
     - The floorplan settings
     - ``check-floorplan-fault``

How each check works
--------------------

Scan shift
   ``scripts/scan_chains.py`` traces each chain in the netlist from its input pad through scan flip-flops and
   buffers to the scan-out multiplexer at its output pad, and fails if a chain forks, stops, or holds a different
   number of flip-flops than the flow's report states. The bench ``tests/scan_shift_tb.sv`` then runs in Verilator
   on the netlist, with cell models made from the typical Liberty and the clock gate's model from
   ``tests/cell_models.v``. The tracer passes through buffers, inverters and hold delay cells. The registers start
   from random values. Each register output is given 10 ps of delay,
   because in a zero-delay simulation a register behind a clock gate or a clock multiplexer would otherwise take
   its neighbour's new value. The bench compares each output bit with the input one chain length earlier, and for
   a chain that fails it also reports after how many shifts the pattern appeared, if it did.

Four-state simulation
   ``tests/fourstate_tb.sv`` sees the ports only. It holds ``rst_n`` low for 200 ns with both clocks running,
   then checks the control outputs for 8 us, and reads ``ID`` over SPI once the clear sweep has ended. The
   simulator runs it in four states, from unknown registers, on the RTL and on the netlist with the kit's cell
   models. ``event_data`` has no reset, as the interface document states, so it is not checked.

Idle power
   The testbench is built in Verilator on the netlist together with ``tests/power_window.sv``, which writes a
   VCD of the chip between two times given as plusargs. ``scripts/check_idle.py`` first runs the ``workload`` and
   ``idle`` tests to read their ``FIGURE`` window times, and requires ``BENCH PASS`` on the netlist. It then runs
   each test again and records the window. ``scripts/power_window.tcl`` reads the layout, the slow corner's
   Liberty, the functional SDC and the parasitics into OpenROAD, annotates the VCD and reports power. The
   standard-cell power is the sequential, combinational and clock groups, so macros and pads are left out. The
   check fails when fewer than 95% of the pins take their activity from the window. It prints
   ``FIGURE idle_power_ratio_pct`` and writes both figures to ``build/checks/idle/idle_power.txt``. Glitches are
   not counted, because the simulation has no cell delays.

Current density
   ``scripts/supply_geometry.tcl`` lists the supply wires, the vias with their cut counts, and the supply pins of
   the cells, macros, pads and ports of the DEF that sign-off analysed. ``scripts/check_current.py`` places each
   segment of sign-off's ``ir/NET.current.csv`` on those shapes. A wire segment is judged by the width of the
   widest shape that holds it, in mA per um. The segments of a via array are added up and divided by its cuts,
   because the technology LEF gives the limit of Via1 to TopVia2 per cut. Segments inside a standard cell's own
   pins are reported but not judged, since the library rates them. A segment that lies on no shape fails the
   check. It prints ``FIGURE current_density_pct``, the worst segment as a share of its DC limit at 1.25 times
   the current.

TopMetal2 spacing
   ``scripts/check_tm2.py`` runs in KLayout's Python (``$PYTHON_EXE``). It merges every TopMetal2 shape of the
   DEF, including the pads' and bond pads' LEF geometry, or of the GDS (layer 134/0). It finds the lines wider
   than 5 um and reports every place closer than 5 um over a projection of more than 50 um that touches one of
   them. The flow's technology LEF lacks the kit's TopMetal2 spacing table, so neither the router nor sign-off's
   router check looks at this rule.

Clock slew
   ``scripts/check_clock_slew.py`` looks for ``set_max_transition -clock_path`` in ``constraints/``. When none is
   set, it prints that there is no limit to judge and ends with status 0, which is not a pass of a limit. When
   one is set, it runs ``scripts/check_clock_slew.tcl`` for each mode and corner of ``signoff/pipit.toml``, with
   clocks propagated. The Tcl script records the limit of each clock as the SDC sets it, reads the slew at every
   pin of the clock nets, and fails where one is over. Ports and the pads' outer pins are left out, because the
   board's driver and load set their slew. ``event_clk`` is defined at its output port and has no pin on the chip
   of its own, since its tree is that of ``clk_link``.

Verilator refuses an instance that shares its name with a net, as the clock tree's cells do, so the Verilator
builds read a copy of the netlist in which ``scripts/rename_instances.py`` has renamed those instances.


Results
-------

The table gives the figures of the final layout of run r08 (``10_final``, with the flow's own extraction, and
the sign-off run's IR output for current density), all from ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Check
     - ``10_final``, run r08
     - Limit
   * - ``check-floorplan``
     - Pass
     - Floorplan and scan targets
   * - ``check-scan``
     - Eight chains of 671 and 670 flip-flops pass
     - Exact length
   * - ``check-fourstate``
     - Pass, RTL and netlist
     - No unknown
   * - ``check-idle``
     - 8.99% (3.93 mW against 43.74 mW)
     - 15%
   * - ``check-tm2``
     - No fault, closest wide-line spacing 5.000 um
     - 5 um
   * - ``check-slew``
     - No SDC sets a clock-path limit
     - None set
   * - ``check-current``
     - 30.8%, on a Metal1 rail
     - 70%

Before the storage clock gates (run r04), 964 flip-flops of the event queues and output FIFO on ``clk_core`` and
565 of the input FIFO on ``clk_link`` kept their clocks while the sensor was paused, and the idle check read
22.16%. Their gates now close in the idle window, and the clock network's 2.27 mW is most of the paused chip's
3.93 mW.
