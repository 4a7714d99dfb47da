#####################
Manaslu-FES Interface
#####################

1. Top ports
============

Manaslu-FES (``fes_top``) connects to four PHYs on its south edge, to the client
fabric on its north edge, and to APB, its clocks, resets and scan on its west edge.
All PHY and client ports are on ``clk``, and all APB ports on ``apb_clk``. The widths
below are at the planned 16 clients, where ``CLIENT_W`` is 4. The ports of
``fes_top`` are listed in the table below, with ``K`` from 0 to 3.

=======================  ===  ===========  =====  ===================================================
Port                     Dir  Width        Edge   Description
=======================  ===  ===========  =====  ===================================================
``clk``                  in   1            west   core clock, 1.0625 GHz
``rst_n``                in   1            west   core reset, active low, asserted asynchronously
``apb_clk``              in   1            west   APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``            in   1            west   APB reset, active low, asserted asynchronously
``apb_psel``             in   1            west   APB select
``apb_penable``          in   1            west   APB enable
``apb_pwrite``           in   1            west   APB write
``apb_paddr``            in   16           west   byte address, bits [1:0] ignored
``apb_pwdata``           in   32           west   write data
``apb_prdata``           out  32           west   read data, 0 on a refused access
``apb_pready``           out  1            west   access complete, low in reset
``apb_pslverr``          out  1            west   access refused, no effect
``phyK_rx_data``         in   132          south  receive word of PHY ``K``
``phyK_rx_valid``        in   2            south  valid of receive blocks 0 and 1
``phyK_tx_data``         out  132          south  transmit word of PHY ``K``
``phyK_tx_valid``        out  2            south  valid of transmit blocks, 00 or 11
``cli_rx_data``          out  8 x 66       north  receive block of each lane
``cli_rx_client``        out  8 x 4        north  client of each receive lane
``cli_rx_valid``         out  8            north  receive lane carries a block
``cli_tx_data``          in   8 x 66       north  answer block of each lane
``cli_tx_client``        in   8 x 4        north  client of each answer
``cli_tx_valid``         in   8            north  answer carries a block
``cli_tx_ready``         out  8            north  grant of one block on the lane
``cli_tx_ready_client``  out  8 x 4        north  client of each grant
``scan_en``              in   1            west   scan shift enable, 0 in mode func
``scan_in``              in   26           west   scan chain inputs (``SCAN_CHAINS``)
``scan_out``             out  26           west   scan chain outputs
=======================  ===  ===========  =====  ===================================================

The PHY ports connect straight to ``u_phyK`` and the client ports straight to
``u_map``, where each port is registered at its first cell row. No input reaches an
output in the same cycle. Every port delay counts from a clock arrival agreed per
corner with the PCS and the client fabric, which is 520 ps after ``clk`` within 15 ps at
SS and 352.0 ps within 10.0 ps at FF (run R19). The port timing is given in the
Manaslu-FES Specification, section 12.

1.1 Client lanes
----------------

Lane ``i`` of a client vector is bits ``[66i +: 66]`` of the data and
``[i*CLIENT_W +: CLIENT_W]`` of the client number. On receive, the kept blocks of a
word fill the lowest lanes, each with ``cli_rx_valid`` set and its client, and every
other lane carries valid, data and client at 0. There is no backpressure.

On transmit, ``cli_tx_ready[i]`` in cycle ``t`` grants lane ``i`` exactly one block of
client ``cli_tx_ready_client[i]``. The fabric answers on the same lane in cycle
``t + 4`` with ``cli_tx_valid[i]``, ``cli_tx_client[i]`` and ``cli_tx_data[i]``. An
answer is accepted when its valid is 1 and its client equals the grant's. Otherwise
the mapper sends an idle block in that position, counts it and sets the client's
alarm. Answers on lanes that had no grant are ignored. The packing and ordering rules
are those of the Manaslu-FES Specification, section 7.

1.2 APB
-------

The APB slave follows APB3. ``pready`` falls at the first ``apb_clk`` edge after
``apb_rst_n`` falls and stays low until the APB domain leaves reset, so an access can
still complete at that first edge. An
access completes with ``pready`` high for one cycle, and its length depends on the
target, because core registers are reached through the crossing and the register bus.
A refused access completes with ``pslverr`` high, read data 0 and no effect.
The slave starts an access on its setup phase, and also on an access phase that
has not yet completed while it is idle. The second case covers a setup phase that
fell in the two cycles after ``apb_rst_n`` rises, while the slave is still held by its
reset synchronizer. A master that is still in an access phase when ``apb_rst_n``
rises therefore has that access completed after the reset, with PSLVERR and no effect
or executed, as any access in the first 8 ``apb_clk`` cycles.

