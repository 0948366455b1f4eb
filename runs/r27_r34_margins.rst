Runs r27 to r34: the margins that release 1.1's first layout gave away
======================================================================

Layout r24 met the power target but missed three of release 1.0's margins: the clock slew at the slow corner (20
tree pins up to 0.391 ns against 0.225), functional setup with the metal fill (-0.055 ns) and the fill's share of
shift setup (0.425 ns against 0.40). Runs r27 to r34 each rebuilt the layout from the tree stage or from global
routing and measured it before the whole sign-off. Standard-cell power is sign-off's power check alone
(``signoff run signoff/pipit.toml --only power -D layout=FOLDER``), which gave r24's 38.498 mW exactly, as its whole
run r25 did. Slews marked nominal come from the flow's own extraction; the others from sign-off's parasitics
(``--only parasitics,slack,clocks,electrical``) and ``make check-slew``. Runs r27 to r33 were built from the working
tree on top of commit be3d179 and are not commits; r34 is commit 7b33c33.

What the layouts showed
-----------------------

Clock slew
   Seventeen of r24's 20 slow pins sat behind three causes. Word gates of size 1 drove up to 180 um to the first
   buffer of their tree, which the tree builder puts among the registers. Long tree nets, priced by the builder
   from the placement, ran round an SRAM strip once routed: one size-8 buffer drove three inverters 411 um apart at
   0.391 ns. And each SRAM's clock buffer, which stands at the tree node 0.9 ns ahead of its read flip-flops, drove
   up to 1.6 mm of wire to the macro. Sign-off's extraction read 1.0 to 1.5 times the global-route estimate on these
   nets.

Setup with the fill
   The worst path runs from a correlator score register in lane 0's channel to the compare registers in the middle
   channel. The score register drives 2.5 mm of wire round an SRAM strip, since no vertical layer crosses a strip
   (Metal4 is inside the macros and TopMetal1 carries the grid), and the fill adds 20% to that wire. The compare
   registers' own outputs had 0.86 ns or more of setup slack. The final stage's repair had given up: its third
   round was undone for too little gain while its fill share still missed by 0.57 ns.

Shift share
   Power recovery, added for release 1.1, took the scan enable's tree down to size 1 and 2 on wires of 0.3 pF,
   since shift has 10 ns of slack. The routed repair did the same on r33.

.. list-table::
   :header-rows: 1
   :widths: 7 37 14 14 14 14

   * - Run
     - Change against the run before
     - Standard cells (mW)
     - Worst clock slew, slow (ns)
     - Setup, func with fill (ns)
     - Fill's share of shift setup (ns)
   * - r24
     - release 1.1's first layout
     - 38.498
     - 0.391
     - -0.055
     - 0.425
   * - r27
     - gates among their registers; clock drivers sized up at global route to 0.17 ns; power recovery leaves the
       scan enable alone; the routed repair keeps every round that gains (``-all_gains``). Metal2's worst window
       fell to 24.85% and the GDS stage refused to write.
     - 38.647
     - 0.221 nominal
     - not run
     - not run
   * - r28
     - one tree per channel below the lane gates and the ungated root, and size-8 repeaters every 250 um to the
       SRAMs: 56 repeaters, clock group 8.10 mW against 7.44, and the registers' clock came 1 ns later. Dropped.
     - 39.189
     - 0.192 nominal
     - not run
     - not run
   * - r29
     - channel trees taken out again; first tree buffer beside each small gate; a size-16 buffer and a size-16
       repeater every 700 um to a far SRAM; the compare registers two buffers late; quarter-pitch fill grids
       (Metal2 25.61%)
     - 38.723
     - 0.220 nominal
     - not run
     - not run
   * - r31
     - clock drivers sized to 0.16 ns; a slow load of a size-16 driver gets a repeater at the end of the strip
       that its wire turns round
     - 38.544
     - 0.199
     - -0.004
     - 0.215
   * - r32
     - the compare registers four buffers late: the routed repair stopped with an internal error
       (``tools/README.rst``)
     - 
     - 
     - 
     - 
   * - r33
     - the compare registers three buffers late; sign-off's setup +0.348 ns, hold +0.074 ns
     - 38.526
     - 0.208
     - +0.190
     - 0.562
   * - r34
     - the scan enable's tree sized up to a 0.3 ns edge at global route, and left alone by the routed repair;
       sign-off's setup +0.261 ns, hold +0.080 ns, hold with the fill +0.089 ns, Metal2 25.20%
     - 38.611
     - 0.208
     - +0.138
     - 0.136

A trial between r29 and r31, with r29's code and the 0.16 ns target alone (built in a folder of its own, not
numbered), gave 38.386 mW against r29's 38.723 mW, though only the clock sizing at global routing differed. Layouts
of this flow move by a few tenths of a milliwatt for a small change upstream, so each figure here is one layout's,
not a trend.

r34 is release 1.1's layout: the changes are in commit 7b33c33 (flow) and be3d179 (the routed repair's option).
Its whole sign-off is run r35 (``r35_release_1_1.rst``).
