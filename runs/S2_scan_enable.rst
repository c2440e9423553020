S2: the scan enable timed in shift
==================================

Both sign-off modes held ``scan_en`` by case analysis, low in ``func`` and high in ``shift``, and every repair session of the flow (tree, global route, ECO) set a false path from it. Its net, from the port to the 14,871 flip-flop SE pins and the 139 clock gates' test enables, was therefore timed nowhere, and neither its delay nor its slew had been seen.

The shift SDC no longer sets the case analysis. ``scan_en`` keeps the input delay that every port has in that mode, 4,000 ps late and 0 ps early from the registers' mean clock arrival, so it is timed at the 10,000 ps shift period in both directions of the switch. The flip-flops' D paths and the functional clock-gate enables are now timed in ``shift`` as well, at 10,000 ps. No exception was added, and the ``func`` SDC is unchanged.

All figures below are from run R5's final database (``build/final/nilgiri_itic.odb``) with the ECO stage's extraction (``build/eco/nilgiri_itic.spef``), timed in a scratch OpenROAD session at SS and FF with the changed shift SDC, and from sign-off's own timing of the same layout.

Delay and slew
--------------

The worst setup path at SS:

.. code-block:: text

                     4000.0 4417.3 v input external delay
     1    2.3   18.9    4.9 4422.3 v scan_en (in)
     2    3.7   12.1   33.1 4455.3 v input3169/Y (BUFx16f_ASAP7_75t_R)
    76   95.7   67.0   50.0 4505.3 v wire3536/Y (BUFx24_ASAP7_75t_R)
    71   86.5   68.9   72.9 4578.3 v load_slew3535/Y (BUFx24_ASAP7_75t_R)
    64   79.5   62.3  138.4 4716.6 v load_slew3410/Y (BUFx24_ASAP7_75t_R)
   ...
    58   67.5   69.8  112.1 7016.4 v load_slew3319/Y (BUFx16f_ASAP7_75t_R)
               104.5   27.0 7043.4 v u_track_a.u_lane0.z_history[82]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                            10256.2   data required time
                            3212.8   slack (MET)

   worst SE arrival 7051.6 at u_track_a.g_merge[1].upper[51]$_DFF_P_/SE
   worst SE slew 260.4 at u_track_b.u_lane0.u_current_gate.u_icg/SE

The latest load is reached 2,634 ps after the port at SS, through the port buffer and 22 more. The net is no tree. Walking it from the port, the port buffer ``input3169`` drives one BUFx24, and from there the net is a chain of BUFx24 and BUFx16f buffers named ``wire*`` and ``load_slew*``, each of which drives 40 to 80 SE pins and the next buffers of the chain, 23 levels deep with up to 25 buffers on a level. Along the worst path the buffers walk from the south pin at (141, 2) um to (28, 145) um, about 12 um and 120 ps a stage. These are the buffers that ``repair_design`` (placement and tree stages) inserts for wire length and load slew on a net that it is given whole, so the delay grows with the distance across the die rather than with the logarithm of the fanout. The worst slew, 260 ps at a clock gate's test enable, is within the 320 ps Liberty limit, and the flip-flop SE pins on the worst path see about 105 ps.

The delay is no risk for shift, since the net settles 3.2 ns before the next edge at SS. It rules out a launch of at-speed patterns from shift, because the net needs more than two functional cycles.

Hold
----

The early budget counts from the mean clock arrival (about 383 ps at SS and 224 ps at FF over the registers), so a load whose clock arrives later than the mean and whose SE pin sits near the port has only the port buffer's delay to cover that difference. One flip-flop is wired to the port buffer's own output:

.. code-block:: text

                        0.0    0.0   clock clk (rise edge)
                      210.7  210.7   clock network delay (propagated)
                        0.0  210.7 v input external delay
     1    2.8    8.3    1.9  212.6 v scan_en (in)
     2    3.4    5.7   13.9  226.5 v input3169/Y (BUFx16f_ASAP7_75t_R)
                 5.9    0.5  227.0 v u_track_b.u_lane0.window[19]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                      233.6  233.6   clock network delay (propagated)
                        8.0  241.6   clock uncertainty
                        4.1  245.8   library hold time
                             -18.7   slack (VIOLATED)

