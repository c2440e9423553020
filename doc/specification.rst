Nilgiri-ITIC block specification
================================

Nilgiri-ITIC is the inter-track interference canceller and retry detector of the drive controller. When a sector fails, the drive re-reads two adjacent tracks, and the retry buffer streams this block a window of 8,448 equalized 6-bit samples of each track. The block detects each track alone, then three times more after subtracting the crosstalk estimated from the other track's previous decisions, adapts the crosstalk taps on the way, and returns the cancelled samples to the soft detector and LDPC decoder.

The block is one flat level, ``nilgiri_itic``, hardened on ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C), with hold met at the FF corner. What is seen at the ports, including the detection function bit for bit, is specified in the interface document. This document covers the implementation: units, memories, schedule, enable, clocking, floorplan and the sizes and margins behind them. The pins, supply, clock figures and hand-off views that the chip needs are given in the integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - unit
     - instances
     - contents
   * - ``itic_pack``
     - ``u_pack``
     - input register and skid buffer, load gearbox of both tracks (8 samples a beat into 21-sample words), unload word reader and gearbox, output skid buffer and output register, ``sd_abort`` register
   * - ``itic_seq``
     - ``u_seq``
     - reset register, packet decoder, configuration registers, phase sequencer, tap-memory port, target register, status, the computed enable
   * - ``itic_track``
     - ``u_track_a``, ``u_track_b``
     - one track's datapath: its ``LANES`` lanes, its LMS unit and its memory port logic (sample-memory arbitration, write buffers, merge registers, decision-row write and read stream)
   * - ``itic_lane``
     - ``u_lane0`` to ``u_lane2`` in each track
     - sample word buffer, crosstalk filter, subtractor with rounding and saturation, branch metrics, add-compare-select, register-exchange survivor, error and gradient block sums
   * - ``itic_lms``
     - ``u_lms`` in each track
     - sums the lanes' block sums, shifts by the step, updates ten 18-bit accumulators with saturation, holds the tap broadcast register
   * - ``itic_sram_*``
     - nine
     - wrappers of the SRAM macros
   * - ``itic_clock_gate``
     - one for each register bank
     - wrapper of the kit's integrated clock gate, with ``scan_en`` on its test enable

The sizing parameter ``LANES`` (lanes per track) is 3 in the product. ``LANES`` = 2 is supported and simulated, but its window takes about 19,300 cycles and misses the throughput target. ``LANES`` = 4 would need 2,112 own offsets in 34-bit decision rows, 264 rows of 8 decisions, which a 256-row macro cannot hold, so it is not supported.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - macro
     - instances
     - contents
   * - ``fakeram_256x128``
     - ``u_sram_a0``, ``u_sram_a1``, ``u_sram_b0``, ``u_sram_b1``
     - samples of one track. Word w holds samples 21w to 21w+20, sample i of the word in bits 6i+5:6i, bits 127:126 zero. Even words are in macro 0 at address w/2 and odd words in macro 1. Words 0 to 402 are used, and word 402 holds samples 8,442 to 8,447 with zeros above them.
   * - ``fakeram7_256x34``
     - ``u_dec_a0``, ``u_dec_a1``, ``u_dec_b0``, ``u_dec_b1``
     - decisions of one track. Row r, field l holds lane l's decisions of own offsets Fr to Fr+F-1 in bits Fl to Fl+F-1.
   * - ``fakeram7_64x256``
     - ``u_taps``
     - 64 tap sets, in the entry layout of the interface document

.. list-table:: Decision-memory layout
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``LANES``
     - S
     - F
     - rows
   * - 3
     - 2,816
     - 11
     - 0 to 255, all full, bit 33 zero
   * - 2
     - 4,224
     - 17
     - 0 to 248, row 248 holding offsets 4,216 to 4,223 only

Pass p writes decision macro (p-1) mod 2 of its own track and, from pass 2 on, reads the other track's macro (p-2) mod 2, which the other track wrote in pass p-1. So in every pass a decision macro is only written or only read, and only by one track. The macros have no write mask, and every word is written whole.

