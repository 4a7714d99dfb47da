######################################################################
Run R17: Release 1.2, the Remote PHY Fault in Metal
######################################################################

1. What Was Run
===============

Run R17 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean clone of commit
0bb51c1, in a second working copy whose ``build`` folder was a link to an empty
folder, from 22:02:30 to 01:10:55 (3 h 08 min, exit status 2, section 4), at the thread
counts pinned in ``flow/flow.mk`` (five for each partition and for the ECO, ten for
the top). It built release 1.1 from its committed RTL and scripts, applied the patches
of ``eco/rpf/`` to a copy of the sources, synthesized the patched RTL with the base's
settings, made the change on the base's final ``fes_phy`` in metal, and signed off
``fes_phy_rpf``, ``fes_map`` and ``fes_top_rpf``, each as soon as its inputs were
built. The scan shift test of every level, the four-state reset test of the ECO's
netlist and ``make hierarchy`` followed.

``--record`` wrote the rows of ``fes_phy_rpf`` and ``fes_top_rpf`` into
``runs/signoff.csv`` and renewed those of ``fes_map``. The rows of ``fes_phy`` and
``fes_top`` are run R16's, since release 1.2 does not sign those configurations off.

The base is release 1.1 as built again. Its files are those of run R16:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits, R16 and R17
   * - ``fes_phy/6_final.odb``
     - 7205946281056f62
   * - ``fes_phy/6_final.v``
     - 8cbe2c84e6206cc1
   * - ``fes_map/6_final.odb``
     - 227ccc5ee455be37
   * - ``fes_top/6_final.odb``
     - 69afa712cc3993d8
   * - ``fes_top/6_final.def``
     - 169fa0af084c70ff
   * - ``fes_top/6_final.v``
     - 7cff5a1eae3fc784

The SPEF and GDS files differ in their date fields. The ECO's own database and
netlist (``rpf/fes_phy/6_final.odb``, ``cb1780973c725dcb``, and ``6_final.v``,
``f7bec0c8b5104a1a``) are those of a trial of the same stage on R16's base before the
release run, which was therefore repeated byte for byte.

