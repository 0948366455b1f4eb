Runs r14a to r15c: recovering standard-cell power
=================================================

Release 1.0's power table (run r14) showed where the 43.06 mW of standard-cell power goes over the power-virus
window: 23.6 mW of register internal power, nearly all at the clock pins, and 8.6 mW in the clock tree that drives
them. Each layout below was built from synthesis with ``make final`` and measured with sign-off's power check alone
(``signoff run signoff/pipit.toml -D layout=... --only power``), which gives the same figures as ``make
workloads`` on the same layout. Power is in mW at the slow corner over sign-off's window; "setup" is the final
stage's own slack on its extraction with the fill's share held back, so it reads lower than sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 7 8 8 8 9 10

   * - Run
     - Change against the run before it
     - Cells
     - Clock
     - Regs
     - Comb
     - Pads
     - Macros
     - Hold cells
   * - r11
     - release 1.0
     - 43.059
     - 8.598
     - 25.911
     - 8.551
     - 30.218
     - 47.0449
     - 1,743
   * - r14a
     - a gate for each FIFO word and queue entry (R16); macros clocked 0.9 ns ahead of their flip-flops (R17)
     - 38.798
     - 7.837
     - 23.226
     - 7.735
     - 30.222
     - 47.046
     - 1,121
   * - exp1
     - r14a with no size-16 cells in the tree builder's list
     - 38.172
     - 7.130
     - 23.251
     - 7.791
     - 30.226
     - 47.046
     - 1,412
   * - r14b
     - a gate for the input and output counters, enabled from the FIFO word's lost-beat count
     - not measured: clk_core setup -2.66 ns at the gate, a clk_link register in the enable
     -
     -
     -
     -
     -
     -
   * - r14c
     - the input counters' gate enabled from the registered increments
     - 39.310
     - 7.837
     - 23.174
     - 8.298
     - 30.220
     - 47.045
     - 1,720
   * - r14d
     - r14c with no size-16 tree cells and the storage trunk of size-8 buffers
     - 38.731
     - 7.220
     - 23.193
     - 8.318
     - 30.204
     - 47.044
     - 1,506
   * - r14e
     - r14d with the macros 1.3 ns ahead
     - not measured: clk_link setup -0.324 ns at a sensor input; 520 hold cells at SRAM inputs against r14d's 365
     -
     -
     -
     -
     -
     -
   * - exp3
     - r14d with ``repair_timing -recover_power`` (1.0 ns setup margin) at the tree and global-route stages
     - 38.247
     - 7.217
     - 23.112
     - 7.918
     - 30.225
     - 47.044
     - 1,494
   * - r14f
     - exp3 with a buffer beside each sensor input pad
     - 38.773
     - 7.212
     - 23.168
     - 8.393
     - 30.163
     - 47.044
     - 1,525
   * - exp4
     - r14f with the router's power-aware repair on random inputs
     - not measured: setup -0.333 ns at the final stage
     -
     -
     -
     -
     -
     -
   * - exp5
     - r14f with the macro clock buffers at size 4
     - 38.720
     -
     -
     -
     - 30.162
     - 47.044
     - 1,736
   * - r15b
     - r14f with the pad straps at 28 um and the event register gated (R18)
     - 38.013
     - 7.019
     - 22.723
     - 8.270
     - 30.163
     - 47.0454
     - 2,141
   * - r15c
     - r15b with the read data flip-flops placed at their macro pins
     - 37.892
     - 7.114
     - 22.692
     - 8.086
     - 30.165
     - 47.0395
     - 1,997

The floorplan sized the core from the synthesized cell area, so from r14a on the new gates grew the die from
2,667 to 2,671 um, off release 1.0's outline and pinout. The floorplan now takes release 1.0's core from its
settings, and run r16 rebuilt the whole layout on it (``r16_release_1_1.rst``). The figures above are those of
the larger die.

What each change did
--------------------

The word and entry gates (R16) took the input unit from 5.06 to 3.18 mW and the output unit from 4.12 to 1.97 mW,
registers and their tree together. Leaving the size-16 cells out of the tree builder's list took 0.6 to 0.7 mW off
the clock group in both pairs that differ by it (r14a and exp1, r14c and r14d). The event register's gate (R18)
took each lane's decision unit from 0.59 to 0.52 mW or less and the registers' total by 0.45 mW.

Clocking the macros ahead of their flip-flops (R17) cut the delay cells at the SRAM inputs from 887 to between 365
and 587, depending on how far the lead reaches at the fast corner, where the macros' input hold is 0.34 to 0.41 ns
and the lead is only about a quarter of its slow-corner value. A larger lead (r14e) did not help, and smaller macro
clock buffers (exp5) lost lead and added 214 delay cells. The macro clock buffers themselves draw about 0.23 mW, so
R17 is worth little in power; it also gives the read path the time (clk_core setup +0.57 to +0.94 ns at the final
stage against +0.13 before).

