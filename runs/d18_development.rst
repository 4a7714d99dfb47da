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
