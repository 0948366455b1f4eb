Pipit-PDET release 1.0
======================

Release 1.0 is commit a1d083c. It holds the design, its testbench and constraints, the flow that builds the
layout from them, and the views that are handed to the board and package teams.

Contents
--------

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
--------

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
------------

* Sign-off's own timing and the hand-off parasitics hold no metal fill, since the extractor reads none. The
  project's fill check covers it, with the tiles drawn as grounded wires.
* Sign-off simulates mutants without the RTL's assertions, so mutants 5, 26 and 97 stay survivors there, and
  mutant 14 stays listed with its proof of equivalence in functional mode.
* The kit's full main deck reports markers on the kit's pads and inside the SRAM macros, none on the flow's
  shapes. The decks' extra rules, which sign-off leaves out at this size, had not ended on the released GDS when
  the release was recorded, so they stay unchecked (``doc/checks.rst``).
* The timing models cover functional mode only, and the order of VDD and IOVDD at power-up has not been analysed.