The combinational figure moves by up to 0.5 mW between layouts that differ only in their clock tree or placement,
since the repairs buffer and size differently. The power recovery at 1.0 ns of setup margin (exp3) took 0.4 mW
off, and the keep-out of the metal fill stayed near release 1.0's (3,242 nets in r15c against 3,049).

Hold cells
----------

r15c's 1,997 hold cells draw 0.75 mW (release 1.0: 1,743 cells, 0.94 mW), from ``make power-table`` on r15c's
sign-off run. They serve these pins, counted by the chain's last load:

.. list-table::
   :header-rows: 1

   * - Pins
     - r11
     - r15c
     - Why they stay
   * - SRAM inputs
     - 887
     - 484
     - The macros' input hold at the fast corner exceeds the lead that a tree net near the macro can give.
   * - Scan inputs of other flip-flops
     - 433
     - 639
     - Shift-mode hops between branches; the branches behind the new gates come later than their neighbours.
   * - Sensor inputs
     - 220
     - 271
     - The 0.0 ns minimum input delay against the capture flops' clock, which is held to the core's arrival for
       shift mode.
   * - Event registers
     - 0
     - 154
     - The gate's own tree puts the event registers behind the lane's other registers.
   * - Other registers
     - 203
     - 449
     - Data paths between branches of the trees, the FIFO words among them.

Pads and macros
---------------

Two figures that are not the target moved with the layout. The sensor input pads drive their wires into the core,
and their charge counts as pad power, which rose by 4 to 8 uW in r14a and exp3; with a buffer beside each pad
(r14f) the pads draw 53 to 55 uW less than in release 1.0 and the buffers draw 0.09 mW. The macros' output wires
count as macro power and rose by 0.5 uW in r15b; with the read data flip-flops placed at the pins (r15c) the macros
draw 5.4 uW less than in release 1.0.

Metal fill
----------

On r15c the fill left Metal2's window at (400, 1200) at 24.99%, under the 25% rule, among the keep-out of clock
nets and nets under 1.0 ns. A second grid of the smallest tiles, half a pitch from the first, brought it to
25.34% with the keep-out unchanged. A second grid for the larger tiles as well made it 23.93% and 24.81%.

Runs r16 to r22: the frozen outline
-----------------------------------

Run r16 rebuilt r15c's flow on release 1.0's core. Its whole sign-off ran, and failed one check: sign-off's RTL
reader turned the FIFO words and queue entries, each written from a process of its own, into four multi-clock
memories that its rtl check could not read and its mutant proofs could not model (control mutants 16 of 20 caught,
against release 1.0's 19). Packed arrays fixed that from r20 on. The later runs also fixed what each one showed:

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 10 12

   * - Run
     - Change
     - Cells (virus)
     - Cells (sustained)
     - Setup at final
     - Result
   * - r16
     - r15c on the frozen core; no repair cells on SRAM outputs
     - 37.977
     - 35.92
     - +0.348
     - sign-off: rtl check fails
   * - r17, r18, r19
     - read data flip-flops in two rows past the halo, or left to the placer
     - 38.123 (r17)
     - 36.051 (r17)
     - -0.107 (r18)
     - output wires 24.1 to 77.0 um long against 25.6, dropped
   * - r20
     - packed arrays for the FIFO words and queue entries
     - 38.397
     - 36.435
     - +0.095
     - fill check: func setup -0.049 ns with fill, shift loses 0.497 ns
   * - r21
     - sensor input buffers at size 8, scan enable tree kept out of fill
     -
     -
     - +0.057
     - routed repair stopped after two rounds at -0.327 ns with the fill's share
   * - r22
     - routed repair with up to four rounds
     - 38.492
     - 36.505
     - +0.333
     - Metal2 window 24.40% with the scan enable tree kept out; that keep-out dropped again
   * - r23
     - ``make signoff`` on r22 (commit 470029a)
     - 38.49
     - 36.51
     - +0.333
     - every check passed but antenna: a BIST address net at 264 against 200; fill check: shift loses 0.482 ns
   * - r24
     - a diode beside each SRAM BIST input (796)
     - 38.498
     - 36.531
     - +0.046
     - antenna passes; fill check: func setup +0.105 ns without fill, -0.055 ns with it; shift loses 0.425 ns

Run r24 is release 1.1's layout; ``r25_release_1_1.rst`` gives its sign-off. Its setup with the fill is the one
figure that r22 met and r24 does not, and the time left for this release allowed no further layout.

Across r16 to r24 the sustained workload's macro power stays 5.5 to 6.1 uW over release 1.0's 46.0669 mW, while
the power virus's stays 2.1 to 2.6 uW under it. The macros' own internal power is equal to the last digit; the
difference is the switching of the SRAM output wires, whose activity is equal too. Those wires are longer on
average than in release 1.0 (25.6 um against 22.1 um from pin to flip-flop on r16), since the read data flip-flops
now stand in the rows past the macro's 10 um halo, straight across from their pins, where the placer had put some
of them closer and others up to 172 um away.