The stages took the times below (s, from the run's log).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fes_phy``
     - ``fes_map``
     - ``fes_top``
     - ECO (``rpf/fes_phy``)
   * - Synthesis to placement
     - 116
     - 285
     - 309
     - 19 (synthesis of the patched RTL)
   * - Clock tree, global route
     - 46, 230
     - 94, 164
     - 270, 110
     - -
   * - Detailed route
     - 1,091
     - 2,987
     - 1,091
     - -
   * - ECO
     - 1,471
     - 1,571
     - 1,397
     - 558 (net query, edits, route, extraction)
   * - Supply pins, GDS, views
     - 6, 3, 43
     - 10, 7, 111
     - -, 16, -
     - -, 4, 43; the top's GDS merged again in 16

The sign-off runs took about 8 minutes for ``fes_phy_rpf`` (beside ``fes_map``'s
route), 18 for ``fes_map`` (beside the top's flow) and 24 for ``fes_top_rpf``, and the
scan shift, four-state and flat checks about 20.

2. The Change in Metal
======================

The function is that of the specification, sections 3.2, 3.5 and 3.6. On transmit,
``u_tx_overhead.overhead_block[12]`` is already a register, whose value enters the
transmit CRC and reaches the port through the hole multiplexer, so the change adds
one term to its next state: at index 0, out of multiframe lock and out of reset. On
receive, one spare register holds the RPF of the last CRC-good frame, with a hold
multiplexer for ``take`` and a synchronous reset in logic, and ``reg_rdata[3]`` gets
the read term of ``RX_OVERHEAD``. The patched RTL (``eco/rpf/rtl.patch``) says the
same in SystemVerilog, and its synthesis is ``files.synth`` of ``fes_phy_rpf``.

``eco/rpf/find_nets.py`` finds the base's nets that the change reads by their
function: it simulates the base's final netlist with 4,096 random patterns on every
register output, port and macro output, and takes the net that computes each target
exactly, nearest the cluster of its new load. Its output for R17:

.. code-block:: text

   # tx_index_zero_n: _11409_ from _22344_, 34.0 um, 1 candidates
   # tx_reset: net1648 from place1648, 6.0 um, 14 candidates
   # rx_mf_locked: net971 from _13144_, 7.5 um, 2 candidates
   # rx_reset_n: net2062 from place2062, 42.1 um, 12 candidates
   # rx_take_n: _00086_ from u_rx_overhead.take$_SDFF_PN0_, 2.6 um, 1 candidates
   # rx_block0_12_n: net4726 from hold4735, 4.5 um, 2 candidates
   # read_strobe: _07381_ from _16142_, 13.6 um, 1 candidates
   # address_upper: _12879_ from _14600_, 4.7 um, 1 candidates
   # address_lower: _07405_ from _16177_, 7.3 um, 1 candidates
   # tx_next_state: D of u_tx_overhead.overhead_block[12]
   # read_next_state: D of u_regs.reg_rdata[3]

``eco/rpf/eco.tcl`` then takes 12 spares by name, checks each against the spare
record and checks that its inputs are still on its cluster's tie nets, connects them,
keeps the unused spares and tie nets dont_touch, destroys the wiring of every net
whose pins changed and routes those nets only (incremental global route, then
detailed route), with the wiring of every other clock net held as fixed metal. It
then checks that every cell, fill cell included, has the base's master, place and
orientation. The stage's log:

.. code-block:: text

   eco: 12 spares taken, 34 nets to route again
   [INFO DRT-0199]   Number of violations = 220.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   eco: wiring of 402 clock nets unchanged
   eco: 41725 cells, each with the base's master, place and orientation
   eco: 34 nets routed again, listed in build/rpf/fes_phy/eco_nets.txt
   eco at SS: setup 9.8 ps, hold 19.0 ps
   eco at FF: setup 73.6 ps, hold 1.2 ps
   clock insertion at SS: 187.4 ps
   clock insertion at FF: 127.1 ps

The spares taken are listed in the specification, section 11.9, and in
``spare_report.txt`` with their connections. The stage routed 34 nets again (the
record ``eco_nets.txt`` beside the database): the 11 functional nets of the base that
gained a load (the two old next states also lost their register), the output net of
the spare register, which gained two loads beside its scan link, 11 new nets, and the
11 tie nets of the clusters used, which lost loads. Sign-off counts 36 nets rerouted,
since the detailed router also moved the wires of two neighbours (``_07899_`` and
``_11291_``), as a comparison of the NETS sections of the two DEF files shows.

3. Sign-off
===========

The verdict lines of the three runs:

.. code-block:: text

   SIGNOFF PASS fes_phy_rpf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fes_map: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN fes_top_rpf (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because ``--record`` wrote the figures. The open item of
the top is its ``port_buffers`` ``tool:`` item on the 2,248 ports that run straight
onto partition pins, with the pending row ``fes_top_rpf:electrical``. Its ``levels``
item read ``build/signoff/fes_phy_rpf/report.json`` and
``build/signoff/fes_map/report.json``, both PASS.

The ``[frozen]`` table of ``fes_phy_rpf`` starts from the base's final database:

.. code-block:: text

   base_layers  pass  0 changes
   ports        pass  0 changes
   pins         pass  0 changes
   pin_order    pass  0 changes
   outline      pass  0 changes
   clock_tree   pass  0 changes
   cells_added    pass  0 (at most 0)
   cells_removed  pass  0 (at most 0)
   cells_moved    pass  0 (at most 0)
   cells_resized  pass  0 (at most 0)
   nets_rerouted  36, recorded with no bound

Equivalence of the ECO's netlist with the synthesized patched RTL:

.. code-block:: text

   ports    pass  the same port bits as the synthesised netlist
   outputs  pass  604 of 604 outputs proved equal to the synthesised netlist
   registers pass  3527 of 3527 registers' next states proved equal to the synthesised netlist
   clocks   pass  3509 of 3509 registers' clocks and edges proved equal to the synthesised netlist
   resets   pass  3509 of 3509 registers' resets and sets proved equal to the synthesised netlist
   macros   pass  360 of 360 macro inputs proved equal to the synthesised netlist

The paths through the three changed next states, on the ECO stage's own extraction at
SS (``reports/6_eco_rpf_paths.rpt``), have slack to spare. The longest is the
received RPF, which crosses the block from ``rx_block0[12]`` through two spare
buffers:

.. code-block:: text

   Startpoint: u_rx_overhead.rx_block0[12]$_SDFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: spare_c14_sdfh_0 (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: SS

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                         205.4  205.4   clock network delay (propagated)
                   15.1    0.0  205.4 ^ u_rx_overhead.rx_block0[12]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
        3    3.2   64.3  101.8  307.2 ^ u_rx_overhead.rx_block0[12]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
        2    2.1   23.0   47.7  354.9 ^ hold4735/Y (BUFx2_ASAP7_75t_R)
        1   10.7   88.5   61.5  416.4 ^ spare_c00_buf_0/Y (BUFx2_ASAP7_75t_R)
        1   14.8  124.6   94.3  510.7 ^ spare_c08_buf_0/Y (BUFx2_ASAP7_75t_R)
        1    1.0   26.5   94.7  605.4 ^ spare_c14_ao22_0/Y (AO22x1_ASAP7_75t_R)
        1    1.3   46.3   23.9  629.3 v spare_c14_nor2_0/Y (NOR2x1_ASAP7_75t_R)
                   46.3    0.2  629.5 v spare_c14_sdfh_0/D (SDFHx1_ASAP7_75t_R)
                                629.5   data arrival time

                         941.0  941.0   clock clk (rise edge)
                         178.6 1119.6   clock network delay (propagated)
                         -28.0 1091.6   clock uncertainty
                           6.6 1098.2   clock reconvergence pessimism
                               1098.2 ^ spare_c14_sdfh_0/CLK (SDFHx1_ASAP7_75t_R)
                         -29.3 1068.9   library setup time
                               1068.9   data required time
   -------------------------------------------------------------------------
                               1068.9   data required time
                               -629.5   data arrival time
   -------------------------------------------------------------------------
                                439.4   slack (MET)

4. Release 1.1's Figures on the ECO's Layouts
=============================================

The table below compares run R16 (release 1.1) with run R17 (release 1.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 (release 1.1)
     - R17 (release 1.2)
   * - ``fes_phy`` setup at SS / hold at FF (sign-off)
     - +7.6 / +2.3 ps
     - +7.2 / +2.2 ps
   * - ``fes_phy`` static drop, power at TT
     - 0.60%, 48.3 mW
     - 0.60%, 48.3 mW
   * - ``fes_phy`` wire length, vias
     - 173,224 um, 188,512
     - 173,610 um, 188,772
   * - ``fes_map`` setup / hold, drop
     - +8.9 / +1.4 ps, 0.55%
     - the same
   * - ``fes_top`` setup / hold, drop
     - +30.4 / +15.5 ps, 0.81%
     - the same
   * - Flat timing ``func``: setup at SS, hold at FF
     - +30.44 / +5.27 ps
     - +30.44 / +5.27 ps
   * - Flat timing ``shift``: setup at SS, hold at FF
     - (not listed)
     - +64.75 / +5.27 ps
   * - Clock insertion, skew, mean at SS
     - 556.7, 68.2, 519.6 ps
     - 556.7, 68.2, 519.6 ps
   * - Clock at FF: insertion, skew, mean
     - 369.8, 51.5, 349.5 ps
     - 369.8, 51.5, 349.6 ps
   * - PHY pins, common trunk at SS
     - 4.9, 189.9 ps
     - 4.9, 189.9 ps
   * - Bus plan: worst setup, worst hold
     - +66.39, +5.27 ps
     - +66.39, +5.27 ps
   * - Budgets: ``fes_phy`` ``rst_n`` at SS / FF
     - 138.8 / 72.2 ps
     - 138.8 / 72.2 ps
   * - SLVT share
     - 9.4%, 13.9%, 7.7%
     - 9.4%, 13.9%, 7.7%
   * - Widest top channel
     - 11.904 um
     - 11.904 um

The ``fes_phy`` setup at SS fell by 0.4 ps, on the output path to ``bus_rx[62]``,
which the change does not touch. The cause was not traced; the detailed router also
moved two neighbouring nets. The FF mean arrival moved by 0.1 ps. Every figure is within its limit.

5. The Top
==========

The top of release 1.2 is release 1.1's own database. The top's final database, DEF
and netlist of R17 have the same SHA-256 as those of R16:

.. code-block:: text

   69afa712cc3993d8  build/fes_top/6_final.odb (R16 and R17)
   169fa0af084c70ff  build/fes_top/6_final.def (R16 and R17)
   7cff5a1eae3fc784  build/fes_top/6_final.v   (R16 and R17)

Its GDS is merged again with the ECO's ``fes_phy`` (``make final-fes_top_rpf``).
``eco/rpf/gds_cells.py`` compares every cell of two GDS files by its own shapes and
placements:

.. code-block:: text

   $ gds_cells.py build/fes_top/6_final.gds build/rpf/fes_top/6_final.gds
   gds_cells: 215 cells the same, 1 changed, 0 only in the base, 0 only in the other
     changed: fes_phy
   $ gds_cells.py build/fes_phy/6_final.gds build/rpf/fes_phy/6_final.gds
   gds_cells: 161 cells the same, 1 changed, 0 only in the base, 0 only in the other
     changed: fes_phy

The second line is also the script's check on an input that differs: it finds the
``fes_phy`` cell changed and every standard cell the same.

6. Tests
========

In the release run, the sign-off runs gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Lines / branches
     - Mutants (all / control)
   * - ``fes_phy_rpf``
     - 14 of 14, with ``rpf_sent`` and ``rpf_received``
     - 100% / 99.5%
     - 100% / 90% (survivors 91, 95)
   * - ``fes_top_rpf``
     - 16 of 16, ``rpf_hold`` inside the ``regs`` run
     - 99.4% / 98.6%
     - 93.3% / 95% (survivors 12, 27, 104)

The five survivors are those of release 1.1's runs of the base configurations, none
of them in the code that release 1.2 changes. ``gatesim`` of ``fes_phy_rpf`` passed
22 of 22 items on the ECO's netlist, and ``equiv`` and ``rtl`` compared that netlist
with the patched RTL. Throughput (7.9938 and 7.9944 blocks a cycle) and bus latency
(3 / 3 cycles, spread 0) are those of release 1.1.

The scan shift test passed on the ECO's netlist with the base's chain report, the
spare register ``spare_c14_sdfh_0`` in its chain:

.. code-block:: text

   SCAN SHIFT PASS fes_phy: 4 chains, 3542 flops, 1048 cycles, build 47 s, run 0 s

The four-state reset test of the ECO's netlist (``make fourstate-eco``) watched every
register that the RTL resets and the spare register in use:

.. code-block:: text

   gate level: build/rpf/fes_phy/6_final.v, 2833 registers watched
   RESET WATCH PASS 2833 registers known
   RESET CHECK PASS fes_phy after 16 cycles of reset

Each check written for this release was seen to fail on a bad input, outside the
release run:

- ``make rpf-faults``: all seven broken copies of the patched sources failed the
  bench that they should (8 cases, 5 minutes; for example ``rpf_const0`` on
  ``fes_phy_rpf``: "block 0 sent with RPF 0, expected 1").
- ``reset_check.py --watch`` on a copy of the ECO's netlist whose spare register
  loads its own output: "RESET WATCH spare_c14_sdfh_0 is unknown", status 1.
- ``find_nets.py`` on a copy of the base's netlist with the OA21 that computes the
  inverted index-0 decode replaced by an AO21: "no net of the base computes
  tx_index_zero_n", status 1.
- The spare report's ECO checks on the damaged databases of
  ``tests/spares/eco_spares.tcl`` (``checks/README.rst``, section 12.5).
- The port stub check in the release run itself, on the missing report.

The hand-off (``make handoff RUN=R17`` at commit 2af9763) passed its manifest check,
36 files, 17 of them as sign-off read them (``r17_handoff_manifest.txt``).

7. Not Run or Unchecked
=======================

- ``make signoff`` ended with status 2: the port stub check of ``make hierarchy``
  looked for ``build/signoff/fes_phy/report.json``, which release 1.2 does not write,
  and failed with "no sign-off report of fes_phy". Every other step of the run passed
  (both partitions' sign-off, the top's OPEN verdict, the scan shift test of every
  level, the four-state test, flat timing and the clock tree at both corners and
  modes, SLVT share and channels). Commit 73cae89 lets the check take the released
  run of each partition, and on R17's build it passes. A whole ``make signoff`` with
  that commit has not been run.
- The top is not signed off: its ``port_buffers`` item stays a ``tool:`` row.
- ``fes_phy`` and ``fes_top`` were not signed off again in R17. Their databases are
  R16's, byte for byte.
- The spare report does not trace the clock and scan nets of a spare register in use
  beyond the nets that the ECO's record gives.
- The ``fes_phy`` bench accepts either RPF value for a block 0 formed within 12 cycles
  of a change of lock, and the top's bench checks the value exactly only in
  ``rpf_hold`` and the synced workload. No test vector carries RPF = 1.
- The ``ID`` register still reads version 1, so software cannot tell release 1.2 from
  1.1 by a register read.
- Power was computed at TT only.
