=====================================
Manaslu-FES Partition Port Budgets
=====================================

1. Design
=========

Every bus between a PHY instance partition (``fes_phy``) and the client
mapper partition (``fes_map``) is a chain of register-to-register segments.
Each partition port on a bus is registered at its first or last cell row,
so a segment starts at a port register of one level and ends at a port
register of another. The top adds only wire, repeaters and its own station
registers. The budgets below split each segment between the partition at
each end and the top, and they are written at the partition ports as input
and output delays in the partition constraints (``flow/sdc``).

All delays count from the mean clock arrival at the registers of the level,
which is how the port budgets of the specification are counted too. The
core clock period is 941 ps with 28 ps of setup uncertainty, so a segment
has 913 ps from launch to capture, less the capture register's setup time.

2. Floorplan Dimensions
=======================

The dimensions come from the synthesis of the full RTL with its scan flops
(SDFH in place of every flip-flop), with the starting utilization of the
specification (52% in ``fes_phy`` and 50% in ``fes_map``, macros counted as
used area). They are recomputed by the
floorplan scripts at every synthesis, so the figures here are the basis of
the budgets and not limits.

The partition and die dimensions are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Size (um)
     - Derivation
   * - ``fes_phy`` die
     - 90.7 x 116.6
     - 5,250 um2 of cells and SRAMs at 52%, height over width 1.3
   * - ``fes_map`` die
     - 209.5 x 54.0
     - 5,240 um2 of cells at 50%, 207.4 um of core width
   * - Channel between PHY partitions
     - 11.9
     - at most 12
   * - Top die
     - 401.8 x 200.9
     - four PHY partitions and three channels across, 2:1
   * - Band between PHY row and mapper
     - 28.1
     - die height less both partitions and the core margins

Inside ``fes_phy`` the SRAM array blocks M2 and M4 over 48 um of the
width, so every east-west route passes above, below or between the two SRAM
rows. The array therefore leaves 14 um of rows above it for the bus and
feedthrough registers, whose pins are on the east and west edges and the
north edge. A height over width of 1.25 left 5.6 um there and overflowed in
global routing (411 edges on M2 and M4). A taller partition makes the top
band lower, so the mapper is made about 8% wider than the two inner PHY
partitions and their channel. The band then keeps 28.1 um, against the 31
um of the first estimate, for the bit-order permutation.

3. Wire Delay
=============

The estimates use a repeated wire of 1.0 ps/um. It is the delay of a
BUFx4_ASAP7_75t_R stage at SS, 0.63 V and 100 C driving 100 um of M4
(19 fF, 2 kohm) into the next stage, which was measured at 77 ps for the
driver and about 14 ps for the wire, with the 5% late derate added. LVT
repeaters are about 25% faster, so the estimate is conservative. A port
register adds 84 ps of clock to output (DFFHQNx2, RVT) and a capture
register about 22 ps of setup.

4. Partition Port Allowance
===========================

Each partition keeps 200 ps of every bus or control segment for itself.
This covers the clock to output of its port register (84 ps), up to 60 um
of wire inside the partition (60 ps), and 56 ps for the offset of a port
register from the mean clock arrival and for the derate. The allowance
applies alike to a registered input, where it covers the wire from the pin
and the setup of the port register.

The top therefore has 913 - 200 - 200 = 513 ps for a segment between two
partitions, and 913 - 200 = 713 ps for a segment between a partition and
one of its own registers, which includes that register's clock to output
or setup.

5. Segments
===========

The segment lengths are Manhattan distances between the pins or registers
at each end, with the worst bit of each bus. Transmit segments are the
mirror of the receive segments and have the same lengths.