The fakeram views are typical-only and have no Verilog model for ``fakeram7_64x256``, so the project has its own behavioural models of all three. Their read data is defined only in the cycle after an access. Every figure that rests on the fakeram views is an estimate.

Memories while idle
~~~~~~~~~~~~~~~~~~~

The sample and decision macros are accessed only while a window is in flight. A window is in flight from the transfer of its header on ``rb_data`` to the transfer of its status beat on ``sd_data``, or until a reset cuts it. In every other cycle, from a status beat, or from edge Z+4 of a reset (interface document, section Reset), to the next window header, none of the eight macros has its chip enable asserted, so none is read or written. Configuration, tap-write and tap-read packets and dropped beats reach only the tap memory, which a window also reads at its start and writes at its save.

The rule follows from the port logic. A sample macro is enabled only for a load write, for a read of a lane in a pass, for a write-back or merge word of pass 4 or for an unload read. A decision macro is enabled only for the row writes and the row reads of a pass. Each of these is issued only while the load, a pass or the unload is under way, and a reset clears the registered chip enables through the units' own reset copies. The global enable stays high while the block is idle and the SRAM clocks run, so the rule rests on the chip enables alone.

Window phases
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - phase
     - cycles at ``LANES`` = 3
     - work
   * - load
     - about 1,066
     - the tap-memory entry is read into both LMS units and the target register, and the sample beats are packed into words and written to the sample memories
   * - pass 1
     - 2,894
     - every lane detects its segment with the crosstalk input at zero, without adaptation
   * - passes 2 to 4
     - 2,894 each
     - every lane cancels the crosstalk estimated from the other track's previous decisions and detects again, and the LMS units adapt when enabled
   * - unload
     - 1,064
     - the word reader primes the unload gearbox, then the header, the 1,056 beats of cancelled samples and the status beat go out
   * - save
     - 5
     - the sequencer waits until the staging register, the output buffer and the output register are empty, 4 cycles at full rate, and the adapted taps are then written to the window's entry, at the second edge after the status beat transfers, when the save flag and the save enable are set

Lane schedule
-------------

All 2 x ``LANES`` lanes step in lockstep, one offset per enabled cycle, through the offsets -32 to S+15 of their segments. The enable is high in every cycle of a pass, since no port is involved and no memory conflict needs a held cycle (below), so a pass has a fixed length.

Warm-up and tail
   A lane starts 32 offsets before its segment, so that its path metrics have settled when its own offsets begin, and runs 16 offsets past it, the survivor depth, so that the decision of its last own offset comes out. Lane 0's warm-up and the last lane's tail lie outside the window, where branch metrics and crosstalk are zero and no sample is read.

Preamble
   A pass starts by reading the first sample word of every lane whose warm-up lies inside the window, one read per cycle, last lane first. At ``LANES`` = 3 these are words 266 and 132, which both lie in a track's macro 0 and so cannot be read in one cycle. Lane 0's warm-up lies outside the window, and its first word (word 0) is read in cycle 44, just in time for offset 0.

Sample reads
   A lane requests its next word when the sample at position 14 of its current word reaches the head of its buffer. The request is registered before it reaches the macro, so the word arrives in the cycle before the lane needs it. Because 2,816 mod 21 = 2 (and 4,224 mod 21 = 3), each lane reaches its word positions at its own offsets modulo 21, and two reads never meet in one cycle. A lane's tail samples lie in its own last word, since the segment seam falls at word position 2 or 4 (3 at ``LANES`` = 2), so a lane never reads a sample of another segment after that segment may have been written back.

Port-conflict rule
   Reads have priority. In pass 4 every lane writes its cancelled own samples back as whole words from a one-word write buffer, and a write is issued in the first cycle in which its macro has no read and no write from a lower-numbered lane. A track's two macros see at most ``LANES`` reads in any 21 cycles, and a lane completes at most one word in 21 offsets, so a buffer always empties before its lane's next word is complete. The enable therefore never drops for a memory conflict. The port logic asserts that no macro gets two requests in a cycle and that no write buffer is loaded while full.