It misses hold by 18.0 ps at SS and 18.7 ps at FF in the scratch session. At FF a second flip-flop, ``u_track_b.u_lane0.taps_q[24]``, on the first chain buffer's net, meets with 0.0 ps. Every other scan enable path holds with at least 1.8 ps at FF and 9.6 ps at SS, and the clock gates with 155.6 ps. Sign-off reads the same endpoint up to 6 ps worse (-23.2 ps at SS, -24.6 at TT, -20.8 at FF). Its sessions load one corner each, extract the layout afresh and pick their own reference register for the port budgets (``u_track_a.u_lane0.taps_q[58]`` at SS, clocked at 354.9 ps against 395.5 ps at the endpoint), and the difference was not split between these. The flow never repaired these paths, because its false path from ``scan_en`` covers hold too. The miss is listed in ``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (R5 constraints)
     - after, scratch session
     - after, sign-off
   * - ``scan_en`` endpoints timed in ``shift``
     - none
     - 15,010
     - not reported
   * - setup slack of ``scan_en`` paths
     - not timed
     - +3,212.8 ps SS, +3,989.4 ps FF (clock gates +3,819.1 and +4,474.8 ps)
     - +3,219.1 ps SS, +3,697.9 ps TT, +3,991.7 ps FF
   * - hold slack of ``scan_en`` paths
     - not timed
     - -18.0 ps SS, -18.7 ps FF (clock gates +244.6 and +155.6 ps)
     - -23.2 ps SS, -24.6 ps TT, -20.8 ps FF
   * - hold misses in ``shift``
     - none
     - 1 at SS, 2 at FF
     - 1 at SS, 2 at TT, 3 at FF
   * - port to latest SE pin at SS
     - not timed
     - 2,634 ps
     - not reported
   * - worst slew on the ``scan_en`` net at SS
     - not timed
     - 260.4 ps
     - within the limit (``electrical`` passes)
   * - sign-off ``slack``
     - pass, 36 of 36
     - not applicable
     - fail, 33 of 36

Sign-off on R5's layout with the changed SDC (``signoff run --only slack`` and ``--only exceptions,sdc,constrained,electrical,clocks``, each with its own output folder, one core):

The slack run came before the pending row for the hold miss was written, so it reads FAIL. With the row, the same result reads OPEN. The clocks check fails only under the clock-pin slew row that run R5 already lists, and its port-skew items pass in ``shift``, where every scan flip-flop is now on a port path. The functional setup figure (+10.4 ps) is unchanged.

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 2073 s
           fail hold/shift/SS: -0.023244 ns (at least 0), scan_en to u_track_b.u_lane0.window[19]$_DFF_P_/SE; 1 of 45870 endpoints miss, by 0.02324 ns in all
           fail hold/shift/TT: -0.024572 ns (at least 0), scan_en to u_track_b.u_lane0.window[19]$_DFF_P_/SE; 2 of 45870 endpoints miss, by 0.02587 ns in all
           fail hold/shift/FF: -0.020797 ns (at least 0), scan_en to u_track_b.u_lane0.window[19]$_DFF_P_/SE; 3 of 45870 endpoints miss, by 0.02313 ns in all
   figures: period_ns=1 setup_slack_ns=0.010365 hold_slack_ns=-0.024572

   PASS  electrical   13 of 13 items passed, 1923 s
   PASS  exceptions   3 of 3 items passed, 2818 s
   PASS  constrained  19 of 19 items passed, 2820 s
   OPEN  clocks       8 of 10 items passed, 2820 s
           fail slew/func/TT: 68.505 ps (at most 60), u_track_a.u_lane0.magnitude_high[37]$_DFF_P_/CLK; 4 of 14871 pins over [open: ...]
           fail slew/shift/TT: 68.505 ps (at most 60), u_track_a.u_lane0.magnitude_high[37]$_DFF_P_/CLK; 4 of 14871 pins over [open: ...]
   PASS  sdc          20 of 20 items passed, 2820 s
   figures: timed_endpoints=76960 exceptions=1 excepted_endpoints=0

What the flow should do
-----------------------

The flow scripts were not changed in this run. Three changes are proposed for the next tree and route run.

- In the tree, global route and ECO sessions, false-path only the setup from ``scan_en`` (``set_false_path -setup``), so that hold repair sees the SE pins nearest the port. The functional SDC gives ``scan_en`` the same early budget and hold uncertainty as the shift SDC, so repair against it covers sign-off's ``shift`` hold.
- Build the scan enable as a buffered tree before the clock tree, with a fanout limit for the net (about 32 to 64 loads a buffer) and clusters by location, instead of leaving it to the wire-length and slew repair of the whole net. Three or four levels of BUFx16f would serve 15,010 loads.
- Time ``scan_en``'s setup in the shift SDC as a second scene during repair, so that its delay and slew are seen before sign-off.

Unchecked
---------

The TT corner was timed only by sign-off. The scratch session's worst arrival and slew are the worst over the SS and FF corners, which is SS's, and the arrival is taken over both edges. Sign-off's slack was not run again after the pending row was added. The proposed flow changes were not tried, and no hold repair was made on R5's database. Nothing was simulated with ``scan_en`` switching, and the scan shift check still holds it high throughout.
