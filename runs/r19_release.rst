######################################################################
Run R19: Release 1.4, New Base Layers with the Multiframe Lock Repair
######################################################################

1. What Was Run
===============

Run R19 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean clone of commit
380584c, in a second working copy whose ``build`` folder was a link to an empty
folder, from 22:48:43 to 02:51:41 (4 h 03 min, exit status 0), at the thread counts
pinned in ``flow/flow.mk`` (five for each partition, ten for the top). It synthesized
and laid out every level from the release 1.4 RTL, signed off ``fes_phy``, ``fes_map``
and ``fes_top``, each as soon as its inputs were built, and ran the scan shift test,
the four-state reset test of the final netlists and ``make hierarchy``. ``--record``
wrote the rows of all three levels into ``runs/signoff.csv``.

The machine was shared during the run: development run D20 (section 8) until 00:05,
a CI dry run from 00:05 to 00:23, the metal revision trial from 00:25 to 00:34 and
``make model`` for 8 minutes. The stage times below are therefore upper bounds.

.. list-table::
   :header-rows: 1

   * - Stage (s)
     - ``fes_phy``
     - ``fes_map``
     - ``fes_top``
   * - Synthesis to placement
     - 140
     - 492
     - 282
   * - Clock tree, global route
     - 82, 772
     - 138, 554
     - 259, 111
   * - Detailed route
     - 1,821
     - 3,977
     - 987
   * - ECO
     - 2,288
     - 3,904
     - 704
   * - Supply pins, GDS, views
     - 8, 5, 56
     - 10, 8, 113
     - -, 18, -

2. What Changed in the RTL
==========================

Only ``fes_phy_rx_overhead.sv`` changed against release 1.3 (design review L7 and L8,
specification 3.4). In multiframe lock it keeps the OMF mismatches of the last 16
block 0s. A mismatch loses the lock when the frame before it or the frame 16 before it
had one, and the history starts all ones when lock is given, so one mismatch in the 16
frames after lock loses it. A lock one frame off sees a mismatch at every OMF change of
the stream, 16 frames apart, and was never lost before:

- two OMF errors 16 frames apart while a PHY looked for the change (frames 15 and 31,
  or 0 and 16) completed a candidate one frame off, and the next arm started that PHY
  one frame from the other three;
- a far-end restart whose new frame 0 came in place of the old frame 1 or 31 kept
  frame lock and left every PHY one frame off the far end, and a PHY that locked
  afresh later was armed one frame from the other three.

The acquisition and the lock latency (3 cycles from the deciding word) are unchanged,
so lock and deskew still take 174,265 cycles at 64 rounds from the best start frame
(design review M5). Each ``fes_phy`` has 16 more registers: 3,565 scan flops against
3,550 in R18 (one register of the old state went).

3. Sign-off
===========

The verdict lines of the three runs:

.. code-block:: text

   SIGNOFF PASS fes_phy: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fes_map: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN fes_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The open item of the top is its ``port_buffers`` item alone, the ``tool:`` row
``fes_top:electrical:port_buffers``. Tried again on this layout, the check reads the
same 2,248 ports that run straight onto partition pins:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 85 s
         fail port_buffers: 2248 ports meet logic with no buffer or pad between: cli_rx_client[0], ...

The scan shift test passed on every level (``fes_phy`` 4 chains of 3,565 flops,
``fes_map`` 6 chains of 7,514, ``fes_top`` 4 chains of 4,102 and the APB chain of 1,411
bits), and the four-state reset test on ``fes_phy``'s final netlist watched 2,889
registers, all known after 16 cycles of reset.

The function checks inside the run: ``fes_phy`` 15 bench items, coverage 100% / 99.5%,
mutants 100% / 90% (survivors 93, the reset of ``u_dsk_read.capturing``, and 96, the
full flag of an event counter); ``fes_map`` 100% / 100%, 90% / 80% (survivors 14, 21,
27, 90, 96, 102 and 109); ``fes_top`` 16 bench items, 99.4% / 98.7%, 93.3% / 95%
(survivors 12, 27 and 104, the saturation of a lock-loss counter). The mutants are
numbered afresh in each run, so R18's 92 and 105 are R19's 93 and 104.

The worst paths of each level's sign-off, func mode:

.. code-block:: text

   fes_phy  SS setup  +8.4 ps   bus_tx[22] -> u_tx_overhead.tx_word[22]$_SDFF_PN0_
   fes_phy  FF hold   +8.6 ps   u_regs.reg_rdata[2]$_SDFF_PN0_ -> u_regs.u_crc_errors.count[23]$_SDFFE_PP0N_
   fes_map  SS setup +10.0 ps   bus_rx_in[442] -> u_rx.port_data[0][232]$_SDFF_PN0_
   fes_map  FF hold   +1.1 ps   scan_in[0] -> g_client[14].u_context.u_rxd.count[21]$_SDFF_PN0_/SI
   fes_top  SS setup +30.3 ps   u_phy3 (scan_out[2]) -> scan_out[14]
   fes_top  FF hold  +13.4 ps   u_phy3 -> g_register_station[3].u_response.q[4]$_DFF_P_

