Run r14: where release 1.0's power goes
=======================================

Run r14 measures release 1.0's layout (commit a1d083c, rebuilt by run r13 with r11's figures) for both workloads,
with ``make workloads`` and ``make power-table`` on commit 4e8aea0. Each table is made from sign-off's per-instance
power output of that workload's own power run, at the slow corner, over the run's window and on sign-off's
parasitics. Its lines add up to sign-off's three standard-cell figures (clock, sequential and combinational), and
the table fails if they do not. The idle check's own session, on the flow's parasitics, reads 42.12 mW for the same
window and is not used here. All figures are zero-delay power, as sign-off computes it, so glitch is left out.

The classes are sign-off's clock group (every cell that drives a clock), the registers' internal power and their
output nets, the combinational cells, the hold repair cells (``hold*``) and the nets that drive SRAM pins. A cell
that the flow added is charged to the unit of the registers and macros that it feeds.

Power virus, standard cells 43.059 mW
-------------------------------------

.. code-block:: text

   power_breakdown: standard cells 43.059 mW, sign-off's figures 43.059 mW
   
   Unit                                   clock tree register inter register outpu  combinational    hold repair nets into SRAM     Total
   input                                       1.751          2.332          0.126          0.546          0.306          0.000     5.062
   lane 0 bank interface                       0.511          1.724          0.137          0.702          0.264          0.238     3.576
   lane 0 window                               0.082          0.892          0.120          0.273          0.002          0.000     1.369
   lane 0 correlator                           0.682          2.014          0.257          1.560          0.000          0.000     4.514
   lane 0 decision                             0.040          0.318          0.089          0.124          0.000          0.000     0.571
   lane 0 accumulator and write-back           1.042          3.839          0.388          0.325          0.005          0.000     5.599
   lane 0 pipeline control                     0.196          0.674          0.037          0.008          0.004          0.000     0.919
   lane 1 bank interface                       0.513          1.741          0.141          0.618          0.273          0.230     3.516
   lane 1 window                               0.051          0.901          0.197          0.347          0.000          0.000     1.496
   lane 1 correlator                           0.603          2.011          0.199          1.792          0.004          0.000     4.609
   lane 1 decision                             0.041          0.343          0.173          0.138          0.000          0.000     0.695
   lane 1 accumulator and write-back           1.086          3.841          0.351          0.299          0.000          0.001     5.578
   lane 1 pipeline control                     0.220          0.689          0.025          0.000          0.014          0.000     0.949
   output                                      1.476          2.224          0.037          0.319          0.061          0.000     4.117
   register file and SPI                       0.088          0.035          0.000          0.000          0.001          0.000     0.125
   BIST                                        0.000          0.011          0.000          0.028          0.004          0.000     0.043
   clock control                               0.146          0.042          0.000          0.000          0.002          0.000     0.189
   scan                                        0.069          0.000          0.000          0.063          0.000          0.000     0.132
   unassigned                                  0.000          0.000          0.000          0.000          0.000          0.000     0.000
   Total (mW)                                  8.598         23.632          2.278          7.142          0.940          0.469    43.059
   
   Largest 20 instances (mW, the net that each drives)
     0.0425  clock_hub                                                    sg13g2_buf_16          clock         clock control                  clock_hub_out
     0.0359  clkbuf_11_1_0__00654_                                        sg13g2_buf_16          clock         lane 1 accumulator and write-back clknet_11_1_0__00654_
     0.0345  clkbuf_2_1__f__00688_                                        sg13g2_buf_16          clock         output                         clknet_2_1__f__00688_
     0.0344  clkbuf_12_11_0__00683_                                       sg13g2_buf_16          clock         lane 0 accumulator and write-back clknet_12_11_0__00683_
     0.0338  clkbuf_2_2_0__00689_                                         sg13g2_buf_16          clock         output                         clknet_2_2_0__00689_
     0.0333  clkbuf_10_0_0__00654_                                        sg13g2_buf_16          clock         lane 1 accumulator and write-back clknet_10_0_0__00654_
     0.0331  clkbuf_2_0__f__00688_                                        sg13g2_buf_16          clock         output                         clknet_2_0__f__00688_
     0.0325  clkbuf_2_0_0__00689_                                         sg13g2_buf_16          clock         output                         clknet_2_0_0__00689_
     0.0324  clkbuf_11_0_0__00654_                                        sg13g2_buf_16          clock         lane 1 accumulator and write-back clknet_11_0_0__00654_
     0.0321  clkbuf_2_1_0__00689_                                         sg13g2_buf_16          clock         output                         clknet_2_1_0__00689_
     0.0319  clkbuf_2_2__f__00688_                                        sg13g2_buf_16          clock         output                         clknet_2_2__f__00688_
     0.0318  clkbuf_12_10_0__00683_                                       sg13g2_buf_16          clock         lane 0 pipeline control        clknet_12_10_0__00683_
     0.0317  clkbuf_11_13_0__00654_                                       sg13g2_buf_16          clock         lane 1 correlator              clknet_11_13_0__00654_
     0.0312  clkbuf_11_9_0__00654_                                        sg13g2_buf_16          clock         lane 1 pipeline control        clknet_11_9_0__00654_
     0.0312  clkbuf_11_8_0__00654_                                        sg13g2_buf_16          clock         lane 1 bank interface          clknet_11_8_0__00654_
     0.0311  clkbuf_13_57__f__00683_                                      sg13g2_inv_16          clock         lane 0 accumulator and write-back clknet_13_57__f__00683_
     0.0310  clkbuf_10_5_0__00654_                                        sg13g2_buf_16          clock         lane 1 correlator              clknet_10_5_0__00654_
     0.0307  clkbuf_12_9_0__00683_                                        sg13g2_buf_16          clock         lane 0 accumulator and write-back clknet_12_9_0__00683_
     0.0306  clkbuf_11_2_0__00654_                                        sg13g2_buf_16          clock         lane 1 accumulator and write-back clknet_11_2_0__00654_
     0.0306  clkbuf_12_5_0__00683_                                        sg13g2_buf_16          clock         lane 0 correlator              clknet_12_5_0__00683_
   
   Largest 20 register groups (mW, registers)
     1.4711    512  u_core.u_input.u_fifo.memory[][]
     1.3654    216  u_core.u_lane1.u_writeback.stored_q[][]
     1.3618    216  u_core.u_lane0.u_writeback.stored_q[][]
     0.9636    256  u_core.u_output.u_fifo.memory[][]
     0.7659     96  u_core.u_lane1.u_window.window[]
     0.6742     96  u_core.u_lane0.u_window.window[]
     0.6689    114  u_core.u_lane1.u_accumulator.record_q[][]
     0.6682    114  u_core.u_lane0.u_accumulator.record_q[][]
     0.6009     96  u_core.u_lane1.u_correlator.current_score_q[][]
     0.5969     81  u_core.u_lane1.u_writeback.ext_q[][]
     0.5869     96  u_core.u_lane0.u_correlator.current_score_q[][]
     0.5773     96  u_core.u_lane0.u_correlator.previous_score_q[][]
     0.5678     81  u_core.u_lane0.u_writeback.ext_q[][]
     0.5537     96  u_core.u_lane1.u_correlator.previous_score_q[][]
     0.5276     90  u_core.u_lane0.u_correlator.current_sum_q[][]
     0.5220     90  u_core.u_lane0.u_correlator.previous_sum_q[][]
     0.5106     90  u_core.u_lane1.u_correlator.current_sum_q[][]
     0.5079     64  u_core.u_lane1.u_decision.event_data[]
     0.4913     90  u_core.u_lane1.u_correlator.previous_sum_q[][]
     0.4796     62  u_core.u_lane1.u_writeback.lo_q[]
   power_breakdown: done, workload

