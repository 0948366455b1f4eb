Pipit-PDET interface
====================

Pipit-PDET takes baseline-corrected samples of 2,048 sensor wells from a 24-bit source-synchronous bus,
finds pulses in each well's sample history with boxcar matched filters, and sends one 64-bit event for each
pulse on a 16-bit output bus with a forwarded clock. You configure it and read its counters over SPI. This
document gives everything that can be seen at the ports and registers. It is complete enough to verify the
chip from, and it states the outcome wherever two requests can meet on one resource.

Ports
-----

Every signal port has its own pad. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and
``spi_miso`` uses ``sg13g2_IOPadTriOut16mA``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk_core``
     - in
     - south
     - Core clock from the board oscillator, 115 MHz. Also the scan clock in shift mode.
   * - ``rst_n``
     - in
     - south
     - Chip reset, active low, asynchronous assertion.
   * - ``sensor_clk``
     - in
     - west
     - Sensor link clock, 100 MHz, forwarded by the sensor front end.
   * - ``sensor_valid``
     - in
     - west
     - The current beat carries two samples.
   * - ``sensor_frame``
     - in
     - west
     - Frame start. Marks beat 0 of a frame when ``sensor_valid`` is high.
   * - ``sensor_data[23:0]``
     - in
     - west, north
     - Two samples. Bits 11:0 hold even well 2k and bits 23:12 hold odd well 2k+1.
   * - ``event_clk``
     - out
     - east
     - Copy of ``sensor_clk`` forwarded with the events, same polarity.
   * - ``event_valid``
     - out
     - east
     - The current beat carries 16 bits of an event.
   * - ``event_first``
     - out
     - east
     - The current beat is the first of an event.
   * - ``event_data[15:0]``
     - out
     - east
     - Event data, most significant half-word first.
   * - ``event_hold``
     - in
     - east
     - The board asks for a pause. Asynchronous.
   * - ``spi_sclk``
     - in
     - south
     - SPI clock, at most 25 MHz, mode 0.
   * - ``spi_cs_n``
     - in
     - south
     - SPI chip select, active low.
   * - ``spi_mosi``
     - in
     - south
     - SPI data from the host.
   * - ``spi_miso``
     - out
     - south
     - SPI data to the host. High impedance while ``spi_cs_n`` is high.
   * - ``test_mode``
     - in
     - south
     - Tie low in operation. High for scan shift and capture.
   * - ``test_scan_en``
     - in
     - south
     - Scan shift enable. Tie low in operation.

The 55 signal pads, six VDD, six VSS, four IOVDD and four IOVSS pads make 75 pads.

Sensor bus
----------

The chip samples ``sensor_valid``, ``sensor_frame`` and ``sensor_data`` on the rising edge of
``sensor_clk``. They must be stable from 4.0 ns after one rising edge of ``sensor_clk`` at its pin until
that edge at the next, so the front end may change them 0.0 to 4.0 ns after the edge.

A beat is a cycle with ``sensor_valid`` high. A frame holds 1,024 beats, and beat k carries wells 2k and
2k+1. Lane 0 processes the even wells and lane 1 the odd ones. A beat with ``sensor_frame`` high starts a
frame as beat 0. ``sensor_frame`` is ignored while ``sensor_valid`` is low.

Samples are 12-bit two's complement numbers from -2048 to 2047. A quiet well reads around zero, and noise
lies on both sides of it.

.. list-table:: Beat handling
   :header-rows: 1
   :widths: 40 60

   * - Situation
     - Outcome
   * - Reset, soft reset, BIST or clear sweep in progress
     - The beat is discarded and not counted.
   * - After the sweep, before the first frame start
     - The beat is discarded and not counted. The first frame start after a sweep is no error.
   * - Frame start while the next expected beat is 0
     - Beat 0 of a new frame.
   * - Frame start while the next expected beat is not 0
     - Frame error. ``FRAME_ERRORS`` counts it, the chip waits until both lanes are empty, and the beat is
       then taken as beat 0.
   * - Beat without frame start after beat 1023
     - Dropped. ``DROPPED`` counts two samples for it, until the next frame start.
   * - Beat that finds the input FIFO full
     - Dropped. ``DROPPED`` counts two samples for it, and the beats after it keep their numbers.
   * - Frame start that finds the input FIFO full
     - Its two samples are dropped and counted in ``DROPPED``. It still starts a frame, as a frame error when
       the next expected beat is not 0.

