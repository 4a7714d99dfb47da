######################################################################
Run D18: First Layout of Release 1.3
######################################################################

1. What Was Run
===============

Run D18 is one ``make signoff`` of a clone of commit ce239bb (the release 1.3 RTL with
the metal revision cells), started at 02:58 with an empty build folder apart from the
synthesis and floorplan stages of a first attempt at commit 820ca67, whose power grid
stage stopped on the revision cells' names (the database escapes their brackets). The
clone was moved to commit 6aefbed before any sign-off run began, so the sign-off runs
read the release 1.3 testbenches; the flow files are those of ce239bb. It is a
development run: it is not the release run of release 1.3, and its figures are not
release figures.

Two of its results changed the ECO stage. Each change was then tried on a copy of
D18's routed database of the level (``6_1_route.odb``), with the ECO stage alone at the
pinned five threads (section 4).

2. Partitions
=============

The revision cells were placed as planned: four tie pairs in one row beside the read
logic of each level, 0.16 um between each tie and its opposite, fixed and dont_touch
from the power grid stage to the final database (the spare report of section 5).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Cell area (um2)
     - Verdict
   * - fes_phy (R17, fes_phy_rpf)
     - +7.2
     - +2.2
     - 0.60%
     - 2,561.6
     - PASS
   * - fes_phy (D18)
     - +10.0
     - +3.2
     - 0.57%
     - 2,562.7
     - FAIL: routing and lvs, one short
   * - fes_map (R17)
     - +8.9
     - +1.4
     - 0.55%
     - 6,104.2
     - PASS
   * - fes_map (D18)
     - +10.1
     - -4.1
     - 0.54%
     - 6,176.1
     - FAIL: slack (hold), record

Every other check of both partitions passed, bench, coverage and mutants on the
release 1.3 benches among them (``fes_phy`` 12 runs, 100% / 99.5%, mutants 100% /
90%; ``fes_map`` 100% / 100%, 90% / 80%). The ``record`` failure of ``fes_map`` is the
comparison of its power and wire length with R17's recorded figures, since D18 ran
without ``--record``; the release run renews them.

Short in fes_phy
----------------

Sign-off's routing and LVS checks found one short on M2 at (75.5, 88.3) um, between
the clock leaf ``clock_ring_gu_regs_g_slot__6___u_rx_gate_u_icg_root_clk`` and
``net5181``, the net of a hold buffer that the ECO's second round added on a scan input.
The round holds every untouched clock net as fixed metal. Its detailed router kept one
violation through twenty iterations and reported none at its last, and the router's own
rule check (``drt::check_drc``) finds the short on the final database as written.

    fail rules/Short/M2: 1 in .../routing/violations.txt: clock_ring_gu_regs_g_slot__6___u_rx_gate_u_icg_root_clk and net5181 at 75.505 88.335 um

