Nilgiri-ITIC interface
======================

Nilgiri-ITIC takes a window of two adjacent re-read tracks (A and B) from the retry buffer, cancels the interference of each track on the other in four detection passes, and returns the cancelled samples of both tracks to the soft detector. Both sides are 96-bit valid/ready streams of 8 samples per track per beat. The input stream also carries configuration and tap-memory packets, and the output stream also carries status and read responses.

This document gives everything that is visible at the ports, so that a testbench and a reference model can be written from it alone. The implementation is described in the block specification.

Ports
-----

All ports are synchronous to the rising edge of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, sampled on the rising edge of ``clk``
   * - ``rb_valid``
     - in
     - 1
     - retry-buffer beat valid
   * - ``rb_ready``
     - out
     - 1
     - the block takes the beat on ``rb_data``
   * - ``rb_data``
     - in
     - 96
     - retry-buffer beat
   * - ``sd_valid``
     - out
     - 1
     - soft-detector beat valid
   * - ``sd_ready``
     - in
     - 1
     - the soft detector takes the beat on ``sd_data``
   * - ``sd_data``
     - out
     - 96
     - soft-detector beat
   * - ``sd_abort``
     - out
     - 1
     - the block is being reset and the output frame in progress, if any, is cut
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, low in the RTL until the chains are stitched

A beat moves across an interface at a rising edge of ``clk`` at which both valid and ready are high (a transfer). Valid never waits for ready, and a valid beat is held unchanged until it transfers. ``rb_ready`` may fall while ``rb_valid`` is low or high, and the retry buffer may raise and drop ``rb_valid`` freely between beats. ``sd_ready`` may change in any cycle. Every output port is driven by a register, and ``sd_ready`` is used in the same cycle to load the output register.

Samples and beats
-----------------

A sample is a 6-bit two's-complement number (-32 to 31). A sample beat holds eight samples of track A in bits 47:0 and eight samples of track B in bits 95:48. Sample i of a beat (i = 0 to 7, oldest first) lies in bits 6i+5:6i for track A and 48+6i+5:48+6i for track B. A window holds N = 8,448 samples of each track in 1,056 sample beats, and sample n of the window (n = 0 to 8,447) is sample n mod 8 of beat n div 8.

Packets
-------

Every packet starts with a header beat.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - value
   * - 31:0
     - sync
     - 1ACF_FC1D (hexadecimal)
   * - 35:32
     - opcode
     - 1 window, 2 configuration, 3 tap write, 4 tap read
   * - 79:36
     - argument
     - by opcode, below; bits that an opcode does not use are ignored
   * - 95:80
     - check
     - the bitwise inverse of the exclusive OR of the five 16-bit words in bits 79:0 (bits 15:0, 31:16, 47:32, 63:48 and 79:64)

.. list-table:: Header arguments
   :header-rows: 1
   :widths: 20 15 65

   * - opcode
     - bits
     - field
   * - 1 window
     - 38:36
     - head
   * -
     - 41:39
     - zone, so that the window's entry {head, zone} is {bits 38:36, bits 41:39}
   * -
     - 42
     - save flag
   * - 2 configuration
     - 39:36
     - LMS step exponent
   * -
     - 40
     - adaptation enable
   * -
     - 41
     - save enable
   * - 3 tap write, 4 tap read
     - 41:36
     - tap-memory entry, {head, zone} with head in bits 41:39

.. list-table:: Packets
   :header-rows: 1
   :widths: 18 32 50

   * - opcode
     - input
     - output
   * - 1 window
     - header, then exactly 1,056 sample beats
     - header, 1,056 beats of cancelled samples, status beat
   * - 2 configuration
     - header only
     - none
   * - 3 tap write
     - header, then three data beats
     - none
   * - 4 tap read
     - header only
     - header, then three data beats

The output header of a window or tap read is the input header beat, unchanged. The beats that follow an accepted header are taken as they come, with no sync word or check, so any 96-bit value is a legal sample or data beat.

Tap-memory data beats carry a 256-bit entry with bits 95:0 of the entry in the first beat, bits 191:96 in the second and bits 255:192 in bits 63:0 of the third. Bits 95:64 of the third beat are ignored on a tap write and are zero in a tap-read response.

Packet decoder
--------------

The block handles one packet at a time, in the order received. While it is idle, every beat that it takes is treated as a header. A header with the right sync word and check and an opcode of 1 to 4 starts its packet. Every other beat is dropped and counted in the dropped-beat count (16 bits, held at FFFF, cleared only by reset). A packet has finished once its last output beat has transferred on ``sd_data`` and, for a saving window, its taps are written. The next header is taken only after the previous packet has finished. Until then ``rb_ready`` stays low once the input buffer is full, so the retry buffer is held off rather than dropped.

Because every packet finishes before the next one starts, no two requests ever meet on one tap-memory entry or register. A tap read that follows a tap write or a saving window of the same entry returns the data just written.

Configuration and tap memory
----------------------------

