Runs
====

Each row is one run of the flow or of sign-off. A record beside this file gives the cause and the fix of
every run that decided something. Slack is in ns at the slow corner (setup) and the fast corner (hold).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 890cbda
     - synthesis, four widths settings
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r01_template_widths.rst``
   * - r02
     - 9e4bd28
     - placement (ideal clocks)
     - +0.15 (event_clk), +1.02 (clk_core)
     - 0.000
     - -0.278 (before the clock tree)
     - not routed
     - not routed
     - 487,335 at floorplan, 56.9% after repair
     - ``r02_first_placement.rst``
   * - r03
     - c51268a
     - clock trees (estimated wires, all modes and corners)
     - +0.380 (stock tree +0.003)
     - 0.000
     - +0.100 (stock tree -4.350 in shift)
     - not routed
     - not routed
     - 
     - ``r03_clock_tree.rst``
   * - r04
     - c51268a
     - GDS with seal ring and metal fill, whole sign-off run
     - +0.367 (sign-off, func slow)
     - 0.000
     - +0.108 (sign-off, fast)
     - 0 (9 gcell edges over the adjusted capacity)
     - 0 router markers; deck: 6 density rules
     - 672,389
     - ``r04_route_and_signoff.rst``
   * - r05
     - c51268a with the power window
     - power and IR over the power-virus window, r04 layout
     - 
     - 
     - 
     - 
     - 
     - 672,389
     - ``r05_power_window.rst``
   * - r06
     - trial, not adopted
     - storage clock gates, GDS and whole sign-off run
     - -0.123 (flow), sign-off slack pass
     - 
     - sign-off pass
     - 0
     - not run
     - 
     - ``r06_storage_clock_gates.rst``
   * - r07
     - c9d4369
     - storage clock gates in the RTL, GDS, sign-off without the decks
     - +0.419 (sign-off, func slow)
     - 0.000
     - +0.095 (sign-off, fast)
     - 0 (307 gcell edges over the adjusted capacity)
     - 0 router markers; decks not run
     - 671,284
     - ``r07_storage_gates_and_trunks.rst``
   * - r08
     - 5eccb90
     - own density fill, GDS, whole sign-off (``make signoff``), SIGNOFF PASS
     - +0.419 (sign-off, func slow)
     - 0.000
     - +0.095 (sign-off, fast)
     - 0 (layout of r07)
     - 0 router markers; deck: 0
     - 671,284
     - ``r08_fill_and_signoff.rst``
   * - r09
     - 7330f29
     - clock slew limit, sign-off's Liberty in the flow, hold margin; GDS and whole sign-off
     - +0.117 (sign-off), -0.193 with fill
     - 0.000
     - +0.077 (sign-off, fast)
     - 0 (6 gcell edges over the adjusted capacity, none over the real one)
     - 0 router markers; deck: 0
     - 658,470
     - ``r09_clock_slew_and_hold.rst``
   * - r10
     - dc2f742
     - fill keep-out, repair for the slow corner and fill; GDS and whole sign-off
     - +0.447 (sign-off), +0.232 with fill
     - 0.000
     - +0.077 (sign-off, fast), +0.067 with fill
     - 0 (6 gcell edges over the adjusted capacity, none over the real one)
     - 0 router markers; deck: 0
     - 658,730
     - ``r10_fill_timing.rst``
   * - r11
     - 309890d
     - clean build, ``make signoff``: SIGNOFF PASS, own checks and power map
     - +0.447 (sign-off), +0.232 with fill
     - 0.000
     - +0.077 (sign-off, fast), +0.067 with fill
     - 0 (6 gcell edges over the adjusted capacity, none over the real one)
     - 0 router markers; deck: 0
     - 658,729
     - ``r11_r13_release.rst``
   * - r12
     - a1d083c
     - ``signoff run --release`` on r11's layout: SIGNOFF PASS, record 23 of 23
     - +0.447 (sign-off)
     - 0.000
     - +0.077 (sign-off, fast)
     - 
     - deck: 0
     - 658,729
     - ``r11_r13_release.rst``
   * - r13
     - a1d083c
     - fresh clone, empty build folder, ``make signoff``: SIGNOFF PASS, figures equal to r11's
     - +0.447 (sign-off), +0.232 with fill
     - 0.000
     - +0.077 (sign-off, fast), +0.067 with fill
     - 0 (6 gcell edges over the adjusted capacity, none over the real one)
     - 0 router markers; deck: 0
     - 658,729
     - ``r11_r13_release.rst``
   * - r14
     - 4e8aea0
     - release 1.0's layout (r13), ``make workloads`` and ``make power-table``: 43.059 mW of standard cells
     - +0.447 (r11)
     - 0.000
     - +0.077 (r11)
     - 
     - 
     - 658,729
     - ``r14_power_table.rst``
   * - r14a to r15c
     - ed9b842 to 58cb8f3
     - power recovery trials on a die grown to 2,671 um: standard cells 38.17 to 39.31 mW
     - final stage +0.019 to +0.185
     - 0.000
     - 
     - 
     - 
     - 
     - ``r14_r15_power_recovery.rst``
   * - r16 to r22
     - 2f00eb5 to 470029a
     - the frozen outline; r16 fails sign-off's rtl check (inferred memories), r20 to r22 fix the fill and repair
     - final stage -0.107 to +0.348
     - 
     - 
     - 
     - 
     - 
     - ``r14_r15_power_recovery.rst``
   * - r23
     - 470029a
     - ``make signoff`` on r22: SIGNOFF FAIL on one antenna net, every other check passed
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - ``r14_r15_power_recovery.rst``
   * - r24
     - 17b89aa
     - diodes beside the SRAM BIST inputs: release 1.1's layout
     - final stage +0.046
     - 0.000
     - 
     - 
     - 
     - 
     - ``r14_r15_power_recovery.rst``
   * - r25
     - e8caa24
     - ``make signoff`` on r24: SIGNOFF PASS; own checks fail on fill timing, clock slew and the power map
     - +0.105 (sign-off), -0.055 with fill
     - 0.000
     - +0.091 (sign-off, fast), +0.098 with fill
     - 
     - 0 router markers; deck: 0
     - 670,548
     - ``r25_release_1_1.rst``
   * - r26
     - 0119739
     - ``signoff run --release`` on r24's layout: SIGNOFF PASS, 32 passed, record 23 of 23
     - +0.105 (sign-off)
     - 0.000
     - +0.091 (sign-off, fast)
     - 
     - deck: 0
     - 670,548
     - ``r25_release_1_1.rst``
   * - r27 to r33
     - working tree on be3d179
     - layouts that recover the margins of r24: clock slew, setup with fill, the fill's shift share
     - final stage +0.031 to +0.534
     - 
     - 
     - 
     - 
     - 
     - ``r27_r34_margins.rst``
   * - r34
     - 7b33c33
     - release 1.1's layout: scan enable tree kept at size, compare registers three buffers late
     - +0.261 (sign-off alone), +0.138 with fill
     - 0.000
     - +0.080 (sign-off alone)
     - 
     - 
     - 
     - ``r27_r34_margins.rst``
   * - r35
     - 6834020
     - ``make signoff`` on r34: SIGNOFF PASS, every project check and the power map pass
     - +0.261 (sign-off), +0.138 with fill
     - 0.000
     - +0.080 (sign-off, fast), +0.089 with fill
     - 
     - deck: 0 (extra rules: 0)
     - 670,205
     - ``r35_release_1_1.rst``
   * - r36
     - c66f47c
     - ``signoff run --release`` on r34's layout: SIGNOFF PASS, 32 passed, record 23 of 23
     - +0.261 (sign-off)
     - 0.000
     - +0.080 (sign-off, fast)
     - 
     - deck: 0
     - 670,205
     - ``r35_release_1_1.rst``
   * - r37
     - e7fefa8
     - ``make signoff`` on a clean clone, with the second bench's drop-counter clock check: DEFs equal r34's,
       SIGNOFF PASS, control mutants 18 of 20, every project check and the power map pass
     - +0.261 (sign-off), +0.138 with fill
     - 0.000
     - +0.080 (sign-off, fast), +0.089 with fill
     - 
     - deck: 0
     - 670,205
     - ``r37_drops_clock_check.rst``
   * - r38
     - e7fefa8
     - ``signoff run --release`` on r37's clone: SIGNOFF PASS, 31 passed, record 23 of 23
     - +0.261 (sign-off)
     - 0.000
     - +0.080 (sign-off, fast)
     - 
     - deck: 0
     - 670,205
     - ``r37_drops_clock_check.rst``
   * - x37
     - working tree on c34f33f
     - trial: read flip-flops in two rows at the SRAM edge; sustained macros still 4.0 uW over 1.0, standard cells
       38.758 mW over the target; not taken
     - +0.312 (sign-off alone)
     - 
     - +0.076 (sign-off alone)
     - 
     - 
     - 
     - ``r35_release_1_1.rst``
   * - x38
     - e7d4d98
     - rebuild through the final stage after a review of the flow code: the same DEF as r34 at every stage from
       the tree on
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r35_release_1_1.rst``
   * - x39
     - working tree on fe30e22
     - trial: a 2 um halo on the SRAMs' pin edge; read nets 25.5 to 17.5 um, sustained macros 2.0 uW over 1.0,
       standard cells 38.727 mW; not taken
     - +0.317 (the flow's final report)
     - 0.000
     - +0.092 (the flow's final report)
     - 
     - 
     - 
     - ``x39_x40_read_nets.rst``
   * - x40
     - working tree on fe30e22
     - trial: x39 and the read flip-flops in the two rows at their pins; read nets 9.4 um, sustained macros 3.4 uW
       under 1.0, standard cells 38.825 mW over the target; not taken
     - +0.311 (sign-off alone)
     - 
     - +0.067 (sign-off alone)
     - 
     - 
     - 
     - ``x39_x40_read_nets.rst``
   * - x41
     - cb2a8f7
     - rebuild through the final stage with only registers counted as compare registers: the tree, route and
       final DEFs equal r34's byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - ``x39_x40_read_nets.rst``
   * - x42
     - 8e0d824
     - rebuild through the final stage after a review: the tree, global route, route and final DEFs equal r34's
       byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - ``x39_x40_read_nets.rst``
   * - x43
     - working tree on b2f051a
     - trial: each lane's clock tree split by channel; standard cells 38.276 mW, sustained macros 46.0726 mW;
       fill check fails (shift hold's fill share)
     - +0.259 (sign-off), +0.105 with fill
     - 
     - +0.075 (sign-off, fast)
     - 
     - not run
     - 
     - ``x43_x44_lane_trees.rst``
   * - x44
     - working tree on b2f051a
     - trial: x40 and the split; every power figure met (cells 38.698 mW, sustained macros 46.0635 mW), fill check
       fails (setup with fill, shift hold's fill share)
     - +0.084 (sign-off), -0.028 with fill
     - 
     - +0.078 (sign-off, fast)
     - 
     - not run
     - 
     - ``x43_x44_lane_trees.rst``
   * - x45
     - working tree on fbc1c98
     - trial: x44 with only the 512x32 SRAM wrappers' registers on the middle root; standard cells 39.353 mW,
       stopped after the power check
     - +0.262 (flow)
     - 
     - 
     - 
     - not run
     - 
     - ``x43_x44_lane_trees.rst``
   * - x46
     - working tree on e9b65d3
     - trial: the router's clock-power pricing on r34's flow; standard cells 38.935 mW, stopped after the power
       check
     - +0.252 (flow)
     - 
     - +0.097 (flow)
     - 
     - not run
     - 
     - ``x46_x49_power_pricing.rst``
   * - x47
     - working tree on e9b65d3
     - trial: x40 and the pricing; every power figure met (cells 38.409 mW, sustained macros 46.0636 mW), fill
       check passes
     - +0.524 (sign-off), +0.378 with fill
     - 
     - +0.083 (sign-off, fast)
     - 
     - not run
     - 
     - ``x46_x49_power_pricing.rst``
   * - x48
     - working tree of 1839cee on e9b65d3
     - the committed form of x47, built through the final stage: every stage's DEF equals x47's
     - 
     - 
     - 
     - 
     - 
     - 
     - ``x46_x49_power_pricing.rst``
   * - r39
     - 1839cee
     - ``make signoff`` on a clean clone: x47's layout byte for byte; SIGNOFF FAIL on ``rebuilt`` alone (the timing
       models), 29 passed, control mutants 18 of 20; project checks pass, the power map failed on the regions'
       old halo (mended in 884c604), VSS drop 1.174%
     - +0.524 (sign-off), +0.378 with fill
     - 0.000
     - +0.083 (sign-off, fast), +0.093 with fill
     - 
     - deck: 0; extra rules: 0 markers
     - 664,060
     - ``r45_release_1_1.rst``
   * - r40
     - 884c604
     - ``make signoff`` on a clean clone: the same layout; SIGNOFF FAIL on ``faults`` alone, whose runs could not
       compile when the disk filled; control mutants 19 of 20 with the lane clock check; stopped in the project's
       checks
     - +0.524 (sign-off)
     - 0.000
     - +0.083 (sign-off, fast)
     - 
     - deck: 0
     - 664,060
     - ``r45_release_1_1.rst``
   * - r42
     - 884c604
     - ``make signoff`` on a clean clone after freeing disk space; stopped in sign-off when x49 was taken
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r45_release_1_1.rst``
   * - x49
     - working tree of cc6bd1e on 884c604
     - trial: the macro grid's halo at 1 um, so that the rows at the pin edges get their via stacks; worst drop
       0.480%, cells 38.346 mW, sustained macros 46.0636 mW, fill check passes
     - +0.349 (sign-off), +0.203 with fill
     - 
     - +0.063 (sign-off, fast), +0.072 with fill
     - 
     - not run
     - 
     - ``x46_x49_power_pricing.rst``
   * - r44
     - cc6bd1e
     - ``make signoff`` on a clean clone; stopped at once, since the timing models were not yet rebuilt
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r45_release_1_1.rst``
   * - r45
     - 5854a6c
     - ``make signoff`` on a clean clone: release 1.1's layout (x49's); SIGNOFF PASS, 30 passed, control mutants 19
       of 20; every project check and the power map pass; drc-extra passes with no marker from the extra rules
     - +0.349 (sign-off), +0.203 with fill
     - 0.000
     - +0.063 (sign-off, fast), +0.072 with fill
     - 
     - deck: 0; extra rules: 0 markers
     - 666,529
     - ``r45_release_1_1.rst``
   * - r46
     - 53af41a
     - ``signoff run --release`` on r45's build, with the release commit checked out: SIGNOFF PASS, 31 passed,
       record 23 of 23
     - +0.349 (sign-off)
     - 0.000
     - +0.063 (sign-off, fast)
     - 
     - deck: 0
     - 666,529
     - ``r45_release_1_1.rst``
   * - x50
     - d9754ff
     - ECO edit stage trials on release 1.1's final database (about twelve runs of ``eco/eco.tcl``): the count read
       behind hold delay cells, timing before the constraints saw the new pins, the comparison's placement
     - -1.24 (router, lane 1 valid), then +0.261
     - 
     - -1.53 (router, before the constraints), then +0.089
     - 0
     - router: 0
     - 
     - ``r47_r52_eco_min_count.rst``
   * - r47
     - d9754ff
     - partial sign-off of the first ECO layout (81 cells): ``electrical`` failed 7 of 28, loads over the fanout and
       capacitance limits
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r47_r52_eco_min_count.rst``
   * - r48
     - 9417a69
     - the same checks after the load fixes: electrical, slack, frozen, structure, crossings, sdc, constrained,
       exceptions pass
     - +0.322 (sign-off)
     - 0.000
     - +0.0626 (sign-off, fast)
     - 
     - 
     - 
     - ``r47_r52_eco_min_count.rst``
   * - r49
     - e5ae1ac
     - whole ECO sign-off on the working tree: 31 passed; ``rebuilt`` (old views) and ``record`` (no row) failed;
       with the fill lane 0's valid at +0.183, mended in a5fd76c
     - +0.322 (sign-off)
     - 0.000
     - +0.0626 (sign-off, fast)
     - 
     - deck: 0
     - 667,975
     - ``r47_r52_eco_min_count.rst``
   * - r50
     - 4b0e19e
     - ``make signoff`` on a clean clone: release 1.1 rebuilt byte for byte and SIGNOFF PASS (31 passed), its checks
       and power map pass; the ECO's sign-off stopped at once without the patched RTL's synthesis
     - +0.349 (release 1.1)
     - 0.000
     - +0.063 (release 1.1)
     - 
     - deck: 0
     - 666,529
     - ``r47_r52_eco_min_count.rst``
   * - r51
     - 9076d72
     - ``make signoff`` in r50's clone after pulling 9076d72: release 1.1 SIGNOFF PASS (31 passed) and the ECO SIGNOFF
       PASS (32 passed; 87 cells added, 0 moved, 170 nets rerouted); every project check and both power maps pass
     - +0.321 (sign-off), +0.200 with fill
     - 0.000
     - +0.063 (sign-off, fast), +0.072 with fill
     - 
     - deck: 0; extra rules: 0 markers
     - 667,884
     - ``r47_r52_eco_min_count.rst``
   * - r52
     - 4ce210a
     - ``signoff run signoff/pipit_eco.toml --release`` on r51's build with the release commit checked out: SIGNOFF
       PASS, 33 passed, record 23 of 23
     - +0.321 (sign-off)
     - 0.000
     - +0.063 (sign-off, fast)
     - 
     - deck: 0
     - 667,884
     - ``r47_r52_eco_min_count.rst``
   * - x53
     - 
     - release 1.3's spare stage, four trials on release 1.2's database: the first left 281 router markers on the
       tie nets (spares under other nets' Metal2); the kept one: 48 groups, 348 tie nets, 0 markers
     - 
     - 
     - 
     - 
     - 0 (kept trial)
     - 
     - ``r53_r57_spares.rst``
   * - r53
     - 5802d55
     - ``signoff run signoff/pipit_spares.toml`` on the working tree: 32 passed, ``record`` not yet written; the
       project's checks: ``check-floorplan`` failed on the spare flip-flops outside the chains (fixed in 7cc181d)
     - +0.321 (sign-off)
     - 0.000
     - +0.063 (sign-off, fast)
     - 
     - deck: 0
     - 686,609
     - ``r53_r57_spares.rst``
   * - r54
     - 5802d55
     - ``make spares-trial``: one spare flip-flop on a ``clk_core`` leaf 96 um away: slew +4.2 ps, hold -2.0 ps on
       the leaf's registers
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r53_r57_spares.rst``
   * - r55
     - e6e709a
     - ``make signoff`` on a clean clone, 7cc181d pulled during the build: SIGNOFF PASS (32 passed), every check,
       the power map and the spare check passed; 64 minutes
     - +0.321 (sign-off)
     - 0.000
     - +0.063 (sign-off, fast)
     - 
     - deck: 0
     - 686,609
     - ``r53_r57_spares.rst``
   * - r56
     - 0aa7841
     - ``make signoff`` on a clean clone of one commit: SIGNOFF PASS (32 passed, record written), every check, the
       power map and the spare check passed; 61 minutes; digests of all three releases equal r55's
     - +0.321 (sign-off)
     - 0.000
     - +0.063 (sign-off, fast)
     - 
     - deck: 0; extra rules: 0 markers (``spares-drc-extra``)
     - 686,609
     - ``r53_r57_spares.rst``
   * - r57
     - 30277a8
     - ``signoff run signoff/pipit_spares.toml --release`` on r56's build with the release commit checked out:
       SIGNOFF PASS, 33 passed, record 23 of 23
     - +0.321 (sign-off)
     - 0.000
     - +0.063 (sign-off, fast)
     - 
     - deck: 0
     - 686,609
     - ``r53_r57_spares.rst``
   * - x54
     - 
     - release 1.4's timing trial on a scratch copy of release 1.3's database, the new nets routed on Metal2 to
       Metal5 and on Metal2 and Metal3: lane 0's gate enable +0.846 ns (flow), +0.474 ns without and +0.139 ns with
       release 1.3's fill (sign-off's rules), over the 0.1 ns floor
     - 
     - 
     - 
     - 
     - 
     - 
     - ``x54_r60_metal.rst``
   * - x55
     - 63e4331
     - release 1.4's stage on Metal2 to Metal5: 8 changed nets, 0 markers, 0 antenna violations; partial sign-off
       passed what it reached; replaced by the stage on Metal2 and Metal3 (0d94a76)
     - +0.261 (flow)
     - 
     - +0.089 (flow)
     - 
     - 0
     - 686,609
     - ``x54_r60_metal.rst``
   * - r58
     - 0d94a76
     - ``signoff run signoff/pipit_metal.toml`` on the working tree: 31 passed, ``rebuilt`` (views not yet
       committed) and ``record`` (no row yet) failed; every project check, the spare, bound and mask checks, the
       extra rules and the power saving (0.0456 mW) passed on its layout
     - +0.321 (sign-off)
     - 0.000
     - +0.063 (sign-off, fast)
     - 
     - deck: 0; extra rules: 0 markers (``metal-drc-extra``)
     - 686,609
     - ``x54_r60_metal.rst``
   * - x56
     - c89e5f0
     - ``make signoff`` on a clean clone, stopped after 26 minutes: the rule still signed off release 1.3 (its
       change was left out of 63e4331); 1c82d72 adds it
     - 
     - 
     - 
     - 
     - 
     - 
     - ``x54_r60_metal.rst``
   * - r59
     - 1c82d72
     - ``make signoff`` on a clean clone of one commit: SIGNOFF PASS for release 1.4 (32 passed, record written),
       every check, the power map, the spare and bound checks and the power saving passed; 82 minutes; releases
       1.1 to 1.3 equal r56's, release 1.4 r58's
     - +0.321 (sign-off)
     - 0.000
     - +0.063 (sign-off, fast)
     - 
     - deck: 0
     - 686,609
     - ``x54_r60_metal.rst``
   * - r60
     - f268ef8
     - ``signoff run signoff/pipit_metal.toml --release`` on r59's build with the release commit checked out:
       SIGNOFF PASS, 33 passed, record 25 of 25
     - +0.321 (sign-off)
     - 0.000
     - +0.063 (sign-off, fast)
     - 
     - deck: 0
     - 686,609
     - ``x54_r60_metal.rst``
   * - x57
     - 974becd
     - release 1.5's flow with a 46-bit FIFO word (three refused-beat counts) to the final stage; CI's floorplan
       check failed on 53.62% starting utilization, and the spare stage on 111 cells beside the input unit with no
       group in reach
     - +0.043 (flow, ``clk_link``)
     - 
     - +0.084 (flow)
     - 
     - 0
     - 512,466 at synthesis
     - ``x57_r67_new_layout.rst``
   * - r61
     - c1baecc
     - the 40-bit word: flow, spare stage (54 groups), GDS and views; ``signoff run signoff/pipit.toml`` on the
       working tree stopped after its timing groups: ``electrical`` failed on seven pins of the test-mode tree
       (2.557 against 2.507 ns), every other check reached passed
     - +0.742 (flow)
     - 
     - +0.097 (flow)
     - 
     - 0
     - 504,186 at synthesis
     - ``x57_r67_new_layout.rst``
   * - r62
     - c1baecc
     - ``make signoff`` on a clean clone, stopped in its GDS stage once r61 had failed
     - 
     - 
     - 
     - 
     - 
     - 
     - ``x57_r67_new_layout.rst``
   * - r63
     - d1a82fc
     - ``make signoff`` on a clean clone: SIGNOFF FAIL, 30 passed, ``mutants`` failed (the second bench's probe
       did not build against the flat netlist); the clock slew check failed (0.281 against 0.225 ns at lane 0's
       event-register gate); branches 89.3% by the design bench alone
     - +0.659 (sign-off)
     - 0.000
     - +0.076 (sign-off, fast)
     - 
     - deck: 0
     - 704,383
     - ``x57_r67_new_layout.rst``
   * - r64
     - db62936
     - the flow, spare stage, GDS and views with the clock-gate buffers; the clock slew check passed with
       sign-off's parasitics (0.199 ns); later the extra rules, latency, base-layer fill and trial
     - +0.356 (flow, ``clk_link``)
     - 
     - +0.098 (flow)
     - 
     - extra rules: 0 markers
     - 
     - ``x57_r67_new_layout.rst``
   * - r65
     - 2d093f7
     - ``make signoff`` on a clean clone: the layout from an empty build folder, equal to r64's; sign-off stopped
       at once on the design bench's thirteenth run
     - 
     - 
     - 
     - 
     - 
     - 
     - ``x57_r67_new_layout.rst``
   * - r66
     - 01519ba
     - ``make signoff`` in r65's clone, no stage rebuilt: SIGNOFF PASS, 31 passed, record written; every project
       check, the power map, the spare check and the event-register clock check passed
     - +0.438 (sign-off)
     - 0.000
     - +0.075 (sign-off, fast)
     - 
     - deck: 0
     - 704,192
     - ``x57_r67_new_layout.rst``
   * - r67
     - f97ca4e
     - ``signoff run signoff/pipit.toml --release`` in r65's build with the release commit checked out: SIGNOFF
       PASS, 32 passed, record 25 of 25; the design bench alone: mutants 28 of 30 and 17 of 20, lines 97.3%,
       branches 94.3%
     - +0.438 (sign-off)
     - 0.000
     - +0.075 (sign-off, fast)
     - 
     - deck: 0
     - 704,192
     - ``x57_r67_new_layout.rst``
