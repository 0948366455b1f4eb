Runs x53 to r57: release 1.3, spare cells
=========================================

Release 1.3 adds spare groups to release 1.2's final database by the stage in ``spares/`` (``doc/spec.rst``,
section Release 1.3). Each part of the stage runs in seconds on eight threads; the GDS takes seven minutes.

Run x53: trials of the stage
----------------------------

Trials on release 1.2's final database in a scratch folder, each read from the stage's record and the router's
report; none was signed off.

1. Groups at the centres of a coverage search, each cell in the nearest filler run, five tie-low cells a group at
   the fanout limit: 54 groups, 290 tie nets. Routing the tie nets alone on Metal1 and Metal2, with every other net's
   shapes near the groups held as obstructions, left 281 markers in 36 of the 54 groups: 252 shorts (152 against the
   obstructions, 89 between tie nets of one group), 25 spacing and 4 cut shorts. The shorts lay where another
   net's Metal2 crossed a spare's pins, such as a sensor input's wire over a spare flip-flop in group 33: a tie wire
   on Metal1 and Metal2 cannot reach a pin under another net's Metal2, and the router may not move that wire.
2. Spares only in filler runs clear of other nets' wires and vias on Metal1 to Via2, one site away, and a cluster
   split in two where it finds no such run within 30 um: the groups in the channels between the macros spread up
   to 290 um (the nearest clear run long enough for a spare flip-flop and its tie cell lies that far from the pin
   rows), and a group's tie cells went up to 21.
3. The same, with a group placed only where all its blocks stand within 20 um of its centre: a map of the die at
   40 um steps found room at 565 of 2,401 points, none in the channels between the macros; the stage stopped with
   no room within 100 um of the lane 0 odd bank's low SRAM pin row and within 80 um of lane 1's event-register
   clock gate.
4. The stage as kept: each group at the least block reach of 20, 40, 60, 80, 100 and 150 um at which the whole group
   finds room, the macro rows' groups where room is found within 100 um and a note where not, and the coverage
   centres tried in order of gain, a centre with no room within 20 um dropped. 48 groups, 1,008 spares, 348 tie
   nets, every logic cell within 200 um, lane 0's and lane 1's event-register clock gates 8.5 and 56.5 um from a
   group; the tie nets routed with 0 markers, 5,306 um of wire, all on Metal1 and Metal2 inside their groups. No
   net of release 1.2 differs in the DEF, connections or wiring.

Run r53: sign-off of the working tree
-------------------------------------

``signoff run signoff/pipit_spares.toml -j 8`` on the working tree's layout (commit 5802d55's stage), 27 minutes:
32 passed; ``record`` failed only because no run had yet written the configuration's row with ``--record``. The
frozen figures: 1,260 cells added (the spares and tie cells that have a connection; the 96 diodes and 48 tie-high
cells have none and are not in the netlist), 0 removed, resized or moved, 348 nets rerouted, the tie nets; the
``[frozen]`` items netlist, placement, pins, pin order, outline and clock tree each passed, with ``except`` allowing
1,260 netlist changes and 96 clock-tree changes (the spare flip-flops, whose clock pins are tied).

Every timing figure but one was within 0.01 ps of run r51's; setup at the slow corner read 0.321136 ns against
0.321315 (0.18 ps less), and 10,718 of the 20,132 functional endpoints at the slow corner moved, by 1.24 ps at
most. The DEF's 40,197 nets of release 1.2 were compared one by one with release 1.2's DEF: every connection and
wire is the same, and only the 348 tie nets are new. At the flow's extraction 983 nets gained capacitance (up to
1.74 fF, ``net9854``); on a scratch copy with the tie nets taken out, 787 nets still differed from release 1.2's
extraction (up to 0.39 fF). The spare cells' Metal1 and the tie wires add capacitance to the wires over and beside
them: no net moved, and the stage could not add a cell under a routed layout without it.