The bus and control segments and their estimated slack are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 30 10 10 10 12

   * - Segment
     - Path
     - Length (um)
     - Wire (ps)
     - Budget (ps)
     - Slack (ps)
   * - Outer bus, first hop
     - ``u_phy0`` east pins to ``u_phy1`` feedthrough register
     - 12
     - 12
     - 513
     - 501
   * - Outer bus, second hop
     - ``u_phy1`` north pins to the farthest mapper slice
     - 224
     - 224
     - 513
     - 289
   * - Inner bus, first hop
     - ``u_phy1`` east pins to the top station over the channel
     - 43
     - 43 + 22
     - 713
     - 648
   * - Inner bus, second hop
     - top station to the farthest mapper slice
     - 122
     - 122 + 84
     - 713
     - 507
   * - Deskew control and status
     - deskew controller to the control pins of ``u_phy0`` or ``u_phy3``
     - 170
     - 170 + 84
     - 713
     - 459
   * - Register bus
     - register file in the west shoulder to ``u_phy3``
     - 358
     - 358 + 84
     - 713
     - 271
   * - Calendar selects
     - select pipeline in the band to the middle of the mapper
     - 40
     - 40 + 84
     - 713
     - 589

No segment needs a second station, so the two spare register stages of the
bus latency stay in reserve.

6. Partition Budgets
====================

The budgets are written as the delay outside the partition, from the mean
clock arrival to the pin. For a bus or control port this is
913 - 200 = 713 ps in both directions. The minimum delay of an input that
another level's port register drives (bus, control and reset inputs) is
25 ps, because an SDFHx1 takes at least 35 ps from clock to output at the
fast corner. The PHY, client and scan inputs, which come from outside the
shim, and every output keep a minimum delay of 0 ps. With 0 ps on the
register-driven inputs, the hold buffers that they needed at the fast corner
(about 55 ps there) took about 200 ps at the slow corner, more than the
setup allowance of Section 4.

The ``fes_phy`` budgets are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 48 12 14 26

   * - Ports
     - Direction
     - Delay (ps)
     - Basis
   * - ``phy_rx_data``, ``phy_rx_valid``
     - in
     - 370
     - specification's 330, plus 40 for the top's port buffer and wire
   * - ``phy_tx_data``, ``phy_tx_valid``
     - out
     - 370
     - as above
   * - ``bus_tx``, ``ft_rx_in``, ``ft_tx_in``
     - in
     - 713
     - Section 4
   * - ``bus_rx``, ``ft_rx_out``, ``ft_tx_out``
     - out
     - 713
     - Section 4
   * - ``cfg_rounds``, ``ft_enable``, ``dsk_arm``, ``dsk_rd``,
       ``oh_tx_cr``, ``oh_tx_ca``, ``reg_*`` inputs, ``scan_en``, ``scan_in``
     - in
     - 713
     - Section 4
   * - ``dsk_*``, ``oh_rx_*``, ``reg_*`` outputs, ``scan_out``
     - out
     - 713
     - Section 4
   * - ``rst_n``
     - in
     - 200
     - Section 7

The ``fes_map`` budgets are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 48 12 14 26

   * - Ports
     - Direction
     - Delay (ps)
     - Basis
   * - ``cli_tx_data``, ``cli_tx_client``, ``cli_tx_valid``
     - in
     - 465
     - specification's 425, plus 40 for the top's port buffer and wire
   * - ``cli_rx_*``, ``cli_tx_ready``, ``cli_tx_ready_client``
     - out
     - 465
     - as above
   * - ``bus_rx_in``, ``rx_sel_*``, ``tx_word_*``, ``tx_sel_*``
     - in
     - 713
     - Section 4
   * - ``bus_tx_out``
     - out
     - 713
     - Section 4
   * - ``reg_*`` inputs, ``scan_en``, ``scan_in``
     - in
     - 713
     - Section 4
   * - ``reg_*`` outputs, ``scan_out``
     - out
     - 713
     - Section 4
   * - ``rst_n``
     - in
     - 200
     - Section 7

Both partitions use the same budgets in mode ``shift``, where the period is
10 ns, so every port has ample margin there.

7. Reset
========