The chip keeps up with a continuous bus at 100 MHz, so in normal operation nothing is dropped. The FIFO fills
only while the chip waits for the lanes after a frame error, or while ``clk_core`` stops. Up to 63 beats in a row
can find it full with the numbering kept. In a longer run the count saturates, so ``DROPPED`` falls short and the
rest of the frame goes to wells of lower numbers. Of the frame starts in one such run, ``FRAME_ERRORS`` counts at
most three. When the run holds two or more and begins within 63 beats of a frame's end, the first of them may be
left out of ``FRAME_ERRORS``.

The chip judges a beat as it leaves the input FIFO, on the third rising edge of ``clk_core`` after the rising edge
of ``sensor_clk`` that follows the beat's capture edge. That is three to four core cycles (27 to 37 ns) after the
capture edge, so a frame start captured up to that long before ``BUSY`` falls is taken.

Detection
---------

For every well the chip keeps the last seven samples and an open-pulse record. On each new sample x0 of a
well, with x1 to x7 its seven previous samples, each template width w gives two scores.

* The current score is the sum of x0 to x(w-1), multiplied by the width's gain and shifted right by seven
  bits (arithmetic shift, so it rounds toward minus infinity).
* The previous score is the same over x1 to xw.

A gain is an 8-bit unsigned number in which 128 stands for one. A score is a 16-bit signed number and cannot
overflow. S is the largest current score over the widths and W the width that gives it (the shortest on a
tie). P is the largest previous score. After a reset every stored sample is zero.

The number of widths is fixed at synthesis. ``WIDTHS`` reads it.

.. list-table:: Template widths
   :header-rows: 1

   * - Widths
     - Width values, index 0 first
   * - 3
     - 2, 4, 7
   * - 4
     - 1, 2, 4, 7
   * - 5
     - 1, 2, 3, 5, 7
   * - 6
     - 1, 2, 3, 4, 5, 7

Each well is in one of four states. Let H be ``THRESH_HIGH``, L be ``THRESH_LOW`` and M be
``MERGE_WINDOW``, where a value of 0 acts as 1. To accumulate means to add count times x0 to the first
moment, add x0 to the area and add one to the count. To open means to start a record with count 1, area x0,
moment 0, the chosen width W, and the state RISE. Each row is tested in order, and the first that matches
applies.

.. list-table:: Decision rules
   :header-rows: 1
   :widths: 12 26 62

   * - State
     - Condition
     - Action
   * - IDLE
     - S >= H
     - Open.
   * - IDLE
     - otherwise
     - Stay IDLE.
   * - RISE
     - S < L
     - Accumulate, set the gap count to 1, go to GAP.
   * - RISE
     - S < P
     - Accumulate, go to FALL.
   * - RISE
     - otherwise
     - Set the chosen width to W, accumulate, stay in RISE.
   * - FALL
     - S < L
     - Accumulate, set the gap count to 1, go to GAP.
   * - FALL
     - S > P
     - Split. Send the pulse so far as an event with the split flag, then open a new pulse with this
       sample.
   * - FALL
     - otherwise
     - Accumulate, stay in FALL.
   * - GAP
     - S >= L
     - The dip is merged. Set the merged flag, clear the gap count, accumulate, go to RISE.
   * - GAP
     - otherwise
     - Accumulate and add one to the gap count.

A pulse closes, and its event is sent, when its gap count reaches M or more. The closing sample belongs to the
event. A pulse whose count reaches 63 is closed as well, with the forced flag. A dip below L is governed by
the merge window alone, so the rise that ends a merged dip never splits a pulse. The chosen width is the
width of the largest score at the last sample of the pulse's last rise. Every well closes at most one event
per frame.

As an example, take H = 100, L = 50 and M = 3, and a well whose largest scores in successive frames are 20,
120, 150, 40, 130, 90, 30, 30 and 30. The pulse opens at 120. It dips at 40, and the dip is merged at 130.
It falls at 90 and closes at the third 30 as one event of eight samples with the merged flag.

Minimum pulse length
~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds ``MIN_COUNT`` (address 0x07); releases 1.0 and 1.1 lack it and send every event. Let N be
``MIN_COUNT``. An event whose width count (bits 49:44 of the event) is below N is not sent. Everything else
about the pulse stays as above:

* The pulse closes as before. Its record is cleared, and at a split the new pulse still opens with the
  sample that split it. Only the event is left out.
* Inside the lane, the event register loads only an event that is sent (release 1.4; releases 1.2 and 1.3 load
  every event offered). Between events it holds the last event sent. Nothing at the pins shows the difference.
* A left-out event takes no place in its lane's queue and is not counted in ``EVENT_DROPS0`` or
  ``EVENT_DROPS1``, also when the queue is full. The events around it keep their order.
* The width count of a split event is the count of the part before the splitting sample. A
  short part split off a longer pulse is therefore left out while the new pulse goes on.
* A forced close has the count 63, which no value of N exceeds, so it is always sent.
* Every event has a count of at least 2 (a pulse opens with one sample and closes at the earliest on the
  next), so N = 0, 1 or 2 sends every event. N is 0 after ``rst_n``.

The width count includes the dip samples that close the pulse. A pulse of k samples with S >= L followed by
a dip closes with the count k + M', where M' is M, or 1 when M is 0. To leave out the pulses of up to k such
samples and send those of k + 1 or more, set N = k + M' + 1 (at most 63). With the reset value M = 2,
N = 4 leaves out one-sample pulses, and N = 5 pulses of up to two samples. A pulse with a merged dip counts
the dip's samples as well, and is judged by its whole count.

Both lanes read one copy of ``MIN_COUNT``. The two events of one beat (wells 2k and 2k+1) are judged in the
same core cycle, by the same value. A lane judges an event at the rising edge of ``clk_core`` at which it
offers the event to its queue, nine core cycles after the beat was read from the input FIFO. An event
judged at the first rising edge after the one at which the register takes a written value (see SPI), or
later, is judged by the new value, and an event judged earlier by the old one. A write while frames
stream therefore changes the rule at one beat for both lanes; which beat depends on the phase of
``clk_core`` and ``spi_sclk``, as for the other configuration registers. A write during a soft reset or
BIST is taken like any other, and the value is kept through them.

Events
------

.. list-table:: Event format
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:53
     - Well number, 0 to 2047
   * - 52:50
     - Chosen width, the width value 1 to 7
   * - 49:44
     - Width count, the samples in the pulse, 1 to 63
   * - 43
     - Split. The pulse ended because a new one began.
   * - 42
     - Forced. The pulse reached 63 samples.
   * - 41
     - Merged. The pulse held at least one merged dip.
   * - 40:23
     - Area, the sum of the pulse's samples, signed
   * - 22:0
     - First moment, the sum of each sample times its index in the pulse (the first has index 0), signed

The area of 63 samples of -2048 is -129,024 and fits 18 bits, and the largest moment fits 23 bits.

Event bus
---------

An event takes four beats of ``event_clk``. Bits 63:48 come first, with ``event_first`` high, and
``event_valid`` is high on all four beats. Events follow each other without a gap while they wait. The chip
launches the outputs on the rising edge of its link clock and forwards that clock as ``event_clk``, so you
capture them on the rising edge of ``event_clk``. They are valid from 5.0 ns after a rising edge of
``event_clk`` until the next one. The bus carries 25 million events per second.

Each lane holds a queue of four events, and both queues feed an output FIFO of four events. The FIFO takes one
event per core cycle while it has room, from the lane that it did not take from last when both queues hold one,
lane 0 first after a reset. The bus sends events in the FIFO's order, so a lane alone can keep eight events while
``event_hold`` is high, and up to four events that entered the FIFO while the other lane's queue was empty leave
before that lane's. When a lane closes an event while its queue is full, the event is dropped and counted in
``EVENT_DROPS0`` or ``EVENT_DROPS1``. Events of one lane leave in the order they closed. When both lanes close an
event in the same cycle, both enter their queues. Which event is dropped under
overflow depends on the phase of the two clocks and cannot be predicted from the samples alone.

While ``event_hold`` is high, no new event starts, and an event already started completes. At most six beats
with ``event_valid`` high appear from the first rising edge of ``event_clk`` at which ``event_hold`` is high.

``rst_n`` can cut an event short. Discard an event of fewer than four beats. The data outputs have no reset,
so a reset never changes ``event_data`` within a beat, and ``event_valid`` and ``event_first`` fall
together.

SPI
---

