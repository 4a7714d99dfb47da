######################################################################
Run R12: ECO on Sign-off's Port References, Every Level Signed Off
######################################################################

1. What Was Run
===============

Run R12 changes the ECO stage (``flow/scripts/eco.tcl``, commit 62661a3) in two ways,
each at a cause found in run R11:

- The ECO reads its SDC once its extraction is loaded. The port budgets name the
  register nearest the mean clock arrival as their reference (``at_mean_arrival``),
  and a session chooses it when it reads the SDC. R11's mapper ECO read the SDC before
  any extraction and chose a register that lay 13 ps from the mean on the extraction;
  it read setup +13.4 ps where sign-off found -0.35 ps. A session resumed after a
  router stop (DRT-1231) reads the SDC after the extraction at the end of its round.
- Every repair round after the first of a session runs in a session of its own, from
  the database and extraction of the round before. The detailed router keeps what it
  read in one session; R11's top second round, in the session of its first, began its
  detailed route with 121 violations and came back with other wiring on five clock nets
  that both rounds had held as fixed metal.

``fes_phy`` ran its ECO again on run R9's routed database, ``fes_map`` on run R11's
(six threads each), and the top from its floorplan on the new views (ten threads a
stage). Every level was then signed off with ``signoff run --record`` (the partitions
at three jobs, the top at twelve), and ``make hierarchy``, ``make bus-plan``,
``make budgets RUN=R12``, ``make clock-report RUN=R12``, ``make scan-shift`` and
``make handoff RUN=R12`` ran on the sign-off outputs. This is not a release run: the
partitions' stages before the ECO come from runs R9 and R11, not from a clean build.

The first ``fes_map`` ECO of this run shared its build folder for four and a half
minutes with a second copy of the same stage, which the top's ``make`` had started
when a wait in the run script counted the wrong line. Both were stopped, with the
first one's sign-off, and the stage ran again alone; it gave the same figures as the
first (the same router stop and resumed session, setup +10.5 ps, hold +1.8 ps), and
its outputs are the ones signed off.

The stage that ran again left a fault of the flow in this run's ``fes_map``. Its stamp
was deleted by hand, and it wrote ``6_final.odb`` and ``6_final.def`` again with the
same input hash. The supply-pin stage (``power_pins.tcl``) had cut the first run's
supply pins in place in those two files, and its stamp hashes the ECO's stamp, not the
files: it counted as up to date and did not run, nor did the GDS and view stages.
``fes_map``'s database and DEF of run R12 therefore carry one full-length supply pin
per net (the ECO's output), while its GDS and views come from the first run's supply-pin
stage (190 pins per net). The sign-off of ``fes_map`` in this run read that database
with that GDS. A clean build of the same commit (section 8) wrote the database with 190
pins per net, the same netlist, and a DEF that differs from this run's only in its
``PINS`` section; its views equal this run's. The stamp scheme is not changed in this
run.

2. The ECO Stages
=================

Figures of the ECO's own reports, on its extraction, in ps. The partitions' hold at FF
is read with the inputs from outside the chip repaired 23 ps early (specification,
section 12.4), so it is 23 ps under what sign-off reads on those inputs.

.. list-table::
   :header-rows: 1

   * - Level
     - Before repair: setup SS, hold FF
     - Rounds
     - Final: setup SS, hold FF
   * - ``fes_phy``
     - -23.1, -19.2
     - three (374, 6 and 0 cells), each after the first in a session of its own;
       the wiring of every untouched clock net kept
     - +10.1, -19.2
   * - ``fes_map``
     - -0.6, -5.6
     - one (91 cells, 188 nets; the router stopped on a pin without an access point
       and the round went on in a resumed session)
     - +10.5, +1.8
   * - ``fes_top``
     - +40.3, -9.9
     - one (3 clock delay buffers, 1 on the trunk; 496 cells, 959 nets; one resumed
       session); 318 untouched clock nets kept
     - +40.0, +15.5

The mapper's ECO now reads -0.6 ps of setup before its repair, as sign-off read R11's
mapper (-0.35 ps), instead of +13.4 ps. ``fes_phy``'s hold at FF stays at -19.2 ps
against the -23 ps inputs, that is +3.8 ps against the specification's 0: its repair
stops short on scan inputs, as in run R9 (specification, section 12.4). The round
report of a resumed session counts the clock nets it routes as "0 routed again",
because it records the clock wiring after the nets to route have lost theirs; the
wiring check itself compares the nets that kept their wires.

3. Sign-off
===========

::

   SIGNOFF PASS fes_phy: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fes_map: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN fes_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open item is the ``tool:`` item on ``port_buffers`` (2,248 ports that run
straight onto partition pins, read through the partitions' timing views; listed in
``signoff/pending``); ``checks/port_stubs.tcl`` stands in for it and passes.

.. list-table::
   :header-rows: 1

   * - Figure (``report.json``)
     - ``fes_phy``
     - ``fes_map``
     - ``fes_top``
   * - Setup at SS (func)
     - +9.6 ps
     - +10.9 ps
     - +40.0 ps
   * - Hold at FF
     - +5.3 ps
     - +1.9 ps
     - +15.5 ps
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
     - 0.49%
     - 0.81%
   * - Power (TT workload)
     - 48.3 mW (SRAM model: estimate)
     - 24.1 mW
     - 224.2 mW (estimate)

Run R9's figures for comparison: ``fes_phy`` +9.7 / +5.4 ps, the top +21.3 / -3.8 ps
(hold on 65 client ports onto the mapper). The mapper's R11 items (-0.35 ps setup,
-1.1 ps hold) are closed.

