Verification
============

Nilgiri-ITIC is verified at its ports. A reference model computes, from a stream of input beats, the exact stream of output beats that the interface specification requires, and the self-checking testbench ``itic_tb`` drives the same input beats into ``nilgiri_itic`` and compares every output beat with the model's stream, once and in order. Apart from the idle memory check, the testbench sees only the ports, so it is independent of the implementation, and it is written from the interface specification alone.

Reference model
---------------

``model/itic_model.py`` is a Python 3 model with numpy. ``Block`` holds the configuration registers with their reset values, the dropped-beat and window counts and the 64-entry tap memory, and its ``run`` method turns input beats into output beats. ``run_stream(beats, tap_memory, lanes)`` starts a block from reset with a given tap memory and returns the output beats and the final tap memory. The model has no notion of cycles, because no output of the block depends on timing.

The detection function runs the 2 x ``LANES`` detectors of a pass side by side. Cancelled samples and branch metrics are computed eight offsets at a time, since the taps can change only at offsets that are multiples of 8, and the add-compare-select steps one offset at a time. Path metrics are kept unwrapped. The spread of the eight metrics of a detector is at most 3 x 127 = 381, so the comparison modulo 1,024 gives the same result as the plain one, and the model asserts that the spread stays below 512 in every pass. A window takes about one second.

``python3 model/itic_model.py`` runs the model's own checks and exits non-zero on a failure:

.. list-table:: Model self-checks
   :header-rows: 1
   :widths: 35 65

   * - case
     - expected result
   * - zero crosstalk taps, adaptation off
     - the cancelled samples equal the input samples, and every pass gives the same decisions
   * - silent tracks, target 0
     - every branch ties, so every decision is 0 and no tap moves
   * - silent tracks, target (8, 0, 0, 0), step 8
     - every block lowers each accumulator by 1, so the taps end at (-3 S / 8) >> 8, which is -5 at ``LANES`` = 3 and -7 at ``LANES`` = 2
   * - tap write and read
     - the response holds the entry, with bits 95:64 of the third beat zero
   * - bad check, opcode 7, 70,000 bad beats
     - each is dropped and counted, and the count holds at FFFF
   * - window header with head 3 and zone 5
     - the window uses entry 29 and reports it in the status beat

While the model was written, a scalar version that follows the text of the interface specification line by line, with the modulo-1,024 arithmetic as written, was compared with it on windows at both lane counts, with adaptation on and off and step exponents 0, 3, 6 and 8. Cancelled samples, decisions of all four passes, changed counts and final taps were equal.

Test cases
----------

``model/gen_cases.py`` writes the test cases into ``tests/cases/lanes3`` and ``tests/cases/lanes2``, and ``make cases`` runs it. Every file begins with a comment line that says it was generated and must not be edited by hand. The generator uses fixed seeds, so its output is repeatable.

The tracks are synthetic. Random bits pass through the target, the other track's symbols through a 10-tap crosstalk response are added, and Gaussian noise follows. The sum is rounded to an integer and saturated to 6 bits.

.. list-table:: Channels
   :header-rows: 1
   :widths: 15 25 40 20

   * - channel
     - target (units of 1/8)
     - largest crosstalk tap (units of 1/512)
     - noise (samples rms)
   * - soft
     - 32, 48, 16, 4
     - 330 and 300
     - 2.0
   * - narrow
     - 24, 40, 16, 4
     - 280 and 260
     - 1.7
   * - strong
     - 64, 96, 32, 8
     - 820 and -840, beyond the tap range
     - 2.2
   * - 2T edges
     - 16, 16, 0, 0
     - 300 and -300, alternating in sign, one track only
     - 1.0, none on the quiet track near the segment edges

The tap-memory entries hold a fraction of the channel's crosstalk taps (0.3 to 0.7), so that adaptation has work to do. The strong channel drives the accumulators into saturation with step exponent 0, and an entry holding its taps with the wrong sign drives the cancelled samples into saturation. Every header carries random values in the bits that its opcode does not use.

The 2T-edge channel of the ``edges`` run has a (1 + D) target, which answers the 2T pattern (alternating bits) with zero samples. In each window one track, the quiet one, carries the 2T pattern without noise across the segment edges of both lane counts (samples 2,816, 4,224 and 5,632), from warm-up offset -26 to own offset 40, after two equal bits at offsets -28 and -27. The detector of the later segment can then take the phase of the pattern only from the first samples of its warm-up, which lie in the first sample word that its pass reads. The other track receives crosstalk from the quiet track, and the window's entry holds that response for it and zero taps for the quiet track, with adaptation off. Its cancelled samples therefore show the decisions of the quiet track near each edge. The generator asserts with the model that clearing warm-up offsets -32 to -27 changes some of the first 25 own decisions after every edge at both lane counts.

