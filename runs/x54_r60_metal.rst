Runs x54 to r60: release 1.4, the event register's clock enable by a metal-only change
======================================================================================

Release 1.4 moves each lane's event-register clock gate enable from the event offer to the send net, through a
spare buffer, on release 1.3's final database (``doc/spec.rst``, section Release 1.4). Each part of the stage runs
in seconds on eight threads; the GDS takes seven minutes and the hand-off views with the mask list five.

Run x54: timing trials
----------------------

``make metal-trial`` on a scratch copy of release 1.3's final database, twice: first with the changed nets routed on
Metal2 to Metal5, then on Metal2 and Metal3. Both connect the nets that the stage connects and route them with the
rest of the layout on the whole database; neither was signed off. The trial's own timing (the flow's extraction)
gave, at the slow corner in the functional mode, which binds (shift and BIST read the same or more):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Release 1.3
     - Metal2 to Metal5
     - Metal2 and Metal3
   * - Lane 0 gate enable, setup
     - 2.852
     - 0.869
     - 0.846
   * - Lane 0 ``event_valid`` D, setup
     - 1.031
     - 0.914
     - 0.902
   * - Lane 1 gate enable, setup
     - 2.816
     - 1.479
     - 1.473
   * - Lane 1 ``event_valid`` D, setup
     - 1.599
     - 1.441
     - 1.435
   * - Gate enable, hold at the fast corner (lane 0, lane 1)
     - 0.757, 1.168
     - 0.746, 0.808
     - 0.756, 0.808

Lane 0's enable runs 403 um from the buffer in group g27, 120.5 um east of the AND gate that drives the send net,
to the gate 285 um west; on Metal2 and Metal3 it carries 0.057 pF and reaches the gate with a slew of 115 ps. Lane
1's runs 64 um (0.012 pF, 54 ps). On Metal2 and Metal3 the ``event_valid`` D paths read 12 and 6 ps less than on
Metal2 to Metal5, and the enables 23 and 6 ps less.

``metal/trial_fill.py`` then timed the same pins with sign-off's rules (on-chip variation, the corner's capacitance
scale) on the trial's DEF, with and without release 1.3's metal fill drawn as grounded wires (the tiles within 1 um
of the new wiring left out, as the fill would be redrawn there):

.. code-block:: text

   Metal2 and Metal3                                      no fill (ns)  fill (ns)
   u_core.u_lane0.u_decision.u_event_gate.u_cell/GATE   setup   0.474      0.139   (release 1.3: 2.532, 2.187)
   u_core.u_lane0.u_decision.event_valid$_DFF_PN0_/D    setup   0.521      0.210   (release 1.3: 0.662, 0.353)
   u_core.u_lane1.u_decision.u_event_gate.u_cell/GATE   setup   1.147      1.015   (release 1.3: 2.523, 2.405)
   u_core.u_lane1.u_decision.event_valid$_DFF_PN0_/D    setup   1.118      0.978   (release 1.3: 1.295, 1.156)
   worst hold at these pins, fast corner                        0.680      0.686

On Metal2 to Metal5 lane 0's enable read 0.498 and 0.160 ns. Every slack stayed above the 0.1 ns floor, so the plan
stood: a spare ``buf_4`` at the driving end, no upper metal needed and no earlier form of the comparison. The
stage took Metal2 and Metal3, the lowest layers, which also leave every via and metal above Via2 unchanged on the
new wiring (run x55).

Run x55: the stage on Metal2 to Metal5
--------------------------------------

The first build of the stage routed the changed nets on Metal2 to Metal5 (commit 63e4331): 8 changed nets, 0
router markers in the scratch copy and 0 on the spliced layout, 0 antenna violations, worst setup and hold at the
final stage +0.2612 and +0.0888 ns, as release 1.3's stage read. The mask list gave 17 changed layers, none a base
layer. ``signoff run signoff/pipit_metal.toml --only logic,timing,layout,decks`` on it passed every check that it
reached (frozen, equivalence, the rtl check, routing, slack) before it was stopped, since the same stage on Metal2 and
Metal3 had just passed the splice check with 0 markers and 0 antenna violations: lane 0's enable then had 0.832 ns
of setup slack at the final stage against 0.857, so 0d94a76 routes on Metal2 and Metal3.

Run r58: sign-off of the working tree
-------------------------------------

