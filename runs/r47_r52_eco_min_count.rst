Runs r47 to r52: release 1.2, MIN_COUNT by ECO
==============================================

Release 1.2 adds ``MIN_COUNT`` as an ECO on release 1.1's final database (``doc/spec.rst``, section Release 1.2).
These runs decided its form. Each ECO stage runs in under a minute on eight threads; the GDS takes seven.

Trials of the edit stage (x50)
------------------------------

The edit stage ran about a dozen times on release 1.1's ``10_final.odb`` while it was written; each decision below
came from its log or from timing its database in a fresh session.

- The count was first read at the D pins of the event register's count field. In lane 1 those pins sit behind two
  delay cells of hold repair (2.1 ns), and lane 1's valid missed setup by 1.24 ns at the router's extraction. The
  stage now reads the net that the logic drives, ahead of buffers and delay cells.
- Timed in the same session as the edits, the new flip-flops' D pins showed setup -1.17 ns and hold -1.53 ns: the
  constraints had been read before the pins existed, so the held SPI word's exception did not reach them and the
  path from ``clk_spi`` was timed as related (design review E3). In a fresh session with the patched constraints
  those paths are excepted. The ECO therefore has two stages: the edits and their routing, then timing, repairs
  and views on the saved database.
- Placed at the midpoint between the count logic and the valid's register, lane 1's comparison found no free sites
  (a macro strip lies between them) and its cells scattered 190 um from their targets. The comparison now stands
  beside the count logic of bits 1 to 5, bit 0 and the gate beside the valid's register, and two buffers drive the
  result between them.
- The edit stage's own hold slack on the new flip-flops' D pins in shift mode (0.040 ns at the router's extraction,
  under release 1.1's worst of 0.089 ns) led to the hold round of the final stage, which puts a delay cell in front
  of each touched register input under 0.1 ns.

Run r47: partial sign-off of the first ECO layout
-------------------------------------------------

``signoff run signoff/pipit_eco.toml --only structure,...`` on the first complete ECO layout (81 cells): structure,
crossings, equiv, parasitics, slack, corners, macros, frozen and the others passed, and ``electrical`` failed 7 of 28
items. The register's outputs drove the wires to both lanes with up to 462.5 fF against the flip-flop's 300 fF (slew
2.955 ns at a comparison input), the new flip-flops took two reset buffers to 9 and 11 loads against 8, and the
address decode gave ``held_address[2]`` a ninth load. The stage now gives each lane six ``buf_4`` copies of the
register, takes for each flip-flop the nearest register-file reset net with a load to spare, and lets a full net give
its new load to a buffer of its own (a new ``buf_2`` beside ``held_address[2]``'s driver takes its farthest load).
A ``frozen`` run before it had named the filler exception as matching nothing: sign-off compares netlists, without
fillers, so only the new flip-flops stay under ``except``.

Run r48: the same checks after the load fixes
---------------------------------------------

Electrical, slack, frozen, structure, crossings, sdc, constrained and exceptions passed (``so-el2``). Setup was
+0.322 ns against release 1.1's +0.349 ns on the same path (a gain register to lane 0's correlator); hold +0.0626 ns.
The path's cells and its last net's wires are those of release 1.1, and only the last cell was slower, by 19.5 ps:
of the 171 nets whose wires changed, only the scan wire of ``MIN_COUNT[1]`` passes within 10 um of that net. It
joins chain 7 after a flip-flop 456 um away in lane 0 and adds coupling there.

Run r49: the ECO's whole sign-off on the working tree
-----------------------------------------------------

``signoff run signoff/pipit_eco.toml -j 8`` with the patched bench, on the layout of r48: 31 passed; ``rebuilt``
failed on the committed timing models, which were release 1.1's, and ``record`` had no row for ``pipit_eco`` yet.
Mutants 28 of 30 and 19 of 20, coverage 98.3% of lines and 96.1% of branches, faults 13 of 13, DRC and LVS clean.
Its hand-off build gave release 1.1's abstract and pinout but timing models up to 27 ps apart (the arc of
``clk_core`` on itself, and ``spi_cs_n`` against ``spi_sclk``), beyond the check's 0.5 ps, so release 1.2's models
stand in ``views/release_1_2/``; those of r51's final layout differ by up to 30 ps, at the arc of ``clk_core`` on
itself. The project's checks passed on r49's layout, but with the fill drawn lane 0's event
valid became the worst setup path, +0.183 ns against release 1.1's +0.203 ns: count bit 4 came from an existing net
of 0.28 pF and then passed a buffer and six cells of the comparison. The tree now joins bits 5 and 4 first and reads
the count nets without buffers (a5fd76c); lane 0's valid gained 0.19 ns at sign-off without fill (+0.469 to +0.662
ns), and with the fill the worst path is release 1.1's again, at +0.200 ns (``check-fill`` on the new layout).

