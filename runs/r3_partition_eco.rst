###############################################
Run R3: Partitions Rebuilt, ECO Stage, Sign-off
###############################################

1. What Was Run
===============

``fes_phy`` was rebuilt from synthesis of the RTL of commit b73064e (the status flag
``dsk_rd_mfs`` in its own register) to GDS, and ``fes_map`` from its clock tree,
with the flow of commit 241d116: the SRAM clock and grid changes below, and the new
ECO stage after detailed routing. Both were then signed off in full with
``signoff run signoff/LEVEL.toml -j 4 --record`` (run S2 of the partitions), and the
scan shift test ran on both final netlists. Each flow stage ran on four threads.

2. Changes and Their Reasons
============================

- The search for a register-tree leaf to hang each SRAM clock on accepted any
  buffer tree that reached a port. Three SRAM clock pins of run R2 sat on data nets,
  which the equivalence check of run S1 found. A leaf must now drive flop clock
  pins and reach ``clk`` through buffers only.
- An SRAM clock pin loads a leaf like 40 flops, and two SRAMs shared one leaf. The
  SRAM write-data registers on those leaves were 78 ps late (port register skew in
  S1). Each SRAM clock now has a buffer of its own.
- The SRAM macro grid's halo cut the vias of the rail on the edge of the array
  keep-out, so that rail fed 52 um of cells over M1 alone (VSS drop 3.07% in S1).
  The halo now stops one row short of the keep-out in y.
- The ``ft_enable`` bound of 941 ps without clock latency missed by 180 ps, because
  the input delay still counts from the mean register arrival. It is two periods.
- The new ECO stage extracts the routed design, reads the SPEF at each corner,
  repairs slew, setup and hold (8 ps hold margin), legalizes only new and resized
  cells, and routes the design again. A trial that kept the untouched wires gave
  583,000 router markers in the first pass, since the router routed every net again
  over them, so every signal wire is removed first.

3. Results
==========

The flow's figures after detailed routing and after the ECO stage, and the sign-off
figures of run S2, are listed below. Setup figures are at SS and hold figures at the
corner given. Paths through the SRAM rest on its typical-only model and are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - fes_phy
     - fes_map
   * - Routed, before the ECO: setup / hold (ps)
     - -22.5 / -20.5 (FF)
     - +3.5 / -18.9 (SS)
   * - ECO: cells added, resized or moved
     - 278
     - 41
   * - After the ECO, flow: setup / hold (ps)
     - -80.5 / -24.3 (FF)
     - -8.2 / -10.5 (SS)
   * - Router violations after the ECO
     - 0
     - 0
   * - Sign-off S2: setup / hold (ps)
     - -109.4 / -8.7 (FF)
     - -2.1 / -1.2 (FF)
   * - Sign-off S2: clock latency, skew, port skew (ps)
     - 291.8, 101.1, 61.9
     - 323.1, 49.3, 28.2
   * - Sign-off S2: IR drop, power (estimate)
     - 0.73%, 50.2 mW
     - 0.44%, 22.2 mW
   * - Cell area (um2), utilization
     - 2,666.7 and SRAMs, 56.4%
     - 5,912.8, 55.3%
   * - Scan shift on the final netlist
     - pass, 4 chains, 3,495 flops
     - pass, 6 chains, 7,401 flops

The tool's verdicts, with every failed check on the pending list except the rows
that no longer failed and have since been removed, were:

::

   SIGNOFF FAIL fes_phy (not signed off): 19 passed; failed: gatesim, equiv, rtl,
   structure, ir, record; open: slack, clocks, electrical
   SIGNOFF FAIL fes_map (not signed off): 24 passed; failed: electrical, record;
   open: slack

``fes_phy`` now passes the gate-level simulation, equivalence, RTL and structure
checks, which failed in S1, and IR drop. ``fes_map`` passes every check but slack.

4. Open
=======

- ``fes_phy`` setup: every clock gate in the instance partition opens while
  ``rst_n`` is low, and its enable sees ``rst_n`` through a reset tree of ten
  buffer levels (530 ps from the port) while its own clock arrives 110 to 140 ps
  before the registers' mean. Global routing showed these paths 78 ps short
  already after placement. A faster reset tree, or a registered reset term for the
  gate enables, is needed.
- ``fes_phy`` port register skew: registers behind clock gates (``u_rx_align``
  alignment data) arrive up to 62 ps after the mean, against 47 ps.
- ``fes_phy`` slew: 30 pins on nets driven by placement buffers, which routing
  lengthened. The ECO's ``repair_design`` ran on wire-load estimates for the nets
  it changed (EST-0027) and did not catch them.
- Routing the whole design again in the ECO moves the clock wiring too, so its
  repairs do not carry over exactly: a repaired hold path in ``fes_phy`` came back
  at -24 ps in the flow's own figure. A second round, or an ECO that keeps the
  clock wiring, was not run.
