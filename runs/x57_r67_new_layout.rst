Runs x57 to r67: release 1.5, a new layout with the input unit mended
======================================================================

Release 1.5 mends two faults of the input unit's accounting of beats that a full input FIFO refuses, and takes
the corrected SRAM model from the locked files. The RTL change adds storage to every FIFO word, which no ECO on
release 1.4's routed database could add with its cells in place, so the release is a new layout: the sources hold
releases 1.2 and 1.4's patches and the mend, and the flow runs from synthesis, the spare stage on its final
database. Runs were made on a new machine with an empty build folder.

x57: the first word, three counts of six bits
---------------------------------------------

Commit 974becd carried three counts of refused beats in each FIFO word (before the first refused frame start, from
the first, from the last) and the number of refused frame starts, 46 bits in all. Its flow ran to the final stage
in about four minutes (slow setup +0.472 ns on ``clk_core`` and +0.043 ns on ``clk_link`` at the flow's own
timing, fast hold +0.084 ns). Two checks stopped it:

* CI on a clean clone: ``check-floorplan`` failed on the starting utilization, 53.62% against 53% +-0.5. The
  synthesized cells had grown from release 1.1's 491,066 um2 to 512,466 um2, the FIFO memory alone by 224
  flip-flops (10,973 um2) and its read multiplexer and decode by about as much again.
* The spare stage stopped: ``the group at bin 23,50 covered no logic cell``, then, once such a centre was dropped,
  ``111 logic cells are uncovered, and no centre with room reaches them``, all in the bins from (360, 1180) to (480,
  1300) um. The region from 340 to 600 um by 1,100 to 1,400 um held 294 flip-flops against release 1.1's 91 and
  20,844 um2 of fillers against 26,058, and no clear filler run for a whole group lay within 150 um of those cells.

.. code-block:: text

   check_floorplan: FAIL  starting utilization 53.62% against 53%
   Error: place.tcl, 377 spares: 111 logic cells are uncovered, and no centre with room reaches them (bins of 20 um:
   19,64: 6, 18,64: 5, 20,64: 2, 23,59: 7, 22,62: 2, 19,63: 10, 20,63: 10, ...)

Fixes. The count from the first refused frame start on was dropped: a later refused frame start in the same run
moves the beats counted since the one before it into the first count, so DROPPED and the numbering stay exact, and
the word has 40 bits (8d66fb7 before its message was corrected, now 42ca052). Synthesis then gives 504,186 um2,
53.40%. The spare stage may spread a group's blocks up to 200, 250 and 300 um from its centre when the nearer reaches
find no room, and places a coverage group only where its planned blocks reach an uncovered cell (e907916); on the
46-bit layout it then covered every logic cell, the farthest 199.7 um from a group, with 52 groups.

r61: the 40-bit word, sign-off of the working tree
--------------------------------------------------

The flow of c1baecc on the working tree: synthesis 504,186 um2 (53.40%), the final stage at +0.742 ns (``clk_core``)
and +0.577 ns (``clk_link``) of slow setup and +0.097 ns of fast hold at the flow's timing, 0 router markers. The
spare stage placed 54 groups (29 along the macros' pin rows, one beside lane 0's event-register clock gate, 24 for
coverage; the farthest logic cell 200.0 um from a group) and routed their 385 tie nets. Sign-off, stopped after its
timing groups, had passed every check that it reached but one:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 295 s
           fail slew/func/slow_1p08V_125C: 7 pins over; worst u_core.u_clocks.u_gate_lane1.u_cell/SCE 2.557 ns
           (at most 2.507), u_core.u_clocks.u_gate_regs.u_cell/SCE 2.539 ns (at most 2.507)
   PASS  slack        57 of 57 items passed, 297 s
   PASS  power        5 of 5 items passed, 344 s

The seven pins lie on the tree behind the ``test_mode`` pad: five clock gates' ``SCE`` pins and the buffer
``load_slew7902`` (``sg13g2_buf_1``) that feeds them. Every mode holds ``test_mode`` by case analysis, so the flow's
repair saw no edge there: the final stage's timing read 0.125 ns at ``u_gate_lane1``'s ``SCE``, and 2.276 ns with
the case lifted. Release 1.4's layout had met the limit on the same tree by placement alone.

Fix (83b00eb). The global-route stage lifts the case on ``test_mode``, sizes up each of the tree's drivers whose
edge is over 1.6 ns, and sets the case again; the routed extraction had read the tree's slowest edge 1.19 times the
global-route estimate, and sign-off's slow corner adds 12% of capacitance. Three drivers went up a size, and the
final stage read the tree's slowest edge at 1.577 ns (nominal extraction) with the case lifted.

r62 and r63: the clean clones
-----------------------------