The SPI slave works in mode 0, most significant bit first, at up to 25 MHz. ``clk_core`` must run during a
transfer. Clock edges are counted from 1 at the first rising edge of ``spi_sclk`` after ``spi_cs_n`` falls.
The chip samples ``spi_mosi`` on rising edges.

.. list-table:: Transfers
   :header-rows: 1
   :widths: 20 80

   * - Transfer
     - Bits
   * - Write
     - Edges 1 to 8 carry the command byte, 0 followed by the 7-bit address. Edges 9 to 24 carry the data.
       The register takes the value at the fourth rising edge of ``clk_core`` after edge 24, even when
       ``spi_cs_n`` rises right after it.
   * - Read
     - Edges 1 to 8 carry 1 followed by the address. Edges 9 to 16 are a turnaround byte, in which
       ``spi_mosi`` is ignored. The chip changes ``spi_miso`` just after each rising edge 16 + i to bit 15 - i
       of the data, so you sample bit 15 - i at edge 17 + i.

The chip samples the register of a read as it stands after the third rising edge of ``clk_core`` that follows
edge 8. While a soft reset or BIST is waiting, resetting or testing, the register file's clock runs without a
break, so a write is taken at the third edge and a read samples after the second, one core cycle earlier. The
edges are counted from the first rising edge of ``clk_core`` after the SPI edge. An SPI edge that falls within a
flip-flop's setup window of a ``clk_core`` edge can be counted from the next one instead, which adds one core
cycle.

``spi_miso`` drives 0 before edge 16 and is high impedance while ``spi_cs_n`` is high, because other chips on
the board share the line. Edges past the end of a transfer are ignored until ``spi_cs_n`` rises. Keep
``spi_cs_n`` high for at least 100 ns between transfers. After ``rst_n`` the slave takes no transfer until
it has seen ``spi_cs_n`` high, so a transfer that overlaps ``rst_n`` is ignored whole. A transfer that starts
within 100 ns after ``rst_n`` rises is either ignored whole or taken whole. Keep ``spi_cs_n`` high for 100
ns after ``rst_n`` rises before a transfer that must be taken.

Registers
---------

Registers are 16 bits wide. A register written while the lanes run applies to both lanes from the same beat,
because both lanes read one copy.

.. list-table::
   :header-rows: 1
   :widths: 9 17 11 10 53

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - read
     - 0x9D01
     - Constant
   * - 0x01
     - ``CONTROL``
     - write
     - 0
     - Bit 0 ``SOFT_RESET`` and bit 1 ``BIST_START``. Writing 1 starts the action, and the bits read 0.
       A write is ignored while a soft reset or BIST is waiting, resetting or testing. A write during the
       clear sweep starts the action written, as from idle. With both bits set, ``BIST_START`` applies.
   * - 0x02
     - ``STATUS``
     - read
     -
     - Bit 0 ``BUSY`` (soft reset, sweep or BIST), bit 1 ``BIST_DONE``, bit 2 ``BIST_FAIL``, bit 3 ``SYNCED``
       (a frame start was taken since the last sweep). ``BIST_DONE``, ``BIST_FAIL`` and ``BIST_FAIL_MAP``
       hold the last BIST's result through soft resets. A new BIST clears them as it starts, and ``rst_n``
       clears them.
   * - 0x03
     - ``THRESH_HIGH``
     - read, write
     - 0x0100
     - Opening threshold, signed
   * - 0x04
     - ``THRESH_LOW``
     - read, write
     - 0x0080
     - Closing threshold, signed
   * - 0x05
     - ``MERGE_WINDOW``
     - read, write
     - 2
     - Bits 3:0, the dip length in samples that closes a pulse
   * - 0x06
     - ``WIDTHS``
     - read
     -
     - Bits 2:0, the number of template widths
   * - 0x07
     - ``MIN_COUNT``
     - read, write
     - 0
     - Bits 5:0, the smallest width count of an event that is sent (release 1.2; see Minimum pulse length).
   * - 0x08 + i
     - ``GAIN_i``
     - read, write
     - 0x80
     - Bits 7:0, the gain of width index i. Addresses past the last width read 0 and ignore writes.
   * - 0x10
     - ``DROPPED``
     - read, write clears
     - 0
     - Samples dropped, saturating
   * - 0x11
     - ``FRAME_ERRORS``
     - read, write clears
     - 0
     - Frame errors, saturating
   * - 0x12
     - ``EVENT_DROPS0``
     - read, write clears
     - 0
     - Events of lane 0 lost at a full queue, saturating
   * - 0x13
     - ``EVENT_DROPS1``
     - read, write clears
     - 0
     - Events of lane 1 lost at a full queue, saturating
   * - 0x14
     - ``BIST_FAIL_MAP``
     - read
     - 0
     - Bit i is set when macro i failed the last BIST

