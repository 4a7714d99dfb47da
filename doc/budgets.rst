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

Run R19, corner SS, all times in ps. The verdict was:

::

   budgets SS func: PASS 65 port groups within their maximum budget, 6094 bits timed, 7 early under the minimum

===========  =======================  ===  ==========  =====  ==========  =====  ==========  ==========
Partition    Port                     Dir  Max budget  Late   Min budget  Early  Timed bits  Result
===========  =======================  ===  ==========  =====  ==========  =====  ==========  ==========
``fes_map``  ``bus_rx_in``            in   713         255.5  25          99.1   536/544     met
``fes_map``  ``bus_tx_out``           out  713         114.5  0           -6.2   552/552     met, early
``fes_map``  ``cli_rx_client``        out  465         357.1  0           65.9   32/32       met
``fes_map``  ``cli_rx_data``          out  465         357.9  0           66.1   528/528     met
``fes_map``  ``cli_rx_valid``         out  465         356.8  0           66.0   8/8         met
``fes_map``  ``cli_tx_client``        in   465         432.0  0           4.9    32/32       met
``fes_map``  ``cli_tx_data``          in   465         436.8  0           5.3    528/528     met
``fes_map``  ``cli_tx_ready``         out  465         356.9  0           66.1   8/8         met
``fes_map``  ``cli_tx_ready_client``  out  465         357.3  0           65.9   32/32       met
``fes_map``  ``cli_tx_valid``         in   465         432.2  0           5.8    8/8         met
``fes_map``  ``clk``                  in   -           -      -           -      0/1         clock
``fes_map``  ``reg_ack``              out  713         38.2   0           37.5   1/1         met
``fes_map``  ``reg_addr``             in   713         137.6  25          108.8  10/10       met
``fes_map``  ``reg_err``              out  713         74.4   0           61.0   1/1         met
``fes_map``  ``reg_rdata``            out  713         46.7   0           -11.7  32/32       met, early
``fes_map``  ``reg_req``              in   713         130.0  25          108.7  1/1         met
``fes_map``  ``reg_wdata``            in   713         131.4  25          107.9  2/32        met
``fes_map``  ``reg_write``            in   713         138.4  25          115.8  1/1         met
``fes_map``  ``rst_n``                in   200         133.0  25          110.3  1/1         met
``fes_map``  ``rx_sel_client``        in   713         248.4  25          131.9  32/32       met
``fes_map``  ``rx_sel_used``          in   713         223.1  25          133.7  8/8         met
``fes_map``  ``scan_en``              in   713         -      25          -      0/1         static
``fes_map``  ``scan_in``              in   713         405.0  25          52.2   6/6         met
``fes_map``  ``scan_out``             out  713         362.5  0           135.5  6/6         met
``fes_map``  ``tx_sel_client``        in   713         236.8  25          104.4  32/32       met
``fes_map``  ``tx_sel_used``          in   713         222.5  25          104.2  8/8         met
``fes_map``  ``tx_word_cbit``         in   713         122.4  25          101.9  1/1         met
``fes_map``  ``tx_word_hole``         in   713         124.4  25          101.7  2/2         met
``fes_map``  ``tx_word_mfs``          in   713         205.4  25          160.1  1/1         met
``fes_map``  ``tx_word_valid``        in   713         126.4  25          104.6  1/1         met
``fes_phy``  ``bus_rx``               out  713         96.5   0           -3.7   544/544     met, early
``fes_phy``  ``bus_tx``               in   713         261.7  25          124.7  552/552     met
``fes_phy``  ``cfg_rounds``           in   713         423.5  25          122.7  40/40       met
``fes_phy``  ``clk``                  in   -           -      -           -      0/4         clock
``fes_phy``  ``dsk_arm``              in   713         140.5  25          99.8   4/4         met
``fes_phy``  ``dsk_cbit``             out  713         202.3  0           5.3    4/4         met
``fes_phy``  ``dsk_cbit0``            out  713         197.2  0           16.4   4/4         met
``fes_phy``  ``dsk_fill``             out  713         39.6   0           27.6   20/44       met
``fes_phy``  ``dsk_frame``            out  713         153.4  0           32.2   8/20        met
``fes_phy``  ``dsk_locked``           out  713         182.2  0           5.3    4/4         met
``fes_phy``  ``dsk_overflow``         out  713         8.5    0           -6.9   4/4         met, early
``fes_phy``  ``dsk_rd``               in   713         131.2  25          96.3   4/4         met
``fes_phy``  ``dsk_rd_mfs``           out  713         186.7  0           5.1    4/4         met
``fes_phy``  ``dsk_writing``          out  713         201.1  0           5.1    4/4         met
``fes_phy``  ``ft_enable``            in   713         -      25          -      0/4         static
``fes_phy``  ``ft_rx_in``             in   713         183.6  25          112.5  272/544     met
``fes_phy``  ``ft_rx_out``            out  713         132.9  0           85.8   268/544     met
``fes_phy``  ``ft_tx_in``             in   713         202.8  25          115.3  276/552     met
``fes_phy``  ``ft_tx_out``            out  713         121.6  0           96.4   276/552     met
``fes_phy``  ``oh_rx_c``              out  713         169.2  0           4.2    4/4         met
``fes_phy``  ``oh_rx_ca``             out  713         146.1  0           4.2    4/4         met
``fes_phy``  ``oh_rx_cr``             out  713         135.1  0           13.0   4/4         met
``fes_phy``  ``oh_rx_valid``          out  713         153.5  0           13.1   4/4         met
``fes_phy``  ``oh_tx_ca``             in   713         134.1  25          94.5   4/4         met
``fes_phy``  ``oh_tx_cr``             in   713         135.7  25          97.8   4/4         met
``fes_phy``  ``phy_rx_data``          in   370         338.5  0           -0.3   528/528     met, early
``fes_phy``  ``phy_rx_valid``         in   370         336.1  0           -0.4   8/8         met, early
``fes_phy``  ``phy_tx_data``          out  370         266.8  0           64.1   528/528     met
``fes_phy``  ``phy_tx_valid``         out  370         266.3  0           64.1   8/8         met
``fes_phy``  ``reg_ack``              out  713         41.5   0           15.5   4/4         met
``fes_phy``  ``reg_addr``             in   713         151.0  25          93.1   40/40       met
``fes_phy``  ``reg_err``              out  713         41.3   0           1.2    4/4         met
``fes_phy``  ``reg_rdata``            out  713         110.3  0           -2.4   128/128     met, early
``fes_phy``  ``reg_req``              in   713         260.5  25          110.3  4/4         met
``fes_phy``  ``reg_wdata``            in   713         148.1  25          97.4   80/128      met
``fes_phy``  ``reg_write``            in   713         129.8  25          93.0   4/4         met
``fes_phy``  ``rst_n``                in   200         149.8  25          98.7   4/4         met
``fes_phy``  ``scan_en``              in   713         -      25          -      0/4         static
``fes_phy``  ``scan_in``              in   713         613.6  25          43.1   16/16       met
``fes_phy``  ``scan_out``             out  713         647.7  0           128.2  16/16       met
===========  =======================  ===  ==========  =====  ==========  =====  ==========  ==========