The synchronous reset ``rst_n`` of each partition reaches every register
of the partition in the same cycle, so its distribution tree takes most of
the period. The tree is built by the placement flow from the placed loads,
with a fanout limit of 24 in the constraints. The top's last reset station for a partition is placed beside
its ``rst_n`` pin, and the outside delay is set to 200 ps (84 ps clock to
output, about 20 um of wire and margin). The partition keeps
913 - 200 = 713 ps for its tree. The 84 ps holds only while the station drives
nothing else far away: in run R15 the scan stitcher made the station for
``u_phy2`` drive a scan input 48 um away, its clock to output was 153 ps, and
the reset arrived 200.3 ps after the partition's mean register arrival. The top
now buffers such scan links beside the station (specification, section 8.3).

8. Clock Tree
=============

The clock budget follows the specification's cap of 590 ps from the top
clock port to any register and 100 ps of skew across all levels. Each
partition builds its own tree to a mean insertion of 230 to 260 ps at SS,
counted from the first cell on its clock net. The top reaches the four
``fes_phy`` clock pins at about 275 ps, matched within 10 ps, so the mean
register arrival is about 520 ps, and the top's own registers are delayed
at their root to the same mean. The trunk that the partitions and the top's
registers share is at least 150 ps long, which earns back most of the 5%
derate.

The partition trees use SLVT BUFx12 and BUFx16f buffers in clusters of at
most 20 registers within 40 um. RVT buffers gave 416 ps (``fes_phy``) and
455 ps (``fes_map``) at SS, and LVT buffers 335 ps (``fes_phy``). The SRAM
clock pins are taken off the clock net while the tree is built and are then
connected to the nearest ungated leaf net, so that they are clocked with
the registers around them. The measured trees are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Partition
     - Tree from its first cell, SS (ps)
     - Mean register arrival from the port, SS / FF (ps)
   * - ``fes_phy``
     - 243.1
     - 282.3 / 177.1
   * - ``fes_map``
     - 243.8
     - 332.4 / 198.0

The arrival from the port includes the BUFx2 driving cell of the partition
constraints and, in ``fes_map``, about 100 um of wire from the west clock
pin to the root of the tree, which the top's branch buffer drives instead.

9. Drivers and Loads
====================

Partition inputs are driven by BUFx2_ASAP7_75t_R and outputs carry 4 fF,
as at the top ports. The timing views of a partition are written with
``FES_SDC_VIEW=1``, which replaces the driving cell by a 20 ps input slew,
because ``write_timing_model`` would otherwise add the driver's delay to
every arc of the model.

10. Routed Partitions
=====================

Both partitions were taken through clock tree, global and detailed routing
by ``flow/flow.mk``. The figures below were read from the routed databases
with OpenRCX parasitics, the 5% derates and both corners loaded in one
session, so they are the flow's own and not sign-off figures. The SRAM has a
typical view only, so every path through it is an estimate. The routed
results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``fes_phy``
     - ``fes_map``
   * - Setup WNS, SS / FF (ps)
     - -26.2 / 38.7
     - 3.5 / 45.7
   * - Setup TNS, SS (ps)
     - -878.6
     - 0.0
   * - Hold WNS, SS / FF (ps)
     - 26.1 / -11.3
     - -18.9 / -14.5
   * - Router violations
     - 0
     - 0
   * - Design area, utilization
     - 5,704 um2, 56%
     - 5,944 um2, 55%
   * - Mean register arrival from the port, SS / FF (ps)
     - 292.5 / 187.2
     - 322.4 / 195.3

The worst setup path of ``fes_phy`` ends at the bus output registers
(``u_dsk_read.bus_rx``), whose read data comes from the SRAMs in the middle
of the array. The worst hold paths end at an SRAM write data pin in
``fes_phy`` and at a scan input in ``fes_map``. Neither partition meets its
budgets yet, and the top has not been timed against these views.

11. Budgets Against the Layout
==============================