4. Flat Timing and the Clock
============================

``make hierarchy`` on the three sign-off netlists and extractions (123,031 cells,
propagated clocks, 5% derates, 10% on the SRAM; no unclocked register):

::

   flat_timing SS func: PASS setup 29.82 ps, hold 25.92 ps (extracted (SPEF), propagated clocks)
   flat_timing SS shift: PASS setup 52.34 ps, hold 25.92 ps (extracted (SPEF), propagated clocks)
   flat_timing FF func: PASS setup 232.92 ps, hold 3.51 ps (extracted (SPEF), propagated clocks)
   flat_timing FF shift: PASS setup 231.82 ps, hold 3.51 ps (extracted (SPEF), propagated clocks)
   clock_tree SS func: PASS insertion 551.3 ps, skew 48.9 ps, mean 523.7 ps
   clock_tree FF func: PASS insertion 378.8 ps, skew 46.0 ps, mean 354.3 ps
   slvt_share: PASS every level at most 25% SLVT
   channels: PASS widest channel 11.904 um (u_phy0 east to u_phy1), limit 12 um
   port_stubs: PASS (2248 ports, each within 2.0 um of its partition pin)

The worst setup endpoint at SS is ``u_map/u_rx.g_lane[2].g_group[1].select[7]`` (inside
the mapper); the worst hold at FF is on a transmit segment (TX2.1 of the bus plan,
+3.51 ps). The worst boundary-crossing paths at SS in func, from the report (slack in ps):

::

       91.96  u_phy2  port    u_phy2/u_rx_align.rx_data[110]$_SDFF_PN0_/QN -> scan_out[9]
      119.78  port    u_phy2  scan_in[11] -> u_phy2/u_regs.reg_rdata[11]$_SDFF_PN0_/SI
      158.65  port    u_map   cli_tx_data[428] -> u_map/u_tx.answer_data[6][32]$_SDFF_PN0_/D
      239.84  top     u_phy3  u_regs.rounds[1]$_SDFFE_PN1P_/QN -> u_phy3/u_rx_align.rounds[1]$_DFF_P_/D
      534.63  u_phy2  u_map   u_phy2/u_feedthrough.ft_rx_out[74]$_SDFF_PN0_/QN -> u_map/u_rx.port_data[1][206]$_SDFF_PN0_/D

and of hold at SS:

::

       36.54  port    u_map   scan_in[21] -> u_map/u_tx.g_position[3].g_group[2].data_q[6]$_SDFF_PN0_/SI
       42.80  u_map   top     u_map/u_tx.g_position[2].g_group[3].data_q[8]$_SDFF_PN0_/QN -> u_tx_station2.q[57]$_DFF_P_/D
       53.80  port    u_phy1  phy1_rx_data[62] -> u_phy1/u_rx_align.rx_data[62]$_SDFF_PN0_/D

