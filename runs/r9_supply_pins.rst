###########################################################
Run R9: Partition Supply Pins, Chip-Input Hold, Top Rebuilt
###########################################################

1. What Was Run
===============

Run R9 changes the partitions after their routing and rebuilds the top on them, with
the flow of commits 1e200a4 to 67d2612: the partitions' ECO, a new stage that cuts
their supply pins to the crossings with the top's grid, their GDS and views, one whole
``signoff run --record`` of each, then the top from its floorplan to GDS (eight
threads a stage), its sign-off, and the project's own flat checks on every level's
sign-off extraction. The partitions ran at four threads (``fes_map``'s last ECO at
five, as in run R7).

2. Supply Pins at the Crossings
===============================

The top's static drop of run R8 (5.95% on VDD, limit 2%) was read from sign-off's
current files: each ``fes_phy``'s 48.2 mW entered its 30 M5 supply pins, each as long
as the partition, at half height (y 59.424 in the top), and ran up to 3.4 um of
0.12 um M5 to the nearest M6 strap of the top; the highest segment currents sat on the
one M6 strap at y 55.98 and the M8 straps beside it. ``psm`` on the R8 top layout
(scratch study, the partitions' and top's powers of run R8, sign-off's layer
resistances) gave:

.. list-table::
   :header-rows: 1

   * - Partition supply pins
     - VDD drop
   * - As written by ``pdngen`` (one pin a strap)
     - 5.95% (the sign-off figure, reproduced)
   * - One 1.2 um pin at each crossing with the top's strap of the same net
     - 0.81%

