#############################
Manaslu-FES Integration Notes
#############################

1. Design
=========

Manaslu-FES is the FlexE group shim of the line card. It bonds four 100GBASE-R PHYs
into one group of 80 slots of 5G, and the chip carries twelve copies. Each copy is a
hard block with two partitions inside (``fes_phy``, placed four times, and
``fes_map``). It connects to the PCS of four PHYs on its south edge, to the client
fabric on its north edge and to APB on its west edge. Its ports and registers are
given in the Manaslu-FES Interface, and its behaviour in the Manaslu-FES
Specification.

2. Clocks
=========

The block uses two clocks, listed below.

===========  ============  =========================================================
Clock        Frequency     Relation
===========  ============  =========================================================
``clk``      1.0625 GHz    frequency-locked to the transmit clock of all four PHYs
``apb_clk``  100 MHz       asynchronous to ``clk``
===========  ============  =========================================================

Every PHY and client port is on ``clk``. The PCS must deliver its receive blocks and
take its transmit blocks on ``clk``, with any crossing from its own clocks on its side
of the ports. Only APB crosses inside the block.

The transmit sequencer sends words open loop. It carries a word in ``PACE_NUM`` of
every ``PACE_DEN`` cycles, and each word holds two blocks for every PHY, so each PHY
receives ``2 x f_clk x PACE_NUM / PACE_DEN`` blocks a second. At the default pace of
409,575/557,056 and 1.0625 GHz this is 1.5625 G x 16,383/16,384 blocks/s, which is
the line rate less the alignment markers that the PCS inserts. ``clk`` must be
frequency-locked to the transmit clocks of all four PHYs at exactly this ratio, for
example derived from the same reference by a fixed divider. A clock that is merely
within a ppm tolerance is not enough, because no backpressure reaches the sequencer
from the PCS. An offset of 1 ppm leaves 1,563 blocks a second per PHY to be absorbed,
which fills or drains a PCS FIFO within milliseconds.

Where ``clk`` is locked at another ratio, ``PACE_NUM`` and ``PACE_DEN`` (20 bits
each) are set to match it, while transmit is disabled. The receive side needs no
lock, because the deskew reads follow the fill of the slowest buffer.

3. Resets
=========

``rst_n`` resets the core and ``apb_rst_n`` the APB slave. Both are active low,
asserted asynchronously and released through synchronizers inside the block. Either
can be asserted alone at any time, and both clocks must run while a reset is
asserted. What each reset clears alone, and its minimum length, are given in the
Manaslu-FES Specification, section 8.2.

After reset the block sends nothing and takes nothing until software enables it. A
bring-up follows these steps:

1. Assert both resets for their minimum lengths with both clocks running, then release
   them.
2. Wait 8 ``apb_clk`` cycles, during which an access can be refused, then read ``ID``.
3. Write ``PHY_NUMBER`` and ``GROUP_NUMBER`` of each instance, ``ROUNDS``, and the pace
   where it differs from the default.
4. Write calendar A of each direction and enable the clients that it uses.
5. Set ``rx_enable`` and ``tx_enable`` in ``CONTROL``.
6. Watch ``DESKEW_STATUS`` for the RUN state and ``ALARMS`` for faults.

4. Port timing reference
========================

The port budgets of the block count from one clock arrival, agreed per corner with the
PCS and the client fabric. The block's clock tree is built to it, and every port delay
is measured from it. The design's clock target is a mean register arrival of 520 ps
at SS, within 15 ps. ``make signoff`` compares the achieved mean register arrival with
this target and fails when they differ by more than that.

The PCS and client fabric registers that face the ports must be clocked at the agreed
arrival, within its tolerance. A difference between the two sides moves straight into
one side's budget, because the budgets below leave no slack for it. The agreed
arrivals are listed below, as delays after the ``clk`` port.

======  ========  =========  ==================================================
Corner  Arrival   Tolerance  Source
======  ========  =========  ==================================================
SS      520 ps    15 ps      design target, to which the tree is built
FF      352.0 ps  10.0 ps    mean register arrival of the signed-off tree at FF
                             (run R19)
======  ========  =========  ==================================================

The FF tolerance is the SS tolerance scaled by the ratio of the FF and SS mean
arrivals, because the tree's delays scale together between the corners (Manaslu-FES
Specification, section 12.3). The clock report of each hand-off derives the FF figures
again from the layouts that it hands over.