2. Partition ports
==================

Each partition registers ``rst_n`` at the pin and again for each region, so its logic
follows the port 2 cycles late. A ``rst_n`` that is low in cycle ``t`` holds every
flop of the partition in reset in cycle ``t + 2``. A partition's ports therefore
accept no transfer until 2 cycles after ``rst_n`` rises, because the logic behind
them is still in reset, and its outputs keep their reset values until then. Inside
the top every flop of the design leaves reset in the same cycle.

2.1 fes_phy
-----------

Every output of ``fes_phy`` is driven straight from a register, apart from ``scan_out``,
which is tied to 0 in the RTL. Every input is registered at its first cell row. The
edges are those of the R0 orientation. The ports are listed in the table below.

========================  ===  ==============  ========  =============================================
Port                      Dir  Width           Edge      Description
========================  ===  ==============  ========  =============================================
``clk``                   in   1               N east    core clock
``rst_n``                 in   1               N east    synchronous reset, active low, acts 2
                                                          cycles late
``scan_en``               in   1               N east    scan shift enable
``scan_in``               in   4               N east    scan chain inputs (``PHY_SCAN_CHAINS``)
``scan_out``              out  4               N east    scan chain outputs, 0 in the RTL
``phy_rx_data``           in   132             south     PHY receive word
``phy_rx_valid``          in   2               south     valid of receive blocks 0 and 1
``phy_tx_data``           out  132             south     PHY transmit word
``phy_tx_valid``          out  2               south     valid of transmit blocks
``bus_rx``                out  136             east      own receive bus word (section 3.2)
``bus_tx``                in   138             east      own transmit bus word (section 3.3)
``ft_enable``             in   1               N east    static, 1 in ``u_phy1`` and ``u_phy2``
``ft_rx_in``              in   136             west      neighbour's receive word
``ft_rx_out``             out  136             N west    ``ft_rx_in`` one cycle later
``ft_tx_in``              in   138             N west    neighbour's transmit word
``ft_tx_out``             out  138             west      ``ft_tx_in`` one cycle later
``cfg_rounds``            in   10              N east    ``R``, static while enabled
``dsk_arm``               in   1               N east    one-cycle arm pulse
``dsk_rd``                in   1               N east    read strobe, one word
``dsk_locked``            out  1               N east    frame lock and multiframe lock
``dsk_frame``             out  5               N east    frame number of the last block 0
``dsk_writing``           out  1               N east    buffer written since the arm
``dsk_cbit0``             out  1               N east    C bit written at address 0
``dsk_cbit``              out  1               N east    C bit of the last mfs block written
``dsk_fill``              out  11              N east    blocks in the buffer (``DSK_FILL_W``)
``dsk_overflow``          out  1               N east    fill passed 1,008 since the arm
``dsk_rd_mfs``            out  1               N east    mfs of the word on ``bus_rx``
``oh_tx_cr``              in   1               N east    CR to send
``oh_tx_ca``              in   1               N east    CA to send
``oh_rx_valid``           out  1               N east    a CRC-good frame taken since frame lock
``oh_rx_c``               out  1               N east    received C
``oh_rx_cr``              out  1               N east    received CR
``oh_rx_ca``              out  1               N east    received CA
``reg_req``               in   1               N east    register request pulse
``reg_write``             in   1               N east    request is a write
``reg_addr``              in   10              N east    word address (``REG_ADDR_W``)
``reg_wdata``             in   32              N east    write data
``reg_ack``               out  1               N east    one-cycle answer
``reg_err``               out  1               N east    request refused
``reg_rdata``             out  32              N east    read data
========================  ===  ==============  ========  =============================================

"N east" is the east half of the north edge and "N west" its west half. The
feedthrough stations sit behind one clock gate, which is open while ``ft_enable`` is 1
or the partition is in reset, and their registers reset to 0. In ``u_phy0`` and ``u_phy3`` the top ties ``ft_enable``
and both ``ft_*_in`` to 0, so ``ft_rx_out`` and ``ft_tx_out`` stay at 0.

2.2 fes_map
-----------

