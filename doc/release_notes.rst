Pipit-PDET release notes
========================

Release 1.5
-----------

Release 1.5 is commit f97ca4e, which records run r66's figures in ``runs/signoff.csv``. It mends the input unit's
accounting of beats that a full input FIFO refuses, takes the corrected SRAM model from the locked files, and is a
new layout, built from synthesis with release 1.1's outline, pads, pinout and abstract. Run r66 (``make signoff`` in
the clean clone of run r65, whose build r65 made from an empty folder) ended in SIGNOFF PASS for
``signoff/pipit.toml``, and every check of the project passed on its layout. Run r67, ``signoff run
signoff/pipit.toml --release`` on the release commit in r65's build, ended in SIGNOFF PASS: 32 passed, record 25
of 25.

What changed
~~~~~~~~~~~~

* Function (*Pipit-PDET interface*, section Sensor bus): a beat that finds the input FIFO full costs only its own
  two wells, and the beats after it keep their numbers; a frame start that finds the FIFO full still starts its
  frame, as a frame error when the next expected beat is not 0. Each FIFO word carries the refused beats before the
  first refused frame start, the number of refused frame starts and the refused beats from the last of them, 40
  bits against 32 (``doc/spec.rst``, section Refused beats). The counts saturate at 63 beats and three frame starts;
  in a run of two or more refused frame starts that begins within 63 beats of a frame's end, the first can be left
  out of ``FRAME_ERRORS``.
* Sources: the RTL, constraint and model patches of releases 1.2 and 1.4 are folded into ``rtl/``,
  ``constraints/`` and ``model/``. The bench is the locked bench with ``eco/bench.patch``,
  ``eco/metal_bench.patch`` and the new ``eco/input_bench.patch`` (the run ``refused_beats``), which ``make
  bench-sources`` applies to a copy. The SRAM model is the locked files' corrected one.
* Layout: the flow from synthesis, then the spare stage on its final database (55 groups); the global-route stage
  sizes the test-mode tree for slew with its case lifted, and puts a buffer beside a clock gate whose edge stays
  slow. The spare stage may spread a group up to 300 um, beside the input unit at the west edge.
* Bench: the second bench adds ``refused_beat_wells``, ``refused_frame_start``, ``refused_frame_starts`` and
  ``reset_during_bist``, with probes bound to the clock-gate cell and the SRAM models, and passes a run only with the
  simulator's zero exit status. Planted faults: ``refused_beats_numbered_short``, ``refused_frame_start_lost`` and
  ``refused_beats_between_starts``.
* Documents: the interface and integration notes are corrected where they differed from the chip (the output
  FIFO, ``rst_n`` and the SPI slave, bits outside a field, ``CONTROL`` during the sweep, how long the BIST results
  and ``BUSY`` hold, a stopped ``sensor_clk``, the gap count, and when a beat is judged).
* Earlier releases' stages and configurations (``eco/``, ``metal/``, ``pipit_eco.toml``, ``pipit_spares.toml``,
  ``pipit_metal.toml``) stay in the tree and run at commit 76b03a0.

Figures
~~~~~~~

The README's table gives every figure of release 1.5 against release 1.4 and names the worse ones with their cause;
``runs/x57_r67_new_layout.rst`` gives the runs. In short: SIGNOFF PASS on a new layout with the release's outline,
pinout
and abstract; the second bench's refused-beat runs pass with 0 wells wrong and fail on each planted fault;
standard-cell power 38.608 mW over the power virus (target 38.75); setup +0.438 ns and hold +0.075 ns at sign-off,
+0.267 and +0.085 ns with the fill; 55 spare groups, the farthest logic cell 197.0 um from one.

Release 1.4
-----------

Release 1.4 is commit f268ef8, which records run r59's figures in ``runs/signoff.csv``. It mends the event
register's clock enable by a metal-only change on release 1.3's routed layout: each lane's event register now loads
only an event that is sent, and between events it holds the last event sent. The pinout, abstract, die, pad ring,
placement, clock tree, base layers and base-layer fill are release 1.3's; two spare buffers are connected, and 8
nets are rerouted on Metal2 and Metal3. Run r59 (``make signoff`` in a clean clone) ended in SIGNOFF PASS for
``signoff/pipit_metal.toml``, and every check of the project passed on its layout; ``signoff run
signoff/pipit_metal.toml --release`` on f268ef8 passed (run r60: 33 passed, record 25 of 25; its mutant bars count
the locked bench alone, 28 of 30 and 16 of 20).

