######################################################################
Run R16: Release 1.1 from One Clean Build
######################################################################

1. What Was Run
===============

Run R16 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean clone of commit
8467e53, in a second working copy whose ``build`` folder was a link to an empty
folder, from 17:04:47 to 20:10:38 (3 h 06 min, exit status 0), at the thread counts
pinned in ``flow/flow.mk`` (five for each partition, ten for the top). It built every
level from its RTL to GDS, signed off both partitions and then the top, and ran the
scan shift test and ``make hierarchy``.

Commit 8467e53 differs from release 1.1's first build (runs R14 and R15, commits
d733dc9 and 9db8710) in one flow change: at the top, a scan link longer than 20 um
from a flop that also drives logic gets a ``BUFx2`` beside that flop (section 2). No
partition file changed, and no partition sets the new setting.

``--record`` renewed ``runs/signoff.csv`` from this run's layouts.

The stages took the times below (s, from the run's log). A build of the top alone ran
beside R16 from 17:05 to 18:14 (five threads, section 2), and the repeat of R16's top
from 18:44 to 19:39 (ten threads, at a lower priority, section 3); the partitions'
routes and the top's route and ECO were slowed by them while both ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fes_phy``
     - ``fes_map``
     - ``fes_top``
   * - Synthesis to placement (1_synth to 4_place)
     - 122
     - 288
     - 185
   * - Clock tree, global route
     - 47, 218
     - 88, 154
     - 208, 86
   * - Detailed route
     - 1,097
     - 3,113
     - 862
   * - ECO
     - 1,629
     - 1,411
     - 1,133
   * - Supply pins, GDS, views
     - 5, 4, 44
     - 7, 6, 82
     - -, 12, -

2. The Reset into ``fes_phy``
=============================

In run R15 the reset into the ``fes_phy`` copies missed its budget at SS by 0.3 ps
(``make budgets``: 200.3 ps after the partitions' mean register arrival against
200 ps). Its record put this down to the top's earlier clock. The path, read again in
flat timing on R15's sign-off extraction (``report_checks -through u_phy2/rst_n``),
showed the cause: the top's reset station for ``u_phy2``
(``u_reset.g_station[2].u_station.q$_DFF_P_``, SDFHx1) drove the scan input of
``g_register_station[3].u_response.q[26]$_DFF_P_`` 48 um away as well as its inverter
beside the partition. Its output carried 10.9 fF with a slew of 183 ps, and its clock
to output was 153.4 ps, against 92.4 to 98.0 ps for the stations of the other copies
(1.7 to 2.1 fF). The plan's 200 ps counts 84 ps of clock to output.

The scan stitcher walks each chain in bands, so such a link can be long. Of the top's
3,562 links in R15, 15 were longer than 20 um from a flop with functional loads. Commit
8467e53 lets a level set ``scan_link_buffer_um``: each such link then gets a buffer
beside its flop, placed with the flop and legalized with it, so the functional net
keeps only its own loads. The top sets 20 um and ``BUFx2_ASAP7_75t_R``. In R16 the
stitcher buffered 17 links of 21.1 to 101.2 um, listed at the end of the top's
``scan_chains.rpt``, the station for ``u_phy2`` (48.1 um) among them.

Before the release run, the top alone was built with the change from R15's power grid
in a scratch folder at five threads, on R15's partitions. Its ECO ended with setup
+30.4 ps and hold +14.7 ps at FF, and ``make budgets``' script on its flow extraction
met every budget (the reset into ``fes_phy`` 138.8 ps at SS). R16's top at ten threads
ended its ECO with the same figures.

In R16 the budget is met: 138.8 ps at SS against 200 ps, and 72.2 ps at FF
(``doc/budgets.rst``). The same path read again on R16's sign-off extraction: the
station for ``u_phy2`` is clocked at 556.1 ps, its output carries 1.4 fF and its clock
to output is 91.5 ps.

3. Repeatability
================

Both partitions of R16 gave the same files as runs R14 and R15 at every stage, from
``1_synth.v`` through ``6_final.odb``, ``6_final.def`` and ``6_final.v``, with the scan
report and the spare record; their SPEF and GDS files differ in their date fields only.
That is the third build of these partitions to repeat.

R16's top was built again from its ``3_global_place.odb`` in a folder with a longer
path (``s_repeat16_top_from_global_place_in_a_longer_folder``), from another working
copy at the same flow files, at ten threads. ``4_place.odb``, ``5_cts.odb``,
``6_global_route.odb``, ``6_1_route.odb``, ``6_final.odb``, ``6_final.def`` and
``6_final.v`` were byte-identical to the release's, and ``6_final.spef`` differed in its
``*DATE`` line alone. The top's global placement, where the spares and the scan links
are made, was not built a second time.

4. Verdicts
===========

::

   SIGNOFF PASS fes_phy: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fes_map: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN fes_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote each level's figures to ``runs/signoff.csv`` (``--record``) and
compared none. The top's ``levels`` item passed on the two partition runs. Its one
open item is the ``tool:`` item on ``port_buffers``, tried again with signoff 1.6d on
the same 2,248 ports:

::

   fail port_buffers: 2248 ports meet logic with no buffer or pad between: cli_rx_client[0],
   cli_rx_client[10], cli_rx_client[11], cli_rx_client[12], cli_rx_client[13] and 2243 more
   [open: tool: ...]

The main figures against releases 1.0 (R13) and the first build of 1.1 (R15) are
listed below (``report.json``; slack in ps, drop in % of the supply, area in um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fes_phy`` R13, R15, R16
     - ``fes_map`` R13, R15, R16
     - ``fes_top`` R13, R15, R16
   * - Setup at SS
     - +9.6, +7.6, +7.6
     - +10.9, +8.9, +8.9
     - +40.0, +24.2, +30.4
   * - Hold at FF
     - +5.3, +2.3, +2.3
     - +1.9, +1.4, +1.4
     - +15.5, +15.5, +15.5
   * - Static drop, VDD
     - 0.59, 0.60, 0.60
     - 0.55, 0.55, 0.55
     - 0.81, 0.81, 0.81
   * - Cell area
     - 2,507.8, 2,561.6, 2,561.6
     - 5,955.6, 6,104.2, 6,104.2
     - 2,825.0, 2,912.0, 2,919.4
   * - Power at TT (mW, estimate)
     - 48.3 in R15 and R16
     - 24.4 in R15 and R16
     - 225.0 in R15 and R16

The worst paths of each level at SS and FF, from its ``slack`` item:

::

   fes_phy setup/func/SS         +12.8 ps  bus_tx[2] to u_tx_overhead.tx_word[2]$_SDFF_PN0_/D
   fes_phy output_setup/func/SS   +7.6 ps  u_rx_overhead.cal_index[4]$_SDFF_PN0_/QN to dsk_frame[4]
   fes_phy hold/func/FF           +2.3 ps  scan_in[2] to u_rx_align.remaining[12]$_SDFF_PN0_/SI
   fes_map setup/func/SS          +8.9 ps  scan_in[5] to u_tx.g_position[3].g_group[2].data_q[6]$_SDFF_PN0_/SI
   fes_map hold/func/FF           +1.4 ps  scan_in[2] to u_tx.g_position[1].g_group[1].data_q[4]$_SDFF_PN0_/SI
   fes_top setup/func/SS         +30.4 ps  g_instance_station[3].u_status.q[9]$_DFF_P_/QN to u_regs.u_config_gate.u_icg/ENA
   fes_top hold/func/FF          +15.5 ps  u_regs.pace_num[5]$_SDFFE_PN1P_/QN to u_sequencer.pace_num_wide[5]$_DFF_P_/D

5. Project Checks
=================

``make signoff`` of R16 ran the scan shift test of every level and ``make hierarchy``
after the sign-off runs. The bus plan, budgets, clock report and spare report were
written on R16's sign-off outputs from the main working copy at commit 8e28135, whose
flow files are those of 8467e53, and the hand-off (``make handoff RUN=R16``) at
commit 0b10388, which holds them (``r16_handoff_manifest.txt``).

::

   SCAN SHIFT PASS fes_phy: 4 chains, 3542 flops, 1048 cycles, build 37 s, run 0 s
   SCAN SHIFT PASS fes_map: 6 chains, 7510 flops, 1414 cycles, build 89 s, run 0 s
   SCAN SHIFT PASS fes_top: 4 chains, 4096 flops, 1498 cycles, build 57 s, run 0 s
   flat_timing SS func: PASS setup 30.44 ps, hold 24.75 ps (extracted (SPEF), propagated clocks)
   flat_timing SS shift: PASS setup 64.35 ps, hold 24.75 ps (extracted (SPEF), propagated clocks)
   flat_timing FF func: PASS setup 233.95 ps, hold 5.27 ps (extracted (SPEF), propagated clocks)
   flat_timing FF shift: PASS setup 237.33 ps, hold 5.27 ps (extracted (SPEF), propagated clocks)
   clock_tree SS func: PASS insertion 556.7 ps, skew 68.2 ps, mean 519.6 ps
   clock_tree FF func: PASS insertion 369.8 ps, skew 51.5 ps, mean 349.5 ps
   slvt_share: PASS every level at most 25% SLVT
   channels: PASS widest channel 11.904 um (u_phy0 east to u_phy1), limit 12 um
   port_stubs: PASS (2248 ports, each within 2.0 um of its partition pin)
   spares: PASS every level
   bus_plan: PASS 37 routes, 71 segments traced; worst setup 66.39 ps (STS3.2), worst hold 5.27 ps (TX2.1); buses 3 cycles each way on every instance
   clock_report: agreed arrival at FF 349.5 ps within 10.1 ps (run R16)
   budgets SS func: PASS 64 port groups within their maximum budget, 6090 bits timed, 5 early under the minimum
   budgets FF func: PASS 64 port groups within their maximum budget, 6090 bits timed, 6 early under the minimum
   handoff_manifest: PASS 36 files, commit 0b103889d4ca, run R16

The clock report (``clock_report.txt``) meets every figure with the spare registers on
the tree: insertion 556.7 ps against 590 ps, skew 68.2 ps against 100 ps (61.4 ps in
R15, 48.9 ps in R13), mean arrival 519.6 ps in 520 +/- 15 ps (515.8 ps in R15), the
``fes_phy`` clock pins 4.9 ps apart against 10 ps (9.7 ps in R15) and the common trunk
189.9 ps against 150 ps. The agreed FF arrival is 349.5 ps within 10.1 ps.

The spare report found 17, 39 and 21 clusters (2.12%, 2.04% and 2.30% of the cell
area; farthest row points 18.0, 14.2 and 28.0 um) with every spare in place and wired
as inserted, the tie nets dont_touch. The placed logic cells without tap, end, fill,
decap and spare cells are 123,651 (the top 17,018, 103 more than R15's, of which 17
are the scan link buffers), 14.5% over the specification's size table of 107,997.
Pictures: ``img/fes_phy_route_r16.png``, ``img/fes_map_route_r16.png``,
``img/fes_top_route_r16.png`` and ``img/spares_*.png``.

6. Not Run or Open
==================

- The top's ``tool:`` item on ``port_buffers`` is open, and ``checks/port_stubs.tcl``
  stands in for it.
- The spare cells were not taken into use by a trial metal-only fix.
- Power was computed at TT only (estimates, on the SRAM's typical-only model).
- The partitions were not rebuilt with buffered scan links; their budgets are met
  without them.
