Trials x46 to x49: the router's clock-power pricing and the pin-edge rails
=========================================================================

Trial x40 (``x39_x40_read_nets.rst``) brought the sustained workload's macro power under release 1.0's by putting
the SRAMs' read flip-flops at their pins, but its standard cells drew 38.825 mW over the power virus, over the
38.75 mW target. The cause was the clock group: the tree builder took lane 0's trunk across a strip of macros, and
lane 0's registers came 4.00 ns after the root before the branches were evened out (r34: 2.86 ns). Splitting each
lane's tree by channel (x43 to x45, ``x43_x44_lane_trees.rst``) put the correlators' paths across two trees and lost
setup.

These trials act on the clock group from the placement instead. The router can price the power of the registers'
clock pins in placement and repairs, and then lines registers up for their clock (``tools/README.rst``, Power
pricing). No power test is given to it, so it goes by its own estimate of activity. All power figures are
sign-off's power check at the slow corner (``signoff run signoff/pipit.toml -D layout=FOLDER -D workload=NAME
--only power``); timing is sign-off's ``--only parasitics,slack,clocks``, and the fill check is ``make check-fill``
on the trial's GDS.

The trials
----------

- x46: the setting alone, on release 1.1's flow of layout r34 (work tree on e9b65d3, set after each stage's
  ``read_db``), built from synthesis through the final stage and measured over the power virus only.
- x47: the same setting with x40's change (``runs/x40_read_flops.diff`` applied to e9b65d3), built from synthesis
  through the GDS and measured in full as below.
- x48: the committed form, in which the floorplan stage stores the setting in the design once (commits b4db70c and
  1839cee, applied to a work tree on e9b65d3). Its DEFs equal x47's byte for byte at global placement, placement,
  the tree, routing and the final stage, so the later stages keep the stored setting.

.. list-table:: Slow corner, mW unless marked
   :header-rows: 1

   * - Figure
     - r11 (1.0)
     - r34 (1.1, run r35)
     - x40
     - x46
     - x47
   * - Standard cells, power virus (target 38.75)
     - 43.06
     - 38.611
     - 38.825
     - 38.935
     - 38.409
   * - Clock group, power virus
     - 8.60
     - 7.610
     - 7.945
     - 7.620
     - 7.448
   * - Sequential, power virus
     - 
     - 22.631
     - 
     - 22.746
     - 22.740
   * - Combinational, power virus
     - 
     - 8.370
     - 
     - 8.569
     - 8.220
   * - Macros, power virus
     - 47.0449
     - 47.0428
     - 47.0346
     - 47.0435
     - 47.0345
   * - Pads, power virus
     - 30.218
     - 30.1663
     - 30.1652
     - 30.1642
     - 30.1646
   * - Total, power virus
     - 120.32
     - 115.82
     - 116.02
     - 116.14
     - 115.61
   * - Standard cells, sustained
     - 38.25
     - 36.62
     - 36.762
     - not run
     - 36.384
   * - Macros, sustained
     - 46.0669
     - 46.0728
     - 46.0635
     - not run
     - 46.0636
   * - Pads, sustained
     - 8.453
     - 8.4186
     - 8.4185
     - not run
     - 8.4180
   * - Total, sustained
     - 92.77
     - 91.11
     - 91.244
     - not run
     - 90.866
   * - Lane 0's mean clock arrival before evening (ns, tree stage)
     - 
     - 2.861
     - 4.00
     - 3.124
     - 3.330
   * - Read nets, mean routed length (um)
     - 22.47
     - 25.54
     - 9.44
     - not run
     - 9.50
   * - Setup, sign-off, slow corner (ns)
     - +0.447
     - +0.261
     - +0.311
     - not run
     - +0.524
   * - Setup with the GDS's fill (ns)
     - +0.232
     - +0.138
     - not run
     - not run
     - +0.378
   * - Hold, sign-off, fast corner (ns)
     - +0.077
     - +0.080
     - +0.067
     - not run
     - +0.083

The clock, sequential and combinational lines are sign-off's own groups, which add up to the standard cells; r34's
are those of run r37 on the same layout. x40's record gave only the clock group.

What it shows
-------------