Each run reads three files named after it, each holding one 96-bit word per line for ``$readmemh``: the input beats (``_in.hex``), the expected output beats (``_out.hex``) and the plan (``_plan.hex``). The first plan line holds the number of phases, the input and output totals, the number of windows plus one (which sets the watchdog) and an optional repeated beat. The lines that follow describe one phase each.

.. list-table:: Phase line of the plan
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 15:0
     - end of the phase in the input beats
   * - 31:16
     - end of the phase in the expected output beats
   * - 47:32
     - reset trigger, input beats taken (FFFF for a phase with no reset)
   * - 63:48
     - reset trigger, output beats received
   * - 79:64
     - cycles from the trigger to the reset
   * - 87:80
     - reset length in cycles
   * - 88
     - the reset cuts an output frame
   * - 89
     - the reset cuts a tap write whose data beats have all been taken, and may find its entry already written

A phase that ends in a reset expects only the outputs of the packets before the packet that the reset cuts. When the reset cuts an output frame, the expected stream also holds that whole frame, and the bench checks the part it receives. The model starts the next phase from reset with the tap memory as it was before the cut packet. When bit 89 is set, the next phase starts with a read-back of the entry, for which the expected stream holds the old entry and the bench also accepts the data beats of the cut tap write, with bits 95:64 of the third beat zero. The packet after the read-back rewrites the entry, so the model and the block agree again from there on.

The lines after the last phase line describe idle periods, in the order of their input beats, and a zero line ends them.

.. list-table:: Idle line of the plan
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 15:0
     - the input beat that the idle period comes before
   * - 31:16
     - output beats that must have been received before the cycles of bits 47:32 start
   * - 47:32
     - cycles with ``rb_valid`` low, counted from the edge at which the last of those output beats transfers
   * - 63:48
     - number of times the beat is sent, 1 when it is not repeated
   * - 64
     - output stalls from the transfer of the beat before it until the last transfer of this beat

The ``idle`` run uses two kinds of idle period. Cycles with ``rb_valid`` low are counted from the status beat of the window before. Dropped beats are one bad beat sent many times and offered as soon as the last sample beat of the window before has transferred, so the block takes them only after that window and its tap save have finished.

Testbench
---------

``tb/itic_tb.sv`` instantiates ``nilgiri_itic dut`` without a parameter override and reads ``tests/cases/lanes3``. ``tb/itic_tb_lanes2.sv`` is the same bench on ``nilgiri_itic #(.LANES(2))`` with ``tests/cases/lanes2``. Both include the bench body ``tb/itic_bench.svh``, which is written for Verilator 5 (``--binary --timing``) and uses no DPI, file output or hierarchical reference into the design.

The clock period is read from ``+period_ns`` (1 ns by default). Inputs change on the falling edge, and outputs are sampled at the rising edge, where a transfer takes place when valid and ready are both high. Every run starts with a power-up reset of five cycles, and from the first edge at which the reset is sampled the port checks below are applied in every cycle.

The driver offers the input beats in order. A beat stays on ``rb_data`` with ``rb_valid`` high until it transfers, and gaps and the idle periods of the plan are inserted only between beats. The receiver model holds a frame parser. While idle it takes the next beat as a header, which must be a window or tap-read header, and it then expects 1,057 or 3 more beats. It returns to idle at every rising edge at which it samples ``sd_abort`` high, and never on ``rst_n``. Every received beat is compared with the next expected beat, and a beat beyond the expected stream of the phase fails.