``signoff run signoff/pipit_metal.toml -j 6`` on the layout of 0d94a76's stage (the same stage as the release's),
30 minutes: 31 passed; ``rebuilt`` failed because ``views/release_1_4`` was not yet committed (22d5fb7 adds the
views that this layout built), and ``record`` because no run had yet written the configuration's row. The frozen
figures: 0 cells added, removed, resized or moved, 8 nets rerouted (the bound 8); the ``[frozen]`` items base
layers, placement, pins, pin order, outline and clock tree each passed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        57 of 57 items passed   (setup +0.321136 ns, hold +0.062637 ns, as release 1.3)
   PASS  routing      6 of 6 items passed
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       14 of 14 items passed   (release 1.3's 13 and the enable on the offer alone)
   PASS  mutants      2 of 2 items passed     (28 of 30, 19 of 20; the locked bench alone 28 of 30, 16 of 20)
   PASS  coverage     3 of 3 items passed     (98.3% of lines, 96.1% of branches)
   SIGNOFF FAIL pipit_metal: 31 passed; failed: rebuilt, record; not applicable: levels

The stage's record: lane 0 takes ``spare_g27_buf_4_0`` (g27) for the send net ``eco_net_lane0_event_valid_next``
and moves the gate's enable off ``_05721_``; lane 1 takes ``spare_g15_buf_4_0`` (g15) for
``eco_net_lane1_event_valid_next`` and moves it off ``net7442``. The tie nets ``spare_g27_tie_4`` and
``spare_g15_tie_8`` each lose one load. Wire on Metal2 and Metal3: 402.5 um for ``metal_lane0_event_enable``, 64.3
for ``metal_lane1_event_enable``, 135.4 and 171.7 for the send nets, 44.9 and 9.3 for the old enable nets, 16.3 and
6.4 for the tie nets. At the final stage's timing the gate enables had 0.832 and 1.461 ns of setup slack and the
``event_valid`` D pins 0.901 and 1.423 ns; hold at all four was over 0.73 ns.

The project's checks on the same layout all passed (``make metal-checks``): scan shift through the 8 chains, the
four-state check, idle power 7.95%, TopMetal2 spacing, clock slew, the exception report, current density (32.24% on
Metal1) and timing with the fill. With the fill, setup reads +0.122 ns against release 1.3's +0.200: the worst path
with fill is now lane 0's new enable, ``below_low`` to the gate's ``GATE`` pin (0.321 ns at sign-off's extraction
without fill lies on another path), and the ``event_valid`` D path follows at 0.209 ns. The fill is drawn as
grounded tiles, an upper bound, and keeps clear of the new enable and send net; the 36 nets earlier on that path,
whose slack fell under the keep-out rule's 1.0 ns, keep release 1.3's fill so that the fill changes only beside the
new wiring. Hold with the fill, +0.072 ns, is unchanged.

Also on this layout: ``metal-workloads`` (38.388 mW of standard-cell power over the power virus, 36.296 mW
sustained, IR drop 0.480% and 0.601% at 1.25 times), ``metal-power-map``, ``metal-hold-cells`` (1,810 and the ECO's
3), ``metal-latency`` (9 cycles, both workloads, both simulators), ``metal-spare-check`` (PASS, 2 spares in use),
``metal-bound-check`` and its fault, ``metal-drc-extra`` (39 minutes; the 910 Pad.fR markers in the kit's pads
alone, as on release 1.3), the mask list (14 metal and via layers changed, no base layer) and its fault, and
``metal-power-saving`` on the run ``min_count_power``: 26.8376 mW on release 1.3's netlist and 26.7920 mW on release
1.4's, a saving of 0.0456 mW (0.170%).

Run r59: make signoff on a clean clone of one commit
----------------------------------------------------

``make signoff`` on a clean clone of 1c82d72, beside the workspace, 82 minutes from an empty build folder: the build
of releases 1.1 to 1.4, release 1.4's sign-off with ``--record``, the project's checks on its layout, the power map,
the spare check, the bound check and the power saving. It ended with status 0: SIGNOFF PASS for
``signoff/pipit_metal.toml`` (32 passed; levels and record not applicable, the record written on this first run),
``checks: no check failed``, ``power_map: pass``, ``spare-check: PASS``, ``bound-check: pass`` and ``power_saving:
pass`` (0.0456 mW, 0.170%). Releases 1.1, 1.2 and 1.3 came out with the final DEF and netlist of run r56 byte for byte
and their GDS equal in every record but the dates (``scripts/gds_digest.py``), and release 1.4 with the DEF,
netlist, fill keep-out list and GDS of the working tree's run r58. Its ``runs/signoff.csv`` is the one that the
release commit f268ef8 holds.

Run x56, an earlier clean clone of c89e5f0, was stopped 26 minutes in: its ``make signoff`` was still release 1.3's rule, since
the rule's change had been left out of 63e4331, and it had begun release 1.3's sign-off. 1c82d72 adds the rule.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       6 of 6 items passed    (cells added, removed, resized and moved 0; nets rerouted 8)
   PASS  goals        8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        57 of 57 items passed  (setup +0.321136 ns, hold +0.062637 ns)
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       14 of 14 items passed
   PASS  mutants      2 of 2 items passed    (28 of 30, 19 of 20)
   SIGNOFF PASS pipit_metal: 32 passed; not applicable: levels, record

Run r60: the release check
--------------------------

``signoff run signoff/pipit_metal.toml --release -j 6`` on the release commit f268ef8, checked out in r59's build
(34 minutes, while r59's own checks ran beside it): SIGNOFF PASS, 33 passed (levels not applicable), ``record`` 25
of 25 items against the figures that r59 recorded. The release's bars count the locked bench alone (release 1.4's
copy, with the run ``min_count_power``): mutants 28 of 30 and control mutants 16 of 20, the same six survivors as
release 1.3's run r57, lines 97.6% and branches 95.1%. The kit's extra rules are left out of a release run of this
size, and ran to the end in ``metal-drc-extra`` on the same GDS.