Every output of ``fes_map`` is driven straight from a register, apart from
``scan_out``, and every input is registered at its first cell row. The pins of both
long edges are in bit order. The ports are listed in the table below.

=========================  ===  ==============  =====  ============================================
Port                       Dir  Width           Edge   Description
=========================  ===  ==============  =====  ============================================
``clk``                    in   1               south  core clock
``rst_n``                  in   1               south  synchronous reset, active low, acts 2
                                                           cycles late
``scan_en``                in   1               south  scan shift enable
``scan_in``                in   6               south  scan chain inputs (``MAP_SCAN_CHAINS``)
``scan_out``               out  6               south  scan chain outputs, 0 in the RTL
``bus_rx_in``              in   4 x 136         south  receive words, instance ``k`` at
                                                       ``[136k +: 136]``
``bus_tx_out``             out  4 x 138         south  transmit words, instance ``k`` at
                                                       ``[138k +: 138]``
``rx_sel_used``            in   8               south  used bit of each position, with
                                                       ``bus_rx_in``
``rx_sel_client``          in   8 x 4           south  client of each position
``tx_word_valid``          in   1               south  the cycle carries a word
``tx_word_hole``           in   2               south  hole in half 0 or 1
``tx_word_mfs``            in   1               south  word holds block 0 of frame 0
``tx_word_cbit``           in   1               south  C of the next multiframe
``tx_sel_used``            in   8               south  used bit of each position
``tx_sel_client``          in   8 x 4           south  client of each position
``cli_rx_data``            out  8 x 66          north  to ``cli_rx_data``
``cli_rx_client``          out  8 x 4           north  to ``cli_rx_client``
``cli_rx_valid``           out  8               north  to ``cli_rx_valid``
``cli_tx_data``            in   8 x 66          north  from ``cli_tx_data``
``cli_tx_client``          in   8 x 4           north  from ``cli_tx_client``
``cli_tx_valid``           in   8               north  from ``cli_tx_valid``
``cli_tx_ready``           out  8               north  to ``cli_tx_ready``
``cli_tx_ready_client``    out  8 x 4           north  to ``cli_tx_ready_client``
``reg_req``                in   1               south  register request pulse
``reg_write``              in   1               south  request is a write
``reg_addr``               in   10              south  word address
``reg_wdata``              in   32              south  write data
``reg_ack``                out  1               south  one-cycle answer
``reg_err``                out  1               south  request refused
``reg_rdata``              out  32              south  read data
=========================  ===  ==============  =====  ============================================

2.3 Connections in the top
--------------------------

The top connects the partitions as follows:

- ``u_phy1.bus_rx`` and ``u_phy2.bus_rx`` reach ``u_map.bus_rx_in`` words 1 and 2
  through one top station register each, and ``u_map`` words 1 and 2 of
  ``bus_tx_out`` reach ``u_phy1.bus_tx`` and ``u_phy2.bus_tx`` the same way.
- ``u_phy0.bus_rx`` drives ``u_phy1.ft_rx_in``, and ``u_phy1.ft_rx_out`` drives
  ``u_map`` word 0 with no top register. Word 0 of ``bus_tx_out`` drives
  ``u_phy1.ft_tx_in``, and ``u_phy1.ft_tx_out`` drives ``u_phy0.bus_tx``.
- ``u_phy3`` is connected through ``u_phy2`` in the same way, as word 3.
- ``ft_enable`` is 1 in ``u_phy1`` and ``u_phy2`` and 0 in ``u_phy0`` and ``u_phy3``.
- Instance ``k`` gets scan chains ``[4k +: 4]``, the mapper ``[16 +: 6]``, the top's
  ``clk`` chains ``[22 +: 3]`` and its ``apb_clk`` chain ``[25]``.

Every bus therefore has exactly three register stages each way.

3. Word formats
===============

3.1 PHY port word
-----------------

A PHY port word holds block 0 in bits [65:0] and block 1 in bits [131:66]. Block 0 is
first in line order. Valid bit ``h`` qualifies block ``h``. Every valid pattern can
arrive on receive, and transmit drives 00 or 11 only. A block's bits [1:0] are its
sync header.

3.2 Receive bus word
--------------------

The receive bus word (``RX_BUS_W`` = 136) carries one strobe's read from the deskew
buffer. Its fields are listed below.

