Trials x39 to x41: the SRAM read data nets against the sustained macro power
===========================================================================

Release 1.1 (layout r34, run r35) leaves the sustained workload's macro power at 46.0728 mW against release 1.0's
46.0669 mW. These trials looked for the cause in both layouts and tried two layout changes aimed at it. Neither
was taken: the release stays layout r34. All power figures are sign-off's power check at the slow corner on the
layout named (``signoff run signoff/pipit.toml -D layout=FOLDER -D workload=NAME --only power``, which gives
the same figures as the full sign-off), split by ``scripts/power_breakdown.py``; net lengths are the routed
segments of the final DEF, summed by ``scripts/read_nets.py``.

Where release 1.0's lower figure came from
------------------------------------------

``scripts/read_nets.py`` on release 1.0's layout (r11) and its sustained run finds a buffer on 532 of the 640 read
data nets: that flow's setup repair had put a buffer of size 1 on 511 of the 512 outputs of the 512x64 macros,
and its setup and capacitance repairs one of size 1 or 2 on 21 of the 128 outputs of the 512x32 ones. Each SRAM pin then drove the buffer's input (2.1 fF in the slow Liberty) and the buffer drove
the flip-flop, whose D pin (2.6 fF) and wire counted as standard-cell power. Release 1.1's read paths carry no
logic (the placement stage keeps its repairs off them and the tree stage puts the flip-flops at the pins), so
each pin drives its flip-flop directly.

.. list-table:: Sustained workload (``sustained``), slow corner
   :header-rows: 1

   * - Layout
     - Read nets, mean routed length
     - Buffers on them
     - Their power
     - Macros
     - Macros and those buffers
   * - r11 (release 1.0)
     - 22.47 um (to the buffer)
     - 532
     - 74.63 uW
     - 46.0669 mW
     - 46.1415 mW
   * - r34 (release 1.1)
     - 25.54 um
     - 0
     - 0
     - 46.0728 mW
     - 46.0728 mW

The read path as a whole draws 68.7 uW less in release 1.1; the macro group's 5.9 uW more is the flip-flops' load
that release 1.0's buffers carried into the standard-cell group. Putting such buffers back would lower the macro
figure and raise both the standard cells and the total, so it was not tried.

Trial x39: a narrower halo on the SRAMs' pin edge
-------------------------------------------------