Sustained workload, standard cells 38.251 mW
--------------------------------------------

.. code-block:: text

   power_breakdown: standard cells 38.251 mW, sign-off's figures 38.251 mW
   
   Unit                                   clock tree register inter register outpu  combinational    hold repair nets into SRAM     Total
   input                                       1.751          2.322          0.101          0.439          0.207          0.000     4.820
   lane 0 bank interface                       0.511          1.734          0.143          0.542          0.205          0.146     3.280
   lane 0 window                               0.082          0.776          0.088          0.206          0.002          0.000     1.154
   lane 0 correlator                           0.682          2.221          0.370          2.347          0.000          0.000     5.621
   lane 0 decision                             0.040          0.296          0.088          0.045          0.000          0.000     0.470
   lane 0 accumulator and write-back           1.042          3.144          0.152          0.123          0.004          0.001     4.466
   lane 0 pipeline control                     0.196          0.618          0.031          0.005          0.003          0.000     0.852
   lane 1 bank interface                       0.513          1.716          0.107          0.505          0.213          0.127     3.181
   lane 1 window                               0.051          0.771          0.184          0.224          0.000          0.000     1.230
   lane 1 correlator                           0.603          2.218          0.341          2.558          0.002          0.000     5.722
   lane 1 decision                             0.041          0.306          0.128          0.051          0.000          0.000     0.527
   lane 1 accumulator and write-back           1.086          3.116          0.160          0.139          0.000          0.002     4.504
   lane 1 pipeline control                     0.220          0.632          0.021          0.000          0.011          0.000     0.884
   output                                      0.665          0.385          0.004          0.045          0.006          0.000     1.105
   register file and SPI                       0.089          0.043          0.000          0.000          0.003          0.000     0.134
   BIST                                        0.000          0.010          0.000          0.030          0.003          0.000     0.043
   clock control                               0.144          0.039          0.000          0.000          0.000          0.000     0.184
   scan                                        0.069          0.000          0.000          0.007          0.000          0.000     0.076
   unassigned                                  0.000          0.000          0.000          0.000          0.000          0.000     0.000
   Total (mW)                                  7.785         20.346          1.919          7.267          0.659          0.275    38.251
   
   Largest 20 instances (mW, the net that each drives)
     0.0425  clock_hub                                                    sg13g2_buf_16          clock         clock control                  clock_hub_out
     0.0359  clkbuf_11_1_0__00654_                                        sg13g2_buf_16          clock         lane 1 accumulator and write-back clknet_11_1_0__00654_
     0.0344  clkbuf_12_11_0__00683_                                       sg13g2_buf_16          clock         lane 0 accumulator and write-back clknet_12_11_0__00683_
     0.0333  clkbuf_10_0_0__00654_                                        sg13g2_buf_16          clock         lane 1 accumulator and write-back clknet_10_0_0__00654_
     0.0324  clkbuf_11_0_0__00654_                                        sg13g2_buf_16          clock         lane 1 accumulator and write-back clknet_11_0_0__00654_
     0.0318  clkbuf_12_10_0__00683_                                       sg13g2_buf_16          clock         lane 0 pipeline control        clknet_12_10_0__00683_
     0.0317  clkbuf_11_13_0__00654_                                       sg13g2_buf_16          clock         lane 1 correlator              clknet_11_13_0__00654_
     0.0312  clkbuf_11_9_0__00654_                                        sg13g2_buf_16          clock         lane 1 pipeline control        clknet_11_9_0__00654_
     0.0312  clkbuf_11_8_0__00654_                                        sg13g2_buf_16          clock         lane 1 bank interface          clknet_11_8_0__00654_
     0.0311  clkbuf_13_57__f__00683_                                      sg13g2_inv_16          clock         lane 0 accumulator and write-back clknet_13_57__f__00683_
     0.0310  clkbuf_10_5_0__00654_                                        sg13g2_buf_16          clock         lane 1 correlator              clknet_10_5_0__00654_
     0.0307  clkbuf_12_9_0__00683_                                        sg13g2_buf_16          clock         lane 0 accumulator and write-back clknet_12_9_0__00683_
     0.0306  clkbuf_11_2_0__00654_                                        sg13g2_buf_16          clock         lane 1 accumulator and write-back clknet_11_2_0__00654_
     0.0306  clkbuf_12_5_0__00683_                                        sg13g2_buf_16          clock         lane 0 correlator              clknet_12_5_0__00683_
     0.0297  clkbuf_11_3_0__00654_                                        sg13g2_buf_16          clock         lane 1 accumulator and write-back clknet_11_3_0__00654_
     0.0296  clkbuf_12_8_0__00683_                                        sg13g2_buf_16          clock         lane 0 accumulator and write-back clknet_12_8_0__00683_
     0.0295  clkbuf_12_7_0__00683_                                        sg13g2_buf_16          clock         lane 0 correlator              clknet_12_7_0__00683_
     0.0292  clkbuf_11_10_0__00654_                                       sg13g2_buf_16          clock         lane 1 correlator              clknet_11_10_0__00654_
     0.0290  clkbuf_12_6_0__00683_                                        sg13g2_buf_16          clock         lane 0 correlator              clknet_12_6_0__00683_
     0.0290  clkbuf_11_5_0__00654_                                        sg13g2_buf_16          clock         lane 1 accumulator and write-back clknet_11_5_0__00654_
   
   Largest 20 register groups (mW, registers)
     1.5413    512  u_core.u_input.u_fifo.memory[][]
     1.2283    216  u_core.u_lane0.u_writeback.stored_q[][]
     1.2192    216  u_core.u_lane1.u_writeback.stored_q[][]
     0.7083     96  u_core.u_lane1.u_window.window[]
     0.6405     90  u_core.u_lane0.u_correlator.current_sum_q[][]
     0.6396     96  u_core.u_lane0.u_correlator.previous_score_q[][]
     0.6339     90  u_core.u_lane0.u_correlator.previous_sum_q[][]
     0.6307     90  u_core.u_lane1.u_correlator.current_sum_q[][]
     0.6298     90  u_core.u_lane1.u_correlator.previous_sum_q[][]
     0.6296     96  u_core.u_lane0.u_correlator.current_score_q[][]
     0.6282     96  u_core.u_lane1.u_correlator.current_score_q[][]
     0.6243     96  u_core.u_lane1.u_correlator.previous_score_q[][]
     0.6099     96  u_core.u_lane0.u_window.window[]
     0.4913    114  u_core.u_lane0.u_accumulator.record_q[][]
     0.4888    114  u_core.u_lane1.u_accumulator.record_q[][]
     0.4300     64  u_core.u_lane1.u_decision.event_data[]
     0.3831     62  u_core.u_lane1.u_writeback.lo_q[]
     0.3807     64  u_core.u_lane0.u_decision.event_data[]
     0.3777     90  u_core.u_lane1.beat_q[][]
     0.3767     90  u_core.u_lane0.beat_q[][]
   power_breakdown: done, sustained

What the table shows
--------------------

Registers clocked every cycle draw most of the standard-cell power. Their internal power, 23.6 mW, is nearly all
clock-pin power (about 30 fJ a clock edge for each flip-flop, whatever its data does), and the clock tree that
drives those pins draws another 8.6 mW. A register that loads rarely therefore costs almost as much as a busy one.
Three groups load rarely under full load: the input FIFO's 512 storage flip-flops (1.47 mW, each word written once
in 16 writes), the output FIFO's 256 (0.96 mW) and the event queues' 512 (0.63 mW). They become case R16 of the
design review. The hold repair cells draw 0.94 mW, 0.53 mW of it at the SRAM inputs of the bank interface (case R17).
The clock tree's largest cells, 99 buffers and 68 inverters of size 16, draw 2.7 mW of its 8.6 mW.

The lanes' pipeline registers (window, correlator, accumulator and write-back) load on every issued beat, 87% of the
cycles under full load, and are left as they are.
