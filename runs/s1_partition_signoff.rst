##########################################
Run S1: First Whole Sign-off of Partitions
##########################################

1. What Was Run
===============

``signoff run signoff/fes_phy.toml`` and ``signoff/fes_map.toml`` (every check, three
jobs each) on the routed databases and GDS of run R2. It was the first whole run of
either partition.

2. Results
==========

The checks that passed and failed are listed below. A check on the pending list
that failed shows as open.

.. list-table::
   :header-rows: 1

   * - Check
     - fes_phy
     - fes_map
   * - placement, macros, grid, routing, antenna, lvs, drc, corners, parasitics, power
     - pass
     - pass
   * - design, bench, coverage, size
     - pass
     - pass
   * - crossings
     - fail: ``ft_enable`` unlisted
     - pass
   * - gatesim
     - fail: 5 runs on the final netlist
     - pass
   * - equiv, rtl
     - fail: ``dsk_rd_mfs``, ``bus_rx[134]``, 3 SRAM clock pins
     - pass
   * - structure
     - fail: one loop, one net with two drivers, 12 unread inputs
     - fail: 38 unread inputs
   * - ir
     - fail: VSS 3.07% (limit 1.0%)
     - pass
   * - slack
     - hold -23.0 ps at FF, setup -4.9 ps at SS, shift setup -216.8 ps
     - setup -5.3 ps, hold -7.2 ps at SS
   * - clocks
     - port registers 78 ps from the mean (limit 47 ps)
     - pass
   * - electrical
     - slew 0.525 ns at SS on 44 pins (limit 0.32 ns)
     - slew 0.329 ns on 3 pins
   * - exceptions
     - fail: the ``ft_enable`` setup false path matches no path
     - pass

The tool's own verdict for the instance partition was:

::

   SIGNOFF FAIL fes_phy (not signed off): 8 passed; failed: crossings, placement,
   macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, exceptions;
   open: gatesim, equiv, rtl, structure, ir, slack, clocks, electrical, record

Most of the failed checks failed only because the pending list still named them
although they passed. Figures: setup_slack_ns=-0.2168, hold_slack_ns=-0.022989,
power_mw=41.563 (with 1.5 mW for each SRAM, an estimate).

3. Diagnosis and Fixes
======================

The gate-level and equivalence failures of ``fes_phy`` share one cause. Synthesis
merged the register of ``dsk_rd_mfs`` with the bus flag ``bus_rx[134]``, so one flop
drove two output ports, and the flow's port buffering then drove ``bus_rx[134]`` from
the ``dsk_rd_mfs`` port net. The placed netlist joined the two ports into a loop.
The RTL now keeps the status copy in a register of its own, and a fresh synthesis
drives each port from its own cell. The layout has not been rebuilt with it.

The ``ft_enable`` input, which the top ties, is now bounded by a maximum delay without
clock latency and listed as a static crossing. The unread inputs (register write
bits above the fields, and the mapper's unused flag bits) are listed with their
reasons. The pending list now names only checks that failed, with their figures.

4. Not Run
==========

The top was not signed off, since it is not routed. The hold, slew and IR drop
misses need an ECO and a denser grid in ``fes_phy``; neither was run.