The budgets of Section 6 are compared with what the layout spends outside each
partition, by ``checks/budgets.py`` in one flat timing session of the top and both
partitions with their extracted parasitics, clocks propagated and the 5% derates.
For an input, the outside delay runs from the launching register (or the top port)
to the first cell inside the partition. For an output, it runs from the last cell
inside the partition to the capturing register, setup or hold included. Both are
counted from the mean register arrival of that partition copy, late for a launch and
early for a capture, as the budgets are counted. Each port is judged on its worst bit
over the four ``fes_phy`` copies or over ``fes_map``. The late delay must not exceed
the maximum budget. The early delay is compared with the minimum of the sign-off
configuration and reported only (``early`` in the result), because that minimum is
a bound on the constraints' own ``-min``, which is 0 ps on the scan inputs and on the
inputs from outside the shim.

A bit is not timed when it is held constant (``ft_enable``, ``scan_en`` and the tied
feedthrough inputs of ``u_phy0`` and ``u_phy3``), unread inside or unloaded outside.
A port on which a driven bit carries no path fails.

The inputs are timed to the first cell inside, so the short wire from the pin to the
port buffer counts against the budget, and no credit is taken for the driving cell
of the partition constraints. The figures were measured on the layouts of run R13,
the release run, with the sign-off extraction of every level (``make budgets RUN=R13``).
Every port group is within its maximum budget at SS and FF. The early figures under the
minimum (2 groups at SS, 14 at FF) are reported only, as above; flat hold is met on
every path (run R13 record). In run R9 the buses from ``u_phy1`` and ``u_phy2`` into the mapper took 748.4
and 797.0 ps of their 713 ps budgets at SS, on top nets routed round the mapper; with
the mapper's south pins in PHY order (specification, section 11.5) ``bus_rx_in`` takes
212.2 ps.

The results at SS are listed in the following table.

.. generated by checks/budgets.py, corner SS, begin

Run R18, corner SS, all times in ps. The verdict was:

::

   budgets SS func: PASS 65 port groups within their maximum budget, 6094 bits timed, 4 early under the minimum

