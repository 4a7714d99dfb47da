#########################################
Run R2: Partitions Routed, Top Clock Tree
#########################################

1. What Was Run
===============

``make final-fes_phy views-fes_phy`` and ``make final-fes_map views-fes_map`` took
both partitions from synthesis with scan through placement, clock tree, global
route with repair, detailed route, fill and GDS, and wrote their views one corner
per session. ``make cts-fes_top`` then built the top's clock tree on the routed
views. The top's global route was stopped after 17 minutes, with hold repair on
one thread. The figures are the flow's own, on OpenRCX parasitics with both corners
loaded in one session. They are not sign-off figures, and those that involve the
SRAM rest on its typical-only model and are estimates. The flow scripts of the run are
those of commit fa217c0, except the ``ft_enable`` exception of the fes_phy SDC, which
was a setup false path during the run and is a maximum delay in that commit.

2. Changes That Decided the Run
===============================

- The reset and scan-enable nets fanned out in a chain of BUFx2 cells (run P1). A
  fanout limit of 24 in every SDC lets repair_design rebuild them as trees by
  location, and the fes_phy reset path left the worst list.
- The fes_phy SRAM array split the cell strips and left 411 global-route
  overflows. The banks now stand back to back with 14 um of rows above the array,
  and the first global route has none.
- Hold buffers on inputs driven by another level's port register broke the setup
  budget (-96 ps). Those inputs now have a 25 ps minimum delay (the driving
  register's clock to output is at least 35 ps at FF).
- An RVT tree gave 416 ps of insertion in fes_phy against the window of 230 to 260.
  SLVT BUFx12 and BUFx16f buffers with clusters of 20 within 40 um gave 243 ps.

3. Results
==========

The figures at the end of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - fes_phy
     - fes_map
     - fes_top
   * - Stage reached
     - GDS and views
     - GDS and views
     - clock tree
   * - Setup WNS, SS / FF (ps)
     - -26.2 / +38.7
     - +3.5 / +45.7
     - +20.6 (after the tree)
   * - Setup TNS, SS (ps)
     - -878.6
     - 0
     - 0
   * - Hold WNS, SS / FF (ps)
     - +26.1 / -11.3
     - -18.9 / -14.5
     - -32.7 (after the tree)
   * - Router violations
     - 0
     - 0
     - not routed
   * - Cell area (um2), utilization
     - 5,704, 56%
     - 5,944, 55%
     - 56,473, 71%
   * - Clock insertion at SS (ps)
     - 243.1 from the first cell, 292.5 from the port
     - 243.8 from the first cell, 322.4 from the port
     - PHY pins 273.8 to 274.8, mapper pin 287.2, top registers 518.6

The router's own line for both partitions was ``[INFO DRT-0199] Number of
violations = 0.``; detailed routing took 9 min 29 s (fes_phy) and 16 min 40 s
(fes_map) on four threads. The top's clock tree matches the four instance pins
within 1 ps with a common trunk of 166.9 ps, and its registers sit at 518.6 ps at SS
against the agreed arrival of 520 ps. The mapper pin is 7 ps over the plan's 280 ps.

4. Open
=======

The fes_phy setup miss is on the SRAM read to bus output registers. The hold misses
of both partitions need an ECO on the routed databases, which was not run. The top
has no routed database. No flat timing, scan shift test on the final netlists or
flat skew measurement was run on this layout.
