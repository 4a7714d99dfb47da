#####################################
Run P1: First Synthesis and Placement
#####################################

1. What Was Run
===============

Every level was synthesized at full size (``NUM_CLIENTS`` = 16) and taken through
the project's floorplan, power grid, global placement and placement stages with
``make place-fes_phy``, ``place-fes_map`` and ``place-fes_top`` at commit 1667609,
four threads each. The top was placed with the partitions' placement-time timing
models. No clock tree, scan or routing was run.

2. Size
=======

The cell counts after synthesis and after placement are listed below. Logic cells
leave out tap and end cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Flops
     - Logic cells placed
     - All cells placed
     - SLVT placed
   * - fes_phy
     - 14,220 (8 SRAMs)
     - 3,494
     - 14,596
     - 16,210
     - 8.3%
   * - fes_map
     - 32,657
     - 7,401
     - 34,439
     - 35,458
     - 12.3%
   * - fes_top
     - 17,570 (5 partitions)
     - 4,041
     - 15,174
     - 17,819
     - 7.7%

With four copies of ``fes_phy``, the placed logic cells add up to 107,997, against
the specification's estimate of about 106,000. At ``NUM_CLIENTS`` = 8 the mapper
synthesizes to about 22,700 cells (a synthesis of the mapper alone), which would give
about 98,000, so 16 stays the nearest setting. The split differs from the
estimate: the mapper is about 12,000 cells larger than planned and the instance
partition about 3,500 smaller. The specification's size table records both.

3. Timing
=========

The tool's own summary lines at the end of placement were:

::

   fes_phy  wns max -7.1     (global route: wns max -249.3)
   fes_map  wns max 0.0      (global route: wns max -44.3)
   fes_top  wns max 0.0      (global route: wns max 0.0)

The worst paths at global route in both partitions start at the ``rst_n`` port. The
synchronous reset fans out to about 3,500 flops in ``fes_phy`` and 7,400 in
``fes_map`` within the cycle, and the placement-time buffering left a chain of
BUFx2 cells, one of them with 346 ps of delay. The next paths in ``fes_phy`` are the
deskew status outputs (``dsk_cbit0``, -23 ps) and the ``cfg_rounds`` input register
(-36 ps), whose registers were not placed near their pins.

4. Routability
==============

Global route of ``fes_phy`` left 411 overflows on M2 and M4, where single routes are
forced across the SRAM array that splits the west and east cell strips. The mapper
and the top routed globally without overflow.

5. Decision
===========

``NUM_CLIENTS`` stays at 16. The next runs buffer the reset net as a tree ahead of
global route and open the ``fes_phy`` SRAM array to routing before the clock tree is
built. Hold, clock tree, detailed routing and DRC were not run.
