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
     - Slew at every pin of each clock's network (pads' inner pins, buffers, gates, multiplexers, macro and
       register clock pins) in every mode and corner, on sign-off's parasitics
     - The SDC's clock-path limit, 225 ps, which every mode must set
     - A 50 ps limit on every clock
   * - ``check-fill``
     - Setup and hold slack of every mode at the slow and fast corners, extracted with and without the GDS's
       metal fill
     - Fill takes at most 0.40 ns of setup and 0.02 ns of hold, and leaves every slack positive
     - The merged GDS, which holds no fill
   * - ``exception-report``
     - The endpoints under each timing exception in each mode, and the clocks at both ends of its paths
     - Every exception reaches an endpoint, and every pattern finds its objects
     - An SDC with an exception whose objects are missing
   * - ``power-map``
     - Standard-cell power on 50 um tiles from sign-off's per-instance power, with the static drop, against
       each channel's mean (run by ``make signoff`` after the checks)
     - No tile whose Metal1 rails carry over 70% of their DC limit at 1.25 times the load, and none over its
       channel's IR limit
     - A current-density budget of 20% (``power-map-fault``)
   * - ``proof-interlock``
     - The 512x32 wrapper without its ``!bist_en`` term (sign-off's surviving mutant 14) against the wrapper, with
       the register file, BIST controller and clock unit, in functional mode (PDR)
     - Equal pins, and ``bist_en`` only inside the block reset
     - A register file that releases the block reset as BIST starts
   * - ``proof-mutants``
     - Sign-off's surviving control mutants 100 (``bist_request`` held at 0 in the sequencer's idle and drain
       states) and 107 (the drop counters' gate held open), each written as a patch of its module
       (``tests/cases/mutants``), against the committed module, registers free, clock gates taken as load
       enables, after reset
     - Equal
     - A twin of each that shows at the module's outputs: lane 0's drops no longer open the gate, and
       ``bist_request`` set in the drain state (``proof-mutants-fault``, which must find both unequal)
   * - ``extra-bench``
     - The second bench (``tests/pipit_extra_tb.sv``) on the RTL in the simulator, in its runs ``fifo_overflow``,
       ``refused_beat_wells``, ``refused_frame_start`` and ``reset_during_bist``, with its count of the drop
       counters' gated clock edges (``tests/drops_clock_check.sv``) and of each lane gate's edges from the last
       reset on (``tests/lane_clock_check.sv``)
     - BENCH PASS with a zero exit status, no more drop-counter clock edges than drops and clears, and as many edges
       from one lane gate as from the other
     - Sign-off's mutants 107, the drop counters' gate held open, and 99, lane 1's sweep flag stuck at 0, each as a
       patch of the RTL; the input unit's faults ``refused_beats_numbered_short`` and ``refused_frame_start_lost``
       against the run that covers each (``extra-bench-fault``)
   * - ``check-floorplan``
     - Utilization, outline, macro strips, pin sides and chains of the placed design (the flow's own check)
     - The floorplan settings
     - ``check-floorplan-fault``
   * - ``proof-points``
     - Each lane's accumulator and correlator, cut out of the final layout netlist with the logic that feeds them,
       against their RTL modules, register by register, with scan held off; then sign-off's list of open compare
       points against the proved registers
     - Equal, and every open point inside a proved register, from a list newer than the netlist
     - A signed count, a wrong gain order, one gate swapped in each cut, an unproved point, an old list
   * - ``proof-power-rtl``
     - The input and output units, with both FIFOs and their word and entry gates, against release 1.0's
       (commit a1d083c), clock gates taken as load enables, after reset
     - Equal
     - Lane 1's queue entries written at lane 0's tail
   * - ``latency``
     - Core cycles from each FIFO read to the entry of the event built from that beat into its lane's queue, on
       the RTL and the final netlist, in both workloads and both simulators
     - At most 14, every event matched to a read, at least one event
     - An entry six stages late, each event offered twice, a run without events
   * - ``power-table``
     - Standard-cell power of each workload by unit and class, from sign-off's per-instance table of
       ``make workloads``
     - The lines add up to sign-off's three standard-cell figures
     - The table with its last 1,000 instances cut off

Checks of the layout with spares
--------------------------------

``make signoff-checks`` runs every check above on the layout with spares (``build/spares/flow``), with the bench copy
(``CHECK_TB``) and the flow's chain report. ``check-floorplan`` leaves out an unused spare flip-flop (``spare_*``)
whose scan enable is on a tie-low cell, and counts it on a line of its own; a spare on any other scan enable counts
as a flip-flop outside the chains. These checks cover the spares, the bench copy and the event register:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Target
     - What is measured
     - Limit
     - Bad input (target)
   * - ``spares-check``
     - ``scripts/spare_check.py`` on the final DEF with the list of spares in use (``spares/used.txt``, empty): each
       unused spare's inputs, pins and outputs; each logic cell's distance to a group; each lane's event-register
       clock gate's
     - Inputs on a tie-low cell of the group, no pin on a scan chain or clock net, outputs open; 200 um; 100 um
     - Five copies of the DEF (an input moved off its tie, a clock pin on a clock net, a scan enable on the scan
       enable's net, a logic cell and the lane 1 gate moved far from every group) (``spares-check-fault``); the
       same five on ``tests/cases/spares/small.def`` (``spares-check-cases``, in CI)
   * - ``spares-feol-check``
     - The fill step run again on its input with the kit's metal fill stripped from every metal layer
     - The same Activ and GatPoly fill as the layout's GDS
     - The input with NWell stripped (``spares-feol-check-fault``)
   * - ``check-floorplan``
     - As above, on the final database with spares
     - Every scan flip-flop in a chain but the unused spares
     - One spare's scan enable moved onto the scan enable's net (``spares-floorplan-fault``)
   * - ``spares-latency``
     - The latency monitor on the RTL and the final netlist with spares
     - At most 14 core cycles
     - As for ``latency``
   * - ``cases-check``
     - Every case file written again by the model (``model/make_cases.py``), and the case of the run
       ``min_count_power`` (``scripts/min_count_power_case.py``)
     - Byte for byte equal to the committed files, none missing
     - A model whose ``MIN_COUNT`` comes out of reset at 4, and one event word of the power case changed
       (``cases-check-fault``, in CI)
   * - ``event-clock``
     - A copy of the locked bench with ``tests/event_clock_check.sv`` bound to the clock-gate cells, in the runs
       ``min_count_power``, ``min_count+min_count_full+min_count_live`` and ``workload``: every lane clock cycle,
       whether the event register's gate passed an edge and ``event_valid`` was loaded with 1
     - An edge exactly with each event sent, and edges counted in every run
     - The RTL with ``tests/faults/metal_enable_on_offer.patch``, the enable on the offer alone
       (``event-clock-fault``, in CI)

The checks that only releases 1.2 to 1.4 used (``eco-patch-check``, ``eco-proof-tied``, ``eco-latency``,
``metal-proof``, ``metal-mask-list``, ``metal-bound-check``, ``metal-spare-check``, ``metal-power-saving`` and
``metal-picture``, each with its bad input) stay in ``eco/``, ``metal/`` and ``tools/eco_proofs.mk`` and run at
commit 76b03a0. ``proof-power-rtl`` proves release 1.1's input and output units against release 1.0's, and the
input unit's mend of release 1.5 changes the input unit by design, so it too holds at that commit only.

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
   ``scripts/check_clock_slew.py`` looks for ``set_max_transition -clock_path`` in ``constraints/`` and fails
   when no SDC sets it, when a mode reads none, or when a clock has none. It runs
   ``scripts/check_clock_slew.tcl`` for each mode and corner of ``signoff/pipit.toml``, with clocks propagated, on
   the parasitics of the sign-off run (``make signoff`` passes ``CHECK_SPEF_DIR``) and with the Liberty views that
   sign-off reads. The Tcl script records the limit of each clock as the SDC sets it, reads the slew at every
   pin of the clock nets, and fails where one is over. Ports and the pads' outer pins are left out, because the
   board's driver and load set their slew. ``event_clk`` is defined at its output port and has no pin on the chip
   of its own, since its tree is that of ``clk_link``.

Metal fill
   Sign-off's extraction and the flow's read no fill, so ``scripts/fill_timing.py`` measures what the GDS's fill
   does to timing. It reads every metal fill tile (datatype 22) of the final GDS, and ``scripts/fill_extract.tcl``
   extracts the routed DEF twice with the kit's rules, once as it stands and once with the tiles drawn as the
   wires of one grounded net, since the extractor passes over DEF fill. A grounded tile couples more than a
   floating one, so the change is an upper bound. Each extraction is scaled to the slow and the fast corner as
   sign-off scales its own (capacitance times 1.12 and 0.88), and ``scripts/fill_sta.tcl`` times every mode with
   on-chip variation and the clock pessimism removed. Without fill, its figures equal sign-off's to the
   picosecond on run r08. It writes the worst slack of each kind and the three worst paths of each mode, with and
   without fill, to ``build/checks/fill/fill_timing.txt``.

Timing exceptions
   ``scripts/exception_report.tcl`` reads each mode's SDC and records every exception as the timer takes it. For
   each one it finds the endpoints that it covers and the clocks at both ends, and it fails on an exception that
   reaches nothing or on a pattern that finds no object. The table of the specification's "Timing exceptions"
   gives its counts.

Power map
   ``scripts/power_map.py`` places each instance of sign-off's ``power/instances.tsv`` on 50 um tiles of the
   channels between the strips and of the gaps at their ends, and reads the static drop of each tile from
   sign-off's ``ir/`` output. Each tile's Metal1 rails may carry at most 70% of their DC limit at 1.25 times the
   load: ``check-current`` writes every Metal1 segment at 1% of its limit or more, and the map takes the worst
   segment inside each tile. Each tile may also draw at most what keeps the channel's static drop within its
   budget, from a fit of the drop against the density of every tile. The worst rails lie where the grid carries
   current past few cells: on release 1.1's layout (run r45) the worst tile's rail reads 32.22% at 6.6 mW/mm2,
   beside lane 0's even strip, and the worst segment outside the rows, where the rails join the ring, 24.55%. On
   layout r34 they read 33.47% and 30.71%.

   Up to release 1.1's first layout the map derived one ceiling in mW/mm2 from the worst Metal1 segment, as the
   power density of the two rows beside it times 70% over its share. That assumed the segment carries its rows'
   current. On layout r24 the worst segment lay in the gap where a rail joins the ring and carried the grid's
   current from a Metal2 joint, while its rows drew 17.6 mW/mm2 along 1,947 um; the ceiling fell to 40 mW/mm2 and
   154 tiles were flagged, though no rail was over 31% of its limit. The map now reads each tile's rails instead.

Hold repair cells
   ``make hold-cells`` (``scripts/hold_cells.tcl`` and ``scripts/hold_cells.py``) times every hold delay cell
   of the layout at the fast corner in each mode, and sorts it by the end of its path: an SRAM pin, a scan input,
   a sensor input port, a path between two clock trees, or a path inside one tree. It gives each class's cells,
   area and power from sign-off's per-instance power.

Mutants and random starts
   Sign-off simulates each mutant as a flat netlist of the RTL without its assertions, so a mutant is caught by
   the bench's checks at the ports and by the memory models' checks at the macro pins, never by an assertion in
   ``rtl/``. The assertions run in every other RTL simulation, sign-off's bench check among them. Of the six
   survivors of run r07, mutant 110 (``regs_enable`` stuck at 1) is caught by the STATUS reads of ``sensor_stop``
   at the register file's exact latencies, and mutant 101 (``read_q`` stuck at 1) by the memory model's check that
   no access reads and writes at once. Mutants 5 (a queue gate's clock inverted), 26 (a lane's ``sweep_q`` never
   reset) and 97 (``sweep_q`` stuck at 0) change nothing at the ports. The clock gate's and the lane's assertions
   catch each of them in an RTL simulation of a mutated copy (10, 4 and 12 of the 12 runs), but sign-off still
   lists them as survivors. Mutant 14 (``!bist_en`` stuck at 1 in a 512x32 wrapper) is proved equivalent in
   functional mode (``make proof-interlock``), and stays listed too. A proof of mutant 5 had not ended after 15
   minutes and is not claimed.

   Release 1.1's RTL changed the draw. A second bench of the chip, ``tests/pipit_extra_tb.sv``, stands beside the
   locked one and drives only the ports: it stops ``clk_core`` sixteen times while the sensor sends 40 beats, so
   that the 16-word input FIFO overflows with every word at its head once, and checks DROPPED against the 24
   beats lost each time, FRAME_ERRORS reads 1 after the short frame, and a write clears DROPPED. Sign-off counts it for
   mutants and coverage but not at a release (``[[extra_bench]]``). It catches mutant 92 (a FIFO word written
   without an accepted write); the same change planted by hand on word 5 failed it too.

   The second bench also counts the edges of the drop counters' gated clock. The counters' gate must open only
   for a drop or a clear of EVENT_DROPS0 or EVENT_DROPS1, so before it ends the bench reads both registers, clears
   both, and fails if the gate passed more edges than the drops counted and the two clears. Sign-off's flat
   mutated netlist renames every net, so the counter binds to the kit's clock-gate cell by module name and picks
   the drop counters' gate by its instance name, which every form of the design keeps; the bench fails unless
   exactly one gate matches. The check looks inside the chip, at a clock whose extra edges change no output and
   only cost power. It catches mutant 107 in sign-off's mutant check (run r37), and ``make extra-bench-fault``
   runs the bench on mutant 107's patch, where it must fail on this check (6,313 edges for 2 clears). In the fifo
   overflow run no event is dropped, so the check sees the two clears alone.

   The second bench also counts the edges of each lane's clock gate from the release of the last reset in its
   start-up, through the sweep that follows, to its end, and fails unless both lanes' gates passed the same number.
   Both lanes take the same beats, sweep and reset, and each gate's enable is registered from the same terms, so a
   difference means that one lane's clock ran when the other's did not. The gates are found by instance name as
   above, and the bench fails unless exactly one gate of each lane matches. Counting starts at the last reset
   because the state before the first one is drawn at random. ``make extra-bench-fault`` runs the bench on a
   patch that takes lane 1's sweep flag out of its busy output, as mutant 99 does, where it must fail on this
   check (2,224 edges from lane 0 and 2,223 from lane 1).

   The survivors of run r35 were read in the RTL, not proved. Mutant 99 (lane 1's ``sweep_q`` stuck at 0) keeps the
   lane's gate open one edge less after a sweep, for pipeline registers that are reloaded before any valid beat, and
   its other reader is only consulted in the input's drain state, which cannot follow a sweep within a cycle. Mutant
   100 (``bist_request`` held at 0 in the sequencer's idle and drain states) forces a value the register already has
   there. Mutant 107 (the drop counters' gate held open) lets the counters reload their own value, which the second
   bench's clock count now catches. Mutant 27 (lane 0's ``sweep_q`` never reset) is ORed with ``sweep_active``, which
   is 1 through any reset. Sign-off's proof leaves 99 and 100 undecided at its solver's conflict limit, also with
   ``patience = 4``. For 107 its log (``mutants/proofs/proof107.log`` of run r35) reads "Networks are not
   equivalent", with an output asserted in the first frame: its proof cuts instances out of the design, and the drop
   counters' clock gate is such an instance, whose enable the mutant holds at 1. That reading of the log was not
   checked further. For mutant 99 a second check was tried and dropped: that each SRAM's clock rises at the next core
   edge whenever its enable pin is high. The lane gates' enables are registered, so every access already gets that
   edge, and mutant 99 only takes away an idle edge after the sweep. The check passed on mutant 99 and on a lane that
   held its gate for fewer stages, so no bad input was found that it fails on, and it was not kept. The second
   bench's lane clock check, which compares the two lanes' gates, catches mutant 99 in sign-off's mutant check (runs
   r40 and r45), so the control mutants stand at 19 of 20, with 100 the only survivor.

   ``make proof-mutants`` proves mutants 100 and 107 with the team's equivalence tool: each is written as a patch
   of its module, and the patched module is compared with the committed one from reset, registers free and clock
   gates taken as load enables, so that an open gate with an unchanged data input counts as equal. Both pass in
   seconds, and ``make proof-mutants-fault`` finds a twin of each, which changes the module's outputs, unequal;
   CI runs both. The patches repeat sign-off's mutations as read from its mutated netlist (``mutants/mutated.v``
   of run r35): for 100 the value that ``bist_request`` keeps outside the reset and BIST states is ANDed with the
   mutant's switch, and for 107 the switch is ORed into the gate's enable. Mutant 99 has no such proof: it
   changes lane 1's ``busy`` output, and through the lane's clock gate the pipeline registers and the SRAMs'
   clock and data-input pins while they are idle, so only a proof of the core with the SRAMs' idle pins left free could
   decide it, and none was written.

   Two-state simulation starts every net at 0 or 1, and a flip-flop's asynchronous reset acts there only on its
   falling edge, whereas the cell clears on the level. A derived reset that starts low clears nothing until it has
   risen and fallen. The SPI shift reset is low whenever ``spi_cs_n`` is high, so from such a start ``spi_miso``
   and the edge counter kept their random values through every ``rst_n`` pulse, and the core and block resets
   could stay low through the first pulse. Every four-state run passes from unknown registers, on the RTL and on
   the netlist, so the resets clear the chip from any start, and the failures were the two-state model's. The
   bench therefore pulses ``rst_n`` three times at start-up, 200 ns apart, with ``spi_cs_n`` low across the
   second assertion, so that each derived reset sees a falling edge, and switches the design's assertions on at
   the last release. The runs that failed before now pass:

   .. list-table::
      :header-rows: 1
      :widths: 50 25 25

      * - Runs, twelve bench runs each
        - Old start-up
        - New start-up
      * - RTL, Verilator, seeds 11, 17, 20, 23
        - 0 of 48
        - 48 of 48
      * - RTL, four-state
        - 12 of 12
        - 12 of 12
      * - RTL, four-state simulator in two states, starts 11, 17, 20, 23
        - 12 of 48
        - 48 of 48
      * - Final netlist of r08, Verilator, seeds 1, 2, 3, 11, 17, 20, 23 and all ones
        - 48 of 48 (seeds 11 to 23)
        - 96 of 96
      * - Final netlist of r08, four-state, the kit's cell models
        - 12 of 12
        - 12 of 12

Verilator refuses an instance that shares its name with a net, as the clock tree's cells do, so the Verilator
builds read a copy of the netlist in which ``scripts/rename_instances.py`` has renamed those instances.


Open compare points
~~~~~~~~~~~~~~~~~~~

Sign-off's equivalence check of the layout netlist leaves some compare points undecided and tries them on random
cycles. Release 1.0 left 457, all bits of the accumulators' weighted sample and of the correlators' sum and score
registers. ``make proof-points`` cuts each lane's accumulator and correlator out of the final layout netlist, with
the logic that feeds them back to other registers, and proves each cut equal to its RTL module with the
equivalence tool, registers paired by name and scan held off. The netlist stores bit 1 of the merge window as its
complement, and the cut inverts it. The proof takes the registers at the cut and the lane clock gates as given,
since sign-off's own check proves those. It then reads sign-off's list of open points (``SIGNOFF_POINTS``) and
fails unless every listed point lies in a proved register and the list is newer than the netlist. ``make
proof-points-fault`` runs six bad inputs: a signed count and a wrong gain order in the reference, one gate swapped
in each cut, a list with an unproved point and a list older than the netlist.

Changed modules
~~~~~~~~~~~~~~~

Release 1.1 changed the RTL for power only, so each changed module must equal its release 1.0 version.
``make proof-power-rtl`` takes the old sources from commit a1d083c, synthesizes the new ones, and proves them equal
from reset with clock gates taken as the load enables of their flip-flops. The input and output units are proved
whole, which covers both FIFOs, the word and entry gates and the counter gates. The decision unit's event register
now holds between events, so the decision unit differs at its own port. It is proved with the output unit behind
it, its only reader (``tests/cases/power_rtl/decision_queue.sv``), against release 1.0's decision unit with the
same output unit. The lane and the core only pass ``test_mode`` to the new gate. ``make proof-power-rtl-fault``
gives it queue entries written at the other lane's tail and an event gate that misses split events, and each must
be found unequal, not left undecided.

Latency
~~~~~~~

``tests/latency_monitor.sv`` is bound into ``pipit_chip`` beside the testbench. At each FIFO read that loads the
issue register it notes the beat and the cycle, and at each entry into a lane's queue it takes the beat from the
entry's well field and counts the core cycles since that beat's read. A latency over 14, an entry with no read
left to match, or an unknown value stops the run. At the end it prints the count, the least and the most, and it
fails if no event was measured. ``make latency`` runs it in both workloads on the RTL and on the final netlist, in
both simulators. ``make latency-fault`` adds six stages in front of the queue, offers each event twice, and runs a
case without events.

Power table
~~~~~~~~~~~

``make power-table`` reads sign-off's per-instance power table and its clock and register groups from each
workload's run of ``make workloads``, and the final netlist. Each cell goes to the unit of its registers by name,
and a cell that the flow added goes to the unit of the registers and macros that it feeds. The classes are the
clock group, the registers' internal power and their output nets, the combinational cells, the hold repair cells
and the nets that drive SRAM pins. The table fails unless its lines add up to sign-off's clock, sequential and
combinational figures of the same run. ``make power-table-fault`` cuts the last 1,000 instances off the table.

Full DRC decks
--------------

Sign-off runs the kit's KLayout main deck and its density rules, and on a design of over 10,000 cells it leaves
out the extra rules, also in a ``--release`` run. You can run the extra rules through sign-off's own drc, with
the main rules and density, and the whole main deck by hand on the sealed GDS. Neither run is part of ``make
signoff``.

``make drc-extra`` runs sign-off's drc with ``-D decks=extra``, which selects ``signoff/decks_extra.toml`` (the
extra rules on, three times the patience) in place of ``signoff/decks_main.toml``, into ``build/drc-extra``, and
then sorts every marker by rule and owner. Sign-off decides the verdict. The extra rules run in six parts, one of
which takes about half an hour on one core, so the run takes about 34 minutes on six cores. ``RESULTS`` names the
layout folder.

Run the main deck with four processes of one thread each (``make drc-main``, about 55 minutes on this die), and
sort its markers with ``make drc-markers``, which fails on any marker on the flow's shapes.

Sorting the markers
~~~~~~~~~~~~~~~~~~~

``scripts/drc_markers.py`` runs in KLayout's Python and reads the GDS and one or more marker databases:

.. code-block:: sh

   $PYTHON_EXE scripts/drc_markers.py build/flow/11_gds.gds build/drc/main/11_gds_pipit_chip_full.lyrdb \
       build/drc/extra/11_gds_pipit_chip_sg13g2_maximal.lyrdb

For each marker it looks up the layers that the rule reads, in the deck's own layer list, and collects the shapes
on those layers that touch the marker. Each shape belongs to the cell that is placed in ``pipit_chip`` above it,
or to ``pipit_chip`` itself, and each such cell to an owner:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Owner
     - Cells
   * - kit pad
     - The kit's I/O cells (``sg13g2_IOPad*``, ``sg13g2_Corner``, ``sg13g2_Filler*``) and ``bondpad_70x70``
   * - kit cell
     - The kit's standard cells and SRAM macros (``sg13g2_*``, ``RM_IHPSG13_*``)
   * - flow
     - The shapes of ``pipit_chip`` itself (routing, supply rings and straps, pins), the DEF's vias (``VIA_*``),
       the seal ring, the kit filler's tiles (``Met*_FILL_CELL``, ``TM*_FILL_CELL``) and ``flow/fill.py``'s
       tiles (``PIPIT_FILL_*``)

It prints the count of each rule, owner and cell. A marker that touches the shapes of more than one owner is
listed under all of them. The script fails when a marker lies on no shape, when it lies in a cell of no known
owner, when a rule's layers are unknown, or when a file cannot be read. With ``--flow-clean`` it also fails on
any marker on the flow's shapes. ``make drc-markers-fault`` gives it a marker on no shape and a rule of unknown
layers (``tests/cases/drc/bad_markers.lyrdb``), and it fails.

Markers that remain
~~~~~~~~~~~~~~~~~~~

The main deck reports 9,614 markers on run r08's GDS and the same 9,614 on the released GDS of run r11 (53
minutes), every one on the kit's own cells and none on the flow's shapes. The kit's runner ends with an error
status when it finds any marker, so ``make drc-main`` fails here, and ``make drc-markers`` judges the markers:

.. list-table::
   :header-rows: 1
   :widths: 20 10 40 30

   * - Rule
     - Markers
     - Cells
     - Owner
   * - Pad.fR_M2
     - 505
     - ``sg13g2_IOPadVdd`` 144, ``sg13g2_IOPadOut16mA`` 114, ``sg13g2_IOPadIn`` 105, ``sg13g2_IOPadIOVdd`` 96,
       ``sg13g2_IOPadVss`` 24, ``sg13g2_IOPadIOVss`` 16, ``sg13g2_IOPadTriOut16mA`` 6
     - kit pad
   * - Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1
     - 75 each
     - One in each of the 75 pad cells
     - kit pad
   * - Pad.fR_TM2
     - 105
     - One in each signal and ground pad, four in each ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadIOVdd``
     - kit pad
   * - metal1_pin_Offgrid
     - 8,704
     - ``RM_IHPSG13_1P_BLDRV`` in the eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (8,192) and the four
       ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (512)
     - kit cell

Pad.fR is a recommended rule. It asks for 7 um of metal on each layer where the metal leaves the bond pad's
opening. The bond pad abuts its I/O cell, and the I/O cell carries the pad's metal only 3 um past that edge on
Metal3 to TopMetal2, then leaves a gap of 4 um (5.5 um on TopMetal2) before its own bus. Its Metal2 has openings
within the same 7 um. Each marker lies in that gap, on the I/O cell's shapes. Sign-off notes the same markers and
does not count them.

The Metal1 pin of ``VDD!`` in the SRAM's bit-line driver cell ``RM_IHPSG13_1P_BLDRV`` is drawn from x = 0.001 um
to 0.601 um in the kit's GDS of both macros, 1 nm off the 5 nm grid. The deck run with several processes reports
the fault at each of the cell's 2,560 placements in chip coordinates. A run with a single process reports it as
16 markers in the cell itself.

The extra rules ran to the end through ``make drc-extra``. On release 1.0's GDS (34 minutes) they flagged the
flow's pad straps under the top metals' slit rule (Slt.c.TM1 on four VSS straps, Slt.c.TM2 on one VDD landing),
which the flow now keeps to 28 um. On release 1.1's GDS (run r45, 37 minutes; also on the earlier layouts r24, r34
and r39, 35 to 37 minutes) sign-off's drc with the extra rules passed: the extra rules gave no marker, and the main
deck's 910 Pad.fR markers lie in the kit's pads.

