######################################################################
Run R18: Release 1.3, New Base Layers with the Receive Lock Repairs
######################################################################

1. What Was Run
===============

Run R18 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean clone of commit
cfc217b, in a second working copy whose ``build`` folder was a link to an empty
folder, from 16:54:48 to 20:29:39 (3 h 35 min, exit status 0), at the thread counts
pinned in ``flow/flow.mk`` (five for each partition, ten for the top). It synthesized
and laid out every level from the release 1.3 RTL, with fresh spares and the metal
revision cells, signed off ``fes_phy``, ``fes_map`` and ``fes_top``, each as soon as
its inputs were built, and ran the scan shift test, the four-state reset test of the
final netlists and ``make hierarchy``. ``--record`` wrote the rows of all three levels
into ``runs/signoff.csv``.

The machine was shared for the first part of the run: development run D19 (section 8)
until 17:08, a CI dry run until 17:18, and the function checks of later commits. The
stage times below are therefore upper bounds. Detailed routing of ``fes_phy`` took
1,331 s in R18 and 1,332 s in D19 on the same inputs, and every ECO report line of
``fes_phy`` read the same in both runs.

.. list-table::
   :header-rows: 1

   * - Stage (s)
     - ``fes_phy``
     - ``fes_map``
     - ``fes_top``
   * - Synthesis to placement
     - 142
     - 537
     - 381
   * - Clock tree, global route
     - 57, 277
     - 188, 325
     - 249, 84
   * - Detailed route
     - 1,331
     - 2,969
     - 1,040
   * - ECO
     - 1,673
     - 3,128
     - 886
   * - Supply pins, GDS, views
     - 6, 3, 38
     - 7, 6, 95
     - -, 15, -

The benches of the run are those of commit cfc217b. Commits bf47432 and 9b2f7d4 on the
main line add testbench cases (design review L5 and L6) and fix two seed-dependent
waits of the top bench. They change no RTL, flow or sign-off file, and the function
checks of every level pass on them (section 9).

2. What Changed in the RTL
==========================

Release 1.3 carries the remote PHY fault in the RTL and the metal revision fields, as
development run D18 did, and four repairs of the receive lock and the receive switch
(design review, section 6):

- Multiframe lock needs two OMF changes 16 frames apart with the expected OMF in every
  frame between them, and after a loss the next block 0 only gives the reference
  (``fes_phy_rx_overhead.sv``, specification 3.4). One OMF error, or two in frames next
  to each other, no longer gives a lock one frame off (L1, L2).
- A bad block 0 in two frames in a row loses frame lock (``fes_phy_rx_align.sv``), which
  leaves a lock at a rotated index after a far-end restart on the old overhead grid
  (L3).
- An arm keeps the receive switch's answer only while CA is sent or in the window after
  a core reset, so a far-end request pending across an arm can be answered (L4). The
  far-end CR counts as seen only from frames on the receive calendar in use (L5), and
  both receive calendars and ``RX_READY`` are refused in ARMED (L6)
  (``fes_top_switch.sv``, ``fes_top_deskew.sv``, ``fes_top_regs.sv``, specification 6.4).

The top's status station per PHY carries one more bit, the C of each instance's last
CRC-good frame (``oh_rx_c``), whose partition pin was already in place.

3. Sign-off
===========

The verdict lines of the three runs:

.. code-block:: text

   SIGNOFF PASS fes_phy: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fes_map: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN fes_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because ``--record`` wrote the figures. The open item of
the top is its ``port_buffers`` item alone, the ``tool:`` row
``fes_top:electrical:port_buffers``. Tried again on this layout, the check reads the
same 2,248 ports that run straight onto partition pins:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 59 s
         fail port_buffers: 2248 ports meet logic with no buffer or pad between: cli_rx_client[0], ...

Every other electrical item of the top passes, so the narrowed row (design review V2)
holds. The scan shift test passed on every level (``fes_phy`` 4 chains of 3,550 flops,
``fes_map`` 6 chains of 7,514, ``fes_top`` 4 chains of 4,102 and the APB chain of
1,411 bits), and the four-state reset test on ``fes_phy``'s final netlist watched
2,874 registers, all known after 16 cycles of reset.

The worst paths of each level's sign-off, func mode:

.. code-block:: text

   fes_phy  SS setup  +9.6 ps   u_dsk_read.bus_rx[54]$_SDFF_PN0_ -> bus_rx[54]
   fes_phy  FF hold   +6.2 ps   scan_in[3] -> u_regs.reg_rdata[9]$_SDFF_PN0_/SI
   fes_map  SS setup +10.0 ps   scan_in[0] -> g_client[14].u_context.u_rxd.count[21]$_SDFF_PN0_/SI
   fes_map  FF hold   +1.1 ps   scan_in[0] -> g_client[14].u_context.u_rxd.count[21]$_SDFF_PN0_/SI
   fes_top  SS setup +59.9 ps   _29906_ -> u_regs.read_data[8]$_DFFE_PP_
   fes_top  FF hold  +12.9 ps   phy2_rx_valid[0] -> u_phy2 (pin phy_rx_valid[0], view hold time 58.0 ps)