What changed
~~~~~~~~~~~~

* Function (*Pipit-PDET interface*, section Minimum pulse length): nothing at the pins. Inside each lane the event
  register's clock gate is enabled by ``event_load && long_enough`` (``eco/metal_rtl.patch``), so an event that
  ``MIN_COUNT`` leaves out no longer loads it.
* Layout (``doc/spec.rst``, section Release 1.4): in each lane a spare ``sg13g2_buf_4`` (g27 in lane 0, g15 in lane
  1) takes the D net of the lane's ``event_valid`` register and drives the gate's enable on a new net. No cell is
  placed, removed, resized or moved; the gate's old enable net, the send net and the spare's tie net are rerouted
  whole, in a scratch copy with every other net's Metal1 to Metal5 held, and spliced with 0 router markers and 0
  antenna violations.
* Masks: 14 metal and via layers differ from release 1.3's GDS, no base layer (``views/release_1_4/masks.rst``).
  The masks to remake are Metal1 to Metal5 and Via1 to Via4.
* Bench: ``eco/metal_bench.patch`` adds the run ``min_count_power`` (the same frames at ``MIN_COUNT`` 0 and 4, 50.0%
  of the events left out, with its own power window); ``tests/event_clock_check.sv`` checks that each lane's event
  register takes a clock edge exactly for each event sent.
* Sign-off: ``signoff/pipit_metal.toml``, with a ``[frozen]`` table on release 1.3's final DEF that keeps the base
  layers, placement, pins, pin order, outline and clock tree, no cell added, removed, resized or moved, and the
  bound of 8 rerouted nets that the stage's record gives. ``make signoff`` now builds releases 1.1 to 1.4 and signs
  off release 1.4; ``make signoff-1.1``, ``make eco-signoff`` and ``make spares-signoff`` sign off the earlier ones.
* Checks: ``metal-proof`` (the decision units of releases 1.3 and 1.4 give the same outputs), ``metal-mask-list``,
  ``metal-bound-check``, ``metal-spare-check`` (release 1.3's check with the spares in use), ``metal-event-clock``
  and ``metal-power-saving``, each with its bad input.

Figures
~~~~~~~

The README at commit 76b03a0 gives every figure of release 1.4 against release 1.3 and names the worse ones with
their cause;
``runs/x54_r60_metal.rst`` gives the runs. In short: SIGNOFF PASS with no cell added, removed, resized or moved and
8 nets rerouted; 0.0456 mW (0.170%) of standard-cell power saved on the run with ``MIN_COUNT`` set; 38.388 mW over
the power virus (target 38.75); setup +0.321 ns and hold +0.063 ns at sign-off, as release 1.3; setup with the fill
+0.122 ns against +0.200 ns, on the new enable.

Release 1.3
-----------

Release 1.3 is commit 30277a8, which records run r56's figures in ``runs/signoff.csv``. It adds spare cells
for metal-only changes to release 1.2's routed layout and changes nothing else: the function, RTL, bench, pinout,
abstract, die, pad ring, placement, clock tree and every net of release 1.2 stand. Run r56 (``make signoff`` in a
clean clone) ended in SIGNOFF PASS for ``signoff/pipit_spares.toml``, and every check of the project passed on its
layout; ``signoff run signoff/pipit_spares.toml --release`` on 30277a8 passed (run r57: 33 passed, record 23 of
23; its mutant bars count the locked bench alone, 28 of 30 and 16 of 20).

What changed
~~~~~~~~~~~~

* Layout: 48 spare groups (``doc/spec.rst``, section Release 1.3), 1,008 spare cells with 348 tie-low and 48
  tie-high cells, in filler runs clear of other nets' low wiring; only the 348 tie nets are routed, on Metal1 and
  Metal2, with every other wire held. Every logic cell has a group within 200 um and each lane's event-register
  clock gate one within 100 um.
* Views: ``views/release_1_3/`` holds the timing models and the spare report, ``spares.rst``, which a metal-only
  change reads to choose its spares and their clock and reset nets.
* Sign-off: ``signoff/pipit_spares.toml``, with a ``[frozen]`` table on release 1.2's final DEF that keeps the
  netlist, placement, pins, pin order, outline and clock tree, and a bound on ``nets_rerouted`` at the tie nets.
  ``make signoff`` now builds releases 1.1, 1.2 and 1.3 and signs off release 1.3; ``make signoff-1.1`` and ``make
  eco-signoff`` sign off the earlier ones.
* Checks: ``spares-check`` (ties, scan and clock nets, coverage, the bound) with its bad inputs, in CI on a small
  case; ``spares-feol-check`` (the base-layer fill reads no metal); ``spares-trial`` (what one more clock pin and
  100 um of wire cost a leaf); the floorplan check leaves out unused spare flip-flops.

Figures
~~~~~~~

The README at commit 76b03a0 gives every figure of release 1.3 against release 1.2 and names the worse ones with
their cause;
``runs/r53_r57_spares.rst`` gives the runs. In short: SIGNOFF PASS with 1,260 cells added, none moved and 348 nets
rerouted (the tie nets); standard-cell power 38.383 mW over the power virus (target 38.75); setup +0.321 ns and hold
+0.063 ns at sign-off, the setup figure 0.18 ps under release 1.2's from the new metal's capacitance.

Release 1.2
-----------

Release 1.2 is commit 4ce210a, which records run r51's figures in ``runs/signoff.csv``. It adds ``MIN_COUNT`` (0x07,
bits 5:0, reset 0), which leaves out the events of pulses whose width count is below it, as an engineering change
order on release 1.1's routed layout. The pinout, abstract, die, pad ring, placement and clock tree are release
1.1's; the ECO adds 87 cells and moves none. Run r51 (``make signoff``) ended in SIGNOFF PASS for release 1.1 and
for the ECO, and every check of the project passed on both layouts; ``signoff run signoff/pipit_eco.toml
--release`` on 4ce210a passed (run r52: 33 passed, record 23 of 23; its mutant bars count the ECO's own bench alone,
28 of 30 and 16 of 20).