.. list-table:: Port checks
   :header-rows: 1
   :widths: 40 60

   * - check
     - condition
   * - ``sd_abort``
     - high exactly after an edge at which ``rst_n`` was sampled low
   * - ``rb_ready``, ``sd_valid``
     - low after an edge E if ``rst_n`` was sampled low at E or at either of the two edges before it
   * - ``rb_ready`` after reset
     - high after edge Z+3, Z being the last edge at which ``rst_n`` was sampled low, so the beat offered through the reset transfers at edge Z+4
   * - output hold
     - a beat shown with ``sd_valid`` high and ``sd_ready`` low is shown again, unchanged, in the next cycle, unless a reset was sampled
   * - registered outputs
     - no output changes in the quarter period after the inputs change on the falling edge
   * - unknown values
     - ``rb_ready``, ``sd_valid`` and ``sd_abort`` are known, and so is ``sd_data`` while ``sd_valid`` is high
   * - first beat after a reset
     - the parser is idle, so it must be a header
   * - completeness
     - at the end every expected beat has been received and every input beat taken, and 400 idle cycles bring no further beat
   * - window length
     - in ``workload``, exactly 4 (S + 78) + 2,137 cycles between the third and fourth window-header transfers, which is 13,713 at ``LANES`` = 3 and 19,345 at ``LANES`` = 2
   * - window length after idle
     - in ``idle``, fewer than 4 (S + 78) + 2,137 cycles between the header transfers of a window that follows an idle period and the window directly behind it, and at least one such pair in the run
   * - tap write cut by a reset
     - the read-back after it shows the old entry or the written one. Over the phases of a run, whose reset delays grow, it never shows the old entry after a shorter delay has shown the written one, and both outcomes occur
   * - lost or repeated sample beat
     - a sample beat of a window frame that differs from its expected beat is reported as lost when it equals the next expected beat, and as repeated when it equals the one before. Every window frame must bring its 1,056 sample beats in order.
   * - sustained load
     - in ``stalls``, at least one pair of back-to-back windows, one single-cycle input gap and one single-cycle output hold, and as many sample beats taken and received as 1,056 times the windows received
   * - idle memory
     - no access to a sample or decision macro while no window is in flight, and in ``idle`` at least one idle stretch longer than 8,192 cycles

The pass is not visible at the ports, so its length is checked through the window. The block specification gives a pass length of S + 78 cycles and a window of 13,713 cycles at full rate at ``LANES`` = 3. Of these, 2,137 cycles are load, unload, save and the next header, which do not depend on ``LANES``. A pass that is one cycle longer makes the window 4 cycles longer.

The idle memory check is the one check that looks past the ports. It tests the idle rule of the block specification (section Memories while idle). The project's models of ``fakeram_256x128`` and ``fakeram7_256x34`` count every cycle with ``ce_in`` high in the package ``itic_access_pkg``, which the bench reads at each falling edge. An idle stretch starts at the transfer of the status beat that leaves no window in flight, or at edge Z+4 of a reset, and ends at the transfer of the next window header or at the next reset. Any access counted inside a stretch fails the run. A run whose windows leave both counts at zero fails too, since the models in use then count nothing. Sign-off takes the same models for both macros, so its bench, gate-level and mutant runs make the same check.

A run fails on the first of these conditions with a line that gives the cycle, and it prints the first eight failures and stops at twenty. The last line is ``BENCH PASS`` or ``BENCH FAIL``. A watchdog fails the run after 40,000 cycles without a transfer on either port, or after 60,000 cycles for each window of the run plus 20,000.

Stalls come from a xorshift generator seeded by ``+seed``, so a seed gives the same traffic in every simulator. The stalled idle periods of ``idle`` use the same stall pattern with seed 1, and ``stalls`` and ``idle`` put random data on ``rb_data`` while ``rb_valid`` is low. Bench variables are set explicitly at time zero, so that runs from random initial values behave the same.

Runs
----