.. generated by checks/budgets.py, corner SS, end

The results at FF are listed in the following table.

.. generated by checks/budgets.py, corner FF, begin

Run R19, corner FF, all times in ps. The verdict was:

::

   budgets FF func: PASS 65 port groups within their maximum budget, 6094 bits timed, 11 early under the minimum

===========  =======================  ===  ==========  =====  ==========  =====  ==========  ==========
Partition    Port                     Dir  Max budget  Late   Min budget  Early  Timed bits  Result
===========  =======================  ===  ==========  =====  ==========  =====  ==========  ==========
``fes_map``  ``bus_rx_in``            in   713         120.3  25          46.9   536/544     met
``fes_map``  ``bus_tx_out``           out  713         67.7   0           -11.9  552/552     met, early
``fes_map``  ``cli_rx_client``        out  465         382.2  0           44.7   32/32       met
``fes_map``  ``cli_rx_data``          out  465         383.0  0           44.9   528/528     met
``fes_map``  ``cli_rx_valid``         out  465         382.0  0           44.8   8/8         met
``fes_map``  ``cli_tx_client``        in   465         427.3  0           1.6    32/32       met
``fes_map``  ``cli_tx_data``          in   465         429.5  0           1.8    528/528     met
``fes_map``  ``cli_tx_ready``         out  465         382.0  0           44.9   8/8         met
``fes_map``  ``cli_tx_ready_client``  out  465         382.4  0           44.7   32/32       met
``fes_map``  ``cli_tx_valid``         in   465         427.4  0           2.1    8/8         met
``fes_map``  ``clk``                  in   -           -      -           -      0/1         clock
``fes_map``  ``reg_ack``              out  713         22.9   0           27.8   1/1         met
``fes_map``  ``reg_addr``             in   713         69.7   25          54.5   10/10       met
``fes_map``  ``reg_err``              out  713         20.1   0           15.6   1/1         met
``fes_map``  ``reg_rdata``            out  713         29.9   0           -18.4  32/32       met, early
``fes_map``  ``reg_req``              in   713         64.1   25          55.0   1/1         met
``fes_map``  ``reg_wdata``            in   713         63.9   25          54.0   2/32        met
``fes_map``  ``reg_write``            in   713         70.1   25          59.8   1/1         met
``fes_map``  ``rst_n``                in   200         68.5   25          58.2   1/1         met
``fes_map``  ``rx_sel_client``        in   713         117.2  25          65.8   32/32       met
``fes_map``  ``rx_sel_used``          in   713         105.8  25          67.2   8/8         met
``fes_map``  ``scan_en``              in   713         -      25          -      0/1         static
``fes_map``  ``scan_in``              in   713         376.9  25          29.5   6/6         met
``fes_map``  ``scan_out``             out  713         357.6  0           88.7   6/6         met
``fes_map``  ``tx_sel_client``        in   713         117.9  25          49.6   32/32       met
``fes_map``  ``tx_sel_used``          in   713         110.1  25          49.5   8/8         met
``fes_map``  ``tx_word_cbit``         in   713         55.4   25          48.0   1/1         met
``fes_map``  ``tx_word_hole``         in   713         56.3   25          47.9   2/2         met
``fes_map``  ``tx_word_mfs``          in   713         94.7   25          79.9   1/1         met
``fes_map``  ``tx_word_valid``        in   713         57.3   25          49.6   1/1         met
``fes_phy``  ``bus_rx``               out  713         51.5   0           -9.0   544/544     met, early
``fes_phy``  ``bus_tx``               in   713         133.0  25          57.1   552/552     met
``fes_phy``  ``cfg_rounds``           in   713         234.6  25          45.5   40/40       met
``fes_phy``  ``clk``                  in   -           -      -           -      0/4         clock
``fes_phy``  ``dsk_arm``              in   713         71.2   25          50.0   4/4         met
``fes_phy``  ``dsk_cbit``             out  713         108.6  0           4.5    4/4         met
``fes_phy``  ``dsk_cbit0``            out  713         103.7  0           9.8    4/4         met
``fes_phy``  ``dsk_fill``             out  713         16.6   0           8.4    20/44       met
``fes_phy``  ``dsk_frame``            out  713         68.6   0           10.3   8/20        met
``fes_phy``  ``dsk_locked``           out  713         87.3   0           -0.8   4/4         met, early
``fes_phy``  ``dsk_overflow``         out  713         0.7    0           -9.1   4/4         met, early
``fes_phy``  ``dsk_rd``               in   713         68.2   25          46.9   4/4         met
``fes_phy``  ``dsk_rd_mfs``           out  713         91.0   0           4.1    4/4         met
``fes_phy``  ``dsk_writing``          out  713         101.7  0           -5.0   4/4         met, early
``fes_phy``  ``ft_enable``            in   713         -      25          -      0/4         static
``fes_phy``  ``ft_rx_in``             in   713         101.9  25          65.6   272/544     met
``fes_phy``  ``ft_rx_out``            out  713         63.4   0           41.4   268/544     met
``fes_phy``  ``ft_tx_in``             in   713         117.5  25          54.9   276/552     met
``fes_phy``  ``ft_tx_out``            out  713         73.5   0           46.6   276/552     met
``fes_phy``  ``oh_rx_c``              out  713         104.6  0           3.2    4/4         met
``fes_phy``  ``oh_rx_ca``             out  713         83.4   0           3.1    4/4         met
``fes_phy``  ``oh_rx_cr``             out  713         81.8   0           6.2    4/4         met
``fes_phy``  ``oh_rx_valid``          out  713         94.2   0           6.2    4/4         met
``fes_phy``  ``oh_tx_ca``             in   713         70.9   25          46.7   4/4         met
``fes_phy``  ``oh_tx_cr``             in   713         71.2   25          48.6   4/4         met
``fes_phy``  ``phy_rx_data``          in   370         335.4  0           -1.2   528/528     met, early
``fes_phy``  ``phy_rx_valid``         in   370         334.3  0           -1.2   8/8         met, early
``fes_phy``  ``phy_tx_data``          out  370         289.7  0           41.5   528/528     met
``fes_phy``  ``phy_tx_valid``         out  370         289.2  0           41.5   8/8         met
``fes_phy``  ``reg_ack``              out  713         8.5    0           5.6    4/4         met
``fes_phy``  ``reg_addr``             in   713         75.3   25          45.1   40/40       met
``fes_phy``  ``reg_err``              out  713         12.2   0           -2.3   4/4         met, early
``fes_phy``  ``reg_rdata``            out  713         59.4   0           -5.3   128/128     met, early
``fes_phy``  ``reg_req``              in   713         140.7  25          58.4   4/4         met
``fes_phy``  ``reg_wdata``            in   713         80.0   25          48.3   80/128      met
``fes_phy``  ``reg_write``            in   713         66.4   25          44.6   4/4         met
``fes_phy``  ``rst_n``                in   200         77.6   25          47.5   4/4         met
``fes_phy``  ``scan_en``              in   713         -      25          -      0/4         static
``fes_phy``  ``scan_in``              in   713         532.5  25          23.9   16/16       met, early
``fes_phy``  ``scan_out``             out  713         548.6  0           80.2   16/16       met
===========  =======================  ===  ==========  =====  ==========  =====  ==========  ==========

.. generated by checks/budgets.py, corner FF, end
