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

2. Records
==========

Each run that decided something has a short record: ``p1_first_placement.rst``
(the first full-size synthesis and placement of every level) ``f1_function.rst`` (testbenches, coverage and mutants of every level),
``r2_partition_route.rst`` (partitions routed to GDS, the top's clock tree) and
``s1_partition_signoff.rst`` (the first whole sign-off run of both partitions). The layout pictures of
the placed levels are in ``img/``.