Merging the SRAM layouts
~~~~~~~~~~~~~~~~~~~~~~~~

The two SRAM macros share 134 subcells by name. ``flow/gds.py`` keeps each of them from the first file that has
it, because a plain read of the second file adds its copy on top of the first. Before this, 125 of those cells
held every shape twice. The rebuilt GDS is the same as run r08's in every other cell, fill included, and the main
deck gives the same 9,614 markers on it.

Results
-------

Release 1.1's figures, from run r45, are in ``runs/r45_release_1_1.rst``, with release 1.0's beside them; every
check of the project passes there. An earlier cut (run r35 on layout r34, ``runs/r35_release_1_1.rst``) passed them
too. On release 1.1's first layout (r24, run r25) the fill check, the clock
slew check and the power map failed (``runs/r25_release_1_1.rst``). The table gives the figures of run r11 (``make
signoff`` from a clean build on commit 309890d): the final layout, sign-off's parasitics for the clock slew, and its
IR and power output for current density and the power map.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Check
     - Run r11
     - Limit
   * - ``check-floorplan``
     - Pass
     - Floorplan and scan targets
   * - ``check-scan``
     - Eight chains of 671 and 670 flip-flops pass
     - Exact length
   * - ``check-fourstate``
     - Pass, RTL and netlist, 3,614 samples with no unknown
     - No unknown
   * - ``check-idle``
     - 8.38% (3.53 mW against 42.12 mW)
     - 15%
   * - ``check-tm2``
     - No fault, closest wide-line spacing 5.000 um
     - 5 um
   * - ``check-slew``
     - 0.205 ns worst at the slow corner (a lane tree's buffer), 0.189 ns on ``clk_link`` and ``clk_spi``, no pin
       over
     - 0.225 ns
   * - ``exception-report``
     - 45 exceptions, each reaching its endpoints; only the ``SCD`` bound, the chain-input bound and the
       ``spi_cs_n`` multicycle path cover paths inside one clock, with the proofs and assertions of the
       specification's table
     - Every exception reaches an endpoint
   * - ``check-fill``
     - Fill takes 0.215 ns of setup (slow corner, +0.447 to +0.232 ns) and 0.010 ns of hold (shift, fast corner,
       +0.077 to +0.067 ns)
     - 0.40 and 0.02 ns, every slack positive
   * - ``check-current``
     - 31.56%, on a Metal1 rail of VDD
     - 70%
   * - ``power-map``
     - No tile over its channel's limit (ceiling 138.0 mW/mm2). The densest tile is 113.0 mW/mm2, 6.4 times its
       channel's mean, mostly registers; tiles holding the clock root, trunks or gates reach 4.2 times
     - The channel's limit
   * - ``proof-interlock``
     - Proved (PDR, 5 s); the bad input fails at step 55
     - Proof

The power map before the changes of runs r09 to r11 (r08) had 18 tiles over four times their channel's mean and
its densest at 114.5 mW/mm2, 6.0 times, made of the sensor inputs' hold chains. In r11 that tile reads 104.7
mW/mm2, and 22 tiles are over four times their mean, each under its channel's current-density limit.

.. list-table:: Hold repair cells by what they serve (``make hold-cells``), power over the power-virus window
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - r08 cells
     - r08 area (um2)
     - r08 power (uW)
     - r11 cells
     - r11 area (um2)
     - r11 power (uW)
   * - SRAM inputs
     - 1,427
     - 19,601
     - 948
     - 896
     - 12,659
     - 621
   * - Scan shift (``SCD``)
     - 760
     - 8,114
     - 198
     - 455
     - 4,162
     - 53
   * - Sensor input ports
     - 315
     - 4,694
     - 347
     - 237
     - 3,534
     - 279
   * - Between clock trees
     - 420
     - 4,030
     - 156
     - 68
     - 797
     - 38
   * - Inside one tree
     - 112
     - 1,167
     - 35
     - 87
     - 1,061
     - 42
   * - All
     - 3,034
     - 37,605
     - 1,683
     - 1,743
     - 22,214
     - 1,033

In r08, between the trees, only three pairs had skew behind them: the east link tree against the serializer gate's
tree in functional mode (+0.314 ns, 41 cells), and in shift mode the SPI multiplexer's tree against the register
file's gate (+0.140 ns, 15 cells) and the east link tree against the ungated core (+0.223 ns, 5 cells). The other
clock pairs were balanced within 0.025 ns, and their path skew was the 5% derate on about 1.8 ns of latency. Most
cells came from the repair margin rather than from skew: cells put in with 0.1 ns in hand on the placement's wire
estimate kept 0.17 to 0.32 ns of slack after routing. With 0.05 ns after the clock trees and the new clock roots,
the final layout holds 1,291 fewer cells, 15,391 um2 and 0.65 mW less over the power-virus window. The paused
chip's standard-cell power fell from 3.93 to 3.53 mW, the hold cells among other changes. In r11 one pair still
holds cells behind real skew: the serializer gate's tree comes 0.31 ns after the east link tree's registers (21
cells), because the tree builder balances the gate's tree on its own. The other pairs are within 0.11 ns.

Before the storage clock gates (run r04), 964 flip-flops of the event queues and output FIFO on ``clk_core`` and
565 of the input FIFO on ``clk_link`` kept their clocks while the sensor was paused, and the idle check read
22.16%. Their gates now close in the idle window, and the clock network's 2.27 mW is most of the paused chip's
3.93 mW.