Merge words
   The word that straddles two segments (words 134 and 268 at ``LANES`` = 3, word 201 at ``LANES`` = 2) holds the first samples of the later lane and the last samples of the earlier one. The later lane's part is held in a merge register from the start of pass 4, and the word is written once, when the earlier lane completes its part at the end of the pass. The last word (402) is written with zeros above sample 8,447. A pass ends only when every write buffer is empty.

Decision rows
   All lanes put out the decision of the same offset in the same cycle. The track's row register collects them and is written to the current row in every cycle with the decisions known so far, so a decision never waits for its row to fill.

Crosstalk stream
   Every lane of a track takes its crosstalk decisions from one row stream of the other track's previous decisions. At offset k, lane l takes the decision of sample lS+k+4, which is stream index g = (k+4) mod S in row g div F, bit g mod F, of field l + floor((k+4)/S). A field outside 0 to ``LANES``-1 lies outside the window and gives zero. At a segment edge the lane thus reads its neighbour's decisions from the rows that hold the neighbour's own offsets, which are rows 255 and 0 at ``LANES`` = 3. At ``LANES`` = 2 the seam lies inside row 248, which holds only 8 offsets, and the stream moves to row 0 after bit 7.

Tap-set schedule
   The LMS unit updates its accumulators once for every block of eight own offsets, from the block sums of all lanes of its track, and rewrites its broadcast register every 8 enabled cycles. Each lane copies the broadcast register into its own tap register at a fixed offset modulo 8, so that the update from block q is in use from offset 8q+48 onward, in every lane at once. An update that comes too late for the pass is in use from the start of the next pass.

Latency
   From a sample leaving its memory to its decision being written, a lane takes at most 44 enabled cycles, the most that the neighbour track's next pass allows: 1 to register the read data, 1 in the next-word register, up to 20 in the word buffer, 1 to subtract, round and saturate, 2 for the branch metrics, 1 for the add-compare-select, 16 of survivor depth, 1 in the decision register and 1 to write the row.

.. list-table:: Pass schedule, cycles from the cycle of the pass start
   :header-rows: 1
   :widths: 60 40

   * - event
     - cycle
   * - preamble reads, lanes ``LANES``-1 down to 1
     - 1 to ``LANES``-1
   * - expected-value table of the target built in the lanes
     - 0 to 15
   * - sample of offset k at the head of the word buffer (offset -32 at cycle 16)
     - 48 + k
   * - add-compare-select of offset k
     - 51 + k
   * - decision row of own offset m written
     - 69 + m
   * - lanes' tap registers loaded, for j = 0, 1, ...
     - 13 + 8j
   * - last write-back of pass 4 (word 402)
     - S + 65
   * - pass done (a drain of 14 cycles after the last offset)
     - S + 77
   * - pass length
     - S + 78, which is 2,894 at ``LANES`` = 3 and 4,302 at ``LANES`` = 2

The global enable
-----------------

