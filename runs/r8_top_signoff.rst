####################################################
Run R8: The Top Rebuilt on the Signed-off Partitions
####################################################

1. What Was Run
===============

Run R8 rebuilds the top on the partitions of run R7 (their final databases and
timing views of the flow of commit 31750e0, unchanged) with the flow of commits
3f9556a and 08f23e9, eight threads a stage, from the floorplan on: the top's
floorplan stamp no longer matched the partitions' views, whose files had been written
again after the top's clock tree stage of run R7.

2. The Setup Repair's -1,286.8 ps at Global Route
=================================================

The repair of run R7 was reproduced in a session of its own (the global-route stage's
commands up to its setup repair, then ``report_checks``): -1,286.8 ps at
``u_regs.pace_num[16]`` from ``g_instance_station[3].u_status.q[9]``. The path ran
through two wire buffers of ``repair_design`` (``wire3501``, ``wire3500``) whose nets
took 590.6 ps and 828.5 ps. Their global routes, made incrementally after the design
repair, ran in the band between the partitions on M2 and M3 with detours: 117 um of
guides for the 80 um from ``wire3501`` to ``wire3500`` after a full route, against
about 360 um incrementally. The run R7 probe that read -0.5 ps had no design repair
buffers on that path.

The same placement routed again in full read -146.6 ps (``scan_out[24]``), -45.6 ps
at ``u_map/bus_rx_in[50]`` and -32.6 ps at the register block's clock gate. The top's
global-route stage therefore routes the design again in full after its design repair,
and only legalizes after its setup repair before the final full route (commit
3f9556a). In run R8 the setup repair started from -146.6 ps on 41 endpoints, and the
stage ended in 17 minutes with:

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - Value
   * - Setup at SS
     - -146.6 ps (``scan_out[24]``, the scan chain end 350 um from its port), TNS -216.9 ps
   * - Setup at FF
     - -90.3 ps (``scan_out[24]``)
   * - Hold at FF
     - -14.0 ps (``u_tx_station2.q[72]``), one endpoint
   * - Overflow
     - none
   * - Clock at SS after levelling (PHY pins, mapper pin, trunk, top registers)
     - 330.7, 331.4, 341.5, 328.4 ps; 281.0 ps; 215.5 ps; 520.5 ps

3. Detailed Route and the ECO's Router Stop
===========================================

The detailed route took 27 minutes to 0 violations. The ECO's first round then
stopped in the detailed router with ``DRT-1231`` (no access point) on
``g_calendar[2].u_calendar.entries[282]/SE``, the scan enable pin of a register that
the round had not touched, on net ``net3122``. Trials on the database written before
the router, to the point of the stop (about 40% of the first pass):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Same database, new session
     - same stop
   * - Every clock net ``ROUTED`` instead of ``FIXED``
     - same stop
   * - ``net3122``'s wire removed, no new global route
     - no stop
   * - ``net3122``'s wire removed and its global route made again
     - no stop (past 60% of the pass)
   * - The router run a second time in the stopped session
     - began from 13,367 violations (2,496 otherwise) and was stopped

The router that stops leaves the session's database without the wires that it had
read. The ECO therefore writes its database before each router run, and on
``DRT-1231`` the round goes on in a new session of ``eco.tcl`` from that copy with the
named net routed again from a new global route, at most three times; a held clock net
stops the round (commit 08f23e9). The partitions' ECO runs had no such stop.

4. The Top's ECO
================

