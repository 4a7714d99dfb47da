######################################################################
Run R13: Release 1.0, One ``make signoff`` from a Clean Build
######################################################################

1. What Was Run
===============

Run R13 is the release run. A clean clone of commit b8725f4 in a second working copy,
its ``build`` folder a link to an empty folder, ran ``make signoff`` once, with no
variable given on the command line, from 03:20:50 to 06:48:01 (3 h 27 min, exit status
0). The
commit changes the flow in three ways against run R12, each at a fault that R12's
record lists:

- The stage stamps hash the files that each stage reads (the upstream database,
  netlist, parasitics or DEF) besides the upstream stamp, and no stage writes over a
  file that it reads: a partition's ECO hands ``6_eco.odb`` and ``6_eco.def`` to the
  supply-pin stage, which writes ``6_final.odb`` and ``6_final.def`` beside them. In
  R12 the supply-pin stage had cut the pins in place, and a second ECO run with the
  same input hash left the mapper's database with uncut pins.
- The thread counts are pinned in the flow for each level: five for each partition,
  the two side by side, and ten for the top, which runs alone (15 cores).
- ``make signoff`` signs the two partitions off first, side by side at five jobs each,
  and the top after them at ten, so that the top's ``levels`` item reads the
  partitions' verdicts. The clean build of R12's record (its section 8) had started the
  three together, and its top failed ``levels``.

The stages took the times below (s, from the run's log). ``flow-all`` ended at 05:48:53;
the partitions' sign-off runs ended at 05:56 (``fes_phy``) and 06:03 (``fes_map``), and the
top's ran from 06:04 to 06:27.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fes_phy``
     - ``fes_map``
     - ``fes_top``
   * - Synthesis to placement (1_synth to 4_place)
     - 114
     - 311
     - 230
   * - Clock tree, global route
     - 46, 274
     - 100, 141
     - 70, 98
   * - Detailed route
     - 1,084
     - 2,740
     - 1,042
   * - ECO
     - 1,440
     - 2,734
     - 1,253
   * - Supply pins, GDS, views
     - 6, 4, 44
     - 7, 7, 92
     - -, 11, -
   * - Sign-off run (jobs)
     - 449 (5)
     - 901 (5)
     - 1,415 (10)

2. Reproduction of Run R12
==========================

Both partitions repeat run R12 byte for byte: ``6_final.odb``, ``6_final.def`` and
``6_final.v`` of ``fes_phy``, and the LEF and Liberty views of both partitions, equal
R12's files and those of the clean build of commit 35b32d0. ``fes_map``'s ``6_eco.odb``
equals R12's own ``6_final.odb`` (the ECO's output, whose pins were left uncut there),
and its ``6_final.odb`` and ``6_final.def`` equal the clean build's, with 190 supply pins
per net. Its SPEF and GDS files differ in their headers and time stamps only, as the
same comparison showed before.

The top does not repeat byte for byte. From the same ``3_global_place.odb`` at the same
ten threads, its detailed placement mirrored 6,928 cells where R12's and the clean
build's mirrored 6,927, and every database after it differs. Its ECO read the same
figures (section 3), its final netlist equals R12's, and its sign-off figures equal
R12's to the digits that ``report.json`` gives. So at a pinned thread count the
partitions repeat exactly here, and the top's placement can differ in a cell's
orientation. The routed pictures of all three levels equal R12's pixel for pixel
(ImageMagick ``compare -metric AE`` gives 0), and section 7 shows them.

3. The ECO Stages
=================

Figures of the ECO's own reports, on its extraction, in ps. The partitions' hold at FF
is read with the inputs from outside the chip repaired 23 ps early (specification,
section 12.4).

.. list-table::
   :header-rows: 1

   * - Level
     - Rounds
     - Final: setup SS, hold FF
   * - ``fes_phy``
     - three (374, 6 and 0 cells), each after the first in a session of its own
     - +10.1, -19.2
   * - ``fes_map``
     - one (91 cells, 188 nets; the router stopped on a pin without an access point
       and the round went on in a resumed session)
     - +10.5, +1.8
   * - ``fes_top``
     - one (3 clock delay buffers, 1 on the trunk; 496 cells, 959 nets; one resumed
       session); 318 untouched clock nets kept
     - +40.0, +15.5

These are R12's figures. ``fes_phy``'s -19.2 ps is +3.8 ps against the specification's
0 on inputs from outside: its repair stops short on scan inputs (section 12.4).

