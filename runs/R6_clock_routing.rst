R6: clock routing (skew at SS and clock-pin slew)
==================================================

Run R5's final layout failed sign-off's ``clocks`` on 4 clock pins at 68.5 ps of slew at TT (limit 60 ps) and the
project's skew check at 84.9 ps at SS (limit 80 ps), where the tree stage had left 40.4 ps. This record lists R5's
routed clock nets, gives the cause, the fix that went into the flow before run R6, and the figures of both runs.

Diagnosis on R5's layout
------------------------

The clock nets of R5's finish-stage database were listed by layer from their routed wires (odb wire decoding, one
scratch OpenROAD session on the final database):

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - all
   * - routed clock wire, um
     - 12,059
     - 13,198
     - 9,861
     - 7,663
     - 1,577
     - 174
     - 44,532

Of 2,189 clock nets, 1,665 have most of their wire below M4, although global and detailed route are given M4 to M7
for clock nets (``set_routing_layers -clock M4-M7``). The global router applies the clock layer range only to clock
nets between tree cells (its non-leaf clock nets). The leaf nets, from the last tree buffer or clock gate to the
registers, are routed as signals on M2 to M7, and most of them stay on M2 and M3 next to their pins. Global route's
log reads "Found 0 clock nets" because the stage reads the SDC after ``global_route``; the tree's signal type on the
nets is what the router uses, and that did not change the layer assignment of the leaf nets.

The tree stage estimates every clock wire on M5 (``set_wire_rc -clock -layer M5``, about 19 ohm/um in the platform's
wire model). M2 is about 46 ohm/um and M3 about 36. The leaf nets that R5's tree built were also wide:

- The earliest register clock pin at SS hangs on ``clknet_3_2_0_clk_regs``: 17 pins over a 154 um bounding box, 189 um
  of routed wire, 123 ps of slew at its far end at SS.
- The latest pin is behind ``clknet_leaf_8_clk``, which drives 5 clock gates over a 63 um box with 129 um of wire, 99
  ps of slew at the clock gate inputs.
- The tree builder clustered clock gates over up to 172.3 um (its CTS-0029 lines), and registers by the buffer's
  maximum capacitance alone, since no cluster diameter was given.

The detoured net of the clocks miss (``clknet_3_3_0_u_track_a.u_lane0.metric1_clk``, record R5) is one of these leaf
nets: 54 of its 75 um are on M3.

Global-route parasitics predict the routed result well enough to judge a change before detailed routing: the
estimate on R5's global-route database gave 86.8 ps of skew at SS (routed and extracted: 84.9 ps) and a worst clock-pin
slew of 79.8 ps at SS. On a copy of that database, rebalancing the tree on the global routes (the procedure now in the
global-route stage) took the skew at SS from 86.8 to 40.0 ps with 117 delay buffers.

Fix
---

Three changes went into the flow, each against one of the causes above. The routing layers of the leaf nets were not
changed: the global router offers no layer range for them apart from the signal range, and a leaf net moved to M4 and
above would need vias down to every register pin on M1.

- Tree stage (``flow/cts.tcl``): leaf clusters bounded to 12 registers within 30 um and 4 clock gates within 40 um
  (``-sink_clustering_size 12 -sink_clustering_max_diameter 30 -macro_clustering_size 4
  -macro_clustering_max_diameter 40``).
- Global-route stage (``flow/groute.tcl``): after global routing, every register clock pin over 60 ps of slew at SS
  (about 45 ps at TT, where the limit applies) gets a BUFx12 of its own at the centre of its pins (``clkleaf_N``).
- Global-route stage: the tree is balanced again with global-route parasitics (``balance_clock_tree`` in
  ``flow/clock.tcl``, delay buffers ``clkskew*``), with an incremental global route after each pass, and the clock
  reports are written before and after.

Figures
-------

Run R6 is one ``make signoff`` from a fresh clone of commit a8110ef (record R6_make_signoff). Its tree stage
clustered registers in groups of up to 12 within 30 um and clock gates in groups of up to 4 within 40 um (CTS-0029 and
CTS-0204 in its log), inserted 52 delay buffers in the tree builder and 79 in the stage's own balancing, and left:

.. code-block:: text

   corner pins        count     min_ps    mean_ps     max_ps    skew_ps
   ss     all         14880      378.3      397.0      418.2       40.0
   tt     all         14880      273.5      288.5      316.1       42.6
   ff     all         14880      213.5      227.4      258.3       44.8
   clock_pin_slew_tt_max_ps 40.2 u_track_b.g_buffer[0].data[8]$_DFF_P_/CLK

