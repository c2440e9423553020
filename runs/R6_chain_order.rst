R6: scan chains ordered by leaf clock net
=========================================

Run R5's tree stage inserted 9,956 hold buffers and its global-route stage 1,048 more, about a tenth of the 106,320
placed cells, mostly on the hops from one scan flop's QN to the next one's SI. Placement stitches each chain by
location alone, so neighbours in a chain often hang on different leaves of the clock tree. Their hop then sees the
skew and the derates of the tree's uncommon part, and hold repair pads it.

Fix
---

The tree stage (``flow/cts.tcl``) calls ``restitch_scan_chains`` (``flow/restitch.tcl``) once the tree is balanced and
before timing repair. Each of the 16 chains keeps its own flops and its ports on the south edge, so the chains stay
balanced (929 or 930 flops). Inside a chain the flops of one leaf clock net are kept together, the leaves start in the
old order of their middle flop, and the wire is then shortened group by group (2-opt inside a group, reversal of a
run of groups, moving one group elsewhere, each kept only when it saves wire). Every SI pin and every scan output's
end pin is taken straight onto the QN net of its new predecessor, and the hop buffers and nets left without loads
are removed. The procedure checks that each chain still runs from its scan input to its scan output through the
same flops, and fails the stage otherwise.

Figures
-------

Run R5 is the same flow without the restitch and with the tree's clusters unbounded; run R6 has both (record
R6_clock_routing), so the hold figures below carry the effect of both changes. The restitch's own report on R6's
tree (``build/cts/reports/scan_chains_restitched.txt``; leaf changes are hops between flops on different leaf clock
nets, hop wire is the Manhattan length of the hops with the ends measured from the ports):

.. code-block:: text

   chain   flops leaves changes_before changes_after wire_before_um wire_after_um
   0         929    124            702           123         3932.0        2349.2
   14        929    169            798           168         1551.1        2468.5
   total   14871   2315          10875          2299        42275.9       35807.5

   removed_buffers 0
   removed_nets 0
   run_time_s 19.6

Every chain now changes leaf once per leaf that it covers, less one. The hop wire falls by 15% overall, though chain
14, the narrowest strip, gains 917 um, because its flops of one leaf lie further apart along the strip than its old
neighbours did. No hop buffers were left for removal, since the chains had none at that point.

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R6
   * - hold endpoints found by the tree stage's repair
     - 8,256
     - 2,733 (worst -64.3 ps at ``u_sram_b1.u_macro/wd_in[21]``)
   * - hold buffers, tree stage
     - 9,956
     - 4,855
   * - cells after the tree stage
     - 104,853
     - 99,680
   * - hold endpoints at global route's repair, worst
     - 968, -36.9 ps
     - 591, -30.0 ps (``u_track_b.u_lane0.window[19]$_DFF_P_/SE``, the scan enable, see record S2)
   * - hold buffers, global route
     - 1,048
     - 578
   * - hold at the end of global route (FF, scan enable free)
     - +9.0 ps
     - +9.9 ps
   * - cells on the final layout (taps, fill and macros aside; ``make vt-share``)
     - 106,320
     - 100,800
   * - detailed route
     - 2 h 31 min, markers 33,631, 4,010, 2,593, 57, 12, 12, 0
     - 2 h 26 min, markers 32,809, 3,903, 2,347, 71, 14, 14, 0
   * - hold at sign-off, worst corner and mode
     - +4.1 ps
     - +3.0 ps
   * - scan shift through every chain of the final netlist (``make scan-shift-final``)
     - 16 chains of 929 to 930 flops
     - 16 chains of 929 to 930 flops, 1,924 cycles at 10 ns, 14,871 flops

The first endpoint of R6's global-route hold repair is the SE pin on the scan enable's port buffer that missed hold
in the shift mode on R5's layout (record S2): the global-route session now false-paths only the setup from
``scan_en``, so its hold is repaired with the rest.

The scan shift check on R6's final netlist ran with the harness of commit 77515bd: inside R6's ``make signoff`` the
check could not build (record R6_make_signoff).

Hold buffers fell from 11,004 to 5,433 in all, and the cells on the final layout by 5,520. Detailed routing took 5
minutes less with fewer markers in its first iterations, which is within what a changed netlist moves and is not
counted as a gain of the restitch.