=========  ========  ===========================================================
Bits       Field     Content
=========  ========  ===========================================================
[65:0]     block 0   first block of the pair, at an even address
[131:66]   block 1   second block of the pair
[133:132]  valid     11 on a strobed word, 00 otherwise
[134]      mfs       the pair starts a multiframe
[135]      cbit      C bit of the multiframe, valid with mfs
=========  ========  ===========================================================

A word without a strobe is all zeros.

3.3 Transmit bus word
---------------------

The transmit bus word (``TX_BUS_W`` = 138) is the same for all four instances apart
from its data. Its fields are listed below.

=========  ========  ===========================================================
Bits       Field     Content
=========  ========  ===========================================================
[65:0]     block 0   half 0
[131:66]   block 1   half 1
[133:132]  valid     ``{2{tx_word_valid}}``
[135:134]  hole      ``hole[h]`` marks the overhead position
[136]      mfs       the word holds block 0 of frame 0
[137]      cbit      C for the multiframe that the next mfs starts
=========  ========  ===========================================================

A hole position carries an idle block, which the instance replaces with overhead.
A cycle without a word is all zeros.

3.4 Positions and selects
-------------------------

Position ``q = 4h + k`` of the mapper is half ``h`` of instance ``k``, which is data
bits ``[66h +: 66]`` and valid bit ``132 + h`` of word ``k``. Position ``q`` of a select
vector is bit ``q`` of the used vector and bits ``[q*CLIENT_W +: CLIENT_W]`` of the
client vector. ``rx_sel_*`` is at the mapper ports in the same cycle as the word that
it steers, and ``tx_sel_*`` in the same cycle as its ``tx_word_*``.

3.5 Calendar entries
--------------------