.. list-table:: Runs
   :header-rows: 1
   :widths: 18 42 40

   * - run
     - traffic and content
     - checks and review findings covered
   * - ``+test=workload``
     - Both ports at full rate. A configuration with adaptation and save on, one tap write and four back-to-back saving windows on entry {2, 5}, each window starting from the taps that the previous one saved.
     - Bit-exact output of four windows with adapting and saved taps, and ``FIGURE window_cycles``, the cycles between the third and fourth window-header transfers, which must equal the specified window length (N1, R1). The run also gives the switching activity for power.
   * - ``+test=stalls +seed=1`` (2, 3)
     - Random input gaps (55% none, 25% one cycle, up to 400 cycles) and output stalls (single cycles, short bursts, and up to 800 cycles), with random data on ``rb_data`` between beats. Configuration, tap writes and reads, a saving window on entry {1, 4} followed back to back by a second window on the same entry that starts from the saved taps, a window on entry {6, 2} with another channel and step, a saving window read back, a save flag without save enable, bad beats, and a rewrite of an entry read back.
     - No sample lost or repeated across all packet kinds, output hold under single-cycle and long stalls (R2), all four passes under stalls (R1), and the sustained-load figures below.
   * - ``+test=reset``
     - Full-rate input, ``sd_ready`` high in 7 of 8 cycles and held low from the reset trigger on, so a beat waits on ``sd_ready`` when an output frame is cut. Seven resets of 1 to 5 cycles: during the load of a window (after 500 sample beats), during detection (2,000 cycles after the last sample beat, with a tap write queued behind the window), during the unload of a saving window (after 300 sample beats), inside a tap write (after one data beat), inside a tap-read response (after two beats), two beats before the status beat of a saving window on entry {1, 7} (at the edge of output beat 1,055, step exponent 1), and inside a tap-read response on entry {1, 4} that waits behind a window's output, with a tap write of the same entry queued behind it (after three beats). The input offered during each reset is the first beat of the next phase.
     - The reset rules of ``rb_ready``, ``sd_valid`` and ``sd_abort`` with a beat offered in every cycle of the reset and a transfer at edge Z+4 (R6), the receiver returning to idle on ``sd_abort`` only (N2), bad beats after a reset dropped (R3). Read-backs show that no cut packet or lost tap write reached the tap memory, that the saving windows cut during unload and two beats before the status beat saved nothing, and that the tap write queued behind the cut response was lost. The last window, after a reset and with no configuration, shows the window count and dropped-beat count restarted and adaptation and save enable at their reset values.
   * - ``+test=config``
     - Full rate. Bad sync word, bad check and opcodes 0, 5, 9 and 15 before any packet, tap writes of all 64 entries (some data beats equal to valid headers, and random bits 95:64 in the third beat) and reads of all 64 in random order. Three windows on entries {6, 3}, {1, 6} and {4, 0} whose neighbours hold random data: save flag and save enable set with step 4 (with sample beats equal to valid headers), save flag without save enable with step 0 into saturation, save enable without save flag with adaptation off and saturating cancelled samples. 65,536 bad beats before the last window.
     - Header decoding and the dropped-beat count (R3), head and zone selection, tap-memory data and spare bits, the saved entry read back against the model with spare bits zero, the dropped-beat count held at FFFF.
   * - ``+test=edges``
     - Full rate. A configuration with adaptation and save off, then two windows of the 2T-edge channel on entries {7, 1} and {0, 6}. Track B is quiet in the first window and track A in the second, with opposite phases of the pattern.
     - The warm-up of every segment after the first, from the word read in the preamble, decides the first own decisions after its edge, and the other track's cancelled samples follow them.
   * - ``+test=cuts``
     - Full rate, on entry {5, 2}. A tap write and a read-back whose response a reset cuts after two beats, then twelve phases, each with a read-back, a tap write, a second read-back, three dropped beats and a tap write that a reset of one cycle cuts 0 to 11 cycles after its trigger (the last data beat taken and the second response received). A last read-back ends the run.
     - A reset never lets through a tap write that it cuts and never undoes one already written, so the outcome changes once over the sweep. On the RTL, delays 0 to 7 lose the write and 8 to 11 let it through.
   * - ``+test=idle``
     - Full rate outside the idle periods. A configuration with adaptation and save on and step 3, tap writes of entries {3, 6}, {0, 2} and {7, 5} (soft, narrow and soft channels), fourteen windows on those entries with random save flags, and a read-back of each entry. Twelve idle periods lie between windows, one length in each of twelve log-spaced bands from 3 to 32,000 cycles or beats, drawn by the generator. Six are cycles with ``rb_valid`` low and six are dropped beats, and four of the twelve have output stalls. One window follows the window before it directly, and that one follows an idle period.
     - Bit-exact output of every window after idle periods of 4 to 18,803 cycles at ``LANES`` = 3 and 3 to 23,665 at ``LANES`` = 2, the dropped-beat count in every status beat (R3), taps saved across idle periods, and the first header interval after idle. No sample or decision macro is accessed in any idle stretch, the longest of which exceeds 8,192 cycles.

The same runs at ``LANES`` = 2 check the segment layout of that lane count against the model (R1, R5).

Sustained load
--------------

The three ``stalls`` runs are the sustained-load test. They share one case, with three windows of which the first two are back to back, and differ in the gaps and stalls that their seeds draw. Each prints its figures as ``FIGURE`` lines, counted at the ports from the first input beat on. The gap share is the cycles with ``rb_valid`` low between input beats over all cycles until the last input beat. The hold share is the cycles with ``sd_valid`` high and ``sd_ready`` low over all cycles with ``sd_valid`` high. A held beat is one that waited at least one cycle, and a single-cycle hold is one that waited exactly one.

