######################################################################
Runs R14 and R15: Release 1.1, Spare Cells in Every Level
######################################################################

1. What Was Run
===============

Release 1.1 was built in two runs of ``make signoff SIGNOFF_ARGS=--record`` in one
build folder.

- Run R14: a clean clone of commit d733dc9 in a second working copy, its ``build``
  folder a link to an empty folder, from 11:44:32. ``flow-all`` ended at 14:02:45 and
  both partitions gave SIGNOFF PASS. The top's sign-off failed ``routing`` on one M2
  spacing fault (section 5), and the run was stopped during the top's remaining checks.
- Run R15: the same clone at commit 9db8710, which moves the top's west ports, from
  14:43:50 to 16:23:47 (exit status 0). Every partition stage was up to date
  by the hashes of its inputs, since no file that a partition stage reads had changed,
  the top was rebuilt from its floorplan, and every level was signed off again.

``--record`` renews ``runs/signoff.csv`` from the release's layouts, because the spares
move cell count and area by about 2%, more than the record's tolerance (a sign-off run
of R14's ``fes_phy`` without it failed its ``record`` item on cell area, 2,561.6 um2
against R12's 2,507.8 um2). The two commits change the flow in four ways against
release 1.0 (commit b8725f4):

- Spare cells in every level (Manaslu-FES Specification, section 11.9), made by
  ``flow/scripts/spares.tcl`` after global placement and stitched into the chains with
  the other flops. ``eco.tcl`` keeps the spare logic and tie cells held when it
  releases the clock cells that it held in its rounds.
- The top's place stage gives each run of up to 24 tied partition pins along one edge
  a tie cell of its own on the first row beside that edge (``place.tcl``). In release
  1.0 one TIELOx1 drove the 550 unused feedthrough inputs of ``u_phy0`` and
  ``u_phy3``, from x = 1.8 um to x = 400.2 um.
- ``optimize_mirroring`` is replaced by ``flow/scripts/mirror_cells.tcl`` in the place
  and clock-tree stages (section 3).
- The top's west ports start above ``u_phy0``'s keep-out (section 5).

The stages took the times below (s, from the runs' logs: the partitions from R14, the
top from R15). Another build of commit d733dc9 ran beside R14 at a lower priority
(section 3), and the partitions' routes were slowed by it while both ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``fes_phy``
     - ``fes_map``
     - ``fes_top``
   * - Synthesis to placement (1_synth to 4_place)
     - 148
     - 352
     - 223 (synthesis from R14)
   * - Clock tree, global route
     - 53, 294
     - 121, 285
     - 217, 100
   * - Detailed route
     - 1,205
     - 3,329
     - 956
   * - ECO
     - 1,722
     - 1,634
     - 1,253
   * - Supply pins, GDS, views
     - 7, 4, 42
     - 7, 6, 93
     - -, 13, -
   * - Sign-off run in R15 (jobs)
     - 441 (5)
     - 859 (5)
     - 1,304 (10)

2. Spare Cells
==============

``spares.tcl`` placed the clusters below. Each holds 25 cells: the plan's 24 and a
second TIELO, since 50 tied inputs on two tie cells would put 25 loads on each, over the
constraints' fanout limit of 24. Every cluster took the RVT flavour, which most logic
cells within 10 um of it had at global placement.

=========  ========  =====================  ===================  =================
Level      Clusters  From the grid, added   Farthest row point   Share of cells
=========  ========  =====================  ===================  =================
fes_phy    17        16 of 24 points, 1     18.00 um (20 um)     2.12% (54.3 um2)
fes_map    39        39 of 39 points, 0     14.15 um (20 um)     2.04% (124.5 um2)
fes_top    21        17 of 63 points, 4     28.04 um (30 um)     2.29% (67.1 um2)
=========  ========  =====================  ===================  =================