What changed
~~~~~~~~~~~~

* Function (*Pipit-PDET interface*, section Minimum pulse length): an event whose width count is below
  ``MIN_COUNT`` is not sent. It takes no queue slot and is not counted as a drop; its pulse closes as before, and a
  split still opens the new pulse. A forced close always passes, and the values 0 to 2 pass every event. The
  register is kept by a soft reset and cleared by ``rst_n``, and both lanes read one copy.
* Form: the frozen sources stay release 1.1's. ``eco/rtl.patch``, ``eco/constraints.patch``, ``eco/model.patch`` and
  ``eco/bench.patch`` change a copy that ``make eco-sources`` writes; the bench keeps twelve runs and adds the
  cases ``min_count``, ``min_count_full`` and ``min_count_live`` (a write while frames stream).
* Layout: ``eco/eco.tcl`` and ``eco/eco_final.tcl`` edit release 1.1's final database (``doc/spec.rst``, section
  Release 1.2). The six flip-flops hang on the clock leaves of ``THRESH_LOW``'s bits and each joined another scan
  chain, so the chains hold 671 and 672 flip-flops; their scan enables have a buffer of their own.
* Sign-off: ``signoff/pipit_eco.toml`` with a ``[frozen]`` table on release 1.1's final DEF, and the faults of the
  design review planted through the patched copy, with two of release 1.2. New targets: ``make eco``,
  ``eco-signoff``, ``eco-checks``, ``eco-workloads``, ``eco-proof-tied`` (the patched RTL with the register tied to
  0 equals the frozen RTL in the functional and BIST modes), ``eco-latency``, ``eco-cases-check``,
  ``eco-drc-extra`` and ``eco-picture``. CI also runs the patch check, the ECO's lock, design and bench, and the
  tied proof with its bad inputs.
* Views: ``views/release_1_2/`` holds release 1.2's timing models; the abstract and pinout are release 1.1's.

Figures
~~~~~~~

The README at commit 76b03a0 gives every figure of release 1.2 against release 1.1 and names the ones that are
worse, with their cause; ``runs/r47_r52_eco_min_count.rst`` gives the runs. In short: standard-cell power 38.38 mW
over the
power virus (target 38.75), setup +0.321 ns and hold +0.063 ns at sign-off, macro and pad power equal to release
1.1's in both workloads, 28 of 30 and 19 of 20 mutants, and 13 of 13 planted faults.

Release 1.1
-----------

