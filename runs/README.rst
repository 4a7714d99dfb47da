###############################
Manaslu-FES Implementation Runs
###############################

1. Run Table
============

Every run that decided something is listed below, newest last. Figures are at the
slow corner (SS, 0.63 V, 100 C) with 5% derate and the specification's uncertainty,
with ideal clocks before the clock tree. Figures that involve the SRAM rest on its
typical-only timing model and are estimates. "GR" marks figures with global-route
parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - GR overflow
     - DRC
     - Cell area (um2)
   * - P1
     - fes_phy
     - 1667609
     - placement
     - -7.1, GR -249
     - -21.9, GR -59,678
     - not run
     - 411
     - not run
     - 4,919 (synthesis, SRAMs included)
   * - P1
     - fes_map
     - 1667609
     - placement
     - 0.0, GR -44
     - 0.0, GR -2,065
     - not run
     - 0
     - not run
     - 4,702 (synthesis)
   * - P1
     - fes_top
     - 1667609
     - placement
     - 0.0, GR 0.0
     - 0.0, GR 0.0
     - not run
     - 0
     - not run
     - 2,489 (synthesis, own cells)
   * - R2
     - fes_phy
     - fa217c0
     - GDS and views
     - SS -26.2, FF +38.7
     - SS -878.6
     - SS +26.1, FF -11.3
     - 0
     - 0 (router)
     - 5,704
   * - R2
     - fes_map
     - fa217c0
     - GDS and views
     - SS +3.5, FF +45.7
     - 0
     - SS -18.9, FF -14.5
     - 0
     - 0 (router)
     - 5,944
   * - R2
     - fes_top
     - fa217c0
     - clock tree
     - +20.6
     - 0
     - -32.7
     - not routed
     - not run
     - 56,473 (with partitions)
   * - R3
     - fes_phy
     - 241d116
     - GDS and views (S2 sign-off)
     - S2 -109.4
     - S2 -8,602
     - S2 FF -8.7
     - 6 before repair
     - 0
     - 2,667 and SRAMs
   * - R3
     - fes_map
     - 241d116
     - GDS and views (S2 sign-off)
     - S2 -2.1
     - S2 -2.1
     - S2 FF -1.2
     - 0
     - 0
     - 5,913
   * - S2
     - fes_top
     - 019d6fc
     - GDS, ``make signoff``
     - -13.8
     - -14.6
     - FF -4.3
     - 0
     - 0
     - 2,845 own cells
   * - R4
     - fes_top
     - 27ab122
     - GDS, partial sign-off
     - +6.9 (flow)
     - not run
     - SS -6.2, FF -8.9 (flow)
     - 0
     - 0
     - not measured
   * - R5
     - fes_phy
     - e2b8e04
     - detailed route, not converged at landing
     - GR -35.8
     - GR -269.5
     - GR +6.1
     - 13 after repair
     - 43 router markers after 16 passes
     - not measured
   * - R5
     - fes_map
     - e2b8e04
     - detailed route, not converged at landing
     - GR -55.0 (scan inputs)
     - GR -77.0
     - GR +5.2
     - 0
     - 154 router markers after 22 passes
     - not measured
   * - R6
     - fes_phy
     - 8aa498c
     - timing views; sign-off
     - -7.8 (sign-off; bus_tx ports)
     - -13.7 (sign-off)
     - pass
     - not read
     - 1 short at an SRAM pin (sign-off routing check)
     - 2,490.5 (sign-off)
   * - R6
     - fes_map
     - 8aa498c
     - timing views; sign-off
     - -1.8 (sign-off; scan path to scan_out[5])
     - -2.1 (sign-off)
     - pass
     - not read
     - 0
     - not measured
   * - R7
     - fes_phy
     - 23bd6dd
     - ECO on the R6 route; sign-off PASS
     - +8.0 (sign-off)
     - 0
     - +4.7 (sign-off)
     - not read
     - 0
     - 2,490.0 (sign-off)
   * - R7
     - fes_map
     - 9d896a4
     - ECO on the R6 route; sign-off PASS
     - +3.4 (sign-off)
     - 0
     - +8.1 (sign-off)
     - not read
     - 0
     - 5,819.9 (sign-off)
   * - R7
     - fes_top
     - 31750e0
     - global route, stopped in setup repair at landing
     - GR -1,286.8 (repair_timing's first pass)
     - not read
     - GR -20.0 (520 endpoints)
     - 0
     - not run
     - not read
   * - R8
     - fes_top
     - 26108a8
     - GDS; sign-off OPEN (ir, electrical)
     - +30.7 (sign-off); flat -116.1 at SS
     - 0 (sign-off); flat -541.7
     - +1.3 (sign-off); flat -16.1 at FF
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,811.2 (sign-off)
   * - R9
     - fes_phy
     - 4186335
     - ECO with chip-input hold, supply pins at the crossings; sign-off PASS
     - +9.7 (sign-off)
     - 0
     - +5.4 (sign-off)
     - not read
     - 0
     - 2,503.4 (sign-off)
   * - R9
     - fes_map
     - 67d2612
     - ECO (as in R7), supply pins at the crossings; sign-off PASS
     - +3.4 (sign-off)
     - 0
     - +8.1 (sign-off)
     - not read
     - 0
     - 5,819.9 (sign-off)
   * - R9
     - fes_top
     - 7e9f74f
     - GDS; sign-off OPEN (slack: hold on client ports; electrical: tool item)
     - +21.3 (sign-off); flat -123.3 at SS
     - 0 (sign-off); flat -422.5
     - -3.8 (sign-off, 65 client ports onto u_map); flat -12.7 at FF
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,866.0 (sign-off)
   * - R10
     - fes_map
     - a3f38c0, e8d4e58
     - three rebuilds from the clock tree stage with the client-input hold repair;
       sign-off FAIL (slack) on the last two
     - -12.4 (sign-off, ``scan_out[5]``); GR -15.4
     - -18.6 (sign-off)
     - +2.3 (sign-off, last attempt)
     - 0
     - 0
     - 5,902.8 (sign-off, last attempt)
   * - R11
     - fes_map
     - 4d9068f
     - floorplan to GDS, south pins in PHY order; sign-off OPEN (slack)
     - -0.35 (sign-off); GR +1.6
     - -0.35 (sign-off)
     - -1.1 (sign-off)
     - 0
     - 0
     - 5,953.5 (sign-off)
   * - R11
     - fes_top
     - 4d9068f
     - detailed route; the ECO stopped in its second round (clock wiring changed)
     - +26.8 (ECO round 1); GR +8.9
     - not read
     - +14.4 at FF (ECO round 1)
     - 0
     - 0 (detailed route)
     - not read
   * - R12
     - fes_phy
     - 62661a3
     - ECO again on R9's route, GDS; sign-off PASS
     - +9.6 (sign-off)
     - 0 (sign-off)
     - +5.3 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,507.8 (sign-off)
   * - R12
     - fes_map
     - 62661a3
     - ECO again on R11's route, GDS; sign-off PASS
     - +10.9 (sign-off)
     - 0 (sign-off)
     - +1.9 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 5,955.6 (sign-off)
   * - R12
     - fes_top
     - e6d78cf
     - floorplan to GDS; sign-off OPEN (electrical: tool item); flat, clock, bus plan,
       budgets and hand-off pass
     - +40.0 (sign-off); flat +29.8
     - 0 (sign-off); flat 0
     - +15.5 (sign-off); flat +3.5 at FF
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,825.0 (sign-off)
   * - R13
     - fes_phy
     - b8725f4
     - release 1.0: one ``make signoff`` from an empty build; sign-off PASS
     - +9.6 (sign-off)
     - 0 (sign-off)
     - +5.3 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,507.8 (sign-off)
   * - R13
     - fes_map
     - b8725f4
     - release 1.0, same run; sign-off PASS
     - +10.9 (sign-off)
     - 0 (sign-off)
     - +1.9 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 5,955.6 (sign-off)
   * - R13
     - fes_top
     - b8725f4
     - release 1.0, same run; sign-off OPEN (electrical: tool item); flat, clock, bus
       plan, budgets and hand-off pass
     - +40.0 (sign-off); flat +29.8
     - 0 (sign-off); flat 0
     - +15.5 (sign-off); flat +3.5 at FF
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,825.0 (sign-off)
   * - R14
     - fes_phy
     - d733dc9
     - release 1.1, first run: spares, from an empty build; sign-off PASS
     - +7.6 (sign-off)
     - 0 (sign-off)
     - +2.3 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,561.6 (sign-off, 54.3 of spares)
   * - R14
     - fes_map
     - d733dc9
     - release 1.1, same run; sign-off PASS
     - +8.9 (sign-off)
     - 0 (sign-off)
     - +1.4 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 6,104.2 (sign-off, 124.5 of spares)
   * - R14
     - fes_top
     - d733dc9
     - release 1.1, same run; sign-off FAIL on routing (one M2 spacing fault beside
       ``u_phy0``), stopped during its last checks
     - +36.0 (ECO)
     - not read
     - +14.9 at FF (ECO)
     - 0
     - 1 (sign-off routing)
     - not read
   * - R15
     - fes_top
     - 9db8710
     - release 1.1: ``make signoff`` again in R14's build, the top rebuilt from its
       floorplan with its west ports moved, the partitions up to date and signed off
       again; sign-off OPEN (electrical: tool item); flat, clock, bus plan, spares and hand-off pass, budgets miss 0.3 ps at SS
     - +24.2 (sign-off); flat +24.2
     - 0 (sign-off); flat 0
     - +15.5 (sign-off); flat +5.9 at FF
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,912.0 (sign-off, 67.1 of spares)
   * - R16
     - fes_phy
     - 8467e53
     - release 1.1: one ``make signoff`` from an empty build; the same files as R14 at
       every stage; sign-off PASS
     - +7.6 (sign-off)
     - 0 (sign-off)
     - +2.3 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,561.6 (sign-off, 54.3 of spares)
   * - R16
     - fes_map
     - 8467e53
     - release 1.1, same run; the same files as R14 at every stage; sign-off PASS
     - +8.9 (sign-off)
     - 0 (sign-off)
     - +1.4 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 6,104.2 (sign-off, 124.5 of spares)
   * - R16
     - fes_top
     - 8467e53
     - release 1.1, same run, with buffered long scan links; sign-off OPEN (electrical:
       tool item); flat, clock, bus plan, budgets, spares and hand-off pass; repeated
       byte for byte from its global placement in a second folder
     - +30.4 (sign-off); flat +30.4
     - 0 (sign-off); flat 0
     - +15.5 (sign-off); flat +5.3 at FF
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,919.4 (sign-off, 67.1 of spares)

   * - R17
     - fes_phy_rpf
     - 0bb51c1
     - release 1.2: the remote PHY fault in metal on R16's fes_phy, 12 spares, 36 nets
       rerouted, every cell where it was; one ``make signoff`` from an empty build;
       sign-off PASS
     - +7.2 (sign-off)
     - 0 (sign-off)
     - +2.2 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,561.6 (sign-off, 54.3 of spares)
   * - R17
     - fes_map
     - 0bb51c1
     - release 1.2, same run; the same files as R16; sign-off PASS
     - +8.9 (sign-off)
     - 0 (sign-off)
     - +1.4 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 6,104.2 (sign-off, 124.5 of spares)
   * - R17
     - fes_top_rpf
     - 0bb51c1
     - release 1.2, same run; R16's database on the ECO's views, GDS merged again;
       sign-off OPEN (electrical: tool item); flat, clock, bus plan, budgets and spares
       pass; port stub check failed in the run on the report's name, passes at 73cae89
     - +30.4 (sign-off); flat +30.4
     - 0 (sign-off); flat 0
     - +15.5 (sign-off); flat +5.3 at FF
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,919.4 (sign-off, 67.1 of spares)
   * - D18
     - fes_phy
     - ce239bb
     - release 1.3 development run (RTL with the remote PHY fault and the revision
       field); sign-off FAIL on routing and lvs, one M2 short at a held clock leaf
       that the ECO's router reported as clean
     - +10.0 (sign-off)
     - 0 (sign-off)
     - +3.2 (sign-off)
     - 0
     - 1 short (sign-off routing and LVS)
     - 2,562.7 (sign-off)
   * - D18
     - fes_map
     - ce239bb
     - same run; sign-off FAIL on hold at FF (scan_in[2] into a scan input, which the
       repair gave up on) and on the record's comparison with R17
     - +10.1 (sign-off)
     - 0 (sign-off)
     - -4.1 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 6,176.1 (sign-off)
   * - D18
     - fes_top
     - ce239bb
     - same run; stopped in its ECO stage to free the machine for the ECO trials
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
   * - D19
     - fes_phy
     - 3ca4415
     - development run of release 1.3 with the receive lock repairs, partitions
       only; sign-off passed the 25 checks that ended before the run was stopped
       for the release run (gatesim and mutants unfinished); every stage repeats
       in R18
     - +9.6 (sign-off)
     - 0 (sign-off)
     - +6.2 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,576.1 (sign-off)
   * - D19
     - fes_map
     - 9f582c7
     - same run, started before the repairs (the mapper's files are the same);
       stopped in its ECO stage for the release run
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not reached
   * - R18
     - fes_phy
     - cfc217b
     - release 1.3: new base layers with the remote PHY fault, the metal revision
       field and the receive lock repairs; one ``make signoff`` from an empty
       build; sign-off PASS
     - +9.6 (sign-off)
     - 0 (sign-off)
     - +6.2 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,576.1 (sign-off, 54.3 of spares)
   * - R18
     - fes_map
     - cfc217b
     - release 1.3, same run; sign-off PASS
     - +10.0 (sign-off)
     - 0 (sign-off)
     - +1.1 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 6,176.1 (sign-off, 124.5 of spares)
   * - R18
     - fes_top
     - cfc217b
     - release 1.3, same run; sign-off OPEN (electrical: port_buffers tool item);
       flat, clock, spares, budgets, bus plan (check corrected at 2070f1d) and
       hand-off pass
     - +59.9 (sign-off); flat +16.6
     - 0 (sign-off); flat 0
     - +12.9 (sign-off); flat +2.2 at FF
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,931.0 (sign-off, 67.1 of spares)
   * - D20
     - fes_phy
     - 09369ae
     - development run of release 1.4 with the multiframe lock repair, before
       the benches took the new rule; layout checks pass, bench, coverage,
       mutants and gatesim fail on the old ``multiframe`` reference; its
       layout repeats in R19
     - +8.4 (sign-off)
     - 0 (sign-off)
     - +8.6 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,587.7 (sign-off)
   * - R19
     - fes_phy
     - 380584c
     - release 1.4: new base layers with the multiframe lock repair; one
       ``make signoff`` from an empty build; sign-off PASS
     - +8.4 (sign-off)
     - 0 (sign-off)
     - +8.6 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,587.7 (sign-off, 54.3 of spares)
   * - R19
     - fes_map
     - 380584c
     - release 1.4, same run; sign-off PASS; every stage repeats R18
     - +10.0 (sign-off)
     - 0 (sign-off)
     - +1.1 (sign-off)
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 6,176.1 (sign-off, 124.5 of spares)
   * - R19
     - fes_top
     - 380584c
     - release 1.4, same run; sign-off OPEN (electrical: port_buffers tool item);
       flat, clock, spares, budgets, bus plan and hand-off pass
     - +30.3 (sign-off); flat +16.6
     - 0 (sign-off); flat 0
     - +13.4 (sign-off); flat +2.1 at FF
     - 0
     - 0 (sign-off DRC, routing and LVS pass)
     - 2,936.4 (sign-off, 67.1 of spares)

2. Records
==========

Each run that decided something has a short record: ``p1_first_placement.rst``
(the first full-size synthesis and placement of every level) ``f1_function.rst`` (testbenches, coverage and mutants of every level),
``r2_partition_route.rst`` (partitions routed to GDS, the top's clock tree),
``s1_partition_signoff.rst`` (the first whole sign-off run of both partitions),
``r3_partition_eco.rst`` (partitions rebuilt with the ECO stage, their run S2) and
``s2_signoff.rst`` (the top routed, ``make signoff`` on every level, flat timing, and the rebuilt top of run R4) and
``r5_registered_reset.rst`` (both partitions rebuilt on the registered reset, trials of the
partition clock tree and of an ECO that keeps wires) and ``r6_ring_tree.rst`` (the
``fes_phy`` ring tree, the clock rule at the layers' own width, the ECO margins, both
partitions signed off and the top rebuilt on them) and ``r7_incremental_eco.rst`` (the
ECO that reroutes only changed nets, both partitions to SIGNOFF PASS, the top's rebuild
to global route) and ``r8_top_signoff.rst`` (the top rebuilt, routed and signed off on
the R7 partitions, flat timing and the clock tree on every level's sign-off extraction) and
``r9_supply_pins.rst`` (partition supply pins at the crossings with the top's grid, the
partitions' repair of chip-input hold, both partitions signed off, the top rebuilt) and
``r10_band_and_hold.rst`` (the top band's tracks, global-route experiments, the mapper's
client-input hold repair from its clock tree stage) and ``r11_mapper_pins.rst`` (the
mapper with its south pins in PHY order, signed off open, and the top on it up to its
ECO) and ``r12_eco_constraints.rst`` (the ECO on sign-off's port references, every
level signed off, flat timing, clock, bus plan, budgets and hand-off on the signed-off
layouts) and ``r13_release.rst`` (release 1.0: one ``make signoff`` from an empty
build, every level signed off, its flat checks and hand-off) and ``r15_release.rst``
(release 1.1 in runs R14 and R15: spare cells in every level, repeatable placement, tie
cells of the partition pins, the top's west ports, every level signed off again) and
``r16_release.rst`` (release 1.1 from one ``make signoff`` of an empty build, the
reset station's scan link, the repeat of the top) and ``r17_release.rst`` (release
1.2: the remote PHY fault as a metal-only change on the spares of ``fes_phy``) and
``d18_development.rst`` (the first layout of release 1.3, the ECO stage's check for
shorts and its hold mending, the first metal revision trial) and ``r18_release.rst``
(release 1.3 with the receive lock repairs, one ``make signoff`` from an empty build,
its comparison with release 1.2, the metal revision trial and development run D19) and
``r19_release.rst`` (release 1.4 with the multiframe lock repair, one ``make signoff``
from an empty build, its comparison with release 1.3, the metal revision trial and
development run D20). ``clock_report.txt`` is the clock tree excerpt and
``spare_report.txt`` the spare report of run R19, and ``r12_handoff_manifest.txt``,
``r13_handoff_manifest.txt``, ``r15_handoff_manifest.txt``, ``r16_handoff_manifest.txt``,
``r17_handoff_manifest.txt``, ``r18_handoff_manifest.txt`` and
``r19_handoff_manifest.txt`` the manifests of the hand-offs of runs R12, R13, R15, R16,
R17, R18 and R19. The layout pictures of the placed and routed levels are in ``img/``.

3. RTL Freeze
=============

The RTL is frozen at commit b73064e, whose last change keeps the status flag
``dsk_rd_mfs`` in a register of its own (run S1). Runs R3 and S2 use it, and
coverage of every level runs in CI (``make ci``) from the freeze on. The top's outline
that follows from the frozen partitions is derived in the specification, section 11.1
(Outline and area).

The RTL was changed after the freeze at commit 2998395, because run S2 showed that a
reset reaching thousands of flops and every clock gate enable in one cycle cannot
close at 941 ps (``fes_phy`` setup -109.4 ps on 454 endpoints). The change registers
the reset by region at every level and closes review finding M4 in the switch. The
benches of every level were run again with coverage and mutants on it (commit f3c8e0b).
