// Latency monitor in the chip
`timescale 1ns / 1ps

// The layout netlist is flat and keeps each register bit as an escaped net of its RTL name, a packed array's bits
// numbered from 0 across the whole array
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
    \u_core.u_output.queue0[255] , \u_core.u_output.queue0[254] , \u_core.u_output.queue0[253] ,
    \u_core.u_output.queue0[252] , \u_core.u_output.queue0[251] , \u_core.u_output.queue0[250] ,
    \u_core.u_output.queue0[249] , \u_core.u_output.queue0[248] , \u_core.u_output.queue0[247] ,
    \u_core.u_output.queue0[246] , \u_core.u_output.queue0[245] , \u_core.u_output.queue0[191] ,
    \u_core.u_output.queue0[190] , \u_core.u_output.queue0[189] , \u_core.u_output.queue0[188] ,
    \u_core.u_output.queue0[187] , \u_core.u_output.queue0[186] , \u_core.u_output.queue0[185] ,
    \u_core.u_output.queue0[184] , \u_core.u_output.queue0[183] , \u_core.u_output.queue0[182] ,
    \u_core.u_output.queue0[181] , \u_core.u_output.queue0[127] , \u_core.u_output.queue0[126] ,
    \u_core.u_output.queue0[125] , \u_core.u_output.queue0[124] , \u_core.u_output.queue0[123] ,
    \u_core.u_output.queue0[122] , \u_core.u_output.queue0[121] , \u_core.u_output.queue0[120] ,
    \u_core.u_output.queue0[119] , \u_core.u_output.queue0[118] , \u_core.u_output.queue0[117] ,
    \u_core.u_output.queue0[63] , \u_core.u_output.queue0[62] , \u_core.u_output.queue0[61] ,
    \u_core.u_output.queue0[60] , \u_core.u_output.queue0[59] , \u_core.u_output.queue0[58] ,
    \u_core.u_output.queue0[57] , \u_core.u_output.queue0[56] , \u_core.u_output.queue0[55] ,
    \u_core.u_output.queue0[54] , \u_core.u_output.queue0[53] 
  }),
  .tail1        ({\u_core.u_output.tail1[1] , \u_core.u_output.tail1[0] }),
  .count1       ({\u_core.u_output.count1[2] , \u_core.u_output.count1[1] , \u_core.u_output.count1[0] }),
  .queue1_well  ({
    \u_core.u_output.queue1[255] , \u_core.u_output.queue1[254] , \u_core.u_output.queue1[253] ,
    \u_core.u_output.queue1[252] , \u_core.u_output.queue1[251] , \u_core.u_output.queue1[250] ,
    \u_core.u_output.queue1[249] , \u_core.u_output.queue1[248] , \u_core.u_output.queue1[247] ,
    \u_core.u_output.queue1[246] , \u_core.u_output.queue1[245] , \u_core.u_output.queue1[191] ,
    \u_core.u_output.queue1[190] , \u_core.u_output.queue1[189] , \u_core.u_output.queue1[188] ,
    \u_core.u_output.queue1[187] , \u_core.u_output.queue1[186] , \u_core.u_output.queue1[185] ,
    \u_core.u_output.queue1[184] , \u_core.u_output.queue1[183] , \u_core.u_output.queue1[182] ,
    \u_core.u_output.queue1[181] , \u_core.u_output.queue1[127] , \u_core.u_output.queue1[126] ,
    \u_core.u_output.queue1[125] , \u_core.u_output.queue1[124] , \u_core.u_output.queue1[123] ,
    \u_core.u_output.queue1[122] , \u_core.u_output.queue1[121] , \u_core.u_output.queue1[120] ,
    \u_core.u_output.queue1[119] , \u_core.u_output.queue1[118] , \u_core.u_output.queue1[117] ,
    \u_core.u_output.queue1[63] , \u_core.u_output.queue1[62] , \u_core.u_output.queue1[61] ,
    \u_core.u_output.queue1[60] , \u_core.u_output.queue1[59] , \u_core.u_output.queue1[58] ,
    \u_core.u_output.queue1[57] , \u_core.u_output.queue1[56] , \u_core.u_output.queue1[55] ,
    \u_core.u_output.queue1[54] , \u_core.u_output.queue1[53] 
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