Run r50: make signoff on a clean clone
--------------------------------------

``make signoff`` on a clean clone of 4b0e19e, beside the workspace so that ``lock`` runs: the flow rebuilt release
1.1's layout, equal to r45's at every DEF, and ``signoff run signoff/pipit.toml --record`` passed (SIGNOFF PASS, 31
passed; the record came out unchanged), as did every project check and the power map on release 1.1's layout.
The ECO's sign-off then stopped at once: its ``files.synth``, the patched RTL's synthesis, had no prerequisite, and
``make signoff`` had not built it (``size`` and ``equiv`` need it). 9076d72 makes ``signoff`` and ``eco-signoff``
depend on ``eco-synth``.

Run r51: make signoff, both layouts
-----------------------------------

``make signoff`` in r50's clone after pulling 9076d72, 73 minutes: make found every stage up to date, built only
the patched RTL's synthesis (and copied the patched sources again, since ``eco/eco.mk`` is among their inputs), and
ran both configurations with ``--record`` and the project's checks and power map on both layouts. Release 1.1's
layout is r45's at every DEF, and the ECO's equals the one of the working tree on which ``eco-drc-extra``,
``eco-workloads``, ``eco-latency`` and the fill check ran (DEF, netlist and GDS compared).

.. code-block:: text

   SIGNOFF PASS pipit: 31 passed; not applicable: frozen, levels, record
   checks: no check failed
   power_map: pass
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  bench        17 of 17 items passed, 152 s
   PASS  electrical   28 of 28 items passed, 190 s
   PASS  slack        57 of 57 items passed, 195 s
   PASS  frozen       6 of 6 items passed, 221 s
   PASS  mutants      2 of 2 items passed, 615 s
   PASS  lvs          26 of 26 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 1480 s
   PASS  faults       13 of 13 items passed, 173 s
   SIGNOFF PASS pipit_eco: 32 passed; not applicable: levels, record
   checks: no check failed
   power_map: pass

The ECO's frozen figures: 87 cells added (the 81 of the edits' first form became 84 with the load fixes and the
tree, and the hold round added 3), 0 removed, 0 resized, 0 moved, 170 nets rerouted. The figures against release
1.1's are in the README's table, and the causes of the worse ones below it. The power table by class (power virus,
mW, release 1.1 in parentheses): clock tree 7.530 (7.523), register internal 20.229 (20.229), register output 2.315
(2.302), combinational 6.998 (6.982), hold repair 0.780 (0.780), nets into SRAM 0.530 (0.529); total 38.382
(38.346).

Run r52: the release check
--------------------------

``signoff run signoff/pipit_eco.toml --release`` on the release commit 4ce210a, in r51's build (29 minutes):
SIGNOFF PASS, 33 passed (``levels`` not applicable), record 23 of 23. Its mutant and coverage bars count the ECO's
own patched bench alone: 28 of 30 mutants and 16 of 20 control mutants (the second bench adds 92, 99 and 107),
97.6% of lines and 95.1% of branches.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 653 s
   PASS  lvs          26 of 26 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 1561 s
   PASS  faults       13 of 13 items passed, 187 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pipit_eco: 33 passed; not applicable: levels