The port budgets that the block meets from this reference are listed below.

=========  ======================  ================================================
Interface  Input and output delay  Note
=========  ======================  ================================================
PHY        330 ps                  ``phyK_*``, registered at the first cell row
Client     425 ps                  ``cli_*``, registered at the first cell row
APB        5 ns                    ``apb_*``, on ``apb_clk``
=========  ======================  ================================================

Sign-off drives every input with a ``BUFx2_ASAP7_75t_R`` and loads every output with
4 fF. The insertion delay from the clock port to any flop is at most 590 ps at SS,
with skew within 100 ps. The PCS lanes and the client fabric are balanced to the same
figure.

5. Pin edges
============

The outline is a 2:1 rectangle of 401.76 x 200.88 um, fixed at RTL freeze and derived in
the Manaslu-FES Specification, section 11.1. The pins are placed as in the table below.

======  ==================================================================
Edge    Pins
======  ==================================================================
south   ``phy0_*`` to ``phy3_*``, in instance order from west to east
north   ``cli_*``, in bit order
west    ``apb_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
======  ==================================================================

The PHY groups sit under the instance that serves them, so each PCS connects to its
own part of the south edge. The client pins span the mapper, which is centred on the
north edge.

6. Power
========

The block has one supply and one ground. Its top-level grid runs on M8 and M9, and the
chip's grid connects to it there. Signals use M1 to M7. Static IR drop inside the
block is within 3% per rail, shared as 1.0% in each partition and 2.0% in the top. The
chip's own drop up to the block's grid comes on top of this and belongs to the chip's
budget.

Each of the 32 SRAMs is taken at 1.5 mW. This figure is an estimate, because the SRAM
model has a typical view only. Sign-off computes each level's power at TT from the
switching activity of the testbench's sustained workload (``+test=workload``) on the
level's netlist, simulated without cell delays, so glitch power is left out. In run R16
it gave 48.3 mW for each ``fes_phy``, 24.4 mW for ``fes_map`` and 225.0 mW for the
block. The top's own cells account for 7.2 mW of the block's figure in its instance
table, and the rest equals four ``fes_phy`` figures and one ``fes_map``. These figures
rest on the SRAM's typical-only model and are estimates. Run R17 (release 1.2) gave
the same figures to 0.1 mW for ``fes_phy_rpf``, ``fes_map`` and ``fes_top_rpf``, and run
R18 (release 1.3) 48.2 mW, 24.9 mW and 225.0 mW, and run R19 (release 1.4) 48.4 mW,
24.9 mW and 225.7 mW. Power at SS, where leakage is
higher, was not computed.

7. Scan
=======

The block is fully scanned and has 26 chains. Mode ``shift`` holds ``scan_en`` at 1
and shifts every chain at 100 MHz, with ``apb_clk`` and ``clk`` both at 10 ns. Each
chain stays within one clock domain and one level and holds at most 2,000 flops. The
chain slices are listed below.

============================  ===================
Chains                        Slice
============================  ===================
``u_phy0`` to ``u_phy3``      ``[4k +: 4]``
``u_map``                     ``[16 +: 6]``
top, ``clk``                  ``[22 +: 3]``
top, ``apb_clk``              ``[25]``
============================  ===================

The scan flops are swapped in and stitched after placement. The RTL therefore ties
``scan_out`` to 0, and only the layout netlist carries the chains. The clock gates take
their test enable from ``scan_en``, so every gated flop shifts. The spare registers
(``spare_*_sdfh_*``) are in the chains like any other flop, with their data input tied
low (Manaslu-FES Specification, section 11.9).

8. Hand-off views
=================

The views listed below are built for every level (``fes_phy``, ``fes_map`` and
``fes_top``) by the Makefile, from a clean checkout and the installed tools.

===========  ============================================================================
View         Content
===========  ============================================================================
GDS          final layout
LEF          abstract, from the placed and routed database
Liberty      timing model, one corner per session, from an SDC without a driving cell
Netlist      final Verilog netlist, with the scan chains
SPEF         extracted parasitics
SDC          constraints of modes ``func`` and ``shift``
===========  ============================================================================

The partitions' Liberty views rest on the SRAM's typical-only model, so their timing
through the SRAMs is an estimate. ``make handoff`` copies the views from a finished
build, with a manifest that ties every file to its source and to the sign-off run of
its level (Manaslu-FES Hand-off, section 5). The README gives the release and its
verdicts.