The ECO's first round read the route's extraction at setup -46.4 ps at SS (the bus
from ``u_phy1``'s feedthrough into ``u_map``) and hold -6.3 ps at FF, and:

- set the clock on the extraction: early by 51.0 ps at the PHY pins, 38.7 ps at the
  mapper pin and 61.0 ps at the top registers, so two delay buffers on the trunk and
  one on the register branch (``clock_balance.tcl``);
- gave the reset synchronizers' six tie pins a tie cell of their own (``tie_split_1``):
  the top's one TIEHI stood 220.7 um away, beside the ``ft_enable`` pins of ``u_phy1``
  and ``u_phy2``, and those pins read 549 ps of slew (limit 320 ps) in a first run of
  the ECO without the split;
- repaired 117 slew misses (68 cells resized, 26 buffers), 5 setup endpoints, put two
  repeaters each on four nets of 155 to 182 um from a ``fes_phy`` feedthrough to the
  mapper, and 174 hold buffers on 158 endpoints;
- legalized the 296 new, resized or moved cells off the clock wiring on M1 and M2
  (10,942 placement blockages, removed after), and routed 597 nets again.

Its router stopped once with ``DRT-1231`` (section 3) and the round went on in a new
session, where the router reached 0 violations in four passes. The wiring of all 316
untouched clock nets was unchanged. One round was enough: on the ECO's extraction
setup is +30.7 ps at SS and +91.7 ps at FF, hold +25.7 ps at SS and +8.2 ps at FF,
with no slew or capacitance miss, and the top registers' mean clock arrival is 520.0
ps at SS and 351.4 ps at FF.

The first layout of run R8 (the same ECO without the placement blockages) failed
sign-off's routing and LVS checks on one short on M2 between the clock leaf net
``clknet_leaf_8_clk_regs`` and the input net of the hold buffer ``hold3694``,
legalized under that net's M2 wire, which the round held as fixed metal; the router's
own count read 0 violations. Its ECO had read setup +31.2 ps at SS and hold +7.7 ps at
FF. The blockages were added for the final layout (commit 26108a8).

5. Sign-off of the Top
======================

``signoff run signoff/fes_top.toml -j 8 --record`` on the final layout (flow of commit
26108a8), with the pending list of this commit:

.. code-block:: text

   SIGNOFF OPEN fes_top (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - fes_top
   * - Setup, hold (timed by the partitions' views)
     - +30.7 ps, +1.3 ps; 24,746 endpoints
   * - Routing, DRC (173 of 861 windows), LVS
     - pass, pass (1,520 s), pass
   * - RTL, gate-level simulation, equivalence (``scan_en`` = 0)
     - pass, pass, pass
   * - ``clocks``, ``levels``
     - pass, pass
   * - Cells, power
     - 2,811.2 um2 of cells; 221.6 mW with the partitions (estimate)
   * - Static IR drop (open)
     - 5.95% on VDD, 5.93% on VSS at ``u_phy3`` (354.3, 59.4 um), limit 2%
   * - Port buffers (open)
     - 2,320 ports meet logic with no buffer at the top

The first sign-off run, on the first layout of section 4, failed routing and LVS on
the one short, and named the pending rows whose checks now pass (rtl, gatesim, equiv,
slack, clocks, levels, record); those rows were removed. Its IR drop was the same.
Run S2 read 0.56% for the top on the same grid with the top's own 6.6 mW; sign-off
now feeds each ``fes_phy``'s 48.2 mW and ``fes_map``'s 21.6 mW through the top's grid
onto the partitions' power pins, and the drop gathers inside ``u_phy3``. The grid was
not changed in this run. The scan shift test of the top passed on the final netlist
(4 chains, 4,054 flops).

6. Flat Timing and Clock
========================

``checks/flat_timing.py`` and ``checks/clock_tree.py`` read every level's sign-off
netlist and extraction (partitions from their R7 sign-off runs), with 5% OCV and 10%
on the SRAM:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (TNS)
     - Hold WNS (TNS)
     - Clock tree
   * - SS func
     - -116.1 ps (-541.7)
     - +10.9 ps
     - pass: insertion 549.0 ps, skew 54.1 ps, mean 519.4 ps
   * - FF func
     - +77.5 ps
     - -16.1 ps (-4,546.5)
     - pass: insertion 378.1 ps, skew 47.0 ps, mean 350.2 ps
   * - SS shift
     - +79.9 ps
     - +9.1 ps
     - pass (as SS func)
   * - FF shift
     - +249.1 ps
     - -15.0 ps (-3,821.0)
     - pass (as FF func)

No register is unclocked (run S2: 274 in ``u_phy0`` from the joined tie net). The PHY
clock pins are 5.1 ps apart at SS (332.4 to 337.5 ps) and 3.7 ps at FF, the mapper pin
is at 311.2 ps, and each ``fes_phy`` spreads 37.7 ps from its pin. The clock excerpt is
``runs/clock_report.txt``.

The setup miss is the bus from ``u_phy2``'s feedthrough into the mapper:

.. code-block:: text

   u_phy2/u_feedthrough.ft_rx_out[2]/CLK    554.8 (clock arrival)
   u_phy2/output3008/Y (BUFx2, 78.6 fF)      705.4
   u_map/input3912/Y                        1456.1   750.7 ps of top wire and input buffer
   u_map/u_rx.port_data[0][200]/D           1504.3   required 1387.5, slack -116.7 (first layout)

The top net runs about 200 um from ``u_phy2``'s feedthrough pins to the mapper's bit
slice, with no repeater: the top's own timing, through the partitions' views (built
with a 20 ps input slew), read this net within the ECO's margin, so neither the repair
nor the repeater rule touched it. The hold misses are ports that run straight onto
partition pins (client transmit data into ``u_map``, -16.1 ps; PHY receive data into
``fes_phy``, -9.1 ps), which the top cannot repair (specification, section 11.7).

7. Open
=======

- Flat setup at SS on the long partition-to-partition nets: a repeater on every top
  net longer than the repeater distance, whatever its slack through the views, is the
  next change to the ECO; not run.
- Flat hold at FF on the ports onto partition pins: the partitions' port paths and
  budgets; not run.
- The top's IR drop with the partitions' current, and buffers on the 52 ports that
  enter top cells: the top grid and floorplan; not run.
- Bus plan, partition budgets and hand-off were not run again on run R8; their
  documents still give runs S2 and R4.