Other addresses read 0 and ignore writes. Bits outside a register's field read 0 and ignore writes. A counter read includes every drop or error up to eight core
cycles before the read. The macros of ``BIST_FAIL_MAP`` are numbered lane 0 even bank (two 512x64 and one
512x32), lane 0 odd bank, lane 1 even bank, lane 1 odd bank, in that order.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 100 ns
     - Resets the whole chip, the SPI slave and its held write included. Assertion is asynchronous, and
       release is synchronized in the core and link domains. The SPI slave takes ``rst_n`` directly and takes
       no transfer until it has seen ``spi_cs_n`` high. The clear sweep follows, then the chip waits for a
       frame start. A transfer that overlaps ``rst_n`` is ignored whole.
   * - ``SOFT_RESET``
     - none, self-timed
     - Resets the input, both lanes and the output, but not the registers (``MIN_COUNT`` included) or the
       SPI slave. The chip first waits for the event in progress to finish, at most 64 core cycles, so a
       stopped ``sensor_clk`` never stalls it. The reset then lasts 16 core cycles, and the clear sweep
       follows. Counters are cleared. ``BUSY`` stays set for 534 or 535 core cycles after the write reaches
       the register file while ``sensor_clk`` runs and no event is in progress, and for 593 cycles with
       ``sensor_clk`` stopped.
   * - ``spi_cs_n`` high
     - 100 ns
     - Resets the SPI shift register and bit counter only. A write already received is still applied.

A soft reset or BIST started in the middle of a frame abandons it. The event on the bus completes while
``sensor_clk`` runs. One that a stopped ``sensor_clk`` holds is cut short, and you discard it as after ``rst_n``.
Events still queued are discarded, and every well's record is cleared by the sweep, so the next frame start begins
a fresh history.

No port accepts a transfer while the logic behind it is in reset. Sensor beats are discarded, SPI transfers
are ignored, and no event starts. The clear sweep writes every well's record to zero in 512 core cycles.

Memory BIST
-----------

Writing ``BIST_START`` holds the input, the lanes and the output in soft reset, then runs a March C- test of
all twelve SRAMs in parallel at the core clock. A frame in progress is abandoned, and no event is built from
test patterns. After the test the clear sweep runs and ``STATUS`` reports ``BIST_DONE`` and
``BIST_FAIL``. The chip then waits for a frame start. The march takes 5,632 core cycles and the sweep 512,
so with the guard cycles around the change of the macros' BIST enable, ``BUSY`` stays set for 6,177 or 6,178
core cycles (53.7 us) after the write reaches the register file while ``sensor_clk`` runs and no event is in
progress. Five or six of those cycles wait for the serializer's answer, depending on the phase of the two clocks.
With ``sensor_clk`` stopped that wait runs to its bound of 64 cycles, and ``BUSY`` stays set for exactly 6,236
cycles. ``BIST_DONE`` is set 5,663 or 5,664 cycles after the write reaches the register file while
``sensor_clk`` runs and no event is in progress, and 5,722 cycles after it with ``sensor_clk`` stopped, while
the sequence still runs.

Integration notes
-----------------

* Hold ``test_mode`` and ``test_scan_en`` low on the board. With ``test_mode`` high every register runs on
  ``clk_core``, so events already queued leave on its rising edges, while ``event_clk`` still copies
  ``sensor_clk``.
* Start ``sensor_clk`` before the first frame, but note that soft reset and BIST complete without it.
* A soft reset or BIST that completes while ``sensor_clk`` is stopped leaves the link side in reset until two
  rising edges of ``sensor_clk`` have released its synchronizer. Beats on those two edges are discarded, so
  send the next frame start on the third edge or later. An event that the stopped clock held on the bus is cut
  short, so discard it.
* Size the event merger's buffers for an event entry at most 14 core cycles after the input FIFO read.
* The sensor bus needs 200 million samples per second, two per beat at 100 MHz, and the chip keeps up with
  it.