===========  =======================  ===  ==========  =====  ==========  =====  ==========  ==========
Partition    Port                     Dir  Max budget  Late   Min budget  Early  Timed bits  Result
===========  =======================  ===  ==========  =====  ==========  =====  ==========  ==========
``fes_map``  ``bus_rx_in``            in   713         228.1  25          90.7   536/544     met
``fes_map``  ``bus_tx_out``           out  713         113.5  0           3.8    552/552     met
``fes_map``  ``cli_rx_client``        out  465         359.8  0           66.9   32/32       met
``fes_map``  ``cli_rx_data``          out  465         360.7  0           67.0   528/528     met
``fes_map``  ``cli_rx_valid``         out  465         359.6  0           67.0   8/8         met
``fes_map``  ``cli_tx_client``        in   465         429.8  0           3.4    32/32       met
``fes_map``  ``cli_tx_data``          in   465         434.7  0           3.7    528/528     met
``fes_map``  ``cli_tx_ready``         out  465         359.6  0           67.1   8/8         met
``fes_map``  ``cli_tx_ready_client``  out  465         360.0  0           66.9   32/32       met
``fes_map``  ``cli_tx_valid``         in   465         430.0  0           4.3    8/8         met
``fes_map``  ``clk``                  in   -           -      -           -      0/1         clock
``fes_map``  ``reg_ack``              out  713         13.3   0           16.8   1/1         met
``fes_map``  ``reg_addr``             in   713         149.6  25          94.0   10/10       met
``fes_map``  ``reg_err``              out  713         18.5   0           12.5   1/1         met
``fes_map``  ``reg_rdata``            out  713         54.1   0           5.8    32/32       met
``fes_map``  ``reg_req``              in   713         142.5  25          117.3  1/1         met
``fes_map``  ``reg_wdata``            in   713         122.0  25          98.7   2/32        met
``fes_map``  ``reg_write``            in   713         139.8  25          115.0  1/1         met
``fes_map``  ``rst_n``                in   200         133.4  25          107.9  1/1         met
``fes_map``  ``rx_sel_client``        in   713         236.0  25          124.9  32/32       met
``fes_map``  ``rx_sel_used``          in   713         232.3  25          126.9  8/8         met
``fes_map``  ``scan_en``              in   713         -      25          -      0/1         static
``fes_map``  ``scan_in``              in   713         402.7  25          51.6   6/6         met
``fes_map``  ``scan_out``             out  713         360.8  0           135.4  6/6         met
``fes_map``  ``tx_sel_client``        in   713         231.3  25          95.8   32/32       met
``fes_map``  ``tx_sel_used``          in   713         228.5  25          98.7   8/8         met
``fes_map``  ``tx_word_cbit``         in   713         114.0  25          94.5   1/1         met
``fes_map``  ``tx_word_hole``         in   713         128.3  25          101.8  2/2         met
``fes_map``  ``tx_word_mfs``          in   713         150.3  25          120.8  1/1         met
``fes_map``  ``tx_word_valid``        in   713         116.1  25          95.3   1/1         met
``fes_phy``  ``bus_rx``               out  713         105.4  0           12.6   544/544     met
``fes_phy``  ``bus_tx``               in   713         244.8  25          107.7  552/552     met
``fes_phy``  ``cfg_rounds``           in   713         420.4  25          149.5  40/40       met
``fes_phy``  ``clk``                  in   -           -      -           -      0/4         clock
``fes_phy``  ``dsk_arm``              in   713         135.0  25          96.3   4/4         met
``fes_phy``  ``dsk_cbit``             out  713         197.4  0           5.7    4/4         met
``fes_phy``  ``dsk_cbit0``            out  713         208.2  0           9.7    4/4         met
``fes_phy``  ``dsk_fill``             out  713         46.6   0           30.5   20/44       met
``fes_phy``  ``dsk_frame``            out  713         155.5  0           35.5   8/20        met
``fes_phy``  ``dsk_locked``           out  713         223.9  0           3.3    4/4         met
``fes_phy``  ``dsk_overflow``         out  713         24.7   0           -3.0   4/4         met, early
``fes_phy``  ``dsk_rd``               in   713         126.1  25          88.2   4/4         met
``fes_phy``  ``dsk_rd_mfs``           out  713         219.3  0           6.2    4/4         met
``fes_phy``  ``dsk_writing``          out  713         233.9  0           3.0    4/4         met
``fes_phy``  ``ft_enable``            in   713         -      25          -      0/4         static
``fes_phy``  ``ft_rx_in``             in   713         185.5  25          119.1  272/544     met
``fes_phy``  ``ft_rx_out``            out  713         142.8  0           77.8   268/544     met
``fes_phy``  ``ft_tx_in``             in   713         202.5  25          116.5  276/552     met
``fes_phy``  ``ft_tx_out``            out  713         121.3  0           85.0   276/552     met
``fes_phy``  ``oh_rx_c``              out  713         150.9  0           31.5   4/4         met
``fes_phy``  ``oh_rx_ca``             out  713         168.8  0           18.8   4/4         met
``fes_phy``  ``oh_rx_cr``             out  713         175.6  0           34.2   4/4         met
``fes_phy``  ``oh_rx_valid``          out  713         171.5  0           16.0   4/4         met
``fes_phy``  ``oh_tx_ca``             in   713         133.2  25          83.9   4/4         met
``fes_phy``  ``oh_tx_cr``             in   713         129.1  25          78.6   4/4         met
``fes_phy``  ``phy_rx_data``          in   370         339.2  0           -1.3   528/528     met, early
``fes_phy``  ``phy_rx_valid``         in   370         335.9  0           -1.5   8/8         met, early
``fes_phy``  ``phy_tx_data``          out  370         269.2  0           62.8   528/528     met
``fes_phy``  ``phy_tx_valid``         out  370         268.6  0           62.8   8/8         met
``fes_phy``  ``reg_ack``              out  713         59.9   0           5.8    4/4         met
``fes_phy``  ``reg_addr``             in   713         135.6  25          81.7   40/40       met
``fes_phy``  ``reg_err``              out  713         43.6   0           6.6    4/4         met
``fes_phy``  ``reg_rdata``            out  713         138.0  0           -4.9   128/128     met, early
``fes_phy``  ``reg_req``              in   713         239.1  25          104.8  4/4         met
``fes_phy``  ``reg_wdata``            in   713         134.2  25          82.1   80/128      met
``fes_phy``  ``reg_write``            in   713         132.7  25          98.9   4/4         met
``fes_phy``  ``rst_n``                in   200         139.8  25          100.0  4/4         met
``fes_phy``  ``scan_en``              in   713         -      25          -      0/4         static
``fes_phy``  ``scan_in``              in   713         585.7  25          52.2   16/16       met
``fes_phy``  ``scan_out``             out  713         598.3  0           118.9  16/16       met
===========  =======================  ===  ==========  =====  ==========  =====  ==========  ==========