r62, ``make signoff`` on a clean clone of c1baecc, was stopped in its GDS stage once r61 had failed. r63 is the same
on a clean clone of d1a82fc (the test-mode tree sized; 53 spare groups, lane 1's event-register clock gate 95.2 um
from one, the farthest logic cell 199.7 um): its layout's views equalled the working build's, and sign-off passed
every check but one.

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 241 s
           error run: the bench does not build: %Error: tests/pipit_extra_tb.sv:350:57: Can't find definition of
           'u_core' in dotted scope/variable: 'dut.u_core'
   PASS  electrical   28 of 28 items passed, 301 s
   PASS  coverage     3 of 3 items passed, 364 s
           note: branches: 89.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF FAIL pipit (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, record

Three faults, none of them in the design's function:

* The mutant check builds the second bench against a flat mutated netlist that renames every net but keeps the
  cells' names, and the new runs' refusal probe read the input FIFO's full flag through the hierarchy, and
  ``reset_during_bist`` the BIST sequencer's state. Fix (3f936d0): probes bound to the clock-gate cell and the SRAM
  models, as the bench's clock checks already were; the bench then built against r63's flat netlist with the
  command that sign-off had used.
* At a release, coverage counts the design bench alone, and it never filled the input FIFO: 89.3% of branches
  against the bar of 90% (94.3% with both benches). Fix (dca0acb): the bench patch ``eco/input_bench.patch`` adds
  the run ``refused_beats`` to the design bench, black-box, which brings it to 97.3% of lines and 94.3% of
  branches alone.
* The project's clock slew check failed: lane 0's event-register clock gate drove the root inverter of its tree,
  grown to ``sg13g2_inv_16`` 3.8 um away, at 0.281 ns against 0.225 at the slow corner; the global-route stage had
  logged it (``1 loads of u_core.u_lane0.u_decision.u_event_gate.u_cell (sg13g2_slgcp_1) stay over 0.16 ns``).
  Fix (db62936): a ``buf_4`` beside each clock gate whose loads stay over the stage's target takes its loads; lane
  0's event gate and the output unit's lane 0 queue gate got one.

Every other figure of r63 was inside its limit: setup +0.659 ns, hold +0.076 ns, 38.621 mW of standard-cell power,
IR drop 0.447%, the power map, the spare check and every other project check.

r64: the layout of db62936
--------------------------

The working build of db62936's flow (run in its own clone): 55 spare groups (30 along the pin rows), the farthest
logic cell 197.0 um from a group and lane 1's event-register clock gate 82.0 um from one. With sign-off's
parasitics (``--only parasitics``), the clock slew check passed: the worst clock pin 0.199 ns at the slow corner,
the pad of ``clk_core``. Its views were committed as release 1.5's (2d093f7).

r65 to r67: release 1.5
-----------------------

r65 is ``make signoff`` on a clean clone of 2d093f7 with an empty build folder: the flow from synthesis, the spare
stage, the GDS and the hand-off views took about 20 minutes, and the layout's DEF equals the working build's (r64)
byte for byte, its GDS too but for the dates. Its sign-off stopped at once, since the design bench held thirteen
runs against the design check's twelve:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/runs: 13 runs (at most 12)

01519ba joins the run ``refused_beats`` to ``sensor_stop``. r66 is ``make signoff`` in r65's clone on 01519ba: no
stage was rebuilt, since no input of the flow changed, and sign-off ran on r65's layout with ``--record``.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 490 s
           note: lines: 97.3% by the design's own bench alone, which is what binds at a release
           note: branches: 94.3% by the design's own bench alone, which is what binds at a release
   PASS  power        5 of 5 items passed, 765 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  mutants      2 of 2 items passed, 1016 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  lvs          26 of 26 items passed, 1887 s
   PASS  drc          3 of 3 items passed, 2169 s
   PASS  faults       17 of 17 items passed, 604 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pipit: 31 passed; not applicable: frozen, levels, record

Every project check passed after it (``checks: no check failed``), and the power map and the spare check passed.
Figures: setup +0.438 ns (the BIST data register to lane 1's odd bank, a BIST path) and +0.267 ns with the fill,
hold +0.075 ns and +0.085 ns with the fill, 38.608 mW of standard-cell power over the power virus, IR drop 0.464%,
the worst clock pin 0.199 ns at the slow corner, current density 28.72% of the limit on Metal1, idle power 8.55% of
the full load, mutants 28 of 30 and 19 of 20 (the design bench alone 28 and 17), lines 98.2% and branches 94.7%
(the design bench alone 97.3% and 94.3%), 17 of 17 planted faults. With both benches the survivors are mutants 15
and 29 and control mutant 100. 15 (the 512x32 wrapper without its ``!bist_en`` term) and 100 (``bist_request``
held in the sequencer) are the ones that ``proof-interlock`` and ``proof-mutants`` prove harmless; 29 (lane 0's
sweep flag never reset) is not caught and not proved, and is listed in the README. The commit message of f97ca4e, which records these figures, gives r63's
setup figure, +0.66 ns, in place of r66's +0.438 ns.

In the clone of r64 with the same layout: ``spares-drc-extra`` passed (64 minutes on shared cores; only the main
deck's 910 Pad.fR markers, in the kit's pads), ``spares-latency`` measured 9 core cycles in every run, on the RTL and
the final netlist in both simulators, ``spares-feol-check`` passed, and ``spares-trial`` gave 2.0 ps more slew on
the leaf and 1.0 ps less hold on its registers.

r67 is ``signoff run signoff/pipit.toml --release`` in r65's build with the release commit f97ca4e checked out,
which records r66's figures: SIGNOFF PASS, 32 passed, record 25 of 25, in 43 minutes. Its bars count the design
bench alone: mutants 28 of 30 and 17 of 20 (survivors 15, 29, 99, 100 and 107), lines 97.3% and branches 94.3%.
After r66, ``make spares-workloads``, ``spares-power-table`` and ``spares-hold-cells`` ran in r65's build; the
README gives their figures.