4. Comparison with Release 1.3
==============================

The table below compares run R18 (release 1.3) with run R19 (release 1.4). Every level
is a new layout. ``fes_map``'s RTL and scripts are unchanged, and its stages repeat
R18's: the same ECO report lines and the same final slacks.

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 (release 1.3)
     - R19 (release 1.4)
   * - ``fes_phy`` setup at SS / hold at FF (sign-off)
     - +9.6 / +6.2 ps
     - +8.4 / +8.6 ps
   * - ``fes_map`` setup / hold
     - +10.0 / +1.1 ps
     - +10.0 / +1.1 ps
   * - ``fes_top`` setup / hold
     - +59.9 / +12.9 ps
     - +30.3 / +13.4 ps
   * - Flat timing ``func``: setup at SS, hold at FF
     - +16.60 / +2.18 ps
     - +16.60 / +2.14 ps
   * - Flat timing ``shift``: setup at SS, hold at FF
     - +68.07 / +3.67 ps
     - +57.32 / +2.14 ps
   * - Clock insertion, skew, mean arrival at SS
     - 548.3, 54.6, 519.3 ps
     - 567.5, 64.8, 527.7 ps
   * - Clock insertion, skew, mean arrival at FF
     - 383.3, 60.9, 349.8 ps
     - 392.6, 68.0, 352.0 ps
   * - ``fes_phy`` clock pins matched (SS, FF)
     - 9.9, 9.5 ps
     - 7.8, 6.6 ps
   * - Common trunk at SS
     - 189.6 ps
     - 195.3 ps
   * - Bus plan: worst setup, worst hold
     - +79.53 / +5.37 ps
     - +50.11 / +2.14 ps
   * - SLVT share ``fes_phy``, ``fes_map``, ``fes_top``
     - 8.8%, 13.4%, 8.1%
     - 7.5%, 13.4%, 8.1%
   * - Widest top channel
     - 11.904 um
     - 11.904 um
   * - Static drop (estimates)
     - 0.60%, 0.54%, 0.81%
     - 0.61%, 0.54%, 0.81%
   * - Logic cells placed (``fes_phy`` counted four times)
     - 125,664
     - 126,388
   * - Power at TT (estimates)
     - 48.2, 24.9, 225.0 mW
     - 48.4, 24.9, 225.7 mW

Four worst slacks fell by more than 2 ps. Each was traced:

- **Top setup (-29.6 ps).** The worst path is now ``u_phy3``'s ``scan_out[2]`` to the
  top's ``scan_out[14]`` port, timed in func as every output is. The partition's arc
  is 326 ps against 324 ps in R18's view, so the loss lies in the top: the path
  crosses it through four buffers that its repair placed (two BUFx3 at 118 ps and
  102 ps), 388 ps from the partition pin to the port. R18's report gives the
  neighbouring ports ``scan_out[12]`` and ``scan_out[13]`` of ``u_phy3`` at +66.5 ps and
  +66.3 ps, and ``scan_out[14]`` not among its worst paths.
- **Flat setup in shift (-10.8 ps).** The worst path in both runs is the ``rst_n`` port
  into the core reset synchronizer's recovery check. Its input delay counts from the
  top's register arrival, and the reference register sits at 558.8 ps at SS against
  542.5 ps in R18. The top's tree places the registers 8.4 ps later on average (mean
  527.7 ps against 519.3 ps, inside 520 +/- 15 ps), with an insertion delay of
  567.5 ps against 548.3 ps (limit 590 ps).
- **Bus plan, worst setup (-29.4 ps).** Segment ``STS3.2``, ``u_phy3``'s status station
  into ``u_deskew.period[6]``: its logic delay after the station is 449.7 ps against
  408.4 ps in R18, from the top's placement and repair of the same netlist around the
  new views. It is met by 50.1 ps, and the same path is the top's fourth worst in its
  own sign-off (+50.1 ps).
- **Bus plan, worst hold (-3.2 ps).** The worst hold moved to segment ``RSP4.1``, the
  mapper's register response into the top's station 4, at +2.14 ps. That is the flat
  worst hold in func and shift alike, which R18 gave as +2.18 ps.

``fes_phy``'s setup fell by 1.2 ps, within 2 ps, and its hold rose by 2.4 ps.

5. Hierarchy, Clock, Bus Plan and Budgets
=========================================

``make hierarchy`` passed in the run: flat timing at SS and FF in both modes, the
clock tree in both modes, the SLVT share, the top's channels (widest 11.904 um, from
``u_phy0`` east to ``u_phy1``) and the port stub check (2,248 ports, each within
2.0 um of its partition pin). The clock report at SS:

.. code-block:: text

   insertion delay          567.5  at most 590    met
   skew                      64.8  at most 100    met
   mean arrival             527.7  520 +/- 15     met
   fes_phy pin spread         7.8  at most 10     met    u_phy0 349.5 u_phy1 350.9 u_phy2 343.1 u_phy3 343.3
   common trunk             195.3  at least 150   met    clock_trunk_3/Y

The agreed FF arrival is now 352.0 ps within 10.0 ps (specification, section 12.3),
against 349.8 ps within 10.1 ps from R18. ``make budgets RUN=R19`` passed at SS and FF
(65 port groups within their maximum budget; the reset into ``fes_phy`` arrives
149.8 ps after the mean register arrival against 200 ps). ``make bus-plan`` passed:
37 routes, 71 segments, buses 3 cycles each way on every instance. The hand-off (``make handoff RUN=R19`` at
commit 5b2f027, with the generated reports committed) passed its manifest check
(36 files, ``runs/r19_handoff_manifest.txt``).

6. Spares and the Revision Fields
=================================

``make spares RUN=R19`` passed on every level: ``fes_phy`` 17 clusters (425 cells,
2.10% of its cell area, farthest row point 18.00 um), ``fes_map`` 39 (975 cells, 2.02%,
14.15 um), ``fes_top`` 21 (525 cells, 2.28%, 28.04 um). Each level's revision field
reads 0x0 from its ties, each bit driven by the TIELO of its pair with the TIEHI beside
it 0.16 um away.

7. Metal Revision Trial
=======================

``make revision-trial`` ran on R19's ``fes_phy`` (``REVISION_BASE`` the run's build),
once that level's sign-off had passed. It moved ``PHY_REVISION`` bit 0 from its TIELO
to the TIEHI beside it and routed only that net again:

.. code-block:: text

   trial: 42169 cells, each with the base's master, place, orientation and status
   REVISION READ PASS released 0, trial 1, and each fails on the other's value
   PASS  frozen       6 of 6 items passed, 46 s
   PASS  lvs          7 of 7 items passed, 53 s
   PASS  routing      6 of 6 items passed, 66 s
   OPEN  goals        2 of 4 items passed, 0 s

``goals`` is open on ``cells_added`` 1 and ``cells_removed`` 1, the two ``tool:`` rows of
``signoff/pending``, as on R18. The spare report reads the trial's field as 0x1.

8. Development Run D20
======================

D20 ran ``make signoff-fes_phy`` on commit 09369ae, the repaired RTL before the
testbenches were brought to the new rule, to see the partition close before the
release run. Its layout checks passed (setup +8.4 ps at SS, hold +8.6 ps at FF, static
drop 0.61%). Bench, coverage, mutants and gatesim failed, each on the ``multiframe``
run, whose lock reference still had the old rule ("dsk_locked 0, model 1" at cycle
64,004). Its RTL and scripts are those of R19, whose ``fes_phy`` has the same slacks
and the same ECO report lines. The ECO stage leaves four scan inputs to sign-off, as
it did in R18 (for example ``u_dsk_write.dsk_fill[9]`` SI at -12.4 ps in the flow's
view, setup 30.3 ps at SS, below the 35 ps that its hold mending needs). Sign-off,
with one corner loaded, finds every hold path of the level met by +8.6 ps or more.

9. Function Checks and CI
=========================

The benches of the run are those of the release commit, with the new cases of
``fes_phy_tb +test=omf_offset`` and ``fes_tb +restart_offset``, each seen to fail on the
RTL of release 1.3. Two hand-made variants of the new rule were seen to fail the
``fes_phy`` bench: the history bit 16 frames back taken one frame early
(``mismatch_history[14]``), and the history at lock without its oldest bit
(16'hFFFE). A third (16'h7FFF) behaves as the RTL, because the bit that it clears is
never read before it is shifted out. CI passed on commit 380584c from a clean clone
with an empty HOME in 1,068 s. ``make model`` passed on the same commit (message
model 6,471,048 states in 125 s, without the far end's cancel 1,872,384 states, pipeline
model 181,720 states, every rule turned off giving its counterexample). The model
tests pass (43, three of them new and seen to fail on the model of release 1.3).

10. Not Run or Open
===================

- The top is not signed off: its ``port_buffers`` ``tool:`` item stays open, with
  ``checks/port_stubs.tcl`` in its place.
- The trial's ``goals`` items stay open on their two ``tool:`` rows.
- Lock and deskew take 174,265 cycles at 64 rounds from the best start frame, against
  about 92,000 in the plan (design review M5).
- The top bench runs at ``NUM_CLIENTS`` = 16 only. The repaired logic is in
  ``fes_phy``, which has no client count.
- The top's bench runs took 56 s in all in CI, over sign-off's 40 s note.
- The power at SS was not computed.