One registered enable, ``en``, holds the datapath in the cycle after it drops. It drops when the input skid buffer would run empty during load, and when the output skid buffer would have no room during unload or a tap read. Both are known a cycle ahead from registered buffer counts and the sequencer state, so ``en`` takes no logic from a port. ``sd_ready`` never enters it. ``en`` is computed once in ``u_seq`` and loaded into a copy in every unit (``en_q`` in each lane, each LMS unit, each track's port logic, the packer and the sequencer), and every datapath register bank sits behind an ``itic_clock_gate`` whose enable is the unit's copy and the bank's own condition. The packet decoder, the skid buffers, the enable logic and the reset register run free.

The path group ``enable`` holds the paths into the copies, from the buffer counts and the sequencer state across the die, and the paths out of them to the clock gates. The path group ``taps`` holds the paths from each LMS unit's broadcast register to its lanes' tap registers, which are one register-to-register hop with no logic.

Input ports go straight into registers, and output ports come straight from registers, with one exception. ``sd_ready`` drives the load enable of the 97-flop output register and the read pointer of the output skid buffer in the same cycle, since a registered copy would lose or repeat a beat. Its budget is 1,000 - 400 - 30 ps, about 550 ps after derating, for a gate and a buffer tree to flops next to the east pins.

The skid buffers are eight beats deep. A beat for the output is staged in a register for a cycle before it enters the output buffer, so that the multiplexers of its sources do not drive the buffer's eight entries directly. ``rb_ready`` is computed from the buffer count plus the beats already in the input register and the beat that the current ``rb_ready`` may still let in, so it never overfills. The enable during unload counts the buffer, the staged beat and the beat being pushed, and ignores pops, so at full rate the buffer holds one beat and neither side waits.

Clocks, reset and test
----------------------

There is one clock, ``clk``, and no divided or generated clock. ``rst_n`` is registered once in ``u_seq`` (the first reset register), and every unit registers its own copy, from which it clears its control state synchronously. Wide datapath registers have no reset. ``rb_ready`` and ``sd_valid`` are cleared by ``rst_n`` itself, by the first reset register and by the packer's copy, so that, after the first reset, neither is high in any cycle in which a unit is in reset or has not yet cleared. ``sd_abort`` is a registered copy of the inverted ``rst_n`` next to the east pins.

Tap-memory writes are held off while the first reset register or the sequencer's copy is set, so a reset never lets a tap write through from a packet that it cuts. The SRAM contents survive a reset. A window or a tap read returns the sequencer to idle, and a window saves its taps, only once the packer's staging register, output buffer and output register are empty, which the sequencer reads from registered terms, so that ``sd_ready`` stays out of the enable. A tap write queued behind a response that ``sd_ready`` holds therefore waits in the input buffer, and a reset loses it.

Scan is full. After global placement every flip-flop is replaced by its scan twin and stitched into one of 16 chains by location, from ``scan_in[i]`` to ``scan_out[i]``, and ``scan_en`` drives every clock gate's test enable, so that every chain shifts in scan mode. ASAP7's scan flip-flops have only an inverted output and no asynchronous reset, so the chains invert between stages, and the design has no asynchronous reset to bypass.

In the ``shift`` mode ``scan_en`` is timed like every other port, from its 4,000 ps input delay to the SE pin of every scan flip-flop and the test enable of every clock gate. Because it is not held there, that mode also times the flip-flops' D paths and the functional clock-gate enables at the 10,000 ps period. In ``func`` it is held low.

The clock tree is built from the ``clk`` pin with BUFx12 buffers. The SRAM clock pins are taken off the clock net while the tree is built, because the tree builder would give them a tree of their own that arrives about 150 ps ahead of the registers. Each is then driven by a copy of the nearest leaf buffer that has only buffers between it and ``clk``, placed at the macro's clock pin, so that no SRAM is clocked through a clock gate. Subtrees whose pins all arrive early are then delayed at their input by chains of small buffers, until every register and SRAM clock pin lies within 40 ps of the latest at SS. Once the tree is balanced, each chain is stitched again in a new order. It keeps its flip-flops and its ports, and the flip-flops on one leaf clock net follow one another, so that few shift paths run between two leaves of the tree, where the skew and the derates of the tree call for hold buffers. The order of the leaves is chosen for short wire, and each hop between two leaves also costs about 10 um of wire for each hold buffer that its hold skew at FF is expected to need (one from 2 to 10 ps of skew, a second from 26 to 50 ps), where the hold skew is the capturing leaf's late arrival less the launching leaf's early one, less the credit of their common tree.

On the global routes, slew is repaired to 176 ps, 45% under the 320 ps limit of the cells, because run R12's sign-off extraction read load-pin slews up to 1.67 times the global-route estimate of the fitted wire model, and 4% higher at FF than at SS; capacitance is repaired with 20% to spare. Before the tree is balanced again on the global routes, a clock pin whose estimated slew exceeds 45 ps at SS gets a leaf buffer of its own, because the same extraction read clock-pin slews up to 1.33 times the estimate, against sign-off's 60 ps limit at TT. Hold is repaired once, on the global routes, with 14 ps to spare at every corner: the 10 ps that the block keeps against flat timing at the chip and 4 ps for the clock arrivals that the estimate still reads late against the extraction. The timing ECO on the routed layout finishes any endpoint left under 10 ps by threshold swaps and then delay cells.

.. list-table:: Timing budgets
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - clock period
     - 1,000 ps in ``func``, 10,000 ps in ``shift``
   * - uncertainty
     - 30 ps setup, 8 ps hold, in both modes
   * - derate
     - 5% early and late on cells and nets, 10% on the typical-only SRAM macros
   * - ``rb_*``
     - 650 ps input and output delay from the mean clock arrival
   * - ``sd_*``
     - 400 ps input delay, 450 ps output delay
   * - ``rst_n`` and scan ports in ``func``
     - 500 ps
   * - every port in ``shift``
     - 4,000 ps
   * - drivers and loads
     - ``BUFx4_ASAP7_75t_R``, 10 fF
   * - SRAM
     - 218 ps clock to output in the typical view, 50 ps setup and hold at every corner

The nets between tree cells route on M4 to M7 under a non-default rule of twice the default spacing at the default width, which every clock net that reaches no register, clock gate or SRAM clock pin carries; the double spacing lowers their capacitance per micron by about a quarter (0.131 against 0.178 fF/um on M4 and M5 in run R8). They share those layers with the signals. Two plans that gave the tree layers of its own failed: with the tree on M6 and M7 and signals given M2 to M5 (run R9), the global router, which has no layer range per net, still put 39,700 um of signal guides on M6, and detailed route did not converge beside the decision macros' macro grids; with signals on M2 to M7 sharing M6 and M7 with a tree held to them (run R10), the first global route fought overflow for 186 extra iterations in 27 minutes without ending and took the rule off 14 tree nets one by one. Since the tree shares its layers, the wire model gives every layer the signal nets' values, and the estimate reads the tree's capacitance high. The width is not raised, because the extraction rules have one width per layer. The leaf nets, from the last buffer or clock gate to the clock pins, route with the signals, mostly on M2 and M3, under the default rule. Each reaches at most 12 registers within 30 um from pins on M1, a spacing rule there would take tracks in the densest rows, and their capacitance per micron is within 2% of the signal nets' own, so they need no wire model of their own.

The wire model that placement, the tree and global route estimate with is fitted to the extraction of a routed layout, layer by layer, by ``scripts/wire_rc.py``, which writes ``flow/wire_rc.tcl`` and names the run it was fitted on there. The global router's wire is longer than the detailed router's, about 5% in resistance and 8% in capacitance on the signal nets of run R8, and the layer values are divided by those ratios.

With 650 ps at the north edge, about 300 ps remain for a pin buffer, a wire and setup, so the input and output registers of ``rb_*`` sit next to the north pins. No multicycle or false path is used.

Floorplan
---------

The floorplan follows the data flow, from the retry buffer at the north edge into the sample memories in the north corners, through the lanes towards the centre line, where the decision memories sit between the two tracks, and out to the soft detector at the east edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents
   * - north edge, middle
     - ``rb_*`` pins, input register and skid buffer, packet decoder, load gearboxes
   * - north-west corner
     - track A's sample macros, flush with the north edge. ``u_sram_a0`` is flush with the west edge and mirrored so that its pins face east. ``u_sram_a1`` faces it across a channel of about 20 um that holds the track's read registers, write multiplexers and hold buffers.
   * - north-east corner
     - track B's sample macros, the mirror image of track A
   * - west and east halves
     - the lanes of each track, between its sample macros and the centre line
   * - centre line
     - the four decision macros as two back-to-back pairs, 17.9 um wide, one pair above the other with a gap of 2.16 um, so that the stack is 86.16 um tall, centred vertically. Track A's macros face west and track B's face east, towards the lanes that write them.
   * - south, west of the centre line
     - ``u_taps``, flush with the south edge, pins facing east towards the LMS units
   * - south middle
     - the two LMS units, either side of the centre line, and the sequencer
   * - east edge, below track B's macros
     - ``sd_*`` pins, output skid buffer and register, unload gearbox
   * - south edge
     - ``clk``, ``rst_n``, ``scan_*``

The upper decision macros have their ``rd_out[0]`` pin 48 nm above their bottom edge, so abutting pairs leave no M4 spacing between a wire on that pin and the lower macro's obstruction. The gap is split as 0.96 um above the centre line and 1.2 um below it, multiples of the M4 track pitch, so that every macro pin stays on a track.

Macros are placed only as R0, MX, MY or R180, on the manufacturing grid, with halos that leave room for pin access and hold buffers. Every macro stands flush with a core edge or at least 14 um from it, so that every row beside it gets taps. Signals route on M2 to M7, and the nets between clock tree cells on M4 to M7 under a double-spacing rule. The power grid has M1 and M2 rails, M5 and M6 straps, sparse M7 straps, and M8 and M9 straps, with the supply pins on M9. The macros are joined by macro grids on M5 and M6.

The outline is a rectangle at 3:2 with the north edge long, sized for 54% starting utilization, where utilization is the standard cells of the netlist that enters placement, scan flops included, plus the nine macros, over the core area. The core must also be taller than the decision-macro stack (84 um of macros and the 2.16 um gap) with at least 14 um to spare above and below it.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - derivation
   * - path-metric width
     - an 8-state trellis of memory 3 keeps the spread of its path metrics below 3 x 127 = 381, so 10-bit metrics compared modulo 1,024 never misorder
   * - crosstalk estimate
     - ten terms of at most 512 in magnitude, 14 bits signed
   * - error
     - 8 z ranges from -256 to 248 and the expected value from -512 to 508, so the error fits 11 bits signed
   * - block sum
     - 8 errors, 14 bits signed, and the LMS sum of three lanes 16 bits signed
   * - sample memory
     - 403 words, 202 in macro 0 and 201 in macro 1, of 256 addresses
   * - decision memory
     - 256 rows of 3 x 11 decisions at ``LANES`` = 3, 249 of 2 x 17 at ``LANES`` = 2
   * - skid buffers
     - 8 beats, for the two beats in flight behind ``rb_ready`` and the one-cycle lag of the enable
   * - window at full rate
     - load about 1,066, four passes of 2,894, unload 1,064, save 5 and the next header 2, 13,713 cycles in the bench against the 14,100 of the target
   * - outline
     - 97,739 cells at synthesis of the frozen RTL (13,905 um2) and the nine macros (8,674 um2) at 54% give a core of 250.560 x 166.320 um (41,673 um2, 1.507:1), 54.18% utilized. The core is 80 um taller than the 86.16 um decision-macro stack, which leaves about 40 um above and below it. With the 2.16 um margin to the die on each side, the die is 254.880 x 170.640 um, 43,493 um2. The RTL of c775e8f synthesises to 98,176 cells (13,980.6 um2 with each flop at its scan twin's area), which fill the frozen core to 54.36%.

Planned size
------------

The requirements estimate about 50,000 placed cells, and the plan assumed about 6,200 cells a lane. ``LANES`` = 3 is fixed by the throughput target, so the planned size is that of the netlist: 97,739 cells at synthesis of the frozen RTL, and 106,320 placed cells on the final layout of run R5, taps, fill and macros aside (100,800 in run R6, whose chains are restitched after the tree and which needs 5,433 hold buffers against R5's 11,004; the table below is R5's). The locked limits plan 100,000 cells, and sign-off counts 89,616 on run R5 with buffers and ties left out.

.. list-table:: Cells by unit, run R5
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - unit
     - instances
     - flops
     - cells at synthesis
     - cells, final layout
   * - lanes (``itic_lane``)
     - 6
     - 6,972
     - 58,246
     - 54,220
   * - LMS units (``itic_lms``)
     - 2
     - 916
     - 9,050
     - 8,914
   * - track port logic (``itic_track`` without its lanes and LMS unit)
     - 2
     - 2,826
     - 6,459
     - 6,248
   * - packer (``u_pack``)
     - 1
     - 3,597
     - 11,823
     - 10,592
   * - sequencer (``u_seq``)
     - 1
     - 453
     - 1,693
     - 1,578
   * - registers named after top-level nets (the packer's 99 port registers, the tracks' 8 sample-memory enables) and their logic
     -
     - 107
     - 1,825
     - 1,665
   * - logic feeding only SRAM inputs
     -
     -
     - 2,733
     - 2,393
   * - logic feeding only output ports
     -
     -
     - 113
     - 97
   * - logic shared between units
     -
     -
     - 5,796
     - 3,909
   * - tie cells
     -
     -
     - 1
     - 13
   * - clock-tree buffers (``clkbuf*``, ``delaybuf*``, ``clkdelay*``)
     -
     -
     -
     - 2,049
   * - hold buffers (``hold*``)
     -
     -
     -
     - 11,004
   * - port buffers (``input*``, ``output*``)
     -
     -
     -
     - 231
   * - other repair buffers (``place*``, ``wire*``, ``load_slew*``, ``rebuffer*``)
     -
     -
     -
     - 3,407
   * - total
     -
     - 14,871
     - 97,739
     - 106,320

The flat netlist keeps the unit names of its flops, clock gates and macros only, and numbers every other cell. The flops and gates are therefore counted by instance name, and every other cell is counted with the unit whose registers, clock gates or SRAM inputs it feeds, found by tracing back from those inputs. A cell that feeds more than one unit is counted as shared. The same attribution is applied to the final database by instance name, and the cells that the flow adds (source type TIMING) are counted by name and master. The tie cells are counted by master, because each is named after the SRAM input that it drives.

None of the 8,122 synthesis buffers remains in the final layout, because timing-driven global placement removes and rebuffers them, and the one tie cell of synthesis is replaced by one for each constant load. The hold buffers are the largest addition. The tree stage inserts 9,956 of them and global route 1,048, and 6,033 lead to a scan input, since the tree stage repairs the shift paths together with the functional ones.

A lane is about 9,700 cells at synthesis (9,603 to 9,777 over the six lanes), against the 6,200 of the estimate. The branch metrics, the add-compare-select and the gradient sums make up more than half of it.

.. list-table:: Cells of lane 0 of track A at synthesis, run R5
   :header-rows: 1
   :widths: 30 38 10 11 11

   * - stage
     - registers
     - flops
     - logic
     - cells
   * - sample word buffer
     - ``current``, ``next_word``, ``position``, word requests
     - 259
     - 576
     - 835
   * - decision window and tap register
     - ``window``, ``taps_q``
     - 166
     - 35
     - 201
   * - crosstalk filter
     - ``partial_low``, ``partial_high``, ``ones``, ``correction``
     - 35
     - 859
     - 894
   * - subtractor and z history
     - ``z_q``, ``z_history``
     - 126
     - 43
     - 169
   * - branch metrics, first stage
     - ``magnitude_high``, ``negative``, ``clipped``
     - 96
     - 912
     - 1,008
   * - branch metrics, second stage
     - ``branch``
     - 112
     - 2,239
     - 2,351
   * - add-compare-select
     - ``metric``, ``survivor``
     - 187
     - 1,479
     - 1,666
   * - best state and decision
     - ``decision``, ``past``
     - 4
     - 397
     - 401
   * - error
     - ``error``
     - 11
     - 305
     - 316
   * - gradient block sums
     - ``gradient_sum``
     - 140
     - 1,445
     - 1,585
   * - control and enable copy
     - ``cycle``, phase flags, ``en_q``, ``rst_q``
     - 27
     - 100
     - 127
   * - clock gates
     -
     -
     -
     - 13
   * - logic shared between stages
     -
     -
     - 211
     - 211
   * - total
     -
     - 1,163
     - 8,601
     - 9,777

The second branch-metric stage holds the 16 squarers of 7-bit magnitudes, one for each state and decision, and is the largest part of a lane. XOR, XNOR and majority cells of the adders and squarers are 2,093 of the lane's 8,601 logic cells. The netlist has no multiplexer cell, so every select is mapped to AND-OR and OR-AND gates. The word buffer, whose 126 bits each select between a new word, the next word and a shift by one sample, takes about four gates a bit.

RTL freeze
----------

The outline is frozen with the RTL of commit a033aa2: its netlist and the nine macros at 54% gave the core of 250.560 x 166.320 um, and the floorplan keeps that core. The RTL of commit c775e8f, which makes a packet finish only once its last output beat has transferred, is synthesised again and placed inside the frozen outline. Sized anew by the 54% rule, its core would be 250.992 um wide and its die 43,566 um2, over the 43,493 um2 that the targets allow.

The block is one flat level with no hardened block inside it, so its sign-off timing is already flat and there is no hierarchy to time flat.