.. list-table:: Configuration registers
   :header-rows: 1
   :widths: 25 10 15 50

   * - register
     - bits
     - after reset
     - function
   * - LMS step exponent
     - 4
     - 8
     - the summed block gradient is shifted right by this many bits before it is added to an accumulator
   * - adaptation enable
     - 1
     - 0
     - the crosstalk taps adapt in passes 2 to 4
   * - save enable
     - 1
     - 0
     - a window whose save flag is set writes its adapted taps back

The tap memory holds 64 entries, indexed by {head, zone}. Its contents survive a reset and are unknown after power-up, so an entry must be written before a window or a read uses it.

.. list-table:: Tap-memory entry
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 10j+9:10j
     - crosstalk tap j of track A (track B into track A), j = 0 to 9, signed with 9 fraction bits
   * - 100+10j+9:100+10j
     - crosstalk tap j of track B (track A into track B)
   * - 200+8i+7:200+8i
     - target tap i, i = 0 to 3, signed with 3 fraction bits
   * - 255:232
     - spare, stored as written by a tap write, written zero by a save

Window operation
----------------

A window header selects the entry {head, zone}. The block takes the 1,056 sample beats, detects both tracks in four passes, and then sends the output header, the 1,056 beats of cancelled samples from pass 4 and the status beat. When the save flag of the header and the save enable are both set, the adapted crosstalk taps of both tracks and the target taps as read are then written to the same entry, with the spare bits zero, at the second edge after the status beat transfers.

.. list-table:: Status beat
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 15:0
     - window count, the windows completed since reset, this one included, modulo 65,536
   * - 21:16
     - tap-memory entry {head, zone}
   * - 22
     - save flag of the header
   * - 23
     - the taps are saved (save flag and save enable)
   * - 39:24
     - dropped-beat count
   * - 55:40
     - decisions of track A that changed from pass 3 to pass 4
   * - 71:56
     - decisions of track B that changed from pass 3 to pass 4
   * - 95:72
     - zero

In steady state, with both interfaces at full rate, a window takes about 13,700 cycles from its header transfer to the next window's header transfer, within the 14,100 that the block is sized for. The first interval after idle is shorter, because the next header waits in the input buffer.

Detection function
------------------

This section defines the cancelled samples and the status counts bit for bit. Everything is integer arithmetic, ``>>`` is an arithmetic shift right (rounding toward minus infinity), and ``sat(x, w)`` limits x to the range of a w-bit signed number.

Segments and passes
~~~~~~~~~~~~~~~~~~~

The window is split into ``LANES`` segments of S = 8,448 / ``LANES`` samples (``LANES`` = 3 in the product, S = 2,816). Segment l holds samples lS to lS+S-1. In each pass, each segment of each track is detected by its own detector, which steps through the offsets k = -32 to S+15 and works on sample n = lS + k at offset k. Offsets -32 to -1 are the warm-up and offsets S to S+15 the tail. A sample is inside the window when 0 <= n < 8,448. Offsets 0 to S-1 are the segment's own offsets.

Pass 1 detects each track alone. Passes 2, 3 and 4 detect each track after cancelling the crosstalk estimated from the other track's decisions of the previous pass. Both tracks are detected in the same pass from the same previous decisions, so the order in which the detectors run does not matter.

Crosstalk estimate and cancelled sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let y(n) be the input sample of the track and D(n) the previous-pass decision of the other track at sample n as a value of +1 (bit 1) or -1 (bit 0), with D(n) = 0 when n is outside the window. In pass 1, D(n) = 0 everywhere. With the track's crosstalk taps h(0) to h(9) in use at offset k (below), the estimate and the cancelled sample are::

    c(n) = h(0) D(n-5) + h(1) D(n-4) + ... + h(9) D(n+4)
    z(n) = sat((512 y(n) - c(n) + 256) >> 9, 6)

so the estimate is subtracted with rounding half up and saturated to 6 bits.

Detector
~~~~~~~~

The detector is an 8-state Viterbi detector on the 4-tap target g(0) to g(3). A decision is a bit b, with the symbol a = 2b - 1. The state after offset k is s = 4 b(k) + 2 b(k-1) + b(k-2). Going from state p = 4 b(k-1) + 2 b(k-2) + b(k-3) with decision b(k), the expected sample in units of 1/8 is::

    e(k) = g(0) a(k) + g(1) a(k-1) + g(2) a(k-2) + g(3) a(k-3)

and the branch metric is::

    m = min(((8 z(n) - e(k)) * (8 z(n) - e(k))) >> 6, 127)    if n is inside the window
    m = 0                                                    otherwise

Path metrics are 10-bit unsigned numbers and survivors are 16-bit paths. Before offset -32 every path metric and every survivor bit is 0. Two metrics are compared modulo 1,024: u is less than v when (u - v) mod 1,024 >= 512.

At each offset, for each new state s = 4b + 2x + y the two predecessors are p0 = 4x + 2y and p1 = 4x + 2y + 1, with candidates t0 and t1, tq = (pm(pq) + m(b, pq)) mod 1,024. The detector takes p1 when t1 is less than t0, and p0 otherwise (a tie takes p0). The new path metric is the chosen candidate, and the new survivor is (survivor(pq) << 1 | b) mod 65,536, so bit 0 holds b(k) and bit 15 holds b(k-15).