.. generated by checks/budgets.py, corner SS, end

The results at FF are listed in the following table.

.. generated by checks/budgets.py, corner FF, begin

Run R18, corner FF, all times in ps. The verdict was:

::

   budgets FF func: PASS 65 port groups within their maximum budget, 6094 bits timed, 12 early under the minimum

===========  =======================  ===  ==========  =====  ==========  =====  ==========  ==========
Partition    Port                     Dir  Max budget  Late   Min budget  Early  Timed bits  Result
===========  =======================  ===  ==========  =====  ==========  =====  ==========  ==========
``fes_map``  ``bus_rx_in``            in   713         111.7  25          43.6   536/544     met
``fes_map``  ``bus_tx_out``           out  713         64.0   0           -4.8   552/552     met, early
``fes_map``  ``cli_rx_client``        out  465         381.8  0           44.9   32/32       met
``fes_map``  ``cli_rx_data``          out  465         382.6  0           45.1   528/528     met
``fes_map``  ``cli_rx_valid``         out  465         381.5  0           45.0   8/8         met
``fes_map``  ``cli_tx_client``        in   465         427.8  0           1.3    32/32       met
``fes_map``  ``cli_tx_data``          in   465         430.1  0           1.5    528/528     met
``fes_map``  ``cli_tx_ready``         out  465         381.6  0           45.1   8/8         met
``fes_map``  ``cli_tx_ready_client``  out  465         382.0  0           44.9   32/32       met
``fes_map``  ``cli_tx_valid``         in   465         427.9  0           1.8    8/8         met
``fes_map``  ``clk``                  in   -           -      -           -      0/1         clock
``fes_map``  ``reg_ack``              out  713         1.4    0           8.4    1/1         met
``fes_map``  ``reg_addr``             in   713         85.5   25          46.5   10/10       met
``fes_map``  ``reg_err``              out  713         -0.8   0           -2.1   1/1         met, early
``fes_map``  ``reg_rdata``            out  713         32.1   0           -7.0   32/32       met, early
``fes_map``  ``reg_req``              in   713         82.4   25          68.7   1/1         met
``fes_map``  ``reg_wdata``            in   713         60.3   25          50.8   2/32        met
``fes_map``  ``reg_write``            in   713         81.0   25          67.7   1/1         met
``fes_map``  ``rst_n``                in   200         77.3   25          64.3   1/1         met
``fes_map``  ``rx_sel_client``        in   713         113.5  25          62.0   32/32       met
``fes_map``  ``rx_sel_used``          in   713         109.8  25          64.0   8/8         met
``fes_map``  ``scan_en``              in   713         -      25          -      0/1         static
``fes_map``  ``scan_in``              in   713         377.3  25          29.8   6/6         met
``fes_map``  ``scan_out``             out  713         355.3  0           92.0   6/6         met
``fes_map``  ``tx_sel_client``        in   713         110.4  25          48.3   32/32       met
``fes_map``  ``tx_sel_used``          in   713         109.7  25          48.8   8/8         met
``fes_map``  ``tx_word_cbit``         in   713         54.7   25          47.6   1/1         met
``fes_map``  ``tx_word_hole``         in   713         63.0   25          52.8   2/2         met
``fes_map``  ``tx_word_mfs``          in   713         71.0   25          61.3   1/1         met
``fes_map``  ``tx_word_valid``        in   713         55.6   25          48.2   1/1         met
``fes_phy``  ``bus_rx``               out  713         58.5   0           1.3    544/544     met
``fes_phy``  ``bus_tx``               in   713         116.9  25          51.8   552/552     met
``fes_phy``  ``cfg_rounds``           in   713         226.9  25          64.7   40/40       met
``fes_phy``  ``clk``                  in   -           -      -           -      0/4         clock
``fes_phy``  ``dsk_arm``              in   713         72.5   25          47.1   4/4         met
``fes_phy``  ``dsk_cbit``             out  713         102.3  0           -0.2   4/4         met, early
``fes_phy``  ``dsk_cbit0``            out  713         121.9  0           2.7    4/4         met
``fes_phy``  ``dsk_fill``             out  713         19.3   0           7.0    20/44       met
``fes_phy``  ``dsk_frame``            out  713         60.6   0           8.8    8/20        met
``fes_phy``  ``dsk_locked``           out  713         118.7  0           -2.1   4/4         met, early
``fes_phy``  ``dsk_overflow``         out  713         11.0   0           -10.1  4/4         met, early
``fes_phy``  ``dsk_rd``               in   713         68.2   25          44.0   4/4         met
``fes_phy``  ``dsk_rd_mfs``           out  713         115.9  0           0.6    4/4         met
``fes_phy``  ``dsk_writing``          out  713         125.3  0           -3.7   4/4         met, early
``fes_phy``  ``ft_enable``            in   713         -      25          -      0/4         static
``fes_phy``  ``ft_rx_in``             in   713         107.5  25          71.6   272/544     met
``fes_phy``  ``ft_rx_out``            out  713         70.3   0           41.9   268/544     met
``fes_phy``  ``ft_tx_in``             in   713         123.2  25          56.0   276/552     met
``fes_phy``  ``ft_tx_out``            out  713         64.8   0           37.7   276/552     met
``fes_phy``  ``oh_rx_c``              out  713         93.3   0           12.7   4/4         met
``fes_phy``  ``oh_rx_ca``             out  713         95.4   0           9.9    4/4         met
``fes_phy``  ``oh_rx_cr``             out  713         103.9  0           6.2    4/4         met
``fes_phy``  ``oh_rx_valid``          out  713         104.9  0           7.4    4/4         met
``fes_phy``  ``oh_tx_ca``             in   713         73.0   25          38.4   4/4         met
``fes_phy``  ``oh_tx_cr``             in   713         71.1   25          36.2   4/4         met
``fes_phy``  ``phy_rx_data``          in   370         337.0  0           -3.1   528/528     met, early
``fes_phy``  ``phy_rx_valid``         in   370         335.5  0           -3.1   8/8         met, early
``fes_phy``  ``phy_tx_data``          out  370         291.0  0           40.9   528/528     met
``fes_phy``  ``phy_tx_valid``         out  370         290.4  0           40.9   8/8         met
``fes_phy``  ``reg_ack``              out  713         30.7   0           -3.8   4/4         met, early
``fes_phy``  ``reg_addr``             in   713         73.8   25          38.1   40/40       met
``fes_phy``  ``reg_err``              out  713         15.0   0           -1.6   4/4         met, early
``fes_phy``  ``reg_rdata``            out  713         74.7   0           -16.1  128/128     met, early
``fes_phy``  ``reg_req``              in   713         130.2  25          56.1   4/4         met
``fes_phy``  ``reg_wdata``            in   713         74.2   25          38.8   80/128      met
``fes_phy``  ``reg_write``            in   713         73.0   25          52.7   4/4         met
``fes_phy``  ``rst_n``                in   200         74.6   25          48.3   4/4         met
``fes_phy``  ``scan_en``              in   713         -      25          -      0/4         static
``fes_phy``  ``scan_in``              in   713         514.5  25          31.4   16/16       met
``fes_phy``  ``scan_out``             out  713         507.8  0           72.7   16/16       met
===========  =======================  ===  ==========  =====  ==========  =====  ==========  ==========

.. generated by checks/budgets.py, corner FF, end