The scan input of the mapper that failed hold by 4.1 ps in D18 (``scan_in[2]`` into
``u_tx.g_position[4].g_group[3].data_q[10]``) was buffered at its driver by the ECO
stage's hold mending in round 1 (hold -4.0 ps at FF in the flow's view, setup 42.6 ps
at SS before, 21.5 ps after) and is no longer among the worst paths.

4. Comparison with Release 1.2
==============================

The table below compares run R17 (release 1.2) with run R18 (release 1.3). R17 signed
off release 1.1's layouts with the ECO's ``fes_phy``, so every level of R18 is a new
layout against it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 (release 1.2)
     - R18 (release 1.3)
   * - ``fes_phy`` setup at SS / hold at FF (sign-off)
     - +7.2 / +2.2 ps
     - +9.6 / +6.2 ps
   * - ``fes_map`` setup / hold
     - +8.9 / +1.4 ps
     - +10.0 / +1.1 ps
   * - ``fes_top`` setup / hold
     - +30.4 / +15.5 ps
     - +59.9 / +12.9 ps
   * - Flat timing ``func``: setup at SS, hold at FF
     - +30.44 / +5.27 ps
     - +16.60 / +2.18 ps
   * - Flat timing ``shift``: setup at SS, hold at FF
     - +64.75 / +5.27 ps
     - +68.07 / +3.67 ps
   * - Clock insertion, skew, mean arrival at SS
     - 556.7, 68.2, 519.6 ps
     - 548.3, 54.6, 519.3 ps
   * - Clock insertion, skew, mean arrival at FF
     - 369.8, 51.5, 349.6 ps
     - 383.3, 60.9, 349.8 ps
   * - ``fes_phy`` clock pins matched (SS, FF)
     - 4.9, 4.9 ps
     - 9.9, 9.5 ps
   * - Common trunk at SS
     - 189.9 ps
     - 189.6 ps
   * - Bus plan: worst setup, worst hold
     - +66.39 / +5.27 ps
     - +79.53 / +5.37 ps
   * - SLVT share ``fes_phy``, ``fes_map``, ``fes_top``
     - 9.4%, 13.9%, 7.7%
     - 8.8%, 13.4%, 8.1%
   * - Widest top channel
     - 11.904 um
     - 11.904 um
   * - Static drop (estimates)
     - 0.60%, 0.55%, 0.81%
     - 0.60%, 0.54%, 0.81%
   * - Logic cells placed (``fes_phy`` counted four times)
     - 123,651
     - 125,664
   * - Power at TT (estimates)
     - 48.3, 24.4, 225.0 mW
     - 48.2, 24.9, 225.0 mW

Four worst slacks fell by more than 2 ps:

- **Hold of the top (-2.6 ps) and flat hold in func (-3.1 ps).** Both worst paths are
  PHY receive inputs of ``u_phy2`` (``phy2_rx_valid[0]`` into its pin at the top,
  ``phy2_rx_data[38]`` into ``u_rx_align.rx_data[38]`` flat). Their external delay counts
  from the top's registers, and ``u_phy2``'s clock pin is the latest of the four
  (339.6, 341.2, 349.6 and 347.3 ps at SS). The pin spread is 9.9 ps at SS and 9.5 ps
  at FF, within its 10 ps limit but twice R17's 4.9 ps, after the top's ECO placed
  three clock delay buffers (two on the trunk) to bring the pins to the agreed arrival.
  The budgets report the same shift as the early arrival of ``phy_rx_data`` at
  ``fes_phy``, -3.1 ps at FF against +0.6 ps in R17, reported only.
- **Flat setup in func (-13.8 ps).** The worst path moved from the top into the mapper:
  ``u_map/u_rx.port_data[1][129]`` to ``u_map/u_rx.g_lane[2].g_group[0].select[7]``, 13
  cells inside ``fes_map``, +16.60 ps flat. R17 reused R16's mapper database, and R18
  lays the mapper out again. Its own sign-off reads +10.0 ps, on a scan input path, so
  the flat figure lies above the mapper's own worst path.

``fes_map``'s hold fell by 0.3 ps and the flat hold in ``shift`` by 1.6 ps, within 2 ps.

5. Hierarchy, Clock, Bus Plan and Budgets
=========================================

``make hierarchy`` passed in the run: flat timing at SS and FF in both modes, the
clock tree in both modes, the SLVT share, the top's channels (widest 11.904 um, from
``u_phy0`` east to ``u_phy1``) and the port stub check (2,248 ports, each within
2.0 um of its partition pin). The clock report at SS:

.. code-block:: text

   insertion delay          548.3  at most 590    met
   skew                      54.6  at most 100    met
   mean arrival             519.3  520 +/- 15     met
   fes_phy pin spread         9.9  at most 10     met    u_phy0 339.6 u_phy1 341.2 u_phy2 349.6 u_phy3 347.3
   common trunk             189.6  at least 150   met    clock_trunk_3/Y

The agreed FF arrival is 349.8 ps within 10.1 ps (specification, section 12.3).
``make budgets RUN=R18`` passed at SS and FF (65 port groups within their maximum
budget, one more than in R17 for the ``oh_rx_c`` pins that the top now reads; the reset
into ``fes_phy`` arrives 139.8 ps after the mean register arrival against 200 ps).

``make bus-plan`` at commit cfc217b failed: its check still expected 11 capture
registers in each status station, which now carries 12 bits. The check was
corrected (commit 2070f1d) and passed on R18's build: 37 routes, 71 segments, worst
setup +79.53 ps (``RSP3.2``), worst hold +5.37 ps (``RSP0.1``), buses 3 cycles each way
on every instance. The hand-off (``make handoff RUN=R18`` at commit 63882ee, with the
generated documents committed) passed its manifest check (36 files,
``runs/r18_handoff_manifest.txt``).

6. Spares and the Revision Fields
=================================

``make spares RUN=R18`` passed on every level with fresh spares: ``fes_phy`` 17
clusters (425 cells, 2.11% of its cell area, farthest row point 18.00 um), ``fes_map``
39 (975 cells, 2.02%, 14.15 um), ``fes_top`` 21 (525 cells, 2.29%, 28.04 um). Each
level's revision field reads 0x0 from its ties: every bit is driven by the TIELO of its
pair, FIRM and dont_touch on a dont_touch net that reaches its read register, with the
TIEHI beside it 0.16 um away.

7. Metal Revision Trial
=======================

``make revision-trial`` ran on R18's released ``fes_phy`` (``REVISION_BASE`` the run's
build). It moved ``PHY_REVISION`` bit 0 from its TIELO to the TIEHI beside it and
routed only that net again:

.. code-block:: text

   trial: bit 0 net u_regs.phy_revision\[0\] moves from u_regs.u_revision.g_bit\[0\].u_tie/L to u_regs.u_revision.g_bit\[0\].u_opposite/H, loads _16692_/B
   trial: wiring of 367 clock nets unchanged
   trial: 42353 cells, each with the base's master, place, orientation and status
   REVISION READ PASS released 0, trial 1, and each fails on the other's value
   PASS  frozen       6 of 6 items passed, 34 s
   PASS  lvs          7 of 7 items passed, 39 s
   PASS  routing      6 of 6 items passed, 50 s
   OPEN  goals        2 of 4 items passed, 0 s

The spare report reads the trial's field as 0x1. ``goals`` is open on
``cells_added`` 1 and ``cells_removed`` 1, the two ``tool:`` rows of
``signoff/pending``: a tie with an open output is written without pins in sign-off's
netlists. The trial script's comparison of all 42,353 cells stands in for them, and
``cells_moved`` and ``cells_resized`` pass.

8. Development Run D19
======================

D19 laid the partitions out on the repaired ``fes_phy`` RTL (commit 3ca4415; ``fes_map``
from 9f582c7, whose mapper files are the same) before the release run, to see the
partitions close early. ``fes_phy`` reached its final database and passed 25 sign-off
checks, among them slack, routing, DRC, LVS and IR, before the run was stopped for the
release run at 17:08 with gatesim and mutants unfinished. ``fes_map`` was stopped in
its ECO stage. Its stages repeat in R18: the same route time and the same ECO report
lines for ``fes_phy``.

9. Function Checks After the Run
================================

On commit 9b2f7d4, with the bench cases added after the run, ``make function``'s
checks passed on every level: ``fes_phy`` 12 runs, coverage 100% / 99.5%, mutants 100% /
90% (survivors 92 and 96); ``fes_map`` 100% / 100%, 90% / 80% (survivors 14, 21, 27,
90, 96, 102 and 109); ``fes_top`` 12 runs, 99.4% / 98.7%, 93.3% / 95% (survivors 12, 27
and 105). The survivor of ``fes_phy`` that the repair brought (20, ``omf_seen`` out of
reset set) is caught by the ``reset`` run since commit c94e694. CI passed on commit
9b2f7d4 from a clean clone with an empty HOME in 929 s. The Murphi models passed on
commit 7487ae9 (``make model``: message model 6,471,048 states in 116 s, without the
far end's cancel 1,872,384 states in 26 s, pipeline model 181,720 states in 57 s), and
every rule turned off gave its counterexample.

10. Not Run or Open
===================

- The top is not signed off: its ``port_buffers`` ``tool:`` item stays open, with
  ``checks/port_stubs.tcl`` in its place.
- The trial's ``goals`` items stay open on their two ``tool:`` rows.
- The bench cases added after cfc217b ran in the function checks and CI, not in the
  release run's sign-off.
- The power at SS was not computed.