The 10 um halo round each macro keeps the first row at least 10 um from the read pins. x39 keeps it on three sides
and narrows it to 2 um (the macro power grid's own halo) on the edge that holds the pins, found from the pins'
mean height: rows are cut at 2 um in y, and what is left of a row inside the wider halo on the other edges is
taken out; the placement blockages and the floorplan check follow the same box. Built from synthesis on the
working tree of commit fe30e22 in a folder of its own (``make gds BUILD=build/x39``). The first build stopped in
the tree stage, where a tie cell named after a compare register matched the pattern of the eight compare
registers; commit cb2a8f7 counts only registers there.

Trial x40: the read flip-flops in the two rows at the pins
----------------------------------------------------------

x40 adds to x39: in the tree stage each SRAM's read flip-flops are put in the two rows nearest its pin edge,
alternately, each with its D pin under its own pin (a flip-flop is 16.8 um wide, a pin pitch 11.24 um), held
firm while the other cells are legalized round them and then released. ``runs/x40_read_flops.diff`` is the
trial's whole change (``git diff`` of its working tree against commit fe30e22, without the fix in cb2a8f7); x39 is
its floorplan part alone.

.. list-table:: Both workloads at the slow corner, mW
   :header-rows: 1

   * - Figure
     - r11 (1.0)
     - r34 (1.1, run r35)
     - x39
     - x40
   * - Read nets, mean routed length (um)
     - 22.47
     - 25.54
     - 17.51
     - 9.44
   * - Standard cells, power virus (target 38.75)
     - 43.06
     - 38.611
     - 38.727
     - 38.825
   * - Clock tree group, power virus
     - 8.60
     - 7.610
     - 7.751
     - 7.945
   * - Macros, power virus
     - 47.0449
     - 47.0428
     - 47.0394
     - 47.0346
   * - Pads, power virus
     - 30.218
     - 30.1663
     - 30.1643
     - 30.1652
   * - Total, power virus
     - 120.32
     - 115.82
     - 115.93
     - 116.02
   * - Standard cells, sustained
     - 38.25
     - 36.62
     - 36.710
     - 36.762
   * - Macros, sustained
     - 46.0669
     - 46.0728
     - 46.0689
     - 46.0635
   * - Pads, sustained
     - 8.453
     - 8.4186
     - 8.4187
     - 8.4185
   * - Total, sustained
     - 92.77
     - 91.11
     - 91.197
     - 91.244

x39 shortened the nets by a third and left the sustained macros 2.0 uW over release 1.0's. x40 brought them 3.4
uW under, with the virus's macros and both workloads' pads also under, but its standard cells over the power
virus, 0.075 mW over the target. Sign-off's parasitics, slack and clocks on x40: setup +0.311 ns, hold +0.067 ns,
clocks 21 of 21. The flow's final stage left 2,489 nets under 1.0 ns of setup slack (r34: 3,239) and 1,971 clock
nets under the fill keep-out. Not run on either trial: the fill check, the decks, the workloads' IR and current
checks, the floorplan check.

What the standard cells spent
-----------------------------

The tree stage evens the clock branches to the latest branch's mean arrival with buffers in front of the others.
Its log gives lane 0's tree a mean arrival of 2.86 ns in r34, 3.72 ns in x39 and 4.00 ns in x40 before that step,
and the evened arrival rose from 3.39 to 3.73 and 4.02 ns. In both trials the builder took lane 0's trunk from the
gate in the lane 0 channel down into the middle channel before its first branch (x39 at y 1,482 um after seven
cells, a strip repeater among them; x40 at y 1,349 um after four), where r34's first branch stands in the lane 0
channel (y 1,845 um, after three); lane 0's registers sit 11 cells deep in r34 and 19 in both trials. The lane
trees' buffers above the leaves drew 2.599 mW (232 cells) over the power virus in r34, 2.581 mW (277) in x39 and
2.797 mW (307) in x40, and the west link tree 0.219, 0.338 and 0.327 mW. x40 also carried more of the routed
repair's cells: 1,038 remapped gates (r34: 333) at 0.302 mW (0.128 mW), and 0.463 mW of max-capacitance buffers
(0.266 mW). The registers (-0.11 mW), plain logic (-0.19 mW) and slew buffers (-0.18 mW) fell against r34.

No change of the trials acts on the tree builder's choice of trunk, so the clock group's rise is read as the
layout's own spread, the few tenths of a milliwatt by which this flow's layouts move for small upstream changes
(``r27_r34_margins.rst``). With 0.139 mW of margin under the power target on r34, a layout that shortens the read
nets enough for the sustained macros had, in x40, no margin left for that spread. The item stays open in
``signoff/pending`` with r34's figure, release 1.0's buffers as its cause, and x40's 46.0635 mW as the best
figure of the trials (r34, x37, x39, x40), reached at a standard-cell cost over the target.

Trial x41: the fix in cb2a8f7 on main's flow
--------------------------------------------

A rebuild of commit cb2a8f7 from synthesis through the final stage in a folder of its own gives tree, route and
final DEFs equal to r34's byte for byte, so the fix leaves the release layout as it is.

Trial x42: a review mend on main's flow
---------------------------------------

A review of this stop's change moved ``size_scan_enable``, which only global routing calls, from
``flow/setup.tcl`` into ``flow/global_route.tcl`` (commit 8e0d824). A rebuild of that commit from synthesis
through the final stage gives tree, global route, route and final DEFs equal to r34's byte for byte.