At offset k the detector also puts out the decision for offset k-16, which is bit 15 of the survivor of the best state before offset k is processed. The best state is the one with the least path metric in the modulo order, the lowest-numbered state among equals. The decisions for the own offsets 0 to S-1 are the pass's decisions of the segment's samples.

Crosstalk adaptation
~~~~~~~~~~~~~~~~~~~~

Each track has ten 18-bit accumulators, one for each crosstalk tap, and tap j is acc(j) >> 8, its top 10 bits. When the window's entry is read, acc(j) = h(j) * 256 with the entry's taps.

In passes 2 to 4, when adaptation is enabled, every own offset m of every segment gives an error against the target applied to the segment's own decisions of this pass::

    err(m) = 8 z(n) - (g(0) a(m) + g(1) a(m-1) + g(2) a(m-2) + g(3) a(m-3))

where a(m-i) comes from the detector's decisions for offset m-i. For m < 3 these are decisions of warm-up offsets (-3 to -1), which the detector puts out in the same way as the own ones. The error is multiplied by the other track's decisions that formed c(n), giving ten gradients err(m) D(n-5+j).

The own offsets form blocks of eight, block q holding offsets 8q to 8q+7 (S is a multiple of 8). For each block q, the gradients of all segments of the track are summed over the block into U(j), and each accumulator is updated::

    acc(j) = sat(acc(j) + (U(j) >> step), 18)

with the configured step exponent. The crosstalk estimate at offset k uses the taps after every update of an earlier pass and every update of the current pass from a block q with 8q + 48 <= k. All segments of a track take the same taps at the same offset. The updates of blocks too late for the pass (8q + 48 > S + 15) take effect from the start of the next pass, and those of pass 4 before the taps are saved. Pass 1 and windows with adaptation disabled make no update.

Output samples and counts
~~~~~~~~~~~~~~~~~~~~~~~~~

The output sample beats carry z(n) of pass 4 for every sample n of the window, in the input's beat format. A sample near a segment edge is also worked on in the warm-up or tail of the neighbouring segment, and only the segment that owns the sample gives its z(n), its decision and its error. The changed-decision count of a track is the number of samples n whose pass-4 decision differs from the pass-3 decision.

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk``. A reset of this block clears all control state, the configuration registers and both stream buffers. A packet in progress is lost, and the block returns to idle, expecting a header. The tap memory keeps its contents. A tap write is in progress until its entry is written, which is at the third edge after its last data beat transfers when its header finds the block idle with an empty input buffer. A reset first sampled low before that edge loses it. A saving window is in progress until its taps are written, at the second edge after its status beat transfers, and a reset first sampled low before that edge leaves the entry as it was.

``rst_n`` must be low from power-up for at least one edge with the clock running. Until the first edge at which it is sampled low, every output is undefined.

.. list-table:: Port behaviour around a reset
   :header-rows: 1
   :widths: 20 80

   * - port
     - after a rising edge E
   * - ``rb_ready``
     - low if ``rst_n`` was sampled low at E or at either of the two edges before E
   * - ``sd_valid``
     - low under the same condition
   * - ``sd_abort``
     - high exactly when ``rst_n`` was sampled low at E

So no beat transfers at an edge that follows an edge at which ``rst_n`` was sampled low, until two edges after ``rst_n`` is sampled high again. A beat that transfers at the edge where ``rst_n`` is first sampled low completes its handshake and is lost with the rest of the packet. After the last edge Z at which ``rst_n`` is sampled low, ``rb_ready`` is high after edge Z+3, since the input buffer is then empty, and the first beat can transfer at edge Z+4. The first output beat after a reset is always a header.

Because any 96-bit value is a legal output beat, the soft detector cannot find a header by its contents. It must return its frame parser to idle at every rising edge at which it samples ``sd_abort`` high, and then take the next beat as a header. A frame cut by a reset is not completed.

Scan
----

In scan shift (``scan_en`` high) the 16 chains shift one bit per clock from ``scan_in[i]`` to ``scan_out[i]``. Every clock gate passes the clock while ``scan_en`` is high. The chains are stitched after placement, so they exist only in the placed netlist. The flip-flops of the chains store the inverse of their data, which the shift pattern must allow for. Scan shift leaves the tap memory unknown, as after power-up.

``scan_en`` is timed only in scan shift, at the 10 ns shift period. It may start to change at the mean clock arrival at the registers and must be stable 4,000 ps after it. It is distributed to 15,010 loads (14,871 flip-flop SE pins and 139 clock-gate test enables), and in run R5 it settles well within one shift cycle but not within one functional cycle, so it must not be switched for an at-speed launch from shift.

.. list-table:: ``scan_en`` at the SS corner, run R5
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - delay from the port to the latest SE pin
     - 2,634 ps
   * - worst slew at a load
     - 260 ps (a clock-gate test enable, limit 320 ps)
   * - setup slack against the 4,000 ps budget
     - +3,219 ps
