// Latency monitor in the chip
`timescale 1ns / 1ps

// The layout netlist is flat and keeps each register bit as an escaped net of its RTL name
`ifdef LATENCY_NETLIST_NAMES

bind pipit_chip latency_monitor u_latency_monitor (
  .clk_core     (clk_core),
  .rst_n        (rst_n),
  .issue_valid  (\u_core.u_input.issue_valid ),
  .issue_beat   ({
    \u_core.u_input.issue_beat[9] , \u_core.u_input.issue_beat[8] , \u_core.u_input.issue_beat[7] ,
    \u_core.u_input.issue_beat[6] , \u_core.u_input.issue_beat[5] , \u_core.u_input.issue_beat[4] ,
    \u_core.u_input.issue_beat[3] , \u_core.u_input.issue_beat[2] , \u_core.u_input.issue_beat[1] ,
    \u_core.u_input.issue_beat[0]
  }),
  .read_pointer ({
    \u_core.u_input.u_fifo.rd_bin[4] , \u_core.u_input.u_fifo.rd_bin[3] , \u_core.u_input.u_fifo.rd_bin[2] ,
    \u_core.u_input.u_fifo.rd_bin[1] , \u_core.u_input.u_fifo.rd_bin[0]
  }),
  .tail0        ({\u_core.u_output.tail0[1] , \u_core.u_output.tail0[0] }),
  .count0       ({\u_core.u_output.count0[2] , \u_core.u_output.count0[1] , \u_core.u_output.count0[0] }),
  .queue0_well  ({
    \u_core.u_output.queue0[3][63] , \u_core.u_output.queue0[3][62] , \u_core.u_output.queue0[3][61] ,
    \u_core.u_output.queue0[3][60] , \u_core.u_output.queue0[3][59] , \u_core.u_output.queue0[3][58] ,
    \u_core.u_output.queue0[3][57] , \u_core.u_output.queue0[3][56] , \u_core.u_output.queue0[3][55] ,
    \u_core.u_output.queue0[3][54] , \u_core.u_output.queue0[3][53] , \u_core.u_output.queue0[2][63] ,
    \u_core.u_output.queue0[2][62] , \u_core.u_output.queue0[2][61] , \u_core.u_output.queue0[2][60] ,
    \u_core.u_output.queue0[2][59] , \u_core.u_output.queue0[2][58] , \u_core.u_output.queue0[2][57] ,
    \u_core.u_output.queue0[2][56] , \u_core.u_output.queue0[2][55] , \u_core.u_output.queue0[2][54] ,
    \u_core.u_output.queue0[2][53] , \u_core.u_output.queue0[1][63] , \u_core.u_output.queue0[1][62] ,
    \u_core.u_output.queue0[1][61] , \u_core.u_output.queue0[1][60] , \u_core.u_output.queue0[1][59] ,
    \u_core.u_output.queue0[1][58] , \u_core.u_output.queue0[1][57] , \u_core.u_output.queue0[1][56] ,
    \u_core.u_output.queue0[1][55] , \u_core.u_output.queue0[1][54] , \u_core.u_output.queue0[1][53] ,
    \u_core.u_output.queue0[0][63] , \u_core.u_output.queue0[0][62] , \u_core.u_output.queue0[0][61] ,
    \u_core.u_output.queue0[0][60] , \u_core.u_output.queue0[0][59] , \u_core.u_output.queue0[0][58] ,
    \u_core.u_output.queue0[0][57] , \u_core.u_output.queue0[0][56] , \u_core.u_output.queue0[0][55] ,
    \u_core.u_output.queue0[0][54] , \u_core.u_output.queue0[0][53]
  }),
  .tail1        ({\u_core.u_output.tail1[1] , \u_core.u_output.tail1[0] }),
  .count1       ({\u_core.u_output.count1[2] , \u_core.u_output.count1[1] , \u_core.u_output.count1[0] }),
  .queue1_well  ({
    \u_core.u_output.queue1[3][63] , \u_core.u_output.queue1[3][62] , \u_core.u_output.queue1[3][61] ,
    \u_core.u_output.queue1[3][60] , \u_core.u_output.queue1[3][59] , \u_core.u_output.queue1[3][58] ,
    \u_core.u_output.queue1[3][57] , \u_core.u_output.queue1[3][56] , \u_core.u_output.queue1[3][55] ,
    \u_core.u_output.queue1[3][54] , \u_core.u_output.queue1[3][53] , \u_core.u_output.queue1[2][63] ,
    \u_core.u_output.queue1[2][62] , \u_core.u_output.queue1[2][61] , \u_core.u_output.queue1[2][60] ,
    \u_core.u_output.queue1[2][59] , \u_core.u_output.queue1[2][58] , \u_core.u_output.queue1[2][57] ,
    \u_core.u_output.queue1[2][56] , \u_core.u_output.queue1[2][55] , \u_core.u_output.queue1[2][54] ,
    \u_core.u_output.queue1[2][53] , \u_core.u_output.queue1[1][63] , \u_core.u_output.queue1[1][62] ,
    \u_core.u_output.queue1[1][61] , \u_core.u_output.queue1[1][60] , \u_core.u_output.queue1[1][59] ,
    \u_core.u_output.queue1[1][58] , \u_core.u_output.queue1[1][57] , \u_core.u_output.queue1[1][56] ,
    \u_core.u_output.queue1[1][55] , \u_core.u_output.queue1[1][54] , \u_core.u_output.queue1[1][53] ,
    \u_core.u_output.queue1[0][63] , \u_core.u_output.queue1[0][62] , \u_core.u_output.queue1[0][61] ,
    \u_core.u_output.queue1[0][60] , \u_core.u_output.queue1[0][59] , \u_core.u_output.queue1[0][58] ,
    \u_core.u_output.queue1[0][57] , \u_core.u_output.queue1[0][56] , \u_core.u_output.queue1[0][55] ,
    \u_core.u_output.queue1[0][54] , \u_core.u_output.queue1[0][53]
  })
);

`else

bind pipit_chip latency_monitor u_latency_monitor (
  .clk_core     (clk_core),
  .rst_n        (rst_n),
  .issue_valid  (u_core.u_input.issue_valid),
  .issue_beat   (u_core.u_input.issue_beat),
  .read_pointer (u_core.u_input.u_fifo.rd_bin),
  .tail0        (u_core.u_output.tail0),
  .count0       (u_core.u_output.count0),
  .queue0_well  ({u_core.u_output.queue0[3][63:53], u_core.u_output.queue0[2][63:53],
                  u_core.u_output.queue0[1][63:53], u_core.u_output.queue0[0][63:53]}),
  .tail1        (u_core.u_output.tail1),
  .count1       (u_core.u_output.count1),
  .queue1_well  ({u_core.u_output.queue1[3][63:53], u_core.u_output.queue1[2][63:53],
                  u_core.u_output.queue1[1][63:53], u_core.u_output.queue1[0][63:53]})
);

`endif