Global route, with the tree as built, at global-route parasitics (``build/groute/reports/skew_tree.txt`` and
``clock_slew_tree.txt``):

.. code-block:: text

   corner pins        count     min_ps    mean_ps     max_ps    skew_ps
   ss     all         14880      388.6      410.5      457.8       69.2
   ff     all         14880      220.0      236.4      276.1       56.2
   clock_pin_slew_ss_max_ps 77.8 u_track_a.u_lane0.magnitude_high[37]$_DFF_P_/CLK
   clock_pins_over_60_ps 4

The bounded clusters alone took the skew at global route from R5's 86.8 ps to 69.2 ps at SS, and the four pins over
60 ps are the same four as in R5's clocks miss, on the same leaf net. The stage then split them off:

.. code-block:: text

   clknet_3_3_0_u_track_a.u_lane0.metric1_clk: 4 clock pins moved onto clkleaf_1 at (59.5, 108.4)

and balanced the tree again in 7 passes with 94 delay buffers (``clock_skew_buffers 94`` in its timing summary):

.. code-block:: text

   corner pins        count     min_ps    mean_ps     max_ps    skew_ps
   ss     all         14880      430.5      447.4      470.4       39.9
   ff     all         14880      242.3      255.6      281.9       39.6
   clock_pin_slew_ss_max_ps 59.8 u_track_b.g_merge[0].upper[50]$_DFF_P_/CLK
   clock_pins_over_50_ps 3
   clock_pins_over_60_ps 0

Both were inside their limits with room before detailed routing: 39.9 ps of skew against 80 ps, and 59.8 ps of slew at
SS, where the limit of 60 ps applies at TT. The balancing moved the mean arrival at SS from 410.5 to 447.4 ps, which
the port budgets follow, since they count from the mean arrival. Global route's repair then ended at +20.2 ps setup at
SS and +9.9 ps hold at FF.

On the final layout, extracted, the project's skew check (``make clock-skew``, run on R6's final database beside
R6's sign-off, record R6_make_signoff):

.. code-block:: text

   PASS clock_skew ss: 47.6 ps, latency 382.4 ps (u_track_b.u_lane0.window[23]$_DFF_P_/CLK) to 430.0 ps (u_track_a.g_buffer[0].data[50]$_DFF_P_/CLK), 105.4 ps from earliest early to latest late
   PASS clock_skew tt: 38.2 ps, latency 279.2 ps (u_track_b.u_lane0.window[23]$_DFF_P_/CLK) to 317.4 ps (u_track_a.u_lane1.z_history[50]$_DFF_P_/CLK), 79.9 ps from earliest early to latest late
   PASS clock_skew ff: 34.9 ps, latency 218.7 ps (u_pack.out_staged_data[42]$_DFF_P_/CLK) to 253.7 ps (u_sram_a0.u_macro/clk), 67.0 ps from earliest early to latest late

Sign-off's ``clocks`` check passed every item of its own (worst clock-pin slew 42.9 ps at TT at ``u_track_b.g_merge[0].upper[50]``, no pin over 60 ps; port registers within 21.8 ps of the mean at SS), and failed only on the pending row of R5's
clock-pin slew miss, under which nothing failed any more.

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R6
   * - skew at global route, global-route parasitics, SS
     - 86.8 ps (measured afterwards on R5's database)
     - 69.2 ps with the tree as built, 39.9 ps after the stage's balancing
   * - worst clock-pin slew at global route, SS
     - 79.8 ps (measured afterwards)
     - 77.8 ps with the tree as built, 59.8 ps after the leaf buffer and balancing
   * - skew on the final layout, SS, TT, FF
     - 84.9, 72.4, 66.1 ps
     - 47.6, 38.2, 34.9 ps
   * - sign-off ``clocks``
     - fail: 4 pins at 68.5 ps at TT
     - pass (worst clock-pin slew 42.9 ps at TT)

The skew rose by 7.7 ps at SS from global route to the extracted layout, against 86.8 to 84.9 ps in R5, so the
global-route estimate again served to judge the tree before detailed routing.

What is not done
----------------

- The leaf nets still route on M2 and M3 with the signals; the fix balances the tree on those routes rather than
  moving them. No non-default rule, wider wire or own layer range was tried for the leaf nets.
- The leaf buffer and the rebalancing raise the insertion delay: the mean arrival at SS after global route is 447.4
  ps against 410.5 ps with the tree as built, and the balancing added 94 delay buffers. Their power was not measured
  apart.
- The clusters' bounds (12 registers within 30 um, 4 clock gates within 40 um) were chosen from R5's listing and not
  varied.