Release 1.1 is commit 53af41a. It keeps release 1.0's function, outline, pad ring, pinout and abstract, and lowers the
standard-cell power over the power-virus window from 43.06 to 38.35 mW at the slow corner, 10.9% less. Only the timing
models in ``views/`` are rebuilt. Sign-off passes and every check of the project passes on its layout (run r45), and
every power figure of both workloads is at or under release 1.0's. Two earlier cuts are superseded: commit c66f47c
(run r35), whose sustained macro power was 5.9 uW over release 1.0's and which caught 17 of 20 control mutants, and
commit 0119739 (run r25), which met the power target at 38.50 mW but missed the fill timing, clock slew and power map
checks.

What changed
~~~~~~~~~~~~

* Clock gates for storage that loads rarely (design review R16 and R18): each input FIFO word, output FIFO word and
  event queue entry behind its unit's storage gate, the input and output counters, and each lane's event register.
  Each changed module is proved equal to its release 1.0 version with the gates taken as load enables, and the
  decision unit through the output unit, its only reader (``make proof-power-rtl``).
* The SRAMs take their clock from the lane tree about 0.9 ns (slow corner) ahead of their read data flip-flops
  (R17), which cut the delay cells at their inputs and gave the read path the same time. A far SRAM gets a size-16
  buffer and a size-16 repeater every 700 um.
* The clock trees are built without size-16 cells; global routing sizes up each clock driver whose loads see a
  slow edge on the routed estimate, and puts a repeater at a strip's end where a tree net turns round an SRAM
  strip. Each small gate stands among its registers, with its tree's first buffer beside it.
* The tree and global-route stages give back setup slack over 1.0 ns for power, so the fill keep-out's line does
  not move. The scan enable's tree is left out of that and out of the routed repair, and sized to a 0.3 ns edge.
* The correlators' eight compare registers take their clock three buffers late, since their outputs have over
  0.8 ns of slack and their inputs cross an SRAM strip.
* The routed repair keeps every round that gains.
* Each sensor input has a buffer beside its pad, and the SRAMs' read data flip-flops stand at their output pins,
  with no repair cells on the SRAM outputs. The SRAMs' halo is 2 um on the edge that holds their pins (10 um on the
  others), and each read flip-flop stands in one of the two rows there with its D pin under its pin, so the read
  nets, whose switching counts as macro power, average 9.3 um.