The feedthrough bus of ``u_phy2`` into the mapper, -123.3 ps in run R9, has +534.6 ps:
with the mapper's south pins in PHY order its nets run straight up. The client
transmit data into the mapper, -12.7 ps of hold at FF in run R9, meet hold.

The clock report (``runs/clock_report.txt``, from ``make clock-report RUN=R12``) gives
at SS: insertion 551.3 ps (cap 590), skew 48.9 ps (cap 100), mean arrival 523.7 ps
(520 +/- 15), the ``fes_phy`` pins 4.5 ps apart (351.0, 348.3, 346.4, 347.3 ps; limit
10; run R9: 11.0 ps) and the mapper pin at 304.2 ps; at FF insertion 378.8 ps, skew
46.0 ps, pins 4.1 ps apart. On the top's global-route parasitics the PHY pins had
read 16.6 ps apart; the ECO's first round set three delay buffers on the extraction.
The common trunk is not measured by ``checks/clock_tree.py``.

5. Bus Plan, Budgets and Hand-off
=================================

- ``make bus-plan``: ``bus_plan: PASS 37 routes, 71 segments traced; worst setup
  63.07 ps (STS0.2), worst hold 3.51 ps (TX2.1); buses 3 cycles each way on every
  instance`` (``doc/bus_plan.rst``).
- ``make budgets RUN=R12``: ``budgets SS func: PASS 64 port groups within their maximum
  budget, 6090 bits timed, 2 early under the minimum`` and ``budgets FF func: PASS 64
  port groups ..., 14 early under the minimum`` (``doc/budgets.rst``; the early
  figures are reported, not judged, as that document says).
- ``make scan-shift``: the scan shift test on the three final netlists::

     SCAN SHIFT PASS fes_phy: 4 chains, 3508 flops, 1039 cycles, build 35 s, run 0 s
     SCAN SHIFT PASS fes_map: 6 chains, 7432 flops, 1401 cycles, build 93 s, run 0 s
     SCAN SHIFT PASS fes_top: 4 chains, 4054 flops, 1484 cycles, build 49 s, run 0 s

- ``make handoff RUN=R12``: ``handoff_manifest: PASS 36 files, commit 64ef899d433b,
  run R12``. The manifest is copied to ``r12_handoff_manifest.txt``; it records each
  level's verdict line, so the top's open ``tool:`` item goes with the hand-off.

6. Pictures
===========

.. image:: img/fes_top_route_r12.png
   :width: 600

The top of run R12 after its ECO and fill.

.. image:: img/fes_map_route_r12.png
   :width: 600

.. image:: img/fes_phy_route_r12.png
   :width: 600

``fes_map`` and ``fes_phy`` of run R12 after their ECO and fill.

8. Clean Build
==============

A clean build of commit 35b32d0 (``make signoff``, its build folder empty, in a
second working copy) ran while this record was written. It built both partitions at
five threads a stage (``NUM_CORES=5``, two levels side by side) and was stopped when
the top's synthesis began; a second ``make signoff`` in the same folder found every
partition stage up to date, built the top at ten threads (``NUM_CORES=10``) and signed
off the three levels side by side (five jobs each, ``--record``)::

   SIGNOFF PASS fes_phy: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fes_map: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL fes_top (not signed off): 27 passed; failed: levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` failed with "fes_phy: no run of its own has judged this GDS" and the same for
``fes_map``: the ``signoff`` target of the Makefile starts the three levels' runs
together, and the top's run judged ``levels`` before the partitions' runs had their
verdicts. The target has to sign off the partitions first, then the top; not changed in
this run. The build was stopped after the sign-off, in its flat checks. Its ``fes_phy``
and top databases, DEFs and netlists are byte for byte this run's R12 files; its
``fes_map`` netlist is R12's, and its DEF differs only in the supply pins (section 1).
No hand-off was made from it, and it is not a release run: that is one ``make signoff``
at one pinned thread count.

9. Open
=======

- The top's ``tool:`` item on ``port_buffers`` (``signoff/pending``).
- No release run: ``make signoff`` once from a clean build with a pinned thread count.
  The clean build of section 8 took two invocations, and its top failed ``levels``
  because the Makefile signs the levels off side by side.
- The stage stamps: a stage's stamp hashes the stamp before it, not its files, and the
  supply-pin stage rewrites the ECO's files in place (section 1).