.. list-table:: Sustained-load figures, ``make sim`` and ``make sim-lanes2``
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - seed 1, 3 lanes
     - seed 2, 3 lanes
     - seed 3, 3 lanes
     - seed 1, 2 lanes
     - seed 2, 2 lanes
     - seed 3, 2 lanes
   * - windows, back-to-back pairs
     - 3, 1
     - 3, 1
     - 3, 1
     - 3, 1
     - 3, 1
     - 3, 1
   * - input and output beats
     - 3,193 and 3,190
     - 3,193 and 3,190
     - 3,193 and 3,190
     - 3,193 and 3,190
     - 3,193 and 3,190
     - 3,193 and 3,190
   * - sample beats in and out
     - 3,168 and 3,168
     - 3,168 and 3,168
     - 3,168 and 3,168
     - 3,168 and 3,168
     - 3,168 and 3,168
     - 3,168 and 3,168
   * - input gaps, share of cycles
     - 1,448, 24.1%
     - 1,454, 23.7%
     - 1,450, 24.2%
     - 1,455, 18.0%
     - 1,444, 16.9%
     - 1,412, 19.2%
   * - single-cycle input gaps
     - 795
     - 824
     - 807
     - 816
     - 829
     - 776
   * - held output beats, share of cycles
     - 72, 42.9%
     - 83, 43.9%
     - 48, 42.0%
     - 79, 37.5%
     - 88, 31.9%
     - 59, 40.0%
   * - single-cycle holds
     - 27
     - 32
     - 13
     - 28
     - 38
     - 20
   * - sample beats lost, repeated
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Every window's cancelled samples are bit-exact against the model, so no sample is lost or repeated, and the run fails if the counts of sample beats in and out differ from 1,056 per window.

Gate-level runs
---------------

Sign-off's gatesim check runs every entry of the bench's plusargs in the design description, the three ``stalls`` runs among them, on the synthesised and the final netlist, from three random starts and from all ones. The sustained-load test is therefore part of it as the configuration stands, and no run needs to be added. The configuration names the project's models for ``fakeram_256x128`` and ``fakeram7_256x34``, with the package ``itic_access_pkg``, so that the idle memory check counts accesses in every sign-off run. With the kit's models, which count nothing, every run with a window would fail.

Run R6's sign-off ran its gatesim with this bench and the project's macro models on the synthesised and the final netlist, and passed all 18 items; the three ``stalls`` runs are among them. Before that, three runs were made on the final netlist of run R5, built from the flattened netlist that R5's sign-off gatesim wrote, the project's macro models and this bench, with the Verilator options of that gatesim. All three pass, with the same cycles and figures as on the RTL.

