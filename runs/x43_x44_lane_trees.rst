Trials x43 to x45: each lane's clock tree split in two
======================================================

Trial x40 (``x39_x40_read_nets.rst``) brought the sustained workload's macro power under release 1.0's by putting
the SRAMs' read flip-flops at their pins, but the standard cells rose over their target because the tree builder
took lane 0's trunk across a strip of macros before its first branch. These trials act on that cause. None was
taken: the release stays layout r34.

The cause
---------

Each lane clocks registers in two places: its own channel, and the middle channel at the pins of its 512x32 SRAMs,
beyond a strip of macros. The lane gate's net drove 1,702 registers, of which about 600 stand in the middle channel
for either lane, and the builder built one tree over both. Walking the gate's clock net in the final DEFs, lane 0's
registers sat 11 or 12 cells below the gate in r34, and 19 to 22 in x39 and x40, after placement changes that moved
few lane registers between channels (the counts in 250 um bands of height differ by 30 at most). The tree stage evens
every branch to the latest mean arrival, so lane 0's deeper tree delayed every other branch: 3.39 ns in r34, 4.02 ns
in x40.

The change
----------

The tree stage splits each lane gate's loads by the strip between the two channels. Those in the lane's own channel
hang on a root buffer beside the gate, and those in the middle channel on a root at the west gap in the middle
channel, fed down the gap by a trunk of two buffers of size 8. The builder builds a tree on each root's net, and each
root is evened out as a branch of its own in place of the gate. ``runs/x44_lane_split.diff`` is the split, which
applies to the tree stage after x40's own change (``runs/x40_read_flops.diff``); both applied in that order to commit
b2f051a give x44's flow, and the split alone applied to b2f051a gives x43's. Both were built from synthesis through
the GDS in work trees of their own (``make final``, ``make gds``, ``make check-fill``), and measured with sign-off's
power check (``--only power``, both workloads for x44) and ``--only parasitics,slack,clocks``.

.. code-block:: text

   x43: round 0, mean arrivals ... lane0_channel 3.283 lane0_middle 3.258 lane1_channel 3.314 lane1_middle 3.920
   x44: round 0, mean arrivals ... lane0_channel 3.224 lane0_middle 3.610 lane1_channel 3.443 lane1_middle 3.692

Results
-------

.. list-table:: Slow corner, mW unless marked
   :header-rows: 1

   * - Figure
     - r11 (1.0)
     - r34 (1.1, run r35)
     - x40
     - x43
     - x44
   * - Standard cells, power virus (target 38.75)
     - 43.06
     - 38.611
     - 38.825
     - 38.276
     - 38.698
   * - Clock tree group, power virus
     - 8.60
     - 7.610
     - 7.945
     - 7.488
     - 7.791
   * - Macros, power virus
     - 47.0449
     - 47.0428
     - 47.0346
     - 47.0427
     - 47.0344
   * - Pads, power virus
     - 30.218
     - 30.1663
     - 30.1652
     - 30.1704
     - 30.1680
   * - Total, power virus
     - 120.32
     - 115.82
     - 116.02
     - 115.49
     - 115.90
   * - Standard cells, sustained
     - 38.25
     - 36.62
     - 36.762
     - 36.236
     - 36.597
   * - Macros, sustained
     - 46.0669
     - 46.0728
     - 46.0635
     - 46.0726
     - 46.0635
   * - Pads, sustained
     - 8.453
     - 8.4186
     - 8.4185
     - 8.4216
     - 8.4194
   * - Total, sustained
     - 92.77
     - 91.11
     - 91.244
     - 90.73
     - 91.08
   * - Read nets, mean routed length (um)
     - 22.47
     - 25.54
     - 9.44
     - 25.45
     - 9.37
   * - Setup, sign-off, func slow (ns)
     - 
     - +0.261
     - +0.311
     - +0.259
     - +0.084
   * - Setup with the GDS's fill (ns)
     - 
     - +0.138
     - not run
     - +0.105
     - -0.028
   * - Hold, sign-off, fast (ns)
     - 
     - +0.080
     - +0.067
     - +0.075
     - +0.078

x44 meets every power figure of the issue at once: standard cells 38.698 mW under the 38.75 mW target, and the
macros, pads and totals of both workloads at or under release 1.0's, the sustained macros 3.4 uW under. The split
alone (x43) took 0.335 mW off r34's standard cells, most of it in the clock group.

Neither passes the fill check (``make check-fill``). In x44 the worst setup path, lane 1's window register to a
correlator sum (``window[24]`` to ``current_sum_q[5][14]``), has 0.084 ns at sign-off and -0.028 ns with the fill.
Its launching register hangs on the channel tree and takes the clock at 3.550 ns, and its capturing register on the
middle tree at about 3.13 ns, so the path loses 0.42 ns to skew. The split follows the strip, not the logic: of lane 1's
registers on the middle tree in x44, 230 are the correlator's (149 on the channel tree), 82 the accumulator's, 81 the
write-back's and 38 the window's, so paths inside each of those blocks cross between two trees that are evened only
by their means. In both trials the worst hold in shift mode at the slow corner moves from 0.263 or 0.270 ns to 0.210
or 0.212 ns with the fill, on scan paths from the SPI registers (x43: ``edge_count[2]`` to a lane 1 correlator
register's scan input), 0.05 ns over the fill's 0.020 ns share of hold, though the slack stays positive. In r34 the
same check passes (``r37_drops_clock_check.rst``). The final stage left 3,607 nets under 1.0 ns of setup slack in x44
(r34: 3,239). Not run on either trial: the decks, IR, current density, the power map, the workloads' figures beyond
power, and the floorplan check.

Trial x45 kept x44 but put only the 512x32 SRAM wrappers' registers on the middle root (88 a lane), by name, so that
the correlator, accumulator, write-back and window each stay on one tree. The channel trees still spanned both
channels: lane 1's middle tree came at 4.368 ns before evening and lane 0's channel tree at 3.777 ns, every branch
was evened to about 4.33 ns, and the standard cells drew 39.353 mW over the power virus (clock group 8.557 mW), so
x45 was stopped after the power check. Its flow setup slack was +0.262 ns.

The item stays open. x44 is the best of five attempts on the sustained macro power (x37, x39, x40, x44, x45) and the
first to meet every power figure together. What limits it is the skew between the two trees of a lane, which the
split puts across the correlator and its neighbours. Splitting off only the SRAM wrappers (x45) left lane 0's channel
tree at 3.777 ns before evening (r34's lane 0: 2.86 ns, x40's: 4.00 ns) and made lane 1's small middle tree the
latest at 4.368 ns. A next attempt would even the two trees of x44 register by register at the paths that cross, or
guide the builder's first branch of one lane tree into the lane's own channel.