The farthest row point is the worst over the kinds, measured to the nearest cell of
that kind by ``checks/spares.py`` on the final databases (``make spares RUN=R14``,
``spare_report.txt``). The same report found every recorded spare in its place, FIXED,
with its master, ties, open outputs and dont_touch, and every spare register with D on
its tie, its scan enable from ``scan_en``, its clock from ``clk`` through buffers and
its scan input and output in a chain. The scan chains hold 3,542 flops in ``fes_phy``
(3,508 in R13), 7,510 in ``fes_map`` (7,432) and 4,096 in the top (4,054), which are
the spare registers. Pictures: ``img/spares_fes_phy.png``, ``img/spares_fes_map.png``
and ``img/spares_fes_top.png``.

Sign-off needed no setting for the spares. Before the release, a trial database of
``fes_phy`` with spares passed ``size``, ``structure``, ``equiv``, ``crossings``,
``rtl`` and ``gatesim`` on its clock-tree stage, and the release passed every check at
every level with them, the tie nets and open outputs included.

3. Repeatable Placement
=======================

The top of release 1.0 did not repeat: from the same ``3_global_place.odb`` at ten
threads, R13 mirrored 6,928 cells where R12 mirrored 6,927. Checkpoints written after
each step of the place stage (instances with master, origin, orientation and status,
and nets with their pins, each list sorted by name and hashed) were equal in every run
through ``detailed_placement`` and split at ``optimize_mirroring``:

::

   5_detailed_placement  instances 18073 af18493b60b62ba6...  nets 20490 7d1fad2a446162bf...  (both runs)
   6_optimize_mirroring  instances 18073 2ab28f9e42e61184...  (R13's result, 6,928 mirrored)
   6_optimize_mirroring  instances 18073 29ceae1a9793e564...  (R12's result, 6,927 mirrored)

The one cell that differed was ``_24653_`` (OA211x2), R180 in one and MX in the other.
The command keeps its net boxes in a table keyed by the nets' addresses and takes its
candidates in an order that ties break by address, so its result follows the memory
layout of the session. A longer build folder name alone turned R13's result into R12's,
on one thread as on ten, so no thread setting makes it repeat. ``mirror_cells.tcl``
applies the same rule (a cell on the edge of one of its nets' boxes is flipped when the
half-perimeter of its nets does not grow; supply nets and nets of over 100 pins are
left out) in an order that rests only on names. On release 1.0's top it mirrored 6,951
cells in 2 to 3 s, with 0.9 um more half-perimeter than the command and the same slack
on placement estimates.

In this run the second build of commit d733dc9, in another working copy with a longer
path, gave the same files as the release for both partitions at every stage
(``1_synth.v`` to ``6_final.odb``, ``6_final.def`` and ``6_final.v``, the scan report,
the spare record, and the LEF and Liberty views). Their SPEF files differ in the
``*DATE`` line alone and their GDS files in the date fields of the library and
structure records alone. The top of R14 (commit d733dc9), run again from its
``3_global_place.odb`` in a third folder with a longer path, gave byte-identical
``4_place.odb``, ``5_cts.odb``, ``6_global_route.odb`` and ``6_1_route.odb`` at ten
threads. Its ECO was not run a second time, and R15's top (commit 9db8710) was built
once.

4. Tie Cells of the Partition Pins
==================================

The place stage of the top gave the tied partition pins 26 tie cells: 12 for each of
``u_phy0`` and ``u_phy3`` (six for the 136 feedthrough receive inputs on the edge
that faces the die edge, six for the 138 transmit inputs and ``ft_enable`` on the
north edge), and one TIEHI each for the ``ft_enable`` pins of ``u_phy1`` and ``u_phy2``.
Each net has at most 24 pins. The original TIELO was left without loads and removed.
The ECO split the one tie net left with standard-cell loads as before
(``tie_split_1``, six loads of ``_16242_``). The bus plan (section 4) lists each tie cell
with its pins and its farthest pin, and judges them.

5. The Top's Routing Fault in R14
=================================

R14's top failed sign-off's ``routing`` item on one fault, which its own ECO route had
left too (``Number of violations = 1`` over the router's last 20 iterations):

::

   fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: apb_psel and inst:u_phy0 at 1.722 63.639 um

The top's west ports were spread over the whole west edge, so about half of them stood
beside ``u_phy0``, where 1.73 um lie between the die edge and the partition and the
core there holds no rows. Their nets ran up that strip to buffers on the first rows above
the partition (release 1.0: ``apb_psel`` on M3 at x = 0.045 um from y = 5.7 to 118 um).
In R14 the six tie nets of ``u_phy0``'s feedthrough inputs on that edge ran down the
same strip, and ``apb_psel``'s M3 moved to x = 1.701 um, with an M2 jog ending at
x = 1.728 um, on the partition's edge. Commit 9db8710 starts the west ports 1 um above
``u_phy0``'s keep-out (``apb_psel`` at y = 123.6 um, ``clk`` at 168.2 um), so no port
net runs through the strip and each port buffer stands beside its pin.

6. Verdicts
===========

The verdict lines of run R15, whose sign-off runs read R14's partition layouts and
R15's top:

::

   SIGNOFF PASS fes_phy: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fes_map: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN fes_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

R14's partition runs gave the same two lines. ``record`` wrote each level's figures to
``runs/signoff.csv`` (``--record``) and compared none. The top's ``levels`` item passed
on the two partition runs. Its one open item is the ``tool:`` item on ``port_buffers``,
tried again with signoff 1.6d on the same 2,248 ports:

::

   fail port_buffers: 2248 ports meet logic with no buffer or pad between: cli_rx_client[0],
   cli_rx_client[10], cli_rx_client[11], cli_rx_client[12], cli_rx_client[13] and 2243 more
   [open: tool: ...]

The main figures against release 1.0 are listed below (``report.json``; slack in ps,
drop in % of the supply, area in um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fes_phy`` R13, R15
     - ``fes_map`` R13, R15
     - ``fes_top`` R13, R15
   * - Setup at SS
     - +9.6, +7.6
     - +10.9, +8.9
     - +40.0, +24.2
   * - Hold at FF
     - +5.3, +2.3
     - +1.9, +1.4
     - +15.5, +15.5
   * - Static drop, VDD
     - 0.59, 0.60
     - 0.55, 0.55
     - 0.81, 0.81
   * - Cell area
     - 2,507.8, 2,561.6
     - 5,955.6, 6,104.2
     - 2,825.0, 2,912.0
   * - Power at TT (mW, estimate)
     - 48.3 in R15
     - 24.4 in R15
     - 225.0 in R15

The worst paths of each level at SS and FF, from its ``slack`` item:

::

   fes_phy setup/func/SS         +12.8 ps  bus_tx[2] to u_tx_overhead.tx_word[2]$_SDFF_PN0_/D
   fes_phy output_setup/func/SS   +7.6 ps  u_rx_overhead.cal_index[4]$_SDFF_PN0_/QN to dsk_frame[4]
   fes_phy hold/func/FF           +2.3 ps  scan_in[2] to u_rx_align.remaining[12]$_SDFF_PN0_/SI
   fes_map setup/func/SS          +8.9 ps  scan_in[5] to u_tx.g_position[3].g_group[2].data_q[6]$_SDFF_PN0_/SI
   fes_map hold/func/FF           +1.4 ps  scan_in[2] to u_tx.g_position[1].g_group[1].data_q[4]$_SDFF_PN0_/SI
   fes_top setup/func/SS         +24.2 ps  g_instance_station[3].u_status.q[9]$_DFF_P_/QN to u_regs.u_config_gate.u_icg/ENA
   fes_top hold/func/FF          +15.5 ps  g_instance_station[2].u_control.q[2]$_DFF_P_/QN to g_calendar[0].u_calendar.entries[267]$_SDFFE_PN0P_/SI

7. Project Checks
=================

``make signoff`` of R15 ran the scan shift test of every level and ``make hierarchy``
after the sign-off runs, and the reports below were written on R15's sign-off outputs
at commit ac833de, whose flow files are those of 9db8710.

::

   SCAN SHIFT PASS fes_phy: 4 chains, 3542 flops, 1048 cycles, build 32 s, run 0 s
   SCAN SHIFT PASS fes_map: 6 chains, 7510 flops, 1414 cycles, build 72 s, run 0 s
   SCAN SHIFT PASS fes_top: 4 chains, 4096 flops, 1498 cycles, build 44 s, run 0 s
   flat_timing SS func: PASS setup 24.22 ps, hold 24.75 ps (extracted (SPEF), propagated clocks)
   flat_timing SS shift: PASS setup 67.95 ps, hold 24.75 ps (extracted (SPEF), propagated clocks)
   flat_timing FF func: PASS setup 241.94 ps, hold 5.89 ps (extracted (SPEF), propagated clocks)
   flat_timing FF shift: PASS setup 240.37 ps, hold 6.33 ps (extracted (SPEF), propagated clocks)
   clock_tree SS func: PASS insertion 550.6 ps, skew 61.4 ps, mean 515.8 ps
   clock_tree FF func: PASS insertion 368.4 ps, skew 49.1 ps, mean 346.2 ps
   slvt_share: PASS every level at most 25% SLVT
   channels: PASS widest channel 11.904 um (u_phy0 east to u_phy1), limit 12 um
   port_stubs: PASS (2248 ports, each within 2.0 um of its partition pin)
   spares: PASS every level
   bus_plan: PASS 37 routes, 71 segments traced; worst setup 59.13 ps (STS3.2), worst hold 6.33 ps (TX2.1); buses 3 cycles each way on every instance
   clock_report: agreed arrival at FF 346.2 ps within 10.1 ps (run R15)
   budgets FF func: PASS 64 port groups within their maximum budget, 6090 bits timed, 9 early under the minimum
   budgets SS func: FAIL fes_phy rst_n in: 200.3 ps over the 200 ps budget
   handoff_manifest: PASS 36 files, commit ac833debbc4f, run R15

The clock report (``clock_report.txt``) meets every figure with the 256 spare
registers of the flat design on the tree (25,687 flops against R13's 25,431): insertion 550.6 ps against 590 ps, skew 61.4 ps against 100 ps
(48.9 ps in R13), mean arrival 515.8 ps in 520 +/- 15 ps, the ``fes_phy`` clock pins
9.7 ps apart against 10 ps (4.5 ps in R13) and the common trunk 184.8 ps against
150 ps. The top's clock port moved from the middle of the whole west edge to y =
168.2 um, and the ECO's first round found its tree 69.1 ps early at the PHY pins, where
R14's was 23.5 ps early, and set its delay buffers on that.

The one budget miss is the reset into the ``fes_phy`` copies at SS, 200.3 ps after
their mean register arrival against 200 ps. The copies' mean arrival with derates is
502.1 to 511.6 ps midway, below R13's, so the same wire counts 0.3 ps more against the
budget. It stands in ``signoff/pending``. The partitions' own sign-off times this input
against the same 200 ps and passes, since it reads the budget as given.

Later reading (run R16's record, section 2): the earlier clock is not the cause. The
top's reset station for ``u_phy2`` also drove a scan input 48 um away, and its clock to
output was 153.4 ps against the plan's 84 ps. Run R16 buffers such scan links and meets
the budget.

8. Not Run or Open
==================

- Release 1.1 was not built by one ``make signoff`` from an empty folder at commit
  9db8710. The partitions come from R14 (commit d733dc9), whose partition files equal
  9db8710's, and the top from R15.
- The budget miss of section 7 (0.3 ps) is open.
- The top's ``tool:`` item on ``port_buffers`` is open, and ``checks/port_stubs.tcl``
  stands in for it.
- R15's top was built once. The repeat of section 3 covers R14's top up to its detailed
  route, and both partitions at every stage.
- The spare cells were not taken into use by a trial metal-only fix.