.. list-table:: Runs on the final netlist of run R5
   :header-rows: 1
   :widths: 24 20 14 12 30

   * - run
     - start
     - cycles
     - seconds
     - figures
   * - ``stalls`` seed 1
     - random, Verilator seed 1
     - 52,480
     - 19.6
     - 3 windows, 1 back-to-back pair, 814 single-cycle gaps, 20 single-cycle holds, 0 lost, 0 repeated
   * - ``stalls`` seed 2
     - all ones
     - 52,843
     - 18.3
     - 3 windows, 1 back-to-back pair, 827 single-cycle gaps, 23 single-cycle holds, 0 lost, 0 repeated
   * - ``idle``
     - random, Verilator seed 3
     - 233,776
     - 69.7
     - 14 idle stretches, longest 18,796 cycles, no macro access in them

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - action
   * - ``make cases``
     - regenerates ``tests/cases`` (about 60 s)
   * - ``make sim``
     - builds ``itic_tb`` under ``build/sim/lanes3`` from ``rtl/*.v`` and the models in ``tb/models``, runs the nine runs and prints each verdict, and fails if any run fails
   * - ``make sim-lanes2``
     - the same for ``itic_tb_lanes2`` under ``build/sim/lanes2``
   * - ``python3 model/itic_model.py``
     - the model's self-checks
   * - ``make formal``
     - the ``lane_select`` and ``pass_done`` proofs of section Mutant survivors at both lane counts, under ``build/formal`` (about 20 s, run by CI)
   * - ``make formal-bad``
     - each proof on a damaged copy of the track, which must fail on its property (run by CI)
   * - ``make formal-gradient``
     - the ``gradient_on`` proof of section Mutant survivors in every lane position at both lane counts, under ``build/formal/gradient_on`` (about 11 min, not run by CI)
   * - ``make formal-gradient-bad``
     - the same proof on a copy of the lane with its block restart moved, which must fail (not run by CI)

Each run's log is ``build/sim/lanes3/test=NAME.log``. A run passes when its last line is ``BENCH PASS`` and no line says ``BENCH FAIL`` or ``%Error``.

Results
-------

All runs pass on the RTL at both lane counts. Times are wall-clock seconds of one run on one thread, as printed by ``make sim`` and ``make sim-lanes2`` on a machine busy with other jobs, about 10 s for all runs at ``LANES`` = 3 and 9 s at ``LANES`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - run
     - cycles, 3 lanes
     - seconds, 3 lanes
     - cycles, 2 lanes
     - seconds, 2 lanes
   * - ``workload``
     - 55,266
     - 0.90
     - 77,794
     - 0.63
   * - ``stalls`` seed 1
     - 53,705
     - 0.53
     - 69,343
     - 0.90
   * - ``stalls`` seed 2
     - 53,656
     - 0.87
     - 67,832
     - 0.52
   * - ``stalls`` seed 3
     - 53,338
     - 0.84
     - 70,231
     - 0.82
   * - ``reset``
     - 58,744
     - 0.91
     - 81,243
     - 1.02
   * - ``config``
     - 108,197
     - 0.96
     - 125,093
     - 0.85
   * - ``edges``
     - 27,845
     - 0.43
     - 39,109
     - 0.29
   * - ``cuts``
     - 889
     - 0.02
     - 889
     - 0.01
   * - ``idle``
     - 233,823
     - 2.22
     - 318,877
     - 2.23

``FIGURE window_cycles`` is 13,713 at ``LANES`` = 3, within the 14,100 of the specification, and 19,345 at ``LANES`` = 2, both equal to the window length that the bench expects.

Readings of the interface specification
---------------------------------------

Where the interface specification allows more than one reading, the model takes the following one.

* A sample near a segment boundary is also processed in the warm-up or tail of the neighbouring segment, at a different offset and so possibly with different taps. The output sample and the adaptation error use z(n) from the offset of the segment that owns the sample.
* The updates of the blocks too late for pass 4 take effect before the tap save, so the saved taps include every block of the window.
* The window header holds the head below the zone, while the entry index is {head, zone}. The entry of a window is therefore not bits 41:36 of its header, unlike the tap write and tap read.
* The retry buffer is taken to restart with the block. During a reset the bench changes the offered beat to the first beat of the next phase, even when the beat offered before had not transferred.
* The first window-header interval after idle covers only the load (1,057 cycles at ``LANES`` = 3 and 1,058 at ``LANES`` = 2 in ``idle``), because the next header is taken into the input buffer. The interface specification says only that this interval is shorter than in steady state, so ``idle`` checks no more than that, and the figure is taken in steady state, between the third and fourth headers.
* A tap write is in progress until its entry is written. The interface specification gives that edge only for a header that finds the block idle with an empty input buffer, so the bench does not predict the outcome of each cut. Since a reset cannot undo a write and lets none through after it, the outcome over a sweep of reset delays with the same traffic changes at most once, from lost to written.

Known weaknesses
----------------

* Scan is not exercised. ``scan_en`` and ``scan_in`` are held low, and ``scan_out`` is not checked, because it is low only in the RTL and carries flip-flop data in the stitched netlist.
* The window count is not taken past 65,535, so its wrap is not checked.
* The reset value 8 of the LMS step exponent cannot be seen at the ports, since a configuration packet writes all three registers and adaptation is off after reset.
* No reset falls between the transfer of a saving window's status beat and its tap save two edges later, which the interface specification defines as leaving the entry as it was; the reset run cuts a saving window two beats before its status beat, and during its unload. Resets while idle, other than the power-up reset, and back-to-back resets are not run.
* ``sd_data`` is not checked while ``sd_valid`` is low, and ``rb_ready`` is checked only around a reset.
* The unknown-value checks mean something only in a four-state simulator, since Verilator has two states.
* The three stall runs share one case and differ only in traffic. The reset points are placed by beat counts and one fixed delay, not at random.
* The registered-output check looks at one point, a quarter period after the falling edge.
* The window length is checked exactly only in ``workload``, at full rate. After an idle period only the first header interval is checked, against the steady-state length. Windows under stalls or after other packets are not timed.
* The idle periods of ``idle`` are twelve fixed lengths for each lane count, drawn once. Idle periods before other packets and idle periods longer than 32,000 cycles (apart from the 65,536 dropped beats of ``config``) are not run.
* The ``cuts`` sweep covers tap writes only, at full rate, and starts one edge after its trigger. A reset sampled at the edge at which the last data beat of a tap write transfers, which the interface specification defines as losing it, is not run.
* The model, the generator and the bench come from one reading of the interface specification. The scalar cross-check shares that reading.
* The idle memory check rests on the project's macro models and on the block specification, not on the ports. It covers the sample and decision macros only. Tap-memory accesses are not counted, and the pins of a macro in a netlist are checked only through the same models.
* The sustained-load figures come from that one case, with three windows and one back-to-back pair. Stall patterns that follow the block's buffer levels are not run.
* The ``lane_select`` proof assumes that no pass starts while one runs. That rule of the sequencer is exercised by every window of the bench but is not proved.
* The ``gradient_on`` proof assumes that ``adapt`` and ``pass_num`` hold from the start of a pass to the last block sum taken. The sequencer's RTL meets this, which is read, not proved. Its failing case fails in the induction step on a lemma, and no trace to a sum that is taken was produced.
* The ``pass_done`` proof covers the two tracks only. That the sequencer then cannot tell ``done_a_seen`` stuck at 1 from the RTL follows from its three lines on those registers, which are read, not proved.

Mutant survivors
----------------

The sign-off mutant check passes its bars. Its latest draw, without the ``edges`` and ``cuts`` runs, left the six survivors below, with 27 of 30 caught over all modules and 17 of 20 in control logic. With those two runs, 28 of 30 and 18 of 20 are caught, and four survivors remain. The ``idle`` run leaves the same figures and the same four survivors. Three of them cannot change an output under legal inputs, and one of these three (``lane_select``) now rests on a finished proof. The fourth changes no output in any run, but it breaks the idle rule of the block specification, and the idle memory check catches it in ``idle`` and ``config``.

The sign-off mutant check was run again on the bench with the idle memory check (``signoff run`` with ``--only mutants``, 880 s on 2 threads). It catches 28 of 30 mutants over all modules, with one more proved equivalent, and 19 of 20 in control logic. The ``running`` mutant is now caught, by ``config``, the first run in sign-off's order that fails on it, and three survivors remain: ``lane_select``, ``gradient_on`` and ``done_a_seen``. ``lane_select`` and the track property behind ``done_a_seen`` are proved by ``make formal``, and ``gradient_on`` by ``make formal-gradient``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - run that catches it, or why none can
   * - bit 1 of the preamble word index stuck at 1 in track B (Yosys codes the index in two bits, so lane 2 reads word 398 for its first word 266)
     - ``edges``. Lane 2 of track B takes its first warm-up samples from the wrong word and decides the first own decisions after sample 5,632 in the wrong phase, so the cancelled samples of track A there differ from the model (output beat 704 on).
   * - ``~rst_q`` stuck at 1 in the tap-memory enable of the sequencer, so only the first reset register holds a tap write off
     - ``cuts``. The tap write cut with reset delay 6 is written and the one with delay 7 is lost, and the bench fails on the second.
   * - a lane's read-request condition stuck at 0 in the logic of ``lane_select`` of track B, for lane 0
     - None can, proved by ``make formal``. With the condition false, ``lane_select`` keeps the value set before it in the same block, which is 0 except in a preamble read. Preamble reads are issued in cycles 0 and 1 of a pass, and lane 0 requests words only from cycle 49 on, so the value is always 0, the number of lane 0. The sign-off proof did not finish on the full design, so the proof is made on ``itic_track``, the smallest unit that holds both the request and the preamble. It shows by k-induction (SymbiYosys, yices, depth 8 half-cycle steps with the clock gates modelled) that in every state reached after a reset ``lane_select`` equals its value with lane 0's condition removed. It passes at ``LANES`` = 3 and 2 in about 5 s each. The lemmas are that lane 0's copies of reset and enable equal the track's, that lane 0 runs in step with the track's cycle counter up to cycle S + 68 and steps only up to S + 63, and that its word request is high only from cycle 49 on. The one input assumption is the track's own check that no pass starts while one runs, which the sequencer meets by starting a pass only after both pass-done pulses. The proof does not cover that assumption, which the bench exercises in every window. ``make formal-bad`` runs the proof on a copy of the track that also issues a preamble read in cycle 84, where lane 0 requests its second word, and the induction step fails on the ``lane_select`` property. A simulation of that copy of the track alone gives ``lane_select`` 0 in cycle 84 against 2 with the condition stuck at 0, so the failure is real.
   * - ``gradient_on`` stuck at 1 in the last lane of track A
     - None can, proved by ``make formal-gradient``. The mutant's ``gradient_on`` is set from cycle 2 of a pass and stays set after the pass, so the lane adds a gradient term in every enabled cycle while adapting, also before cycle 69 and between passes. The LMS unit takes the block sums through the clock enable of its ``total`` register, which is high in the enabled cycles 77 + 8q, for q = 0 to S/8 - 1, of a pass that is adapting. Every block sum restarts from zero in cycle 69 + 8q, so the terms added before cycle 69 never reach a sum that is taken. The last sum is taken in cycle S + 69, after the lane has stopped its counter at that value, and the term that the mutant adds at that edge lands after the sum is taken. The argument holds only if ``adapt`` and ``pass_num`` keep their values from the start of a pass to the last sum taken. A pass that is not adapting in cycle 69 and adapting later would take a sum that was never restarted, and the two copies would then differ. The sequencer writes ``adapt`` only in its idle state or in reset, and changes ``pass_num`` only in load drain or after both pass-done pulses, which follow the last cycle of the LMS unit, so the condition is met. The proof (``formal/gradient_on_pair.sv``) takes a lane and a copy made from it by sed with ``gradient_on`` stuck at 1, with shared inputs, and an LMS unit on the same control inputs for its capture timing. One task per lane shows by k-induction (SymbiYosys, yices, depth 8) that in every state reached after a reset the two block sums are equal in every cycle in which the LMS unit takes them, and that this condition, written from the lane's counter, equals the clock enable of ``total``. The lemmas are that the lane and LMS counters run in step, that ``gradient_on`` of the lane is set in cycles 69 to S + 68 and that of the copy from cycle 2, and that the two sums are equal from cycle 70 while adapting. The one input assumption is the condition on ``adapt`` and ``pass_num`` above, and no assumption is made on ``pass_start`` or ``scan_en``. A second task per lane shows (depth 3) that every other register and output of the two copies is equal in every cycle, given that both power up in the same state, and the sum tasks assume this result. The tasks cover lanes 0 to 2 at ``LANES`` = 3 and lanes 0 and 1 at ``LANES`` = 2, and take about 8 s for each sum task and 2 min for each of the others. ``make formal-gradient-bad`` runs the sum task of lane 2 at ``LANES`` = 3 on a copy whose block restart also moves to ``cycle[2:0]`` = 6, and the induction step fails on the equality of the sums from cycle 70.
   * - ``done_a_seen`` stuck at 1 in the sequencer
     - None can, with the track property proved by ``make formal``. The two tracks are instances of one module with the same control inputs (reset, enable, pass start and number, load and unload strobes), and their pass-done pulse depends on control state only, never on samples, taps or decisions. Both pulse in the same cycle of every pass, also with input gaps, output stalls or a reset in mid-pass, so waiting for track B alone is the same as waiting for both. The proof (``formal/pass_done_pair.sv``) takes two ``itic_track`` instances with shared control inputs and separate, free data inputs, and shows by k-induction (SymbiYosys, yices, depth 8) that their ``pass_done`` are equal in every state reached after a reset, at ``LANES`` = 3 and 2 in about 5 s each. It makes no assumption on the inputs, so a pass start during a pass, ``scan_en`` and any load or unload strobe are covered. The lemmas are that the two tracks agree on their reset and enable copies, pass counter, word counts, read issue, write-buffer and merge flags, and on each lane's run, step, position and word-request state, with the registers that have no reset compared only while they are in use. After pruning, the inputs left in the cone of ``pass_done`` are ``clk``, ``scan_en``, ``rst_in``, ``en_in``, ``pass_start``, ``pass_num``, ``ld_we``, ``ld_word``, ``ul_re`` and ``ul_word``, and no data input. The sequencer resets and clears ``done_a_seen`` and ``done_b_seen`` together and sets each on its track's pulse, so the two registers stay equal and the mutant leaves ``passes_done`` unchanged. ``make formal-bad`` runs the proof on a copy of the track whose pass also ends on bit 0 of ``ld_data``, and the base case fails on the equality at step 7.
   * - bit 0 of the constant that ``running`` takes at the end of a pass inverted in track B, so that it stays set
     - ``idle`` and ``config``, by the idle memory check. Track B's cycle counter runs on after the pass and wraps after 8,192 enabled cycles, and track B then repeats the preamble reads and the row writes of a pass while no window is in flight. On a copy of the RTL with this change in track B alone and the RTL's assertions removed, as the mutant check reads it, ``idle`` fails with ``ERROR cycle 121692: 1 sample-macro and 0 decision-macro accesses with no window in flight, idle since 117458``, 4,234 cycles into an idle stretch, and ``config`` fails in its stretch of 65,537 cycles. ``workload``, ``stalls`` seed 1 and ``reset`` still pass with it. With the assertions kept, as in ``make sim``, the track's own check that no pass starts while one runs also fails at the next pass start. Before the idle check, no run caught it. The pass does not get longer, since track B still pulses pass done in the same cycle as track A, and the window stays at 13,709 cycles with the mutant. The cycle counter of track B runs on after the pass and wraps after 8,192 enabled cycles, and track B then repeats the preamble reads of a pass. The enable stays high while the block is idle, so cycles with ``rb_valid`` low advance the counter as dropped beats do. Such a read changes an output only when it meets a load write to the same sample macro, which it drops. That needs an idle period before a window that places a wrap inside the next load (5 of the 12 lengths from 3,500 to 3,511 dropped beats between two windows show it). The idle lengths of ``idle`` are drawn without regard to the counter. Without the idle check the run passes with the mutant, since track B's counter wraps four times at ``LANES`` = 3 and never inside a load, the nearest 7 cycles after the last load write of the window that follows the idle period of 2,432 cycles. No document defines the counter, so no run is built on it, and the idle check needs only a stretch longer than 8,192 cycles.