A calendar register holds the used bit in bit 8 and the client in bits
``[CLIENT_W-1:0]``. In the overhead and in the instance tables the same entry is the
byte ``{used, 2'b00, client[4:0]}``, with the client zero-extended.

4. Register bus
===============

The top reaches every partition over the core register bus (prefix ``reg_``), on
``clk``. ``reg_req`` is a one-cycle pulse that carries ``reg_write``, ``reg_addr`` and
``reg_wdata``. The partition answers with a one-cycle ``reg_ack`` that carries
``reg_err`` and ``reg_rdata``. ``fes_phy`` answers exactly 2 cycles after the request at
its ports, and ``fes_map`` 2 to ``REG_ACK_MAX`` (8) cycles after it, fixed for each
class of address. Only one request is outstanding at a time. A write takes effect by
the cycle of its ack. A ``reg_err`` completes the APB access with PSLVERR and read
data 0.

5. Register map
===============

5.1 Address map
---------------

Every register is 32 bits wide and addressed by its APB byte address, with
``paddr[1:0]`` ignored. The address space is divided as in the table below.

=================  ===============  ==========================================
Byte address       Target           Register bus word address
=================  ===============  ==========================================
0x0000 to 0x0FFF   top              none, served in the top
0x1000 to 0x1FFF   ``u_phy0``       ``paddr[11:2]``
0x2000 to 0x2FFF   ``u_phy1``       ``paddr[11:2]``
0x3000 to 0x3FFF   ``u_phy2``       ``paddr[11:2]``
0x4000 to 0x4FFF   ``u_phy3``       ``paddr[11:2]``
0x8000 to 0x8FFF   ``u_map``        ``paddr[11:2]``
other              none             PSLVERR, read data 0, no effect
=================  ===============  ==========================================

5.2 Top registers
-----------------

The top's own registers are listed below. An address in the top's range that is not
listed here or in section 5.3 is refused.

======  ==============  ======  ============  =====================================================
Addr    Name            Access  Reset         Content
======  ==============  ======  ============  =====================================================
0x000   ID              RO      0x4645_5302   design identifier
0x004   CONTROL         RW      0x0000_0000   [0] ``tx_enable``, [1] ``rx_enable``
0x008   ROUNDS          RW      0x0000_03FF   [9:0] ``R`` (1023). A write of 0 is refused, and
                                              every write is refused while ``tx_enable`` or
                                              ``rx_enable`` is 1.
0x00C   PACE_NUM        RW      0x0006_3FE7   [19:0] pace numerator (409,575). Refused while
                                              ``tx_enable`` is 1, and refused when the value
                                              exceeds ``PACE_DEN``.
0x010   PACE_DEN        RW      0x0008_8000   [19:0] pace denominator (557,056). Refused while
                                              ``tx_enable`` is 1, refused when 0, and refused
                                              when the value is below ``PACE_NUM``.
0x020   SWITCH_CMD      WO      none          [0] ``TX_REQUEST``, [1] ``TX_CANCEL``, [2]
                                              ``RX_READY``. A write with more than one bit set is
                                              refused, a write of 0 has no effect, and a read
                                              returns 0.
0x024   SWITCH_STATUS   RO      0x0000_0000   [0] transmit calendar in use (C sent), [3:1]
                                              transmit switch state, [4] receive calendar in
                                              use, [5] far-end CR seen (on the receive
                                              calendar in use), [6] CA sent, [7] receive
                                              switch answered
0x028   ALARMS          RW1C    0x0000_0000   [0] deskew overflow, [1] multiframe flags apart,
                                              [2] lock lost after arm, [7:4] C mismatch of PHY
                                              0 to 3, all sticky
0x02C   DESKEW_STATUS   RO      0x0000_0000   [1:0] controller state (0 WAIT, 1 ARMED, 2 RUN),
                                              [7:4] locked of PHY 0 to 3, [11:8] writing of PHY
                                              0 to 3, [31:16] re-arm count, saturating
0x030   REVISION        RO      0x0000_0000   [3:0] metal revision of the top
======  ==============  ======  ============  =====================================================

The transmit switch state codes of ``SWITCH_STATUS`` are 0 IDLE, 1 WAIT_CA_LOW,
2 WAIT_CA, 3 CA_SEEN and 4 LATCHED (Manaslu-FES Specification, section 6.2). The
identifier reads as "FES" and version 2. To lower both pace values, software writes
``PACE_NUM`` before ``PACE_DEN``, and to raise them it writes ``PACE_DEN`` first.

5.3 Calendars
-------------

The top holds four calendars of 80 entries, ``g`` = 0 to 79, listed below. Every
entry resets to 0, which is unused.

==================  ==============  ======  ======  ===========================================
Addr                Name            Access  Reset   Content
==================  ==============  ======  ======  ===========================================
0x400 + 4g          TX_CAL_A[g]     RW      0       [8] used, [``CLIENT_W``-1:0] client
0x600 + 4g          TX_CAL_B[g]     RW      0       same
0x800 + 4g          RX_CAL_A[g]     RW      0       same
0xA00 + 4g          RX_CAL_B[g]     RW      0       same
==================  ==============  ======  ======  ===========================================

A calendar write is refused when the client is ``NUM_CLIENTS`` or more, or when any bit
other than bit 8 and bits ``[CLIENT_W-1:0]`` is set. A write is also refused while the
calendar is locked, as follows:

- the active transmit calendar while ``tx_enable`` is 1,
- the standby transmit calendar from an accepted ``TX_REQUEST`` until the flip or the
  cancel,
- the active receive calendar while ``rx_enable`` is 1,
- the standby receive calendar while the receive switch is answered, from an accepted
  ``RX_READY``, or from an arm that keeps the answer, until answered clears
  (specification, section 6.4),
- both receive calendars while the deskew controller is in ARMED, from an arm until
  the receive select is loaded at address 0.

An accepted write to ``TX_CAL_A[g]`` or ``TX_CAL_B[g]`` is also written, over the
register bus, to instance ``g mod 4`` at ``TX_CAL_A[g / 4]`` or ``TX_CAL_B[g / 4]``,
and the APB access completes after both writes.

5.4 fes_phy registers
---------------------

Each instance serves the registers below. The byte offset is added to the base of its
window (0x1000 for ``u_phy0`` up to 0x4000 for ``u_phy3``). Every register resets to 0
unless stated.

==============  ======  ==============  ======  ==================================================
Word address    Offset  Name            Access  Content
==============  ======  ==============  ======  ==================================================
0x000           0x000   PHY_STATUS      RO      [0] frame lock, [1] multiframe lock, [6:2] frame
                                                number, [7] writing, [8] overflow,
                                                [9] ``oh_rx_valid``
0x001           0x004   PHY_NUMBER      RW      [7:0] PHY number sent in the overhead
0x002           0x008   GROUP_NUMBER    RW      [19:0] group number sent in the overhead
0x003           0x00C   PHY_REVISION    RO      [3:0] metal revision of ``fes_phy``
0x004           0x010   CRC_ERRORS      RW      [31:0] CRC errors, saturating. A write of any
                                                value clears it.
0x005           0x014   LOCK_LOSSES     RW      [31:0] frame lock losses, saturating. A write of
                                                any value clears it.
0x006           0x018   RX_OVERHEAD     RO      [0] C, [1] CR, [2] CA, [3] RPF, [15:8] PHY
                                                number, of the last CRC-good frame
0x007           0x01C   RX_GROUP        RO      [19:0] group number of the last CRC-good frame
0x020 + f       0x080   TX_CAL_A[f]     RW      [7:0] entry byte sent in frame ``f`` (0 to 19)
0x040 + f       0x100   TX_CAL_B[f]     RW      same for calendar B
0x060 + f       0x180   RX_CAL_A[f]     RO      [7:0] calendar A byte received in frame ``f``
0x080 + f       0x200   RX_CAL_B[f]     RO      same for calendar B
==============  ======  ==============  ======  ==================================================

The offsets of the tables are those of ``f`` = 0 and rise by 4 for each frame. The top
keeps ``TX_CAL_A`` and ``TX_CAL_B`` in step with its transmit calendars. A direct write
to them is accepted, but changes only the byte sent in the overhead and not the
calendar that the data path uses.

``RX_OVERHEAD[3]`` is the remote PHY fault (RPF) received in bit 12 of block 0. It is
taken with C, CR and CA from each CRC-good frame, and a frame that fails its CRC
changes none of them. The bit is kept through CRC errors and loss of frame or
multiframe lock, and only a reset of the instance clears it. The design takes no
action on a received RPF. Each instance sends RPF = 1 in every block 0 that it forms
while its own receive side is out of multiframe lock, and 0 in lock, so every block 0
from reset until the first multiframe lock carries RPF = 1 (Manaslu-FES
Specification, sections 3.2 and 3.6). The bit came in release 1.2 as a metal fix and
is part of the RTL from release 1.3 (section 5.7).

5.5 fes_map registers
---------------------

Each client ``c`` (0 to ``NUM_CLIENTS`` - 1) has a context of 16 words at word address
``16c``, which is byte address 0x8000 + 64c. The registers of a context are listed
below, by word offset.

======  ======  ==============  ======  ======================================================
Offset  Byte    Name            Access  Content
======  ======  ==============  ======  ======================================================
0       0x00    CLIENT_CTRL     RW      [0] enable
1       0x04    CLIENT_ALARM    RW1C    [0] missing answer, [1] wrong client, sticky
2       0x08    TXB_LO          RO      transmitted blocks [31:0]
3       0x0C    TXB_HI          RO      transmitted blocks [39:32], from the snapshot
4       0x10    TXI_LO          RO      idles sent for lack of an answer [31:0]
5       0x14    TXI_HI          RO      [39:32], from the snapshot
6       0x18    RXB_LO          RO      received blocks [31:0]
7       0x1C    RXB_HI          RO      [39:32], from the snapshot
8       0x20    RXD_LO          RO      idle blocks dropped [31:0]
9       0x24    RXD_HI          RO      [39:32], from the snapshot
======  ======  ==============  ======  ======================================================

Every register of a context resets to 0. A read of a LO word takes a snapshot of the
whole 40-bit counter into that counter's snapshot register and returns bits [31:0]. A
read of the HI word returns bits [39:32] of the last snapshot and leaves it unchanged.
Offsets 10 to 15 and contexts at or above ``NUM_CLIENTS`` are refused, except the
last word of the space. That word, at word address 0x3FF (byte address 0x8FFC), is
``MAP_REVISION``, read-only, with the metal revision of ``fes_map`` in bits [3:0]. It
lies above the contexts of 24 clients, so it stays in place for every value of
``NUM_CLIENTS``, and a write to it is refused.

5.6 Access rules
----------------

The rules below hold for every register:

- A write to an RO register and any access to an unlisted address are refused with
  PSLVERR, read data 0 and no effect. A read of a WO register returns 0.
- RW1C bits are cleared by writing 1 and unchanged by writing 0.
- Outside the calendars, bits that a register does not define are ignored on write
  and read as 0.
- While the core is in reset, every access to a core register is refused.

5.7 Releases
------------

Software tells the releases apart by ``ID`` and the three metal revision fields, as
listed below. The version in ``ID`` counts register-visible changes, not sets of base
layers. Releases 1.0 and 1.1 therefore read alike, and so do releases 1.3 and 1.4, which
differ only in the multiframe lock rules (specification, section 3.4). The revision
fields exist from release 1.3 on, and each metal-only fix of a level adds one to that
level's field.

=======  ===========  ============  ============  ============  ================================
Release  ``ID``       REVISION      PHY_REVISION  MAP_REVISION  RPF
=======  ===========  ============  ============  ============  ================================
1.0      0x4645_5301  refused       refused       refused       sent as 0, read 0
1.1      0x4645_5301  refused       refused       refused       sent as 0, read 0
1.2      0x4645_5301  refused       refused       refused       sent and read (metal fix)
1.3      0x4645_5302  0             0             0             sent and read (in the RTL)
1.4      0x4645_5302  0             0             0             sent and read (in the RTL)
=======  ===========  ============  ============  ============  ================================

Before release 1.3 the addresses of the revision fields are unlisted, so an access to
them is refused with PSLVERR. The RPF behaviour of releases 1.2 and 1.3 is the same
(section 5.4), and so is that of release 1.4.

6. Concurrent requests
======================

The table below gives the outcome wherever two requests can meet on one address or
resource. The calendar locks are those of section 5.3, and the switch rules those of
the Manaslu-FES Specification, section 6.

+----------------------------+------------------------------------------------------------------+
| Requests that meet         | Outcome                                                          |
+============================+==================================================================+
| Two APB accesses           | APB carries one access at a time, the crossing holds one request |
|                            | and the register bus carries one request at a time. Accesses     |
|                            | execute in APB order and never overlap, so a direct write to an  |
|                            | instance's TX_CAL table and a forwarded calendar write cannot    |
|                            | meet either. The last write wins.                                |
+----------------------------+------------------------------------------------------------------+
| A read and a hardware      | The read returns the value that the register held in one cycle   |
| update of the same         | between reg_req and reg_ack of that access.                      |
| register                   |                                                                  |
+----------------------------+------------------------------------------------------------------+
| A write to the standby     | Refused from the cycle in which TX_REQUEST is accepted until the |
| transmit calendar during a | flip or the cancel. A write executed in the flip cycle is judged |
| switch                     | on the state before the flip, so both transmit calendars refuse  |
|                            | it. From the next cycle the new standby calendar accepts writes. |
+----------------------------+------------------------------------------------------------------+
| A write to the active      | Refused while tx_enable is 1, in every switch state. With        |
| transmit calendar          | tx_enable at 0 it is accepted, and no lookup reads it because no |
|                            | words are sent.                                                  |
+----------------------------+------------------------------------------------------------------+
| TX_REQUEST while a switch  | Refused in every state other than IDLE, and also in IDLE while   |
| is in flight               | tx_enable is 0.                                                  |
+----------------------------+------------------------------------------------------------------+
| TX_CANCEL and the boundary | The cancel wins. The switch returns to IDLE with CR low and is   |
| that would latch, in one   | not latched.                                                     |
| cycle                      |                                                                  |
+----------------------------+------------------------------------------------------------------+
| TX_CANCEL after the latch  | Refused in LATCHED. The flip takes place at the next boundary.   |
+----------------------------+------------------------------------------------------------------+
| All four CA high and a     | The switch enters CA_SEEN in that cycle and latches at the next  |
| boundary, in one cycle     | boundary. The boundary of the entry cycle does not latch.        |
+----------------------------+------------------------------------------------------------------+
| A write that clears        | Accepted. It cancels the switch in every state including         |
| tx_enable during a switch  | LATCHED, CR drops and tx_active keeps its value.                 |
+----------------------------+------------------------------------------------------------------+
| RX_READY and the fall of   | RX_READY is judged on the CR vote of the cycle in which it       |
| the far-end CR             | executes. Without the vote it is refused. With it, CA rises. CA  |
|                            | drops once CR is seen low with valid overhead on all four PHYs,  |
|                            | and answered clears at the next receive multiframe boundary. A   |
|                            | second RX_READY while answered is refused.                       |
+----------------------------+------------------------------------------------------------------+
| An arm while a far-end     | RX_READY is refused in ARMED. After the arm's first address 0 it |
| request is pending         | is accepted while CR is seen, unless CA was sent at the arm or   |
|                            | the arm falls in the window after a core reset, where answered   |
|                            | is kept (specification, section 6.4).                            |
+----------------------------+------------------------------------------------------------------+
| A write to the standby     | Accepted before the cycle in which RX_READY executes, refused    |
| receive calendar and       | from that cycle until answered clears.                           |
| RX_READY                   |                                                                  |
+----------------------------+------------------------------------------------------------------+
| A write to a receive       | While answered, both receive calendars refuse writes, the        |
| calendar at the receive    | standby one because of the answer and the active one because     |
| flip                       | rx_enable is 1. The outcome does not depend on the cycle of the  |
|                            | flip.                                                            |
+----------------------------+------------------------------------------------------------------+
| A calendar write and a     | Cannot meet. The data path reads only the active calendar of an  |
| lookup of the same entry   | enabled direction, and that calendar refuses writes.             |
+----------------------------+------------------------------------------------------------------+
| A counter read while the   | A read of the LO word takes a snapshot of all 40 bits in one     |
| counter counts             | cycle between reg_req and reg_ack and returns bits [31:0]. The   |
|                            | snapshot is a value that the counter held. Increments in that    |
|                            | cycle or later are counted and appear in the next snapshot, and  |
|                            | none is lost. A read of the HI word returns bits [39:32] of the  |
|                            | last snapshot of that counter, 0 after reset.                    |
+----------------------------+------------------------------------------------------------------+
| A write to CLIENT_CTRL     | Words at the mapper ports from the cycle of the write's reg_ack  |
| against traffic            | on use the new enable. For a word already inside the mapper the  |
|                            | order is free, for its keep or request and for its count alike.  |
+----------------------------+------------------------------------------------------------------+
| A sticky alarm event and a | The event wins and the bit stays 1. This holds for ALARMS and    |
| write of 1 to clear it, in | CLIENT_ALARM.                                                    |
| one cycle                  |                                                                  |
+----------------------------+------------------------------------------------------------------+
| A write that clears        | The order is free. The counter holds 0 or 1 afterwards.          |
| CRC_ERRORS or LOCK_LOSSES  |                                                                  |
| and an event, in one cycle |                                                                  |
+----------------------------+------------------------------------------------------------------+
| Several deskew alarms in   | Every alarm bit concerned is set, the controller returns to WAIT |
| one cycle                  | once and the re-arm count rises by 1.                            |
+----------------------------+------------------------------------------------------------------+
| A deskew alarm and a write | The order is free. The controller returns to WAIT, and the alarm |
| that clears rx_enable, in  | bit and the re-arm count may or may not record the alarm.        |
| one cycle                  |                                                                  |
+----------------------------+------------------------------------------------------------------+
| A write to ROUNDS,         | Refused as listed in section 5.2. Software writes these          |
| PACE_NUM or PACE_DEN while | registers before it sets the enables.                            |
| enabled                    |                                                                  |
+----------------------------+------------------------------------------------------------------+
| rst_n asserted during an   | The access completes with PSLVERR once the APB side sees         |
| APB transfer               | core_ready low. Whether a write reached the core before the      |
|                            | reset is free, and the core ends in its reset state in either    |
|                            | case.                                                            |
+----------------------------+------------------------------------------------------------------+
| apb_rst_n asserted during  | pready falls at the first apb_clk edge after apb_rst_n falls and |
| an APB transfer            | stays low until the APB domain leaves reset, so an access can    |
|                            | still complete at that first edge. Otherwise the access is       |
|                            | abandoned. A master that holds the access phase through the      |
|                            | reset has that access completed after the reset, with PSLVERR    |
|                            | and no effect or executed, as any access in the first 8 apb_clk  |
|                            | cycles. The order is free for a request that had already         |
|                            | crossed: its write may take effect in the core, and a LO read    |
|                            | may take its snapshot.                                           |
+----------------------------+------------------------------------------------------------------+
| An access in the first     | An access that starts in the first 8 apb_clk cycles completes    |
| cycle after rst_n rises    | with PSLVERR and no effect, or executes. Both are correct. From  |
|                            | the 8th cycle on it executes.                                    |
+----------------------------+------------------------------------------------------------------+
| An access in the first     | pready stays low until the APB domain has left reset. The same   |
| cycle after apb_rst_n      | window of 8 apb_clk cycles as after rst_n applies, and from the  |
| rises                      | 8th cycle on the access executes.                                |
+----------------------------+------------------------------------------------------------------+
| A register bus request to  | Cannot occur in the top, because the register master leaves      |
| a partition in reset       | reset in the same cycle as every partition. At a partition's own |
|                            | ports a request in cycle t is ignored and gets no ack when rst_n |
|                            | was low in cycle t - 2.                                          |
+----------------------------+------------------------------------------------------------------+
