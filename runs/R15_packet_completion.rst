R15: the packet-completion repair laid out from synthesis
========================================================

Run R15 is one ``make signoff`` from a fresh clone of commit 72dbd74 on an empty build folder, at the Makefile's
pinned thread counts (8 for every stage, 14 for detailed route and the ECO), on one machine of 15 cores and 48 GB. It
started at 20:29. It lays out the RTL of c775e8f, in which a window and a tap read finish, and a window saves its
taps, only once the last output beat has transferred on ``sd_data``. The flow is release 1.2's, with one change: the
floorplan keeps the core frozen with the RTL of a033aa2 (250.560 x 166.320 um) instead of sizing it from the netlist.

A first start of the same run at c775e8f, whose floorplan still sized the core from the netlist at 54%, was stopped in
the tree stage: the new netlist (13,980.6 um2 with each flop at its scan twin's area, against 13,905) gave a core
250.992 um wide and a die of 43,566 um2, over the locked goal of 43,493 um2. Commit 72dbd74 freezes the outline.

The run stopped at 00:35 in the ECO stage, with ``make`` exit status 2: the ECO's detailed route of its one delay
cell ended with ``[ERROR DRT-1231] Pin u_track_b.u_lane0.clipped\[12\]$_DFF_P_/SI does not have access point``, in
its third pass. The leakage recovery, finish, views, sign-off and the project checks did not run, so R15 gives no
sign-off verdict.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - R15
     - R13 (release 1.2)
   * - synthesis
     - 98,176 cells
     - 97,739 cells
   * - floorplan
     - core 250.560 x 166.320 um, 54.36% utilized
     - the same core, 54.18% utilized
   * - placement, setup at SS (ideal clocks)
     - +13.7 ps (``enable`` +140.7, ``taps`` +760.3), TNS 0
     - +35.6 ps
   * - tree, before any hold repair
     - setup +20.1 ps at SS, hold -61.9 ps at FF; mean register clock arrival 411.0 ps at SS, 300.7 at TT, 239.0 at FF
     - setup +17.1 ps, hold -58.0 ps
   * - global route, slew repair
     - 1,074 slew misses at the 45% margin; 1,879 buffers in 947 nets, 173 cells resized; then 33 setup endpoints
       under the 20 ps margin, repaired
     - 980 misses; 1,703 buffers in 874 nets
   * - global route, hold repair
     - 3,068 endpoints under the 14 ps margin; the cell count rose from 96,747 to 101,913. One endpoint was left
       (RSZ-0064): ``u_sram_b1.u_macro/wd_in[16]`` at -16.0 ps at FF, whose SRAM clock arrives 64 ps after its
       launching flop's
     - 5,029 hold buffers; hold +3.4 ps
   * - global route, after repair
     - setup +23.2 ps at SS, hold -16.0 ps at FF (one endpoint; ``enable`` +16.1, ``taps`` +21.5); 0 leaf buffers,
       10 balancing buffers; mean register clock arrival 422.1 ps at SS and 242.7 at FF; worst clock-pin slew 42.4 ps
       at SS; no overflow (3 extra iterations)
     - setup +20.4 ps, hold +3.4 ps; 4 extra iterations
   * - detailed route
     - 0 markers after 8 passes (34,553 / 4,213 / 2,534 / 84 / ... / 4 / 0), 1 h 18 min on 14 threads, 37.5 GB peak.
       On the extraction: setup -52.6 ps at SS (TNS -186.7 ps), hold -4.5 ps at FF, 44 slew and capacitance misses
     - 0 markers after 8 passes, 1 h 03 min, 36.8 GB; setup -22.8 ps, hold +5.6 ps; 5 slew misses
   * - ECO
     - 89 threshold swaps: 26 flops to RVT for hold, 30 cells of the worst setup paths to LVT or SLVT (setup -52.6
       to +15.8 ps at SS), and 33 for slew, all but two of them HB2xp67 hold cells whose outputs were over the 320 ps
       limit (RVT to LVT; up to 397.8 ps before) and the other two one buffer; one endpoint left under the 10 ps hold margin, ``u_sram_b1.u_macro/wd_in[16]`` at +3.2 ps, got one
       delay cell (``eco_hold_110323``, HB1xp67, hold +20.1 ps by the ECO's estimate). Its two nets were routed
       again: the router's passes over the whole die left 2,196 and then 2,184 violations, about 20 minutes a pass
       at 41 GB, and the third pass stopped on DRT-1231 at the SI pin of a flop that the ECO had neither swapped nor rewired
     - 36 swaps, no delay cell

The routed setup miss lies on the paths from the sequencer's beat counter to the packer's staging register, through
the output-beat multiplexer: ``u_seq.beat_count[0]`` (SDFHx1, 12 loads, 185 ps of slew at SS) drives ``INVx1`` (8
loads) and two ``BUFx16f`` wire buffers across the die to ``u_pack.out_staged_data[42]``, -52.6 ps. The global-route
estimate of the same paths read +23.2 ps or better: the move of -75.8 ps is the largest so far (R13: -43.2 ps), the
fault that the estimate-correlation row of signoff/pending describes.

The ECO's delay-cell repair, which no earlier run had needed on the block, ran here for the first time on the block's
own layout: one HB1xp67 at an SRAM data input. Its incremental route failed. The detailed route of the full stage had
ended with 0 markers, and the ECO changed two nets' wires and 89 cells' threshold flavours, yet the router's first
pass over the die found 2,196 violations. The cause was not traced in this run. The swapped masters' geometry is not
it: the platform's LEFs of ``SDFHx1`` in RVT, LVT and SLVT differ only in their threshold implant layers, with the
same pins and obstructions. The flow's ECO had no recovery from DRT-1231: it neither destroyed the wires of the nets
whose pins lost their access nor routed again. Run R16 continues this build with an ECO that routes again from the
guides (record runs/R16_eco_reroute.rst).

Next steps: rerun the ECO stage from R15's route database with the nets named by DRT-1231 (or every net on a swapped
or added cell) destroyed before the incremental route, or route the delay cells' nets before the threshold swaps;
then the leakage recovery, finish, views, sign-off and project checks.

Simulation of c775e8f
---------------------

``make sim`` and ``make sim-lanes2`` on c775e8f pass every run. ``FIGURE window_cycles`` is 13,713 at ``LANES`` = 3
and 19,345 at ``LANES`` = 2, four cycles more than on a033aa2. The two new phases of the ``reset`` run fail on the RTL
of a033aa2 (the read-backs show the window's adapted taps and the written entry in place of the old ones) and pass on
c775e8f. ``make ci`` on c775e8f passed; its sign-off of ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
gave 99.76% of lines, 99.43% of branches, 28 of 30 mutants and 19 of 20 control mutants caught, with the three
survivors of release 1.2.
