Run r07: storage clock gates with trunks for the storage and the east link tree
==============================================================================

This run took the storage clock gates of r06 into the RTL (commit e887a6e) and changed the clock tree stage so
that their branches even out (commit c9d4369). The layout was built from synthesis to GDS with ``make gds``, and
sign-off ran every check but the decks, which wait for the own fill (``signoff run signoff/pipit.toml --only``
with all other checks, ``--out build/signoff-g2``). The project's own checks ran with ``make checks``.

Four layouts led here. Each one's failing lines, cause and fix are below.

First layout: storage gates on the hub
--------------------------------------

The output unit's three storage gates were moved from the ungated tree, where each delay put in front of the
ungated root also moved them, to the hub that feeds the lanes' gates. The branches then evened out within 0.1 ns.
The hub's tree now crossed the die to the output unit, though, which made the hub's other loads, the link
multiplexer's test input among them, 1.7 ns later. ``test_mode`` got a buffer tree like the scan enable.

.. code-block:: text

   final: func_slow setup  clk_link  -1.394
   u_core.u_input.capture_data[7]$_DFF_P_/D  12 hold delay cells from the sensor_data[7] pad

In shift mode the capture flip-flops take clk_core through the test input, 3.43 ns at the fast corner, against
2.27 ns for clk_link in functional mode. Repair gave the sensor pins the hold delay that shift mode needs, and at
the slow corner that delay broke their functional setup.

Second and third layouts: shift-only delay and a hold exception
---------------------------------------------------------------

The second layout put the link registers' shift-mode delay in front of the multiplexer's test input only. Setup
on the capture flip-flops stayed at -1.413 ns, because the shift clock was still the later one. The third added a
hold exception from the sensor bus to the capture flip-flops in shift mode. The flow then met timing (+0.215 ns),
but sign-off refused the exception, since a clocked port keeps its hold check, and the port skew failed, because
the tree builder's east link tree came 2.65 ns after the west one. The capture flip-flops were delayed 20 buffers
to meet the event registers, and the input FIFO's gated storage below the west tree came later still. The
exception was taken out again.

.. code-block:: text

   fail port_hold: 18 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay)
   fail port_skew/func/slow_1p08V_125C/clk_link: 0.9642 ns (at most 0.5), u_core.u_output.event_data[12]$_DFFE_PP_/CLK at 3.202, mean 4.166
   fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.3578 ns (at most 1.2), u_core.u_input.u_fifo.memory[1][22]$_DFFE_PP_/CLK at 7.225, mean 5.867

Fourth layout, adopted
----------------------

The storage gates take clk_core from a trunk of their own, which leaves the first clk_core buffer and runs along
the lane 1 channel, up the gap east of the strips and into the middle channel. The hub again feeds only the gates
beside it. The east link tree's root rides a trunk through the middle channel. The input FIFO's storage gate hangs
on the link multiplexer's output and gets delay to meet the capture flip-flops. The link registers are brought to
the core's mean arrival in both modes, by delay in front of the multiplexer's functional input and of its test
input, so the sensor pins' hold delay suits both modes.

.. code-block:: text

   cts: round 3, mean arrivals core 4.353 u_gate_lane0 4.316 u_gate_lane1 4.320 u_gate_regs 4.370 u_gate_bist 4.375 u_queue0_gate 4.335 u_queue1_gate 4.373 u_fifo_gate 4.355
   port_skew/func/slow_1p08V_125C/clk_link pass 0.18649 ns (at most 0.5)
   port_skew/shift/slow_1p08V_125C/clk_scan pass 0.47243 ns (at most 1.2)
   check_idle: idle: cells 3.930 mW (sequential 1.176, combinational 0.484, clock 2.271)
   FIGURE idle_power_ratio_pct 8.99

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 layout (c51268a)
     - r07 layout (c9d4369)
   * - Idle power ratio (own check, slow corner)
     - 22.16%
     - 8.99%
   * - Setup WNS, sign-off, every mode
     - +0.367 ns
     - +0.419 ns
   * - Hold WNS, sign-off, every mode
     - +0.108 ns
     - +0.095 ns
   * - Port skew, clk_link and shift
     - pass
     - 0.186 ns and 0.472 ns, pass
   * - Clock latency, core, slow corner (sign-off)
     -
     - 3.99 ns
   * - Cell area after layout
     - 672,389 um2
     - 671,284 um2
   * - Power over the power-virus window
     - 122.1 mW
     - 121.4 mW
   * - Static IR drop at the simulated load
     - 0.475%
     - 0.462%
   * - Current density at 1.25 times the load (own check)
     - 31.73%
     - 30.80%, on Metal1
   * - Mutants caught, all and control
     - 26 of 30, 15 of 20
     - 27 of 30, 17 of 20

Sign-off passed all 27 checks that ran, LVS included. Global routing left 307 gcell edges over the adjusted
capacity and none over the real one, against nine in r04, with the new trunks in the east gap among them, and
detailed routing ended with no violations. The decks did not run in this run, because the density fill is being
replaced.

Mutant survivors after the bench's new checks
---------------------------------------------

The ``sensor_stop`` run now catches the survivors in the BIST guard and done counts and in the link reset
synchronizer. Six survivors are left, and none changes what the ports show:

* The queue gate's clock inverted writes the entry half a cycle early with the same data and pointer. The
  only reader takes a different entry unless the queue is empty or full.
* ``!bist_en`` stuck at 1 in a 512x32 wrapper is a redundant interlock, since the block reset holds the
  normal port disabled whenever the BIST enable is high.
* A lane's ``sweep_q`` never reset, or stuck at 0, changes one idle lane clock edge after a sweep.
* ``read_q`` stuck at 1 turns writes to the extension macro into write-throughs whose read data nothing uses.
* ``regs_enable`` stuck at 1 makes register accesses one core cycle earlier, within the interface's bounds.

Known weakness: with the simulator's random initial state from other seeds (``+verilator+rand+reset+2`` with
seeds 11, 17, 20 and 23) four bench runs fail at start-up, because in two-state simulation an asynchronous reset
derived from a synchronizer that starts low makes no falling edge. Sign-off's three random starts and its all-ones
start pass.
