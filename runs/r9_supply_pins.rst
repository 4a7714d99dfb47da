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