4. Sign-off
===========

::

   SIGNOFF PASS fes_phy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fes_map: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN fes_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The run was made without ``--record``, so its ``record`` item compared its main figures
with ``runs/signoff.csv`` (R12's rows) and passed at every level (20, 16 and 21 items).
The top's ``levels`` item passed on the two partition runs. The top's one open item is
the ``tool:`` item on ``port_buffers``, tried again with signoff 1.6d:

::

   fail port_buffers: 2248 ports meet logic with no buffer or pad between: cli_rx_client[0],
   cli_rx_client[10], cli_rx_client[11], cli_rx_client[12], cli_rx_client[13] and 2243 more
   [open: tool: ...]

``checks/port_stubs.tcl`` stands in for it (section 5) and passes.

.. list-table::
   :header-rows: 1

   * - Figure (``report.json``)
     - ``fes_phy``
     - ``fes_map``
     - ``fes_top``
   * - Setup at SS (func; shift)
     - +9.6 ps; +834.2 ps
     - +10.9 ps; +9,069.9 ps
     - +40.0 ps; +50.7 ps
   * - Hold, worst corner (func and shift alike)
     - +5.3 ps at FF
     - +1.9 ps at SS (+2.2 ps at FF)
     - +15.5 ps at FF
   * - Placed cells, utilization
     - 16,677, 54.8%
     - 39,583, 55.7%
     - 16,703, 71.2%
   * - Wire length
     - 173,757 um
     - 318,818 um
     - 247,073 um
   * - Cell area
     - 2,507.8 um2
     - 5,955.6 um2
     - 2,825.0 um2
   * - Static drop (limit 1.0%, top 2.0%)
     - 0.59%
     - 0.55%
     - 0.81%
   * - Power (TT workload)
     - 48.3 mW (SRAM model: estimate)
     - 24.1 mW
     - 224.2 mW (estimate)
   * - Router violations
     - 0
     - 0
     - 0

``fes_map``'s static drop reads 0.55% where R12's sign-off read 0.49%: R12's sign-off
read the database with one full-length supply pin per net, this one the database with
the pins cut to the top's crossings.

5. Flat Timing and the Clock
============================

``make hierarchy`` (the last step of ``make signoff``) on the three sign-off netlists
and extractions:

::

   flat_timing SS func: PASS setup 29.82 ps, hold 25.92 ps (extracted (SPEF), propagated clocks)
   clock_tree SS func: PASS insertion 551.3 ps, skew 48.9 ps, mean 523.7 ps
   flat_timing SS shift: PASS setup 52.34 ps, hold 25.92 ps (extracted (SPEF), propagated clocks)
   clock_tree SS shift: PASS insertion 551.3 ps, skew 48.9 ps, mean 523.7 ps
   flat_timing FF func: PASS setup 232.92 ps, hold 3.51 ps (extracted (SPEF), propagated clocks)
   clock_tree FF func: PASS insertion 378.8 ps, skew 46.0 ps, mean 354.3 ps
   flat_timing FF shift: PASS setup 231.82 ps, hold 3.51 ps (extracted (SPEF), propagated clocks)
   clock_tree FF shift: PASS insertion 378.8 ps, skew 46.0 ps, mean 354.3 ps
   slvt_share: PASS every level at most 25% SLVT
   channels: PASS widest channel 11.904 um (u_phy0 east to u_phy1), limit 12 um
   port_stubs: PASS (2248 ports, each within 2.0 um of its partition pin)

The flat design holds 123,031 cells, with no unclocked register. The worst setup
endpoint at SS is ``u_map/u_rx.g_lane[2].g_group[1].select[7]`` (inside the mapper); the
worst hold at FF is on a transmit segment (TX2.1 of the bus plan, +3.51 ps). The worst
boundary-crossing paths at SS in func, from the report (slack in ps):

::

       91.96  u_phy2  port    u_phy2/u_rx_align.rx_data[110]$_SDFF_PN0_/QN -> scan_out[9]
      119.78  port    u_phy2  scan_in[11] -> u_phy2/u_regs.reg_rdata[11]$_SDFF_PN0_/SI
      158.65  port    u_map   cli_tx_data[428] -> u_map/u_tx.answer_data[6][32]$_SDFF_PN0_/D
      239.84  top     u_phy3  u_regs.rounds[1]$_SDFFE_PN1P_/QN -> u_phy3/u_rx_align.rounds[1]$_DFF_P_/D
      449.11  u_phy3  top     u_phy3/u_rx_overhead.mf_locked$_SDFF_PN0_/QN -> g_instance_station[3].u_status.q[0]$_DFF_P_/D
      534.63  u_phy2  u_map   u_phy2/u_feedthrough.ft_rx_out[74]$_SDFF_PN0_/QN -> u_map/u_rx.port_data[1][206]$_SDFF_PN0_/D

and of hold at SS:

::

       36.54  port    u_map   scan_in[21] -> u_map/u_tx.g_position[3].g_group[2].data_q[6]$_SDFF_PN0_/SI
       42.80  u_map   top     u_map/u_tx.g_position[2].g_group[3].data_q[8]$_SDFF_PN0_/QN -> u_tx_station2.q[57]$_DFF_P_/D
       53.80  port    u_phy1  phy1_rx_data[62] -> u_phy1/u_rx_align.rx_data[62]$_SDFF_PN0_/D
       84.69  top     u_map   u_rx_station2.q[77]$_DFF_P_/QN -> u_map/u_rx.port_data[1][143]$_SDFF_PN0_/D

These are R12's figures to the digit.

The clock report (``runs/clock_report.txt``) was written afterwards by
``make clock-report RUN=R13`` at commit 618e7af, whose
``checks/clock_tree.py`` also measures the common trunk (the check of commit b8725f4
does not, so the ``make hierarchy`` lines above do not name it). At SS: insertion
551.3 ps (cap 590), skew 48.9 ps (cap 100), mean arrival 523.7 ps (520 +/- 15), the
``fes_phy`` pins 4.5 ps apart (351.0, 348.3, 346.4, 347.3 ps; limit 10), the mapper pin
at 304.2 ps, and the common trunk from ``clk`` to ``clock_trunk_3/Y`` 177.1 ps (at least
150). At FF: insertion 378.8 ps, skew 46.0 ps, pins 4.1 ps apart, trunk 112.7 ps.

6. Bus Plan, Budgets, Scan Shift and Hand-off
=============================================

Written on the sign-off outputs of this run after it ended:

- ``make bus-plan BUS_PLAN_RUN="run R13 (commit b8725f4)"``: ``bus_plan: PASS 37 routes,
  71 segments traced; worst setup 63.07 ps (STS0.2), worst hold 3.51 ps (TX2.1); buses 3
  cycles each way on every instance`` (``doc/bus_plan.rst``).
- ``make budgets RUN=R13``: ``budgets SS func: PASS 64 port groups within their maximum
  budget, 6090 bits timed, 2 early under the minimum`` and ``budgets FF func: PASS 64
  port groups within their maximum budget, 6090 bits timed, 14 early under the minimum``
  (``doc/budgets.rst``).
- The scan shift test (``make scan-shift``, inside ``make signoff``)::

     SCAN SHIFT PASS fes_phy: 4 chains, 3508 flops, 1039 cycles, build 36 s, run 0 s
     SCAN SHIFT PASS fes_map: 6 chains, 7432 flops, 1401 cycles, build 86 s, run 0 s
     SCAN SHIFT PASS fes_top: 4 chains, 4054 flops, 1484 cycles, build 48 s, run 0 s

- ``make handoff RUN=R13`` at commit 1568d27: ``handoff_manifest: PASS 36 files, commit
  1568d27d5ddb, run R13``. The manifest is copied to
  ``r13_handoff_manifest.txt``; it records each level's verdict line, so the top's open
  ``tool:`` item goes with the hand-off.

7. Pictures
===========

The routed pictures of run R12 (``img/fes_top_route_r12.png``,
``img/fes_map_route_r12.png``, ``img/fes_phy_route_r12.png``) are those of this run
pixel for pixel (section 2), so they are not committed again.

.. image:: img/fes_top_route_r12.png
   :width: 600

.. image:: img/fes_map_route_r12.png
   :width: 600

.. image:: img/fes_phy_route_r12.png
   :width: 600

8. Open
=======

- The top's ``tool:`` item on ``port_buffers`` (``signoff/pending``), the only item
  that keeps the top at SIGNOFF OPEN.
- The top's detailed placement is not exactly repeatable at a pinned thread count
  (section 2); the partitions were.