* Placement and repairs price the registers' clock power (the router's setting, ``tools/README.rst``).
* The macro power grid's halo is 1 um, so that the rows at the SRAMs' pin edges get their via stacks.
* The pad straps stay within the top metals' 30 um slit rule, which the decks' extra rules flagged on release 1.0.
* The floorplan takes release 1.0's core from its settings instead of sizing it from the cells.
* The metal fill lays its smallest tiles on further grids, which keeps Metal2's density windows over 25%.
* New checks: ``make power-table`` (power by unit and class), ``make proof-power-rtl``, ``make proof-points`` (the
  compare points that sign-off's equivalence check leaves to random cycles), ``make latency``, ``make drc-extra``
  (the decks' extra rules through sign-off's drc), and a second bench beside the locked one that overflows the
  input FIFO, counts the drop counters' clock edges against the drops and clears, and checks that both lanes'
  clock gates pass the same edges. The power map now reads each tile's Metal1 rails from the current check
  instead of a ceiling derived from one segment.

Figures
~~~~~~~

Run r45 (``make signoff`` on a clean clone of commit 5854a6c) ended in SIGNOFF PASS and recorded its figures in
``runs/signoff.csv``, and ``signoff run signoff/pipit.toml --release`` on commit 53af41a passed (run r46: 31 passed,
record 23 of 23; its mutant bars count the locked bench alone, 28 of 30 and 16 of 20). ``runs/r45_release_1_1.rst``
gives every figure against release 1.0. The decks' extra rules ran to the end on release 1.1's GDS through sign-off's
own drc (``make drc-extra``, 37 minutes on six cores) and passed, with no marker from the extra rules; the main deck's
910 Pad.fR markers lie in the kit's pads, as on release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 45 27 28

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Standard cells, power virus; sustained
     - 43.06 mW; 38.25 mW
     - 38.35 mW; 36.27 mW
   * - Total, power virus; sustained
     - 120.32 mW; 92.77 mW
     - 115.55 mW; 90.75 mW
   * - Macros, power virus; sustained
     - 47.0449 mW; 46.0669 mW
     - 47.0343 mW; 46.0636 mW
   * - Pads, power virus; sustained
     - 30.218 mW; 8.453 mW
     - 30.169 mW; 8.421 mW
   * - Setup, sign-off; with the fill
     - +0.447 ns; +0.232 ns
     - +0.349 ns; +0.203 ns
   * - Hold, sign-off; with the fill
     - +0.077 ns; +0.067 ns
     - +0.063 ns; +0.072 ns
   * - Clock slew at the slow corner, every clock pin
     - 205 ps
     - 214 ps
   * - Static IR drop at the load (worst rail)
     - 0.463%
     - 0.480%
   * - Current density at 1.25 times
     - 31.56%
     - 32.22%
   * - Standard cells with the sensor paused
     - 8.38%
     - 7.94%
   * - FIFO read to event entry
     - 9 cycles
     - 9 cycles
   * - Control mutants caught
     - 19 of 20
     - 19 of 20

Open
~~~~

* Nothing that the release set out to keep is left open. The control mutant that survives (100, the BIST request)
  is proved equal to the design at its module by the team's equivalence tool, but sign-off's own proof leaves it
  undecided.
* As in release 1.0: sign-off's timing reads no fill, sign-off's mutant runs leave out the RTL's assertions, the
  timing models cover functional mode only, and the power-up order of VDD and IOVDD has not been analysed.

Release 1.0
-----------

Release 1.0 is commit a1d083c. It holds the design, its testbench and constraints, the flow that builds the
layout from them, and the views that are handed to the board and package teams.

Contents
~~~~~~~~

* The RTL of ``pipit_chip`` at six template widths, frozen at commit e887a6e. After the freeze it gained
  assertions only, for the review cases R6 to R9 (``doc/design_review.rst``).
* The testbench with its twelve runs, among them the sustained workload (200.0 Msps) and the power-virus load.
* The constraints of the functional, shift and BIST modes, with a reason and an endpoint count for every exception
  (*Pipit-PDET specification*, section Timing exceptions).
* The flow from synthesis to a sealed and filled GDS, and ``make handoff``, which builds the GDS, the LEF abstract,
  timing models and parasitics at three corners, the netlists and the constraints. The abstract, the timing models
  and the pinout are also committed (``views/``, ``doc/pinout.rst``).
* The integration notes for the board and package teams (``doc/integration.rst``).

Sign-off
~~~~~~~~

Run r11 (``make signoff`` from a clean build on commit 309890d) ended in SIGNOFF PASS, with the project's own checks
and the power map passing, and recorded its figures in ``runs/signoff.csv``. ``signoff run signoff/pipit.toml
--release`` then passed on the release commit with nothing open (run r12), and ``make signoff`` from a fresh clone
into an empty build folder ended in SIGNOFF PASS with the same 21 recorded figures, equal to the last digit (run
r13, 48 minutes, ``runs/r11_r13_release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Figure
     - Run r11
     - Limit
   * - Setup slack, slow corner, every mode
     - +0.447 ns (+0.232 ns with the fill)
     - positive
   * - Hold slack, every corner and mode
     - +0.077 ns (+0.067 ns with the fill)
     - positive
   * - Power, power-virus window, slow corner
     - 120.3 mW
     -
   * - Static IR drop at the simulated load
     - 0.463% (VSS)
     - 1.6%
   * - Current density at 1.25 times the load
     - 31.56% of the DC limit
     - 70%
   * - Standard-cell power with the sensor paused
     - 8.38%
     - 15%

Known limits
~~~~~~~~~~~~

* Sign-off's own timing and the hand-off parasitics hold no metal fill, since the extractor reads none. The
  project's fill check covers it, with the tiles drawn as grounded wires.
* Sign-off simulates mutants without the RTL's assertions, so mutants 5, 26 and 97 stay survivors there, and
  mutant 14 stays listed with its proof of equivalence in functional mode.
* The kit's full main deck reports markers on the kit's pads and inside the SRAM macros, none on the flow's
  shapes. The decks' extra rules, which sign-off leaves out at this size, had not ended on the released GDS when
  the release was recorded, so they stay unchecked (``doc/checks.rst``).
* The timing models cover functional mode only, and the order of VDD and IOVDD at power-up has not been analysed.