The project's checks on the same layout found one fault: ``check-floorplan`` counted the 96 spare flip-flops among
the scan flip-flops outside the chains. 7cc181d leaves out only unused spare flip-flops whose scan enable is on a
tie-low cell (``spares-floorplan-fault`` puts one on the scan enable's net, and the check fails). Every other check
passed: scan shift and four-state simulation, idle power 7.95%, TopMetal2, clock slew (214 ps at the slow corner),
the exception report, fill timing (+0.2002 ns setup and +0.072 ns hold with the fill, against +0.2004 and +0.072 in
r51) and current density (32.24% on Metal1).

Run r54: trial of one use of a spare
------------------------------------

``make spares-trial`` on a scratch copy of the final database (10 seconds): the spare flip-flop nearest to lane 0's
event-register clock gate, ``spare_g20_sdfrbpq_1_1``, took the ``clk_core`` leaf ``clknet_leaf_1__00713_`` (4 loads,
its nearest pin 96.2 um away) on its clock pin, the leaf was routed again and the layout extracted anew, at both
corners with every mode:

.. code-block:: text

   trial before: leaf wire 44.7 um, worst slew at its other loads 0.0321 ns, worst hold slack of its registers 0.1258 ns
   trial after: leaf wire 148.1 um, worst slew at its other loads 0.0362 ns, worst hold slack of its registers 0.1238 ns
   trial: one more clock pin and 103.4 um more leaf wire raise the leaf's worst slew by 4.2 ps and move its
   registers' worst hold slack by -2.0 ps

A change that joins a spare flip-flop to a leaf of the report should so budget about 4 ps of slew and 2 ps of hold
for each pin with 100 um of wire; the report gives each leaf's slew against the 225 ps limit. The trial routes the
leaf on the whole copy, so its neighbours may move there: its figures are for the leaf, not for the layout.

Run r55: make signoff on a clean clone
--------------------------------------

``make signoff`` on a clean clone of e6e709a beside the workspace, 64 minutes from an empty build folder: synthesis,
release 1.1's flow, GDS and views, release 1.2's ECO, GDS and views, the spare stage, its GDS, views and report,
then ``signoff run signoff/pipit_spares.toml --record``, the project's checks, the power map and the spare check.
While it built, 7cc181d (the floorplan check that leaves out unused spare flip-flops) was pulled into the clone;
no layout stage reads that script, and the checks that ran after it used it. The run ended with status 0:

.. code-block:: text

   SIGNOFF PASS pipit_spares: 32 passed; not applicable: levels, record
   checks: no check failed
   power_map: pass
   spare-check: PASS

Every final DEF and netlist of the three releases equals the working tree's, and release 1.1's and release 1.2's
equal run r51's; every GDS equals the working tree's and r51's in every record but its dates (``make
release-digests``). The ``record`` check wrote the configuration's 21 figures to ``runs/signoff.csv`` on this
first run. Since 7cc181d came in during the run, run r56 repeated it on a clean clone of one commit.

The checks that this run does not make ran on the working tree's layout, equal to r55's: ``spares-workloads``
(15 minutes), ``spares-power-table``, ``spares-hold-cells``, ``spares-latency`` (9 cycles in all eight runs),
``spares-feol-check`` and its fault, ``spares-check-fault``, ``spares-floorplan-fault`` and ``spares-drc-extra``
(48 minutes on six shared cores: SIGNOFF PARTIAL with ``drc`` passed, no marker from the extra rules, and the main
deck's 910 Pad.fR markers in the kit's pads, as on release 1.2).

Run r56: make signoff on a clean clone of one commit
----------------------------------------------------

``make signoff`` on a clean clone of 0aa7841, beside the workspace, 61 minutes from an empty build folder. It ended
with status 0: SIGNOFF PASS for ``signoff/pipit_spares.toml`` (32 passed; levels and record not applicable, the
record written on this first run), ``checks: no check failed``, ``power_map: pass`` and ``spare-check: PASS``. Its
21 recorded figures equal r55's, every sign-off figure equals r53's and r55's but the bench's run time, and the final
DEF, netlist and GDS digests of all three releases equal r55's and the working tree's (``make release-digests``).
Its ``runs/signoff.csv`` is the one that the release commit holds.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  frozen       7 of 7 items passed    (cells added 1,260, removed 0, resized 0, moved 0; nets rerouted 348)
   PASS  goals        5 of 5 items passed    (cells_moved 0 of at most 0, nets_rerouted 348 of at most 348)
   PASS  equiv        6 of 6 items passed
   PASS  slack        57 of 57 items passed  (setup +0.321136 ns, hold +0.062637 ns)
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       13 of 13 items passed
   PASS  mutants      2 of 2 items passed    (28 of 30, 19 of 20)
   SIGNOFF PASS pipit_spares: 32 passed; not applicable: levels, record

Run r57: the release check
--------------------------

``signoff run signoff/pipit_spares.toml --release`` on the release commit 30277a8, checked out in r56's build
(25 minutes): SIGNOFF PASS, 33 passed (levels not applicable), ``record`` 23 of 23 items against the figures that
r56 recorded. The release's bars count the locked bench alone: mutants 28 of 30 and control mutants 16 of 20, lines
97.6% and branches 95.1%, as release 1.2's run r52 read; the kit's extra rules are left out of a release run of
this size, and ran to the end in ``spares-drc-extra`` on the same GDS.