x47 meets every power figure of the issue at once: the standard cells 0.34 mW under the target, and the macros,
pads and totals of both workloads under release 1.0's, the sustained macros 3.3 uW under. Its setup slack at
sign-off is the best of any layout of release 1.1, and the fill check passes in every mode (the fill takes 0.146 ns
of functional setup and 0.253 ns of shift setup, within their 0.40 ns). Lane 0's tree came at 3.33 ns before
evening, where x40's came at 4.00 ns.

The setting alone does not explain the gain. On r34's flow (x46) it cost 0.32 mW: the clock group stayed where it
was, and the registers and the logic drew more. What the setting does to the lane trees follows the placement, as
the tree builder's choice of trunk did in x39 and x40, and this flow's layouts move by a few tenths of a milliwatt
for small upstream changes (``r27_r34_margins.rst``). x47 is taken because it meets every figure with margin, not
because the setting is shown to save power on every layout. The flow keeps it, since x47's layout is built with it.

Not run on the trials: the decks, IR, current density, the power map and the project's other checks.

Trial x49: the rails of the rows at the pin edges
-------------------------------------------------

Runs r39 and r40 (``make signoff`` on clean clones of 1839cee and 884c604, ``r45_release_1_1.rst``) rebuilt x47's
layout byte for byte and ran everything on it. Static IR drop passed, but VSS dropped 12.7 mV at the power virus's
load (1.174% against the 1.6% limit; release 1.0: 0.463%), and the current check read 50.97% of the DC limit on
Metal1 (limit 70%; release 1.0: 31.56%). Every pin over 8 mV stood on one rail, the VSS rail of the first row beside
lane 0's odd strip, at y 1,803.06 um. In the final DEF that rail had via stacks to TopMetal1 at six places, all
beyond the strip's ends, where the next row up had them every 100 um along it: the macro power grid's 2 um halo,
equal to the rows' new halo on the pin edge, left the power grid generator no room for the first row's stacks. The
rail was fed from its ends alone, across the strip.

x49 gives the macro grid a halo of 1 um (commit cc6bd1e, applied to 884c604), so that those stacks are put in. Global
placement is unchanged, but the placement stage's legalizer and repairs see the new grid, so the layout differs from
there on. Built from synthesis through the GDS and measured as above, with IR from sign-off's ``--only power,ir``:

.. list-table:: Slow corner, mW unless marked
   :header-rows: 1

   * - Figure
     - r11 (1.0)
     - x47 (runs r39, r40)
     - x49
   * - Standard cells, power virus (target 38.75); sustained
     - 43.06; 38.25
     - 38.409; 36.384
     - 38.346; 36.265
   * - Macros, power virus; sustained
     - 47.0449; 46.0669
     - 47.0345; 46.0636
     - 47.0343; 46.0636
   * - Pads, power virus; sustained
     - 30.218; 8.453
     - 30.1646; 8.4180
     - 30.1688; 8.4207
   * - Total, power virus; sustained
     - 120.32; 92.77
     - 115.61; 90.87
     - 115.55; 90.75
   * - Worst static drop, power virus; sustained
     - 0.463%; 0.449%
     - 1.174%; 1.213%
     - 0.480%; 0.471%
   * - Setup, sign-off; with the fill (ns)
     - +0.447; +0.232
     - +0.524; +0.378
     - +0.349; +0.203
   * - Hold, sign-off; with the fill (ns)
     - +0.077; +0.067
     - +0.083; +0.093
     - +0.063; +0.072

The fill keep-out covered 1,805 clock nets and 446 nets under 1.0 ns of setup slack in x47, and 1,856 and 1,972 in
x49 (release 1.0: 3,049 in all). The worst density windows of Metal2 to Metal5 after the fill were 26.82%, 27.99%,
31.61% and 32.58% in x47, and 26.35%, 28.64%, 30.92% and 32.54% in x49 (release 1.0's Metal2: 26.37%, against the
25% rule).

x49 keeps every power figure of x47 and takes the drop back to release 1.0's. Its setup and hold slack are lower than
x47's, which follows from the new placement, and stay positive in every mode with the fill, within the fill's
shares. The flow takes x49's change, and run r45 signs off its layout.