``flow/scripts/power_pins.tcl`` (stage ``6_pins``) now cuts the pins so on the routed
database: 300 pins a net in ``fes_phy`` (M5 under the top's M6), 190 in ``fes_map``
(M6 under the top's M7). The top's grid stage checks that every partition pin has a
via of its grid; with the ``fes_phy`` pins shifted by 5.4 um it stopped (318 of 330
VDD pins of ``u_phy0`` without a via), and in run R9 it found a via on each of the
2,780 pins. The same study on the R9 top grid (partitions' power only) read 0.81%.

3. Hold of the Chip Inputs in the Partitions
============================================

Flat timing of run R8 read the hold at FF of ports from outside the chip short by
16.1 ps (client transmit data into ``fes_map``) and up to 9.1 ps (PHY receive data
into ``fes_phy``), where each partition met them alone. The path of
``cli_tx_data[15]``: the port's reference register, early, at 323.3 ps and the
capturing register, late, at 374.0 ps; the top's part of that clock (to
``clock_map/Y``) is 182.2 ps early and 204.1 ps late, so the partition alone saw
22 ps less of it (``fes_map`` alone: +10.3 ps). The partitions' ECO now repairs such
inputs (minimum delay 0 in the SDC) against -23 ps.

- ``fes_phy``: three rounds, 312 cells in the first. Its scan inputs' hold stopped at
  -16.0 ps against -23 ps (+7.0 ps against 0), because their setup is timed at the
  functional period in that stage. Final extraction of the stage: setup +10.1 ps at SS,
  hold +15.5 ps at SS.
- ``fes_map``: its first round put 1,033 cells on the client and scan inputs and
  rerouted 2,064 nets (the router stopped on ``DRT-1231`` and went on in a new
  session); setup at SS went from -4.8 ps to -10.5 ps at ``scan_out[5]``, round 2
  changed one cell, and round 3 stopped in ``repair_design`` with ``RSZ-0074`` (a
  global route that reached 1 of 5 pins of net ``_22654_``). ``fes_map`` therefore
  keeps 0 in its ECO (commit 67d2612); its ECO then gave run R7's result again
  (24 cells, 46 nets, setup +3.4 ps, hold +8.0 ps at FF).

4. A Fault of the ECO Found by Sign-off
=======================================

The first sign-off run of the new ``fes_phy`` failed ``grid`` (660 supply pins on no
net) and ``ir`` (the current of 330 cells could not be counted): the ECO's second and
third rounds hold the cells on untouched clock nets ``dont_touch``, and the final
``global_connect`` passes over such cells, so 330 clock buffers added after the
floorplan kept their supply pins on no net. The ECO now releases every held cell
before the fill (commit 4186335); ``fes_phy``'s ECO was run again on it and its
database has no unconnected supply pin.

5. Partitions Signed Off
========================

One ``signoff run --record`` each, on the final databases::

   SIGNOFF PASS fes_phy: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fes_map: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Item (``report.json``)
     - ``fes_phy``
     - ``fes_map``
   * - Setup at SS
     - +9.7 ps, ``u_dsk_read.bus_rx[24]`` to ``bus_rx[24]`` (output)
     - +3.4 ps, ``scan_in[0]`` to ``u_reset_pin.rst_n`` (SI)
   * - Hold at FF
     - +5.4 ps, ``scan_in[3]`` to ``u_regs.reg_rdata[11]`` (SI)
     - +8.1 ps, ``count[0]`` to ``u_regs.group_word[1][0]`` (SI)
   * - Static drop (own level, limit 1.0%)
     - 0.58% VDD, 0.54% VSS (R7: 0.23%)
     - 0.50% VDD, 0.54% VSS (R7: 0.47%)
   * - Wire length
     - 173,530 um
     - 260,387 um (as in R7)
   * - Power (TT)
     - 48.3 mW (SRAM share is an estimate)
     - 21.6 mW

6. The Top Rebuilt
==================

The top ran from its floorplan, since the partitions' views changed. Its grid stage
found a via on every partition supply pin. The placement stage put a ``BUFx4f`` on
each of 138 ports (APB, resets, scan enable, scan in and out; the two unread byte
address bits have none), those beside ``u_phy0`` on the first rows above it. Global
route ended with no overflow and no setup violation on its parasitics (clock at SS:
PHY pins 335.9, 335.7, 330.0, 329.3 ps, mapper pin 297.7 ps, common trunk 214.6 ps,
top registers 519.2 ps), and the detailed route with 0 violations in 27 minutes.

The first ECO carried a rule that put repeaters on every net that a partition output
drives and whose route is longer than 140 um, whatever its slack (flat timing of run
R8 had read -116.1 ps at SS on one such net, 420 um of route from a ``BUFx2`` inside
``u_phy2``, which the top's views read within margin). It put 383 repeaters on 216
nets; with the hold repair, tie cells and two clock delay buffers the round changed
1,117 cells and rerouted 2,033 nets (one ``DRT-1231`` stop, resumed). On the round's
extraction the top read -916.1 ps at SS (``u_phy2/ft_tx_in[3]``, TNS -56,678 ps),
where its database before the router, on placement estimates, read that path at
+495.5 ps; the routes of that path were not read, so the cause is not traced. The
stage was stopped in its second round and the rule taken out (commit 7e9f74f); the ECO ran
again from the routed database without it.

The second ECO (hold margin 16 ps at the top) needed one round: 753 cells changed
(hold buffers, two clock delay buffers on the trunk, the clock early by 44.0 ps at
the PHY pins, 37.9 ps at the mapper pin and 54.2 ps at the top's registers), 1,480 nets
rerouted (one ``DRT-1231`` stop, resumed), 319 untouched clock nets kept their wiring.
On its extraction: setup +21.3 ps at SS, hold +0.3 ps at FF.

7. Top Sign-off
===============

One ``signoff run --record`` on the final top. A first run was stopped by hand once its
``slack`` check had failed on the hold item below, which was then listed in
``signoff/pending``; the second run gave::

   SIGNOFF OPEN fes_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item (``report.json``)
     - Run R9
     - Run R8
   * - Setup at SS
     - +21.3 ps, ``g_instance_station[3].u_status.q[9]`` to ``u_regs.pace_den[2]``
     - +30.7 ps
   * - Hold at FF (open)
     - -3.8 ps, ``cli_tx_data[15]`` to ``u_map/cli_tx_data[15]``; 65 of 11,165
       endpoints, 87.7 ps in all
     - +1.3 ps
   * - Static drop (limit 2%)
     - 0.81% VDD, 0.71% VSS, at ``u_phy3``
     - 5.95% VDD, 5.93% VSS (open)
   * - Port buffers (open, ``tool:``)
     - 2,248 ports onto partition pins counted as unbuffered
     - 2,320 ports (52 into top cells, 20 scan ports onto partition pins)
   * - Wire length, cell area, power (TT)
     - 315,205 um; 2,866.0 um2; 221.95 mW (estimate: SRAM power)
     - 2,811.2 um2 cell area

The hold item is the top's view of the mapper's client transmit data inputs, whose
nets carry no cell of the top; the mapper's ECO keeps its repair of them at 0 (section
3). Routing, DRC, LVS, grid, IR, clocks, levels, RTL, gate-level simulation,
equivalence, coverage and mutants pass.

8. Flat Timing and Clock on Every Level's Sign-off Extraction
=============================================================

``checks/flat_timing.py`` and ``checks/clock_tree.py`` at SS and FF in both modes
(two threads each, the top's sign-off extraction of its second run above, which is the
first's again):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Clock tree
   * - SS func
     - -123.31 / -422.54 (``u_map/u_rx.port_data[0][201]``)
     - +16.28
     - FAIL: PHY pins 11.0 ps apart; insertion 549.1, skew 56.5, mean 520.4
   * - SS shift
     - +52.32
     - +14.58
     - FAIL: as SS func
   * - FF func
     - +105.69
     - -12.65 / -2,424.18 (``u_map/u_tx.answer_data[0][15]``)
     - PASS: insertion 380.4, skew 56.8, mean 350.8, pins 9.5 ps apart
   * - FF shift
     - +234.22
     - -11.34 / -1,891.54
     - PASS: as FF func

Worst paths between levels (against run R8): setup at SS from ``u_phy2``'s
feedthrough into the mapper -123.31 ps (R8 -116.09 ps), from ``u_phy1`` -14.68 ps
(R8 +18.18 ps); hold at FF from the client ports into the mapper -12.65 ps (R8
-16.07 ps), from the PHY ports into ``u_phy1`` -0.04 ps, ``u_phy0`` +5.24 ps,
``u_phy2`` +8.42 ps, ``u_phy3`` +9.98 ps (R8 -9.07 to -5.12 ps), partition to top
captures +4.33 ps and better (R8 -1.71 ps). No unclocked register.

9. Own Checks and Generated Documents
=====================================

- ``checks/port_stubs.tcl``: PASS, 2,248 ports straight onto partition pins, each
  within 1.4 um; both partitions' ``port_buffers`` items passed. On the R8 top it
  failed (20 scan ports 57.5 to 130.5 um).
- ``checks/slvt_share.py`` and ``checks/channels.py``: PASS (widest channel 11.904 um).
- ``make scan-shift``: PASS at every level (``fes_phy`` 4 chains, 3,508 flops;
  ``fes_map`` 6 chains, 7,432 flops; ``fes_top`` 4 chains, 4,054 flops).
- ``make bus-plan``, ``make budgets RUN=R9`` and ``make clock-report RUN=R9`` wrote
  ``doc/bus_plan.rst``, ``doc/budgets.rst`` and ``runs/clock_report.txt`` from run R9.
  The bus plan fails on RX3.2 (-123.31 ps) and RX0.2 (-14.68 ps); the budgets fail at
  SS on ``fes_map`` ``bus_rx_in`` (748.4 ps against 713 ps) and ``fes_phy``
  ``ft_rx_out`` (797.0 ps) and pass at FF; the clock report shows the pin match missed
  at SS.
- No hand-off was made from run R9, since the top is not signed off.

10. Open After Run R9
=====================

- The top's hold on 65 client transmit data ports onto the mapper (-3.8 ps), and the
  flat hold there (-12.7 ps): the mapper's ECO keeps its repair of chip inputs at 0.
  A scratch ECO of ``fes_map`` (outside the build) with the repair on the client
  inputs alone, the scan inputs left at 0, changed the same 1,033 cells in its first
  round and stopped at the same router pin (``DRT-1231``, resumed); it was stopped
  there, so the client inputs alone carry that repair.
- Flat setup at SS on the long nets from ``u_phy2`` and ``u_phy1`` into the mapper:
  the top's views read them within margin. Repeaters on every long partition output
  net made the top's timing far worse after routing (section 6); the routes of that
  trial were not read.
- The PHY clock pins 11.0 ps apart at SS; the second ECO's clock rebalance set two
  trunk delay buffers, and why ``u_phy1``'s pin came 5.8 ps after the next latest (348.7 ps
  against 342.9 ps at ``u_phy0``) was not traced.
- The top's port buffer item of ``electrical`` stays open as a ``tool:`` item, with
  ``checks/port_stubs.tcl`` in its place.