The ECO stage now checks every round's routed database for shorts in a session of its
own (``flow/scripts/route_check.tcl``) and routes the nets of each short again, a held
clock net among them, in a new session. Run inside the round's session, the same check
missed the short. Only shorts are taken, since the check also reports spacing and
end-of-line markers (95 on D18's ``fes_phy``) on non-default-rule and SRAM pin shapes
that the router and sign-off read as clean.

Hold in fes_map
---------------

Sign-off failed hold at FF by 4.1 ps on one endpoint in both modes:

    fail hold/func/FF: -0.00414 ns (at least 0), scan_in[2] to u_tx.g_position[4].g_group[3].data_q[10]$_SDFF_PN0_/SI; 1 of 15075 endpoints miss

The flow saw the same figure (-4.0 ps) and its hold repair gave up on that endpoint in
both rounds (RSZ-0064), though the path had 42.6 ps of setup at SS. The first register
of scan chain 2 stands 62 um from its port, on a leaf whose clock arrives 27 ps after
the register that the port delay refers to. The ECO stage now gives each endpoint that
the repair leaves short of the hold margin a buffer at its pin while its setup slack at
SS stays above 30 ps (``mend_hold`` in ``flow/scripts/eco.tcl``). In a session on D18's
final ``fes_map`` one BUFx2 took the endpoint from -4.0 to +4.2 ps at FF and its setup
from 42.6 to 21.6 ps at SS (wire of the new nets not yet routed).

3. Top
======

The top's flow ran to its ECO stage on D18's partition views (global placement 347 s,
route 1,636 s) and was stopped there at 06:46, to give the machine to the trials of
section 4. Its layout therefore has no sign-off run, the port buffer ``tool:`` item
was not tried again, and no flat check ran. The spare report of section 5 reads the
top's placed database.

4. ECO Stage Trials
===================

The changed ECO stage (``flow/scripts/eco.tcl``, ``flow/scripts/route_check.tcl``) was
run on copies of D18's ``6_1_route.odb`` of each partition, one ECO stage a level at
five threads, outside ``make`` (the build folders under ``/var/cache`` were not kept).

The trials, in order:

1. ``fes_phy``, the check inside the round's session (commit 965b231): the round's
   check read 0 shorts while the same check on the written database found one, and the
   final report then stopped on a ``report_checks`` redirection (STA-0515). The check
   moved to a session of its own (``route_check.tcl``, commit c26f2ac).
2. ``fes_map``, buffer at the register (c26f2ac): ``mend_hold`` buffered the scan input
   of section 2 (-4.0 ps at FF, +42.6 ps at SS), but the buffer took the 62 um wire's
   82 ps slew at its input and the routed round read -2.4 ps of setup on that path at
   SS. The buffer now stands at the net's driver and needs 35 ps of setup (725f968).
3. ``fes_phy`` (c26f2ac): round 1 found one short in its routed database, on the same
   clock leaf and the net of the hold buffer there (``net5181``), went on in a new
   session with those two nets routed again, and the check of that route read 0
   shorts, with every other clock net's wiring unchanged. The session of round 2 then
   read the resume settings of its parent and resumed round 1 a second time, and the
   trial was stopped. A round's own session now clears them (4190f58).
4. ``fes_phy`` and ``fes_map`` on 725f968: see section 6.

5. Revision Cells and the Metal Revision Trial
==============================================

The spare report with its revision section (``checks/spares.py``) passed on D18's final
``fes_phy`` and ``fes_map`` and on the top's placed database. Every bit is driven by its
TIELO, 0.16 um from its TIEHI, and reaches its read register (after 5 to 7 cells in
``fes_phy``, 1 in ``fes_map``, 4 to 5 in the top):

    fes_phy: PASS 17 clusters, 425 cells, farthest row point 19.08 um from a tiehi spare (limit 20 um), revision field 0x0
    fes_map: PASS 39 clusters, 975 cells, farthest row point 14.15 um from a sdfh spare (limit 20 um), revision field 0x0
    fes_top: PASS 21 clusters, 525 cells, farthest row point 28.04 um from a tiehi spare (limit 30 um), revision field 0x0

``make spares-damage`` on D18's final ``fes_phy`` wrote ten damaged copies and the
report judged each as expected (nine failures and the intact copy passing), for
example:

    tie_placed     bit 0 tie PLACED           expected   FAIL revision bit 0: u_tie is PLACED, not FIRM or LOCKED
    net_free       bit 2 net not dont_touch   expected   FAIL revision bit 2: net u_regs.phy_revision[2] is not dont_touch
    opposite_far   bit 3 opposite 20 um away  expected   FAIL revision bit 3: opposite u_opposite is 20.16 um from u_tie, over 10 um
    folded         bit 0 net on a new TIELO   expected   FAIL revision bit 0: no tie of the pair drives a load, so the bit is a folded constant
    damage_revision: PASS 10 cases judged as expected

The same ten cases were judged as expected on D18's final ``fes_map`` and the top's
placed database.

The metal revision trial (``make revision-trial``) ran once on a copy of D18's final
``fes_phy``, which is not a released layout. It moved ``u_regs.phy_revision[0]`` from
``u_tie`` (TIELO) to ``u_opposite`` (TIEHI) and routed that net alone. The trial script
found none of 42,189 cells changed in master, place or orientation and the wiring of
375 clock nets unchanged, and the spare report read the trial's field as 0x1. The
gate-level read of ``PHY_REVISION`` gave 0 on D18's netlist and 1 on the trial's, and
each run failed when it expected the other value. Sign-off on the trial
(``--only frozen,goals,routing,lvs``) gave:

    PASS  frozen  base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes each
    FAIL  goals   cells_added 1, cells_removed 1, cells_moved 0, cells_resized 0; nets_rerouted = 1
    FAIL  routing rules/Short/M2: clock_ring_gu_regs_g_slot__6___u_rx_gate_u_icg_root_clk and net5181 at 75.505 88.335 um
    FAIL  lvs     shorts: the same pair

The short is D18's own (section 2); the trial rerouted only the bit net. The goals
count the two ties whose connections moved: in the netlists that sign-off writes for
its frozen comparison, a tie with an open output has no pins, so the TIEHI that gains
the net reads as added and the TIELO that loses it as removed, while the COMPONENTS of
its start and final DEF are identical. The two counts stand as ``tool:`` rows
(``fes_phy_revision:goals:cells_added`` and ``cells_removed``), with the trial
script's comparison of every cell in their place. The trial on a released ``fes_phy``
is still to be made.

6. Trials on Commit 725f968
===========================

``fes_phy`` (the ECO stage of commit 725f968 with the fix of 4190f58 read by its later
sessions): round 1 put two ``mend_hold`` buffers on scan inputs of the feedthrough
(-16.4 and -10.8 ps at FF in the flow's view, whose chip-input holds are 23 ps early;
setup +39.1 and +41.8 ps at SS) and left ``u_regs.reg_rdata[5]`` (setup +30.4 ps) to
the repair. Its check found the same short as D18 and the round went on in a new
session with the two nets routed again; the check after that route read 0 shorts,
with the wiring of the 374 untouched clock nets unchanged. Round 2 ran in a session
of its own and changed 3 cells, and the stage ended with exit status 0:

    6_final at SS: setup 10.1 ps, hold 12.8 ps
    6_final at FF: setup 77.7 ps, hold -19.4 ps

The FF hold is the flow's view with the chip inputs 23 ps early, as in R17 (-21.7 ps)
and D18 (-19.4 ps); sign-off keeps the SDC's zero. The router's check on the final
database reads no short (88 markers of the other kinds, as on D18). No sign-off run
was made on this database. Its routed layout is ``img/fes_phy_route_d18.png``
(the eight deskew SRAMs in the middle, the logic round them).

``fes_map`` (725f968): round 1 buffered the scan input of section 2 at its driver. The
buffer then drove the 62 um wire, the register's scan input saw the slow slew, and its
setup time rose by 19 ps, so the routed round read -7.2 ps of setup on that path at SS
(hold +0.9 ps at FF). Round 2 then repaired that setup with 2 cells changed, and its
routed and extracted block read:

    6_eco_2 at SS: setup 10.0 ps, hold 5.0 ps
    6_eco_2 at FF: setup 70.4 ps, hold 0.9 ps

with no short in either round. The stage's fill and final reports had not ended when
this record was written, and no sign-off run was made on it, so the hold of
``fes_map``'s ``scan_in[2]`` path is closed only in the flow's view (which read D18's
miss as -4.0 ps where sign-off read -4.1 ps). A buffer at either end of the 62 um wire
cost the path 45 to 50 ps of setup at SS for about 8 ps of hold at FF before round 2
recovered it.
