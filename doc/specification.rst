#########################
Manaslu-FES Specification
#########################

1. Design
=========

Manaslu-FES is the FlexE group shim of a carrier line card. It bonds four
100GBASE-R PHYs into one FlexE group of 80 calendar slots of 5G and maps up to
``NUM_CLIENTS`` clients onto those slots in both directions. The chip carries twelve
shims, 4.8 Tb/s of line side in all. The shim is built in ASAP7 and runs on one core
clock (``clk``) of 1.0625 GHz, with an APB register interface on its own 100 MHz clock
(``apb_clk``).

The block is hierarchical. The PHY instance partition is placed four times and the
client mapper partition once, under a top that holds the shared control. The levels
are listed in the table below.

=========  ==================  ============  ===================================================
Level      Instances           Layers        Contents
=========  ==================  ============  ===================================================
fes_phy    u_phy0 to u_phy3    M1 to M5      overhead insert and extract, frame and multiframe
                                             lock, deskew buffer, feedthrough stations
fes_map    u_map               M1 to M6      transmit request and expand crossbar, receive drop
                                             and pack crossbar, client contexts
fes_top    top                 M1 to M7      calendars A and B, calendar switch, transmit
                                             sequencer, deskew controller, bus stations, APB
                                             slave and register bus
=========  ==================  ============  ===================================================

The top also carries its power grid on M8 and M9. The partitions are single-clock.
Only the top crosses between ``apb_clk`` and ``clk``.

1.1 Sizing parameter
--------------------

The sizing parameter is ``NUM_CLIENTS`` in the package ``fes_pkg``. It is planned at
16, and every value from 8 to 24 must build and pass. The client number width is
``CLIENT_W = $clog2(NUM_CLIENTS)``. The parameter is set once in the package and no
instance overrides it. It changes the number of client contexts in the mapper and the
width of the client fields, but not the throughput, because the datapath always
carries eight lanes.

1.2 Size
--------

The planned size was 18,000 cells for the instance partition, 22,000 for the mapper
and 12,000 for the top's own logic, 52,000 unique and about 106,000 placed. The first
full-size synthesis and placement (run P1 in ``runs/``) replaced it with the figures
below. Logic cells leave out tap and end cells.

=================  ======  ================  ======  ===================
Level              Copies  Logic cells each  SRAMs   Logic cells placed
=================  ======  ================  ======  ===================
fes_phy            4       14,596            8       58,384
fes_map            1       34,439            0       34,439
fes_top, own       1       15,174            0       15,174
Total              6       64,209            32      107,997
=================  ======  ================  ======  ===================

The mapper is about 12,000 cells over the plan and the instance partition about
3,500 under it, while the placed total stays within 2% of the plan. Client contexts
move the size most. Each context holds at least 195 flops (four 40-bit counters, the
high byte of each counter's snapshot, the enable and two alarm bits), with the adders
that take eight increments per cycle. At ``NUM_CLIENTS`` = 8 the mapper synthesizes
to about 22,700 cells and the placed total falls to about 98,000, so 16 is the setting
nearest the planned total.

1.3 Source organisation
-----------------------

The RTL is SystemVerilog that both Verilator 5 and Yosys ``read_slang`` accept, with one
module per file and the file named after the module. It holds no system task apart
from assertions, no ``translate_off``, no ``ifdef`` on a tool and no initial block. The
shared sizes and latencies are in ``rtl/common/fes_pkg.sv``, and each level has its
own folder (``rtl/phy``, ``rtl/map``, ``rtl/top``). SRAMs, clock gates and
synchronizers are reached only through the wrappers in ``rtl/common``, listed below.

==================  ========================================  ==========================================
Wrapper             Ports                                     Content
==================  ========================================  ==========================================
fes_sram_256x34     ``clk``, ``ce``, ``we``, ``addr[7:0]``,   ``fakeram7_256x34``. ``rdata`` is valid in
                    ``wdata[33:0]``, ``rdata[33:0]``          the cycle after an access with ``ce`` = 1
                                                              and undefined after a cycle without one.
fes_clkgate         ``clk``, ``enable``, ``test_enable``,     ``ICGx1_ASAP7_75t_R``, with
                    ``gated_clk``                             ``test_enable`` on ``scan_en``
fes_sync            ``clk``, ``rst_n``, ``d``, ``q``          two flops with synchronous reset to
                                                              ``RESET_VALUE``, one bit
fes_reset_sync      ``clk``, ``arst_n``, ``rst_n``            asynchronous assert, two-stage release
fes_reset_stage     ``clk``, ``upstream_rst_n``, ``rst_n``    one plain flop of the reset tree, kept
                                                              apart from its equals in synthesis
==================  ========================================  ==========================================

Read data of an SRAM must therefore be captured in exactly the cycle after its read.

2. Data flow
============

2.1 Rates
---------

Each PHY delivers 1.5625 G blocks/s (103.125 Gb/s over 66 bits). A PHY port carries
two blocks per core cycle, which is 2.125 G blocks/s, so the line fills 25 of every 34
cycles. The rates that size the datapath are given in the table below.

=======================================  ======================
Quantity                                 Value
=======================================  ======================
PHY line rate                            1.5625 G blocks/s
PHY port capacity (2 blocks per cycle)   2.125 G blocks/s
Group rate (four PHYs)                   6.25 G blocks/s
Datapath (8 blocks per cycle)            8.5 G blocks/s
Default transmit pace (words per cycle)  409,575/557,056
=======================================  ======================

The default pace is 25/34 x 16,383/16,384. The second factor leaves room for the
alignment markers that the PCS inserts (one block in 16,384). At 25/34 alone the PCS
would receive its whole line rate with no room for them, and a 64-block PCS FIFO would
overflow in 0.67 ms.

2.2 Blocks, words and group order
---------------------------------

A block is 66 bits. Bits [1:0] are the sync header and bits [65:2] the payload. A data
block has sync ``2'b01``. A control block has sync ``2'b10`` and its block type in
bits [9:2]. The idle block ``IDLE_BLOCK`` is ``{56'h0, 8'h1E, 2'b10}``, and only this
exact value is taken as an idle.

A PHY port word is two blocks. Bits [65:0] hold block 0, which is first in line
order, and bits [131:66] hold block 1. Valid bits 0 and 1 qualify them. On receive
every valid pattern (00, 01, 10, 11) can occur, and blocks are taken in the order
block 0, block 1. On transmit the valid pattern is always 00 or 11.

The eight blocks of a group word are numbered by position ``q = 4h + k``, where ``k``
is the PHY (0 to 3) and ``h`` the half (block 0 or 1) of that PHY's word. Lanes and
positions in the mapper use this numbering. Slot ``s`` of PHY ``k`` is group slot
``g = 4s + k``, so the group calendar visits the four PHYs in turn.

A client's blocks are carried in group order, which sorts by the data block count on
each PHY first and by PHY second. Position order within a word is this order, and
both packs in the mapper use it. A client's order is therefore kept wherever the
overhead hole falls, including the case of a client holding slot 1 of PHY 0 and slot
0 of PHY 1 while the hole alternates between the halves.

2.3 Receive
-----------

Each ``fes_phy`` registers its PHY port, finds the overhead blocks, locks the frame and
the multiframe, checks the CRC-16 of each overhead frame and removes the overhead
blocks from the stream (section 3). The deskew controller in the top arms all four
instances together, each instance writes its data blocks into its deskew buffer from
its next multiframe start, and the controller then reads all four buffers with one
common strobe (section 4). A read word holds two blocks from each PHY, and the eight
blocks of the four words share the same two data block counts of the multiframe.

The top looks up the receive calendar for the eight positions of each word and sends
the selects to ``fes_map`` in step with the data. The mapper drops unused slots and
idle blocks, then packs the kept blocks into the lowest client lanes in position
order, each with its client number (section 7.1). The receive side has no
backpressure.

2.4 Transmit
------------

The transmit sequencer in the top paces the group, leaves the overhead holes and
numbers the slots (section 5). The top looks up the transmit calendar and hands
``fes_map`` the client of each of the eight positions, or unused. The mapper packs the
used positions into the lowest lanes and grants each lane one block of its client on
``cli_tx_ready`` and ``cli_tx_ready_client``. The client fabric answers each grant on
the same lane 4 cycles later (``TX_ANSWER_CYCLES``). The mapper places the answers back
into their positions, fills unused and unanswered positions with idles, and sends the
word to the four instances (section 7.2). Each ``fes_phy`` fills the hole with the
overhead block that it builds and drives its PHY port (section 3.6).

All four PHYs share one schedule, so their frames and multiframes stay aligned on
transmit.

3. Overhead
===========

3.1 Frame structure
-------------------

On each PHY an overhead period is one overhead block followed by ``20R`` data blocks,
where ``R`` is the number of rounds (register ``ROUNDS``, 1 to 1023, default 1023). The
data blocks run through slots 0 to 19, ``R`` times. A frame is eight overhead periods,
whose overhead blocks are numbered ``i`` = 0 to 7. A multiframe is 32 frames, numbered
``f`` = 0 to 31. At the default length a frame is 163,688 blocks (104.8 us at the line rate)
and a multiframe 3.35 ms. The testbenches use short frame lengths so that many
multiframes fit in a short run.

The fields follow the FlexE overhead of the OIF Flex Ethernet Implementation
Agreement in name and purpose. The bit positions given here are this design's own.

3.2 Overhead block format
-------------------------

Every overhead block has sync ``2'b10``, block type ``8'h4B`` in bits [9:2] and an
O-code in bits [39:36]. Block 0 of a frame carries the fields listed below.

=========  ================  ====================================================
Bits       Field             Content
=========  ================  ====================================================
[1:0]      sync              ``2'b10``
[9:2]      type              ``8'h4B``
[10]       C                 calendar in use, 0 = A, 1 = B
[11]       OMF               0 in frames 0 to 15, 1 in frames 16 to 31
[12]       RPF               remote PHY fault, 1 while this instance's receive
                             side is out of multiframe lock (section 3.6)
[13]       CR                calendar request
[14]       CA                calendar acknowledge
[15]       reserved          0
[35:16]    group number      20 bits
[39:36]    O-code            ``4'h5``
[47:40]    PHY number        8 bits
[55:48]    calendar A entry  entry byte of this frame's slot in calendar A
[63:56]    calendar B entry  entry byte of this frame's slot in calendar B
[65:64]    reserved          0
=========  ================  ====================================================

Blocks 1 to 7 carry O-code ``4'h6``. Block 1 also carries the CRC-16 of block 0 in
bits [25:10], with ``crc[0]`` at bit 10 and ``crc[15]`` at bit 25. Every other payload
bit of blocks 1 to 7 is 0.

A calendar entry byte is ``{used, 2'b00, client[4:0]}``, with the client number
zero-extended. Frame ``f`` of PHY ``k`` carries the entries of group slot ``4f + k``
for ``f < 20``. Frames 20 to 31 carry ``8'h00`` in both entry bytes.

The RPF was introduced in release 1.2. Releases 1.0 and 1.1 send it as 0, take no
account of it on receive and read 0 at ``RX_OVERHEAD[3]``.

3.3 CRC-16
----------

The CRC-16 uses polynomial ``0x8005``, initial value 0 and no final inversion. It runs
over the 64 bits ``block0[2]``, ``block0[3]`` and so on to ``block0[65]``, in that order.
For each bit ``b`` the register is updated as follows::

    fb  = crc[15] ^ b
    crc = {crc[14:0], 1'b0} ^ (fb ? 16'h8005 : 16'h0000)

3.4 Frame and multiframe lock
-----------------------------

Each ``fes_phy`` counts the valid blocks of its receive stream in stream order and
locks as follows:

- In HUNT, a block with sync 10, type 4B and O-code 5 is taken as a candidate block 0.
  The next overhead block is then expected exactly ``20R + 1`` blocks after it.
- At each expected overhead position the block is good when it has sync 10, type 4B
  and the O-code of its index (5 for ``i = 0``, 6 otherwise), and bad otherwise.
- After a candidate, a bad block returns to HUNT. Four good overhead blocks in a row,
  the candidate and the next three, give frame lock.
- In frame lock, four bad overhead blocks in a row lose the lock and return to HUNT,
  and so does a bad block 0 in two frames in a row. A good block clears the count of
  bad blocks, and a good block 0 that of bad blocks 0. The index ``i`` counts 0 to 7
  from block 0 and advances at every overhead position, because lock is kept by
  position. A block 0 with the wrong O-code therefore counts as bad, and the index
  still advances. The block 0 rule leaves a lock whose index is rotated against the
  stream, such as after a far-end restart on a new multiframe whose block 0 arrives
  where the old stream would have sent another overhead block. Such a lock sees two
  bad blocks in every eight, one of them at index 0.
- The block that ends a candidate, and the block that loses frame lock, are not taken
  as candidates, and hunting resumes with the next block.
- A new ``ROUNDS`` applies from the next expected overhead position, so a candidate or
  lock of the old length is lost there as at bad overhead blocks, and hunting starts
  again.
- In frame lock, the OMF of each block 0 is compared with that of the block 0 before
  it. After frame lock is found, and after multiframe lock is lost, the next block 0
  only gives this reference, so the OMF of the block 0 that lost the lock is never
  used.
- Without multiframe lock, an OMF change starts a candidate multiframe, with frame 0
  for a change from 1 to 0 and frame 16 for a change from 0 to 1. The candidate frame
  counts at each block 0 whose OMF is the one expected for it (0 in frames 0 to 15,
  1 in frames 16 to 31). The block 0 that brings the count to frame 0 or 16 again,
  16 frames after the candidate began, gives multiframe lock with that frame number.
  A block 0 with another OMF ends the candidate, and starts a new one when its OMF
  differs from that of the block 0 before it.
- In multiframe lock, the frame number counts modulo 32 at each block 0, and the OMF
  of each block 0 is compared with the value expected for its frame number (0 in
  frames 0 to 15, 1 in frames 16 to 31). In the 16 frames after multiframe lock is
  given, up to and including the block 0 of the next frame 0 or 16, one mismatch loses
  the lock. After them, a mismatch loses it when the frame before it, or the frame 16
  before it, also had one. Loss of frame lock also loses multiframe lock.

A lock needs two OMF changes 16 frames apart with the expected OMF in every frame
between them, and it stands only when the next change comes where it expects. One OMF
error, or two in frames next to each other, therefore never gives a lock one frame off.
A lock one frame off sees a mismatch at every OMF change of the stream, 16 frames apart.
One formed from OMF errors is lost at the first change after it or at the block 0
before that change, by the block 0 of its next frame 0 or 16 at the latest, so that no
deskew write starts on it (section 4.2), unless a further error falls there. One left by a far-end restart is lost at
the second change of the new stream at the latest. A lock off by 2 to 30 frames sees
mismatches in frames next to each other and is lost within two frames of the first
change after it. A lock that is right survives a single OMF error once its first 16
frames have passed; two errors in frames next to each other, or 16 frames apart, lose
it.

The lock state has a fixed latency from the receive port. The multiframe lock state
(``dsk_locked``, ``PHY_STATUS[1]``) changes in the third cycle after the cycle in which
the word that decides it is on ``phy_rx_data`` and ``phy_rx_valid`` at the instance's
ports. That word holds the block 0 that completes a candidate and gives multiframe
lock, or the block 0 of the mismatch that loses multiframe lock, or the overhead
block that loses frame lock. A word on the port in cycle ``n`` therefore shows in
``dsk_locked`` from cycle ``n + 3``.

While in frame lock, every block at an overhead position is removed from the stream.
Without frame lock nothing is written to the deskew buffer. The first data block
after block 0 of frame 0 carries the multiframe-start flag (mfs) and the C bit of
that block 0, taken whether or not its CRC passes.

3.5 Received fields
-------------------

At block 1 the CRC of the preceding block 0 is compared. When it passes, the frame's
fields are taken: C, CR and CA (``oh_rx_c``, ``oh_rx_cr``, ``oh_rx_ca``), the RPF
(``oh_rx_rpf``), the PHY and group numbers, and, in multiframe lock and for ``f < 20``,
the received calendar A and B entries into table index ``f``. Without multiframe lock
no entry is written. When it fails, the CRC error counter counts and
nothing is taken. ``oh_rx_valid`` is 1 once a CRC-good frame has been taken since
frame lock, and it falls with frame lock.

The received RPF is read at ``RX_OVERHEAD[3]`` (Manaslu-FES Interface, section 5.4).
It is taken with C, CR and CA and holds the RPF of the last CRC-good frame. A frame
that fails its CRC leaves it unchanged, and it is kept through CRC errors and loss of
frame or multiframe lock. Only the instance reset clears it. No action is taken on a
received RPF, so ``oh_rx_rpf`` is a register inside ``u_rx_overhead`` that no port of
``fes_phy`` carries.

The received calendar entries are kept for software, which compares them with its
receive calendars. No hardware comparison is made.

3.6 Transmit overhead
---------------------

The transmit bus word marks a hole position (``hole[h] = 1``), and the instance
replaces that block with overhead block ``i`` of frame ``f``. A hole with mfs set is
block 0 of frame 0. From there ``i`` counts holes 0 to 7 and ``f`` counts frames 0 to 31.
The word's cbit, sent with the mfs hole, is latched and used as C for the whole
multiframe. CR and CA come from the top (``oh_tx_cr``, ``oh_tx_ca``) and are sampled at
each block 0 hole. The PHY and group numbers come from the instance's own registers
and the calendar entries from its ``TX_CAL_A`` and ``TX_CAL_B`` tables at index ``f``.
Before the first mfs hole after reset, holes carry overhead with ``i`` and ``f``
counting from 0, as if an mfs hole had been seen at reset.

The RPF sent in block 0 is 1 while the instance's own receive side is out of
multiframe lock as the block is formed, and 0 while it is in multiframe lock (as
reported on ``dsk_locked``, section 4.3). It is sampled with CR and CA when the block 0
hole is filled, into bit 12 of the held overhead block
(``u_tx_overhead.overhead_block[12]``), and stays in the held block 0 until block 1 is
formed. The CRC-16 that block 1 carries is computed from that held block, so it covers
the RPF that was sent. The CRC is linear with a zero start, so a set bit 12 adds the
fixed term ``0xA203`` (result bits 0, 1, 9, 13 and 15) to the CRC of the other 63
bits. From reset until the first multiframe lock every block 0 carries RPF = 1.

The RPF is sampled at a fixed cycle against the transmit bus. It is the inverse of
``dsk_locked`` in the cycle after the one in which the word that marks the block 0 hole
is on ``bus_tx`` at the instance's ports, and the filled block leaves on ``phy_tx_data``
3 cycles after that word. With the latency of section 3.4, a block 0 whose hole word is
on ``bus_tx`` in cycle ``t`` carries RPF = 0 exactly when the receive word that last
changed the multiframe lock state was on ``phy_rx_data`` in cycle ``t - 2`` or earlier
and gave lock. A change of lock therefore shows first in the block 0 of the first hole
word on ``bus_tx`` 2 cycles or more after the deciding receive word.

Data and valid bits of positions that are not holes pass through unchanged.

4. Deskew buffer and controller
===============================

4.1 Buffer
----------

Each ``fes_phy`` holds a deskew buffer of eight ``fes_sram_256x34`` macros, arranged as
four banks of two. A bank word is 68 bits and holds one block with its mfs flag and C
bit (``{cbit, mfs, block}``). Block address ``a`` (0 to 1,023) is in bank ``a[1:0]``,
row ``a[9:2]``, so a row of four banks holds four blocks and 256 rows hold 1,024 blocks.

Writes use even cycles and reads use odd cycles, so each single-port SRAM sees one
access per cycle at the full rate of two blocks per cycle in and out. The phase is a
free-running flop reset to 0 by ``rst_n``. All four instances share the reset, so their
phases agree.

4.2 Arm and write
-----------------

An arm pulse (``dsk_arm``, one cycle) clears the buffer pointers, ``dsk_fill``,
``dsk_overflow`` and ``dsk_writing``. The instance then waits for the next mfs block,
writes it at address 0 and writes every following data block at the next address,
modulo 1,024. ``dsk_writing`` is 1 from the first write. ``dsk_cbit0`` is the C bit of
the block written at address 0 and ``dsk_cbit`` that of the most recent mfs block
written. Because every instance starts at address 0 with the first data block of a
multiframe, equal addresses hold equal data block counts on all four PHYs.

4.3 Read and fill
-----------------

A strobe (``dsk_rd``) at the instance port in cycle ``t`` sends the next two blocks in
address order out on ``bus_rx`` in cycle ``t + 3`` (``PHY_RD_LAT``), with valid = 11.
A pair starts at an even address and mfs blocks are only at address 0, so the word's
mfs and cbit are those of its first block, and ``dsk_rd_mfs`` equals the word's mfs in
the same cycle. Without a strobe ``bus_rx`` carries valid = 00 with data and flags 0.

``dsk_fill`` is the number of blocks written to the SRAMs less twice the strobes taken.
It is a registered count that saturates at 2,047 and can lag the buffer by up to 4
cycles. When it would exceed ``DSK_OVERFLOW`` (1,008), ``dsk_overflow`` is set and
stays set until the next arm.

``dsk_locked`` is frame lock and multiframe lock together. ``dsk_frame`` is the frame
number (0 to 31) of the last block 0 seen in multiframe lock, and 0 without it.

4.4 Controller
--------------

The deskew controller in the top drives all four instances with the same arm and the
same strobe, which reach every instance port in the same cycle. Its states are listed
below.

=====  ======================================================================
State  Action
=====  ======================================================================
WAIT   When ``rx_enable`` is 1, all four ``dsk_locked`` are 1 and all four
       ``dsk_frame`` lie in 8 to 23, pulse ``dsk_arm`` and go to ARMED.
ARMED  When all four ``dsk_writing`` are 1 and all four ``dsk_fill`` are at
       least ``DSK_MARGIN`` (64), load the receive calendar select from the
       vote of the four ``dsk_cbit0`` (section 6.5) and go to RUN.
RUN    In every cycle in which all four ``dsk_fill`` are at least 64, strobe
       all four. Count the strobes to know the word and slot numbers.
=====  ======================================================================

In RUN, word ``j`` of a multiframe holds data blocks ``2j`` and ``2j + 1`` of the
multiframe on every PHY, which are slots ``(2j) mod 20`` and ``(2j + 1) mod 20``. A
multiframe has ``2560R`` words. The receive select of word ``j`` reaches the mapper
ports in the same cycle as the word. For position ``q = 4h + k`` it is the entry of
group slot ``4s + k`` of the receive calendar in use, where ``s`` is the slot of half
``h``. Each instance reports on ``dsk_cbit0`` the C bit that it wrote at address 0, so
the controller decides the select before it issues the strobe for address 0, and the
select travels down its pipeline beside that strobe.

The arm window of frames 8 to 23 keeps every instance at least eight frames away from
a multiframe start when the arm lands. All four then start writing at the same
multiframe, for any skew under eight frames. At one round a frame is 168 blocks, so
the window covers 1,344 blocks of skew at every frame length, more than the buffer
holds.

4.5 Alarms and re-arm
---------------------

In ARMED or RUN, each of the conditions below sets its bit in ``ALARMS`` and returns the
controller to WAIT, from where it arms again:

- ``dsk_overflow`` of any instance,
- ``dsk_rd_mfs`` not equal on all four instances in one cycle, or set in a word where
  the controller expects no multiframe start,
- ``dsk_locked`` of any instance falling while ARMED or RUN.

Loss of frame or multiframe lock on any instance once armed therefore stops the reads
in the cycle that it is seen. The next arm clears the buffers' pointers, fill and flags
on all four instances, and the controller arms again once all four are locked inside
the window. This covers a far-end reset, in which all four PHYs lose lock together
and restart on a new multiframe. A restart whose new block 0 falls on the old
overhead grid at another index loses frame lock by the block 0 rule of section 3.4
within two frames. One whose new block 0 falls where the old stream would have sent
a block 0 keeps frame lock, and loses multiframe lock by the OMF rules of section 3.4
by the second OMF change of the new stream.
No word from before the loss reaches the mapper after
the reads stop, apart from the words already in the read pipeline, and every slot is
placed from the new multiframe start after the re-arm.

An overflow that rises in WAIT, while the instances go on writing after an alarm or
with ``rx_enable`` at 0, sets no bit and is not counted. Clearing ``rx_enable`` returns
the controller to WAIT without an alarm. The re-arm
count in ``DESKEW_STATUS`` counts the returns to WAIT that an alarm causes.

4.6 Loop delay
--------------

The controller's loop delay ``L_loop`` runs from a change of ``dsk_fill`` at the
instance ports to the first strobe at the instance ports that the change affects. It is
set by the top's pipeline, and ``fes_phy_tb`` drives the strobe with it.

**L_loop: figure open.** The top's RTL has not yet fixed this figure, so it is not
stated here. The margins of section 4.7 hold for every ``L_loop`` up to 27 cycles, and
the top must not exceed that.

4.7 Sizes and margins
---------------------

The stale time ``D`` of a strobe decision is the fill lag inside the instance plus the
loop delay, ``D = 4 + L_loop`` cycles. The buffer sizes are derived below.

Depth against skew. A skew of 300 ns between PHYs is 469 blocks at the line rate, and
638 blocks at the full port rate that the testbenches drive. The strobes stop only
when a fill seen up to ``D`` cycles late is below the margin, and while they run they
take two blocks per cycle, as many as any writer can bring. The slowest instance's
fill therefore stays below ``64 + 2D`` blocks, and the earliest instance holds the
skew on top of that. At the largest allowed ``L_loop`` (27 cycles, ``D = 31``) the
earliest fill is at most 126 + 469 = 595 blocks at the line rate, against the
overflow threshold of 1,008. The buffer therefore holds up to 564 ns of skew at the
line rate and 415 ns at the full port rate. 1,024 blocks are 655 ns of line data.

Fill margin. A strobe is issued on a fill that is up to ``D`` cycles old, and each of
the strobes issued in that time takes two blocks. The reads therefore stay behind the
writes when ``DSK_MARGIN >= 2D + 2``. With ``DSK_MARGIN`` = 64 this holds for
``L_loop`` up to 27 cycles.

Overflow threshold. ``DSK_OVERFLOW`` = 1,008 is 16 blocks below the capacity. The fill
lag hides up to 8 blocks written at two per cycle, and up to three strobes in the read
pipeline (6 blocks) are counted before their rows are read. 1,008 + 14 = 1,022, so the
alarm is set before any unread block is overwritten.

The figures are summarized in the table below.

================================  ============  ==============================
Figure                            Value         Basis
================================  ============  ==============================
Buffer capacity                   1,024 blocks  8 x 256 x 34 bits, 4 banks
Skew requirement                  300 ns        469 blocks at the line rate
Read margin ``DSK_MARGIN``        64 blocks     covers ``L_loop`` up to 27
Overflow threshold                1,008 blocks  capacity less 16
Skew held, line rate              564 ns        at ``L_loop`` = 27
Skew held, full port rate         415 ns        at ``L_loop`` = 27
================================  ============  ==============================

5. Transmit sequencer
=====================

A 20-bit accumulator paces the group. Every cycle ``PACE_NUM`` is added to it, and
when the sum reaches ``PACE_DEN`` the denominator is taken off and the cycle carries a
word. With ``PACE_NUM = PACE_DEN`` every cycle carries a word. The default pace is
409,575/557,056 (section 2.1).

When ``tx_enable`` rises, the group starts at a multiframe start. The first word that
is carried has its hole at ``h = 0`` with mfs set. Each PHY's position stream then runs
hole, ``20R`` data, hole and so on, and the slot of a data position is its data count
modulo 20. All four PHYs share this schedule. The hole moves between the halves from
one overhead period to the next, because ``20R + 1`` is odd. An mfs hole starts each
multiframe, every 256 holes. While ``tx_enable`` is 0 no words are sent.

Each carried word is handed to the mapper with the marks listed below. A word and its
selects are at the mapper ports in the same cycle.

===========================  ========================================================
Signal                       Content
===========================  ========================================================
``tx_word_valid``            1 on every carried word
``tx_word_hole[h]``          1 where half ``h`` is the overhead hole
``tx_word_mfs``              1 on the word holding block 0 of frame 0
``tx_word_cbit``             calendar in use for the multiframe that the next mfs
                             starts, sent on every word and latched by the instance
                             at the mfs hole
``tx_sel_used[q]``           used bit of group slot ``4s + k`` of the transmit
                             calendar in use, for every position that is not a hole
``tx_sel_client[q]``         client of that entry
===========================  ========================================================

The calendar in use is known a whole multiframe ahead on transmit and several cycles
ahead on receive, so both selects are pipelined and copied into one register for each
group of slots. The select fanout needs no useful skew.

6. Calendar switch
==================

6.1 Calendars
-------------

Each direction has calendars A and B of 80 entries. An entry is a used bit and a
client number. The calendar in use is ``tx_active`` on transmit and ``rx_active`` on
receive, both 0 (calendar A) after reset. The other calendar of each direction is the
standby calendar. An accepted write to transmit entry ``g`` is also written, over the
register bus, to instance ``k = g mod 4`` at table index ``g / 4``, so that the
overhead carries it.

The switch changes the calendar hitlessly at the same multiframe boundary on all four
PHYs. The transmit side requests, the far end acknowledges, and the C bit of the
multiframe tells the receiver which calendar it carries.

6.2 Transmit switch
-------------------

Software writes the standby transmit calendar and then the switch request
(``TX_REQUEST``). The states of the transmit switch are listed below, with their codes
in ``SWITCH_STATUS``.

====  ===========  =================================================================
Code  State        Action
====  ===========  =================================================================
0     IDLE         ``TX_REQUEST`` is accepted only here and only with ``tx_enable``
                   = 1. It sets CR on all four PHYs and goes to WAIT_CA_LOW.
1     WAIT_CA_LOW  When all four PHYs report ``oh_rx_valid`` with CA = 0, go to
                   WAIT_CA.
2     WAIT_CA      When all four PHYs report ``oh_rx_valid`` with CA = 1, go to
                   CA_SEEN.
3     CA_SEEN      At the next transmit multiframe boundary (the sequencer issuing
                   an mfs hole), go to LATCHED.
4     LATCHED      At the following boundary ``tx_active`` toggles, CR drops and the
                   state returns to IDLE.
====  ===========  =================================================================

The multiframe that starts at the flip carries the new C bit, and every data word of
it uses the new calendar, on all four PHYs. The flip needs a CA that has been seen low
since the request, so a CA still high from an earlier switch cannot complete a new one.
A boundary in the cycle in which CA_SEEN is entered does not latch, so the latch comes
at the first boundary after that cycle. The switch is latched one whole multiframe
before it takes effect, which gives the select pipeline a multiframe to carry the new
calendar.

From the request until the flip or the cancel, a write to the standby transmit
calendar and a new request are refused. While ``tx_enable`` is 1, a write to the
active transmit calendar is refused. A refused access completes with PSLVERR and has
no effect.

After a core reset, an accepted ``TX_CANCEL``, or a switch cancelled by clearing
``tx_enable``, a new ``TX_REQUEST`` is refused until two transmit multiframe boundaries
have passed. A request made at once could pass WAIT_CA_LOW on overhead frames that the
far end sent before it answered the earlier request, and then complete on that stale
CA. The message model of section 6.6 found this case.

6.3 Cancel
----------

``TX_CANCEL`` withdraws a request that has not been answered. It is accepted in
WAIT_CA_LOW, WAIT_CA and CA_SEEN, where it drops CR, returns to IDLE and releases the
standby calendar for writes. It is refused in IDLE and in LATCHED, so a latched switch
always completes. When the cancel and the boundary that would latch fall in the same
cycle, the cancel wins and the switch is not latched.

Clearing ``tx_enable`` while a switch is in flight cancels it in the same way, in every
state including LATCHED, because no further boundary is sent. CR drops and
``tx_active`` keeps its value.

6.4 Receive switch
------------------

The far-end CR is seen when at least three PHYs report ``oh_rx_valid`` with CR = 1
and with a C equal to ``rx_active``, and it is seen low when all four PHYs report
``oh_rx_valid`` and no three of them carry CR = 1, whatever their C. A PHY without
valid overhead therefore counts neither way. The C condition keeps a CR from a frame
sent before a far-end flip that this end has followed, held while the frames after
the flip fail their CRC, from being answered. Software writes the standby
receive calendar and marks it ready (``RX_READY``). CA is sent only after that:

- ``RX_READY`` is accepted only while the far-end CR is seen, the switch is not answered
  and the controller is not in ARMED.
  From then CA = 1 is sent on all four PHYs and the switch is answered.
- An arm of the deskew controller sets answered, without CA, where the far end may
  still flip on a CA sent before the arm, and clears it otherwise. That is while CA
  is sent, and in the window after a core reset, which loses what was sent. A far-end
  request that was not answered therefore stays open across an arm, and
  ``RX_READY`` can answer it. An answer whose far-end CR has been seen low is
  released at an arm without CA, because the far end's flip then lies before the
  multiframe that the arm reads first, and the arm takes its C (section 6.5).
- The far end flips on a CA at the latest at its second transmit multiframe boundary
  after it sees the CA. After a core reset, every arm therefore holds answered until
  the second receive multiframe boundary after it, or the first one after the far-end
  CR has been seen low, whichever comes first, and the window closes there. The first
  multiframe read after such an arm was sent after the reset, so with a link round
  trip shorter than one multiframe (2,688 cycles at ``R`` = 1) the flip falls in it or
  in one of the next two. An answer given by ``RX_READY`` in the window is released
  only as below.
- While answered, writes to the standby receive calendar are refused. From an arm until
  the receive select is loaded at address 0 (ARMED), writes to both receive calendars
  are refused, because the arm's vote may take either into use.
- When the far-end CR is seen low, CA drops at once. Answered stays set until the
  first receive multiframe boundary after the far-end CR has been seen low since the
  last ``RX_READY`` or arm, and clears there once the vote of that boundary has been
  taken. The word at address 0 after an arm is not a receive multiframe boundary. The
  first boundary after an arm starts the multiframe after the one read from address 0,
  so after every arm that keeps answered the standby receive calendar stays locked at
  least until that boundary. The far end lowers CR in the first frame of the new
  multiframe, which is written long before the reads reach that boundary whenever the
  buffer holds more than 20R+1 blocks, so answered must outlive CA to let the flip happen.
- At every receive multiframe boundary after the arm, if answered and at least three
  PHYs carry a C different from ``rx_active``, ``rx_active`` takes that value from the
  first word of that multiframe.
- Any PHY whose C differs from the ``rx_active`` used for the multiframe sets its C
  mismatch alarm.
- While ``rx_enable`` is 1, writes to the active receive calendar are refused.

The C bit is used before the CRC of its frame has been checked, because block 1 comes
a whole overhead period after the data block that carries it. The three-of-four vote
keeps a single bit error on one PHY from holding the group on the old calendar, and
the odd PHY raises its mismatch alarm.

6.5 Receive calendar at arm
---------------------------

At every arm the receive select is loaded from the vote of the four ``dsk_cbit0``, the
value carried by at least three, taken from the first address 0. A 2:2 tie keeps the
previous value. No CR or CA condition applies at the arm. CR and CA govern only the
later changes of section 6.4.

This rule covers a reset of this core alone while both ends run on calendar B. After
the reset ``rx_active`` is A, the first arm loads B from the received C bits, and the
receive side follows the far end without a switch. The transmitter restarts on
calendar A with C = 0 once ``tx_enable`` is set. The far end, under the same rules,
loses lock on this stream while the core is in reset, arms again and loads its own
receive select from C = 0, so it follows onto calendar A. Software must write both
transmit calendars before it sets ``tx_enable``, because the reset clears them.

6.6 Protocol models
-------------------

The switch protocol is checked in Murphi by two models under ``model/murphi``, which
``make model`` runs outside CI. The message model has two
shims over four PHYs exchanging CR, CA and C in overhead frames, with lost and
repeated frames, a reset of one core, the cancel and the ``RX_READY`` rule. The
pipeline model follows the top's switch pipeline cycle by cycle, from the boundary to
the select that carries C to the data words, including a cancel in the latch cycle.
They check that both ends agree on the calendar of each multiframe once settled, that
no flip happens without a fresh CA, that the standby calendar is never written between
CA and flip, and that the switch cannot deadlock. A second run of the message model
with the far end's cancel turned off checks that a request pending across an arm or
our core reset completes without a cancel.

The table below gives the result of the last run of ``make model`` (rumur, two
threads, 300 s limit per model).

==========================================  ===========  ===========  =======
Model                                       States       Time         Result
==========================================  ===========  ===========  =======
``fes_switch_msgs.m``                       6,471,048    113-120 s    pass
``fes_switch_msgs.m``, no far-end cancel    1,872,384    25 s         pass
``fes_switch_pipe.m``                       181,720      57-59 s      pass
==========================================  ===========  ===========  =======

The message model passes only with the rules below. Each was found as a
counterexample with the rule removed, and each is now part of this specification.

1. The receiver misses a switch at short frame lengths. The far end lowers CR in the
   block 0 that starts the new multiframe, which reaches the top one overhead period
   later, before the reads reach that boundary. Answered is therefore held until the
   first receive boundary after CA drops (section 6.4).
2. A request made at once after a cancel or a reset can complete on a stale CA. A new
   request is therefore held off for two transmit multiframes (section 6.2).
3. A ``RX_READY`` accepted between the far end's flip and the receive boundary that
   follows it would answer for the wrong standby calendar. ``RX_READY`` is therefore
   refused while the switch is answered (section 6.4).
4. Our core reset while the far end holds our CA lets the far end flip while software
   may rewrite the standby receive calendar before the first arm uses it. An arm
   while CA is sent, and every arm in the window after a core reset, therefore sets
   answered, and the answer is released only after the far-end CR has been seen low
   with valid overhead on every PHY since the arm, or, after a core reset, once the
   window has passed (section 6.4).
5. A far-end request that is pending, not answered, across one of our arms can never
   be answered if every arm sets answered. ``RX_READY`` is refused while answered, CA
   is never sent, and the far end lowers CR only at its flip, which needs that CA, or
   at a cancel. An arm without CA outside the window after a core reset therefore
   clears answered (section 6.4). A check of the message model with the far end's
   cancel turned off shows that such a request completes.
6. After our core reset, a CR kept from a frame sent before the far end's flip, while
   the frames after the flip fail their CRC on three PHYs, outlives the window and
   is answered, and a later request flips on that CA. The far-end CR is therefore
   seen only from frames whose C is the receive calendar in use (section 6.4).
7. An arm without CA leaves the standby calendar writable while the arm's vote at
   address 0 may still take it into use with a new C. From the arm until address 0
   is read, both receive calendars therefore refuse writes and ``RX_READY`` is
   refused (section 6.4).

The pipeline model confirms two rules of the plan: the transmit select copies load
the C carried with each word, never the live register, and the receive select travels
with the strobe for address 0. The models leave out both ends switching at once, more
than two frames per multiframe, more than one frame in flight per direction, the arm
window, and the hold-off as a cycle count (it is modelled by its effect).

7. Client mapper
================

7.1 Receive drop and pack
-------------------------

A position ``q`` is kept when its valid bit is 1, ``rx_sel_used[q]`` is 1, the client
``rx_sel_client[q]`` is enabled and the block is not ``IDLE_BLOCK``. The kept blocks go
to the lowest lanes in position order. The ``j``-th kept position goes to lane ``j``
with ``cli_rx_valid[j]`` = 1 and ``cli_rx_client[j]`` set to its client. The other
lanes carry valid 0, data 0 and client 0. The mapper ignores the mfs and cbit bits on
receive. The counter RXB of a client counts each kept block, and RXD counts each idle
block in a valid, used and enabled position of that client.

7.2 Transmit request, answer and expand
---------------------------------------

A position ``q = 4h + k`` is requested when ``tx_word_valid`` is 1,
``tx_word_hole[h]`` is 0, ``tx_sel_used[q]`` is 1 and the client is enabled. The
requested positions go to the lowest lanes in position order. Lane ``j`` gets
``cli_tx_ready[j]`` = 1 with ``cli_tx_ready_client[j]`` set to the client, which grants
it exactly one block of that client.

The answer is taken on the same lane exactly 4 cycles after the grant. It is accepted
when ``cli_tx_valid[j]`` is 1 and ``cli_tx_client[j]`` equals the granted client. The
word then leaves for all four instances with valid = ``{2{tx_word_valid}}`` and the
hole, mfs and cbit marks copied. Each position carries its accepted answer, and an
idle block where it was not requested, not accepted, or a hole. A word with
``tx_word_valid`` = 0 leaves as all zeros. Answers on lanes without a grant are
ignored.

Within one cycle the fabric must answer a client's grants with that client's blocks in
ascending lane order, and across cycles in time order, so that the line carries them
in the client's order.

The counter TXB of a client counts its accepted answers and TXI the grants that were
not accepted. Alarm bit 0 is set by a grant answered with valid 0, and bit 1 by a grant
answered with another client number.

7.3 Client contexts
-------------------

A client context holds the client's enable, its two sticky alarms and four 40-bit
counters (TXB, TXI, RXB, RXD). A counter takes up to eight increments per cycle. The
counters reset to 0 and read through the register bus, with a snapshot of the whole
counter taken when the low word is read.

Counter width. One client can hold all 80 slots and so count eight blocks per cycle,
8.5 x 10^9 increments a second. In 120 s that is 1.02 x 10^12, and 2^40 is
1.10 x 10^12, so a 40-bit counter does not wrap within 129 s at the full rate. A 39-bit
counter would wrap after 65 s.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The clocks and modes are listed in the table below. The uncertainty is the same in
both modes.

===========  ==================================  ===========  ===========  ===========
Clock        Mode func                           Mode shift   Setup unc.   Hold unc.
===========  ==================================  ===========  ===========  ===========
``clk``      0.941 ns (1.0625 GHz)               10 ns        28 ps        8 ps
``apb_clk``  10 ns, asynchronous to ``clk``      10 ns        28 ps        8 ps
===========  ==================================  ===========  ===========  ===========

Every target holds at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF. ``clk``
must be frequency-locked to the transmit clocks of the four PHYs at the ratio that the
pace accumulator assumes, because the sequencer runs open loop and no backpressure
reaches it from the PCS. The ratio is given in the Manaslu-FES Integration Notes,
section 2.

8.2 Resets
----------

``rst_n`` and ``apb_rst_n`` are asserted asynchronously at their pins and leave reset
through a two-stage synchronizer (``fes_reset_sync``) in their own domain. Every other
flop resets synchronously, because no ASAP7 scan flop has an asynchronous reset. The
deskew SRAMs are not cleared, because the arm defines every address before it is read.

The synchronized ``rst_n`` is distributed as a tree of registers, so that no reset
path crosses a level in one cycle. It first passes one station register per
destination: each partition, the top's control registers, each calendar, the
sequencer and the deskew controller. Behind its ``rst_n`` port each partition registers
the reset once at the pin and once more for each region, and each region stage
drives only the flops and the clock-gate reset terms of its region. The top's own
units have the same two stages behind their stations, a shared stage and a region
stage. The stages are plain flops without reset (``fes_reset_stage``), kept apart
in synthesis, so the tree only delays the reset and never shortens it. Every clock
gate is enabled while its region's stage is low, so the synchronous reset reaches
every flop, including the feedthrough stations that are otherwise held off.

The regions and the largest load of one region stage are listed in the table below,
from the synthesis of the RTL with this reset tree (``make synth-LEVEL``).

===========  ======  ===============================================  ================
Level        Stages  Regions                                          Largest load
===========  ======  ===============================================  ================
fes_phy      13      receive alignment, receive overhead, deskew      536 flops
                     write, deskew buffer, deskew read (control and
                     staging rows), transmit overhead, feedthrough,
                     register file (slave and counters, transmit
                     tables A and B, receive tables)
fes_map      26      register slave, receive port registers, held     624 flops
                     blocks, pack (lanes 0 to 3 and 4 to 7),
                     transmit request, answer, expand (positions 0
                     to 3 and 4 to 7), one for each client context
fes_top      16      control (crossing, register file, switch),       400 flops and
                     each calendar, sequencer, deskew controller      1 clock gate
===========  ======  ===============================================  ================

The stage count of a partition includes its pin stage, and that of the top its shared
stages. The reset latencies are listed in the table below. Each counts the clock edges
from the edge that first sees the change at the given point to the edge at which every
flop of the level first takes a reset or a functional value.

==================================  ======================================  =======  ========
From                                Path                                    Assert   Release
==================================  ======================================  =======  ========
Partition ``rst_n`` port            pin stage, region stage                 2        2
Top ``rst_n`` pin, top's own flops  synchronizer, station, shared stage,    3        5
                                    region stage
Top ``rst_n`` pin, partitions       synchronizer, station, pin stage,       3        5
                                    region stage
==================================  ======================================  =======  ========

The synchronizer asserts without a clock, so the assert figures of the top start at
the station. Every ``clk`` flop of the top, the mapper and all four instances
therefore leaves reset in the same cycle. The four instances are one master and
stay aligned. At a partition's ports nothing is accepted until 2 cycles after its
``rst_n`` rises, because the logic behind them is still in reset.

What each reset does alone, and its minimum length, are given in the table below.

=============  ================================================  ==========================
Reset          Effect when asserted alone                        Minimum length
=============  ================================================  ==========================
``rst_n``      Clears the whole ``clk`` domain of the top and    8 ``apb_clk`` cycles
               the partitions. The APB slave keeps running and   (80 ns), with both clocks
               completes every core access with PSLVERR.         running
``apb_rst_n``  Clears the APB slave and the ``apb_clk`` side of  4 ``apb_clk`` cycles and
               the crossing. Traffic, calendars, counters and    8 ``clk`` cycles
               the switch are unaffected.
partition      Clears every flop of ``fes_phy`` or ``fes_map``   16 ``clk`` cycles
               at its own ``rst_n`` port. It is used alone only
               by the partition testbenches.
=============  ================================================  ==========================

After ``rst_n`` the core holds these values: ``CONTROL`` = 0, so transmit and
receive are off, ``ROUNDS`` = 1023, the default pace, both calendars of each direction
empty, the transmit switch in IDLE with CR and CA low, ``tx_active`` and ``rx_active``
on calendar A, the deskew controller in WAIT, every lock in HUNT, and every counter,
alarm, client enable and table at 0. The received RPF of every instance
(``RX_OVERHEAD[3]``) reads 0, and every block 0 that an instance sends carries RPF = 1
until its receive side first reaches multiframe lock (section 3.6). The partition
reset of ``fes_phy`` has the same effect on its own instance. No port accepts a
transfer while the logic behind it is in reset. In reset the PHY transmit ports send
valid = 00, ``cli_tx_ready`` and ``cli_rx_valid`` stay at 0 and received PHY blocks
are not taken. The APB slave's ``pready`` falls at the first ``apb_clk`` edge after
``apb_rst_n`` falls and stays low until the APB domain leaves reset, so an access can
still complete at that first edge.

The ``rst_n`` length covers every clock, pipeline and handshake that it must clear:

- ``clk`` domain. All flops reset in parallel at the first edge that sees the reset
  at their region stage, so no pipeline needs more than one reset edge. The stages
  delay the reset by the latencies above and keep its length, and the synchronizer
  adds 2 cycles to it. 80 ns is 85 ``clk`` cycles.
- ``core_ready``. The core's reset state is taken from the crossing's region stage,
  the last stage of the tree, 3 ``clk`` cycles after ``rst_n`` falls, and is
  synchronized into ``apb_clk`` by two stages. The APB side sees it within 3
  ``apb_clk`` cycles and 3 ``clk`` cycles, less than 4 ``apb_clk`` cycles.
- Handshake. A request that is pending when the core enters reset completes with
  PSLVERR once the APB side sees ``core_ready`` low, 1 cycle. The APB side's ack
  synchronizer then takes 2 cycles to see the cleared ack low, before a new request
  can rise. The total is 7 ``apb_clk`` cycles, within the 8 required.

If ``rst_n`` were shorter than this, the APB side could miss the reset and wait for an
ack that the core no longer sends.

The ``apb_rst_n`` length covers the APB domain and the core side of the crossing. In
4 ``apb_clk`` cycles the APB reset synchronizer and the two-stage ack and
``core_ready`` synchronizers are cleared. At nominal frequency these 4 cycles are 42
``clk`` cycles, which cover the core's request synchronizer (2 cycles), the longest
register bus access (``REG_ACK_MAX``, 8 cycles, plus the stations) and the fall of
the core's ack, so the core side is idle before a new request can rise. The 8 ``clk``
cycles keep ``clk`` running through the reset.

A partition alone needs 2 cycles. Its stage registers hold no reset of their own and
start from any value, so they follow the pin only from the second edge. A pulse of
``n`` cycles at the pin then reaches every region as ``n`` cycles, 2 cycles later.
A gated flop sees every one of them, because its gate's reset term comes from a
region stage that changes just after a clock edge, and the gate's latch takes it in
the low phase of the same cycle. The 16 cycles leave a wide margin. Inside the top
the partitions always see the top's ``rst_n`` length.

Some resets are redundant for every legal reset length, so no test can see their loss.
``u_dsk_read.capturing`` of ``fes_phy`` loads ``reading``, which clears at the first
reset edge, so ``capturing`` is 0 from the second edge with or without its own reset,
and every flop that reads it is in reset over those cycles. The shortest legal reset is
16 ``clk`` cycles at the partition pin, or 85 inside the top, and the stages keep its
length, so only a reset of one cycle at a region stage could show the difference.

After ``rst_n`` rises, the last stage of the tree is released within 6 ``clk`` cycles
(2 or 3 in the synchronizer, then the station and two stages), and ``core_ready``
follows within 3 ``apb_clk`` cycles. An access is therefore never executed while
any core register is still in reset. An access that starts in the first 8
``apb_clk`` cycles after ``rst_n`` rises can complete with PSLVERR or execute, and from
the 8th cycle on it executes. After
``apb_rst_n`` rises the same window of 8 ``apb_clk`` cycles applies, while ``pready``
stays low until the APB domain leaves reset.

8.3 Modes, scan and clock gates
-------------------------------

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` holds ``scan_en`` at 1 and shifts
every chain at 100 MHz. The design is fully scanned. Each chain stays within one clock
domain and one level and holds at most 2,000 flops. The chains are listed in the table
below.

===========================  ======  ==================================
Level                        Chains  Slice of ``scan_in``, ``scan_out``
===========================  ======  ==================================
u_phy0 to u_phy3             4 each  ``[4k +: 4]`` for instance ``k``
u_map                        6       ``[16 +: 6]``
top, ``clk``                 3       ``[22 +: 3]``
top, ``apb_clk``             1       ``[25]``
===========================  ======  ==================================

The scan flops are swapped in and stitched after placement, so the RTL ties every
``scan_out`` to 0. The stitcher walks each chain in bands, so a link can be long. At the
top, a link longer than 20 um from a flop that also drives logic gets a ``BUFx2`` beside
that flop, which keeps the link's wire off the functional output: the top's reset
stations drive the partitions' ``rst_n`` pins, whose 200 ps budget counts their clock to
output (section 7 of the port budgets). The partitions buffer no link.

Clock gates (ICGx1 behind ``fes_clkgate``, with its test enable on ``scan_en``) gate the
calendars, the configuration registers, the counters, the overhead registers and the
feedthrough stations. The stations of ``u_phy0`` and ``u_phy3`` are held off. SRAMs sit
behind ``fes_sram_256x34`` and synchronizers behind ``fes_sync``.

8.4 Clock crossing
------------------

The APB slave runs on ``apb_clk`` and reaches the core registers through a four-phase
request and acknowledge handshake. The request and its address and data are held
stable while the request is high, and the request rises only when the synchronized
acknowledge is low. Both directions pass through two-stage ``fes_sync``
synchronizers. The core's synchronized reset state is passed into ``apb_clk`` the
same way as ``core_ready``. While ``core_ready`` is 0, every access completes in its
first access cycle with PSLVERR and no effect, and an access that is pending when the
core enters reset completes with PSLVERR once ``core_ready`` = 0 is seen.

9. Latency
==========

Every fixed latency is counted at the ports of the level named. A signal at a port in
cycle ``t`` is the value that the receiving register samples at the end of cycle
``t``, and a latency ``L`` means that a word at the input port in cycle ``t`` appears at
the output port in cycle ``t + L``. The latencies are listed in the table below.

==============================  ========================  ========================  ======
Stage                           From                      To                        Cycles
==============================  ========================  ========================  ======
fes_phy read                    ``dsk_rd``                ``bus_rx``                3
Receive bus                     ``bus_rx`` (instance)     ``bus_rx_in`` (mapper)    1
fes_map receive                 ``bus_rx_in``             ``cli_rx_*``              3
fes_map request                 ``tx_word_*``             ``cli_tx_ready``          2
Client answer                   ``cli_tx_ready``          ``cli_tx_valid``          4
fes_map transmit                ``tx_word_*``             ``bus_tx_out``            8
Transmit bus                    ``bus_tx_out`` (mapper)   ``bus_tx`` (instance)     1
fes_phy transmit                ``bus_tx``                ``phy_tx_*``              3
Feedthrough station             ``ft_*_in``               ``ft_*_out``              1
Register bus, fes_phy           ``reg_req``               ``reg_ack``               2
Register bus, fes_map           ``reg_req``               ``reg_ack``               2 to 8
Fill lag, fes_phy               SRAM write or strobe      ``dsk_fill``              0 to 4
Deskew loop, top                ``dsk_fill``              ``dsk_rd``                open
==============================  ========================  ========================  ======

From a strobe at the instance ports to the client lanes a word takes 3 + 1 + 3 = 7
cycles, and the receive select reaches the mapper 4 cycles after the strobe. From a
transmit word at the mapper ports to the PHY ports it takes 8 + 1 + 3 = 12 cycles.

10. Buses and stations
======================

Every bus between an instance and the mapper has three register stages in each
direction, both port registers included: the instance's port register, one station
and the mapper's port register. A block therefore takes 3 cycles each way against the
specification's limit of 5, and the same on all four instances, so calendar positions
and the switch stay aligned. Pin to pin the station adds 1 cycle. The two spare stages
stay in reserve, to be added to every bus alike. The routes are listed in the table
below.

==================  =============================================  =======================
Route               Path                                           Station
==================  =============================================  =======================
u_phy0, u_phy3      east pins, the neighbour's feedthrough, the    feedthrough register
                    neighbour's north pins, mapper                 inside the neighbour
u_phy1, u_phy2      east pins, central channel, top band, mapper   top register in the
                                                                   top band
Deskew control      top band to each instance, strobe, arm and     matched, so that every
                    status                                         instance sees its
                                                                   strobe in one cycle
Calendar selects    top band to mapper, 8 x (1 + ``CLIENT_W``)     aligned with the data
                    each direction
==================  =============================================  =======================

The receive word is 136 bits and the transmit word 138 bits (Manaslu-FES Interface,
section 3), so each instance bus carries 274 wires. The feedthrough logic is identical
in all four copies. In ``u_phy0`` and ``u_phy3`` it is unused, its inputs are tied to 0
at the top and its clock gate is held off.

The bench figures that check these buses are ``bus_rx_cycles`` and ``bus_tx_cycles``
(at most 5) and ``bus_spread_cycles`` (0). The spread is measured at any skew from
blocks that share one word, which must leave the client side in one cycle on receive,
and from the blocks of one transmit word, which must leave all four PHY ports in one
cycle. The absolute figure comes from a run without skew, as the end-to-end latency
less the partition latencies of section 9, so that the deskew wait is not counted.

11. Floorplan
=============

11.1 Outline and area
---------------------

The outline is a 2:1 rectangle, fixed at RTL freeze. It follows from the partition
outlines at their starting utilization (52% in ``fes_phy``, 50% in the wire-bound
``fes_map``) and from the channels, as derived in the table below. Cell areas are from
the synthesis of the frozen RTL, and the SRAM area is from its abstract (8.93 x 42 um).
The partition outlines are those of the partition floorplans that run S2 starts from.

=================  ========================================  ============  ==================
Item               Derivation                                Area          Size
=================  ========================================  ============  ==================
fes_phy cells      1,996.8 + 3,495 scan flops x 0.0729       2,251.6 um2
fes_phy SRAMs      8 x 8.93 x 42                             3,000.5 um2
fes_phy core       5,252.1 / 0.52 at aspect 1.3, width on    10,138.3 um2  88.56 x 114.48 um
                   0.432 um steps, height on 2.16 um steps
fes_phy outline    core and a 1.08 um margin each side       10,581.6 um2  90.72 x 116.64 um
fes_map cells      4,702.5 + 7,401 scan flops x 0.0729       5,242.0 um2
fes_map core       5,242.0 / 0.50 / 207.36, height on        10,749.5 um2  207.36 x 51.84 um
                   2.16 um steps
fes_map outline    core and a 1.08 um margin each side       11,314.1 um2  209.52 x 54.00 um
PHY row            4 x 90.72 + 3 channels x 11.88                          398.52 um wide
Die                398.52 + 2 x 1.08 rounded up to 4.32 um,  80,705.5 um2  401.76 x 200.88 um
                   half as high
Top band           200.88 - 2 x 1.08 - 116.64 - 54.00 high,  11,220.8 um2  399.60 x 28.08 um
                   across the core width
fes_top own cells  synthesis, partitions excluded            2,490.9 um2
=================  ========================================  ============  ==================

Before it sizes the core, each partition floorplan swaps every flop for its scan twin
(DFFHQNx1 at 0.2916 um2 becomes SDFHx1 at 0.3645 um2), so the outlines include the
0.0729 um2 that each scan flop adds. The synthesis report counts each SRAM at its
Liberty area of 365.5 um2 (4,920.7 um2 for ``fes_phy`` in all), and the floorplan
takes the abstract's 375.1 um2 instead. Rounding the core edges up to the row and track
steps leaves an effective utilization of 51.8% in ``fes_phy`` and 48.8% in
``fes_map``. The ``fes_map`` core width is fixed at 207.36 um, a little wider than the
two inner instances and their channel (193.32 um), and only its height follows from
the area.

The die is the figure that the top floorplan script gives for these partition
outlines. The channels are 11.88 um wide, within the specification's 12 um for plain
channels. The band is what the 2:1 outline leaves over the partitions, and the
floorplan script stops if it falls under 20 um, which the bus stations need. The top's
own cells take 2,490.9 um2 in synthesis, 22% of the band, and 2,785.2 um2 (25%) once
their flops are swapped for scan flops, so the band holds them with room to spare
before the shoulders beside the mapper are counted. SLVT cells are at most 25% of the
cells at every level.

11.2 Partition placement
------------------------

The four ``fes_phy`` copies stand in one row on the south edge, in the order
``u_phy0``, ``u_phy1``, ``u_phy2``, ``u_phy3``. ``u_phy0`` and ``u_phy1`` are placed R0,
and ``u_phy2`` and ``u_phy3`` are mirrored (MY), so that the bus edge of every copy
faces the centre. ``fes_map`` sits against the north edge, centred over ``u_phy1`` and
``u_phy2``. The top band between the row and the mapper holds the calendars, the
sequencer, the deskew controller and the stations. The west shoulder beside the mapper
holds the APB slave, the crossing and the register file.

11.3 fes_phy arrangement and pins
---------------------------------

Inside ``fes_phy`` the data flows north from the PHY pins through the overhead logic to
the SRAMs and on to the bus pins. The SRAMs stand in two rows of four. Each pair
faces its pins (M4, left edge) towards a shared channel, with one copy of the pair
mirrored. The pin edges of ``fes_phy`` in its R0 orientation are listed below.

=====================  =============================================================
Edge (R0)              Pins
=====================  =============================================================
south                  PHY receive and transmit ports
east, top 30 um        own bus, receive out and transmit in (274 pins on M4)
west, top 30 um        feedthrough in from the neighbour's east edge, at the same
                       heights as the east pins
north, west half       feedthrough out towards the mapper
north, east half       register bus, deskew control and status, overhead bits,
                       clock and reset
=====================  =============================================================

``u_phy0`` feeds its bus into the west edge of ``u_phy1``, which carries it north to
the mapper. ``u_phy3`` does the same through ``u_phy2``. The buses of ``u_phy1`` and
``u_phy2`` leave into the central channel between them.

The mapper's south pins (instance buses and selects) and its north pins (client lanes)
are both in bit order. The top places its PHY ports on the south edge in instance
order, its client ports on the north edge, and APB, clock, reset and scan on the west
edge.

11.4 Central channel
--------------------

The 12 um channel between ``u_phy1`` and ``u_phy2`` runs north on the vertical layers
M3, M5 and M7. Its track count is derived below, with the platform's 25% global
routing adjustment:

- M3 at 36 nm pitch gives 333 tracks, M5 at 48 nm 250 and M7 at 64 nm 187, 770 in
  all,
- 75% of 770 leaves 578 usable tracks,
- the two inner buses need 548 wires, 95% of them, before power vias and the stations'
  clock and reset.

About half of each inner bus therefore climbs to M6 and M7 over the top 30 um of its
own partition, which leaves about 274 wires in the channel, 47% of its tracks. The
top's power via stacks are kept off those tracks.

11.5 Bit-order permutation
--------------------------

The mapper is bit-sliced, so bit ``b`` of both crossbars for all eight lanes and
positions sits in one slice. Every slice needs its bit from all four PHYs, so the
change from PHY order to bit order sends about 580 wires across the centre line. It is
routed in the top band on M4 and M6 with repeaters:

- the 31 um band has 645 tracks on M4 (48 nm) and 484 on M6 (64 nm), 847 usable after
  the 25% adjustment,
- the south half of the mapper (15.5 um) would have 323 and 242, only 423 usable.

The permutation therefore fits the band with 1.46 tracks a wire and does not fit the
mapper. The crossbar selects fan out to all 66 slices and are copied for groups of
slices.

These figures are the plan's, for a 31 um band over a 31 um mapper. The floorplan of
section 11.1 leaves a band of 28.08 um over a mapper of 54.00 um: 585 tracks on M4 and
438 on M6, 767 usable after the adjustment, while the south half of the mapper
(27 um) would have about 738. On the R9 placement, 834 top nets with both ends in the
band and its partition edges span the centre line (990 in all), and R9's global route
crosses it with 1,116 horizontal segments in the band (M2 533, M4 363, M6 220). It
routes 17 feedthrough nets of ``u_phy2`` and ``u_phy1`` into the mapper (segments RX3.2
and RX0.2) around the mapper through the die's 1.34 um north margin, at 2.0 to 2.8
times their half-perimeter (380 to 434 um for 154 to 205 um; an Elmore estimate from
the global route's lengths by layer gives the seven worst 479 to 566 ps), and these
are the flat setup misses of run R9. Global route experiments on the R9 placement
(resistance-aware layer assignment, 10% and 30% critical nets, a capacity adjustment
over the north margin) left those nets as long; the same placement with M8 open to
signals, which section 11.6 reserves for power, routed them at their half-perimeter.
The band is short of tracks for the permutation.

The permutation is therefore routed inside the mapper from run R11 on. Its south pins
are in PHY order, one instance after the other from west to east (the bus of
``u_phy0`` above ``u_phy1``'s feedthrough pins, those of ``u_phy1`` and ``u_phy2``
from their stations, that of ``u_phy3`` above ``u_phy2``'s feedthrough pins, its bits
mirrored as that copy is), with the flags and calendar selects between the inner two;
its client pins stay in bit order. A trial on the flow of commit a3f38c0 took the
mapper with these pins through global route with no overflow (38.0% of the tracks in
use, against 32.5% with the pins in bit order) and setup +1.6 ps at SS on global-route
parasitics, where the same stage with the pins in bit order read -15.4 ps (run R10). The
top's global route on that mapper (run R11) took 8 seconds with 8.5% of its tracks in
use, and the flat timing of run R12 reads the feedthrough bus of ``u_phy2`` into the
mapper at +534.6 ps of setup at SS (-123.3 ps in run R9).

11.6 Routing layers
-------------------

The instance partition routes on M1 to M5 and the mapper on M1 to M6. The top routes
signals on M1 to M7, over ``fes_phy`` on M6 and M7 and over ``fes_map`` on M7. M8 and M9
carry the top's power grid.

11.7 Ports onto partition pins
------------------------------

Of the top's 2,390 signal ports, the PHY and client ports run straight onto partition
pins with no cell of the top on their nets (``checks/port_stubs.tcl`` on the final top
database of run R13):

=========================  ======  =============================================
Ports                      Count   Port to partition pin (centre to centre)
=========================  ======  =============================================
PHY data and valid         1,072   1.1 um, onto the south pins of each ``fes_phy``
Client data, valid, ready  1,176   1.4 um, onto the north pins of ``fes_map``
=========================  ======  =============================================

The top drives these ports with no buffer of its own. Each partition buffers every
port at its pin and registers it at its first cell row, which the partitions' own
sign-off checks (a buffer at every port, port register skew within 5% of the period).
A top buffer would stand within 1.4 um of the partition's own and add a stage, and the
1.08 um margin between the die edge and the partitions holds no rows for 2,248 cells.
The 1.1 and 1.4 um stubs are part of the external load, and the port budgets of
section 12.4 hold from the PCS and client registers to the partition's port register.

Every other port but the two clocks (APB, the resets, scan enable, scan in and out;
140 ports) gets a ``BUFx4f`` of its own in the top's placement stage, on the row
nearest its pin or, beside ``u_phy0``, on the first rows above it. The two unread byte
address bits (``apb_paddr[1:0]``) have no load and get no buffer, so the top of run R13
holds 138 port buffers. In run R8 these ports entered top cells directly, and 20 scan
ports ran 57.5 to 130.5 um straight onto partition scan pins.

Sign-off's electrical check reads a partition as its timing view at the top, so it
counts each of the 2,248 ports as meeting logic with no buffer. ``checks/port_stubs.tcl``
(``make hierarchy``) stands in for that item: it fails where such a port runs more
than 2 um to its partition pin, or where a partition's own sign-off run has not passed
its ``port_buffers`` item. On the R8 top it failed on the 20 scan ports.

In run R8 the flat timing with extracted parasitics of every level read the hold at FF
of the PHY and client ports short by up to 16.1 ps (client transmit data into the
mapper) and 9.1 ps (PHY receive data into ``fes_phy``); section 12.4 gives the cause
and the repair in ``fes_phy``. In run R9 they read -12.7 ps (client transmit data, not
repaired in the mapper) and -0.04 ps (PHY receive data into ``u_phy1``; +5.2 to
+10.0 ps into the other copies), and the top's own sign-off read the client ports onto
the mapper at -3.8 ps (65 ports). ``checks/port_stubs.tcl`` passed on the R9 top: 2,248
ports, each within 1.4 um of its partition pin. In run R12, with the mapper's client
inputs repaired as section 12.4 says, the top's sign-off reads hold +15.5 ps at FF and
the flat timing +3.51 ps (worst of every path, on a transmit bus segment); the PHY
receive data into ``u_phy1`` reads +53.8 ps at SS. ``checks/port_stubs.tcl`` passed on
the R12 top and again on the R13 top: 2,248 ports, each within 2.0 um of its partition
pin.

11.8 Power grid and IR drop
---------------------------

The partitions have their own grids, with pins on their top layer (M5 in ``fes_phy``,
M6 in ``fes_map``), and the SRAMs are strapped on M5. The top's grid runs on M8 and M9
and reaches the partition pins through via stacks. Static IR drop must stay within 3%
of the supply per rail in total. The drops of the levels add, so the limit is shared
as follows.

=============  =================  =========================================
Level          Static IR budget   Note
=============  =================  =========================================
fes_phy        1.0%               8 SRAMs at 1.5 mW each (estimate)
fes_map        1.0%
fes_top        2.0%               grid on M8 and M9
Total          3.0%               per rail
=============  =================  =========================================

The SRAM power of 1.5 mW is an estimate, because the ``fakeram7_256x34`` model has a
typical view only. Every figure that depends on the SRAM's timing or power is an
estimate for the same reason.

A partition's supply pins are where the top's grid lands on it. ``pdngen`` makes each
strap on the partition's pin layer one pin as long as the partition, but the top's next
layer up reaches that strap only where it crosses it, every 10.8 um, and the static
drop analysis feeds each pin's share of the partition's current into the middle of the
pin. In run R8, with full-length pins, each ``fes_phy``'s 48.2 mW entered its M5 straps
at half height and ran up to 3.4 um of 0.12 um M5 to the nearest M6 strap of the top:
5.95% at the top against its 2.0%. The partitions therefore cut their supply pins to
the crossings after routing (``flow/scripts/power_pins.tcl``, stage ``6_pins``): one
pin 1.2 um long on each strap, centred on each crossing with the top's strap of the
same net (``fes_phy``: M5 pins under the top's M6 straps; ``fes_map``: M6 pins under
its M7 straps). The straps, cells and wires stay as they are. The crossing positions
follow from the top's strap pitch and offsets and the partitions' places, and the top's
grid stage stops if a partition pin gets no via. A study with ``psm`` on the R8 top
layout, with the pins cut this way and the same powers, read 0.81% on VDD, and the
top's sign-off of run R9 reads 0.81% on VDD and 0.71% on VSS (0.58% and 0.54% inside
``fes_phy``, 0.50% and 0.54% inside ``fes_map``; estimates, with the SRAM's power).

11.9 Spare cells
----------------

Every level holds clusters of spare cells, so that a later change of function can be
made in the metal and via layers alone, with every cell and fill cell where it is.
Each cluster holds the cells below, all of drives that the flow itself may use, in
the threshold flavour of most logic cells placed within 10 um of it.

=========  ===========  ==================================================
Cell       Per cluster  Use
=========  ===========  ==================================================
SDFHx1     2            register, the design's own scan flop
NAND2x1    3            general logic
NOR2x1     3            general logic
AOI22x1    2            multiplexing, hold multiplexers and enables
OAI22x1    2            multiplexing
AO22x1     2            hold multiplexers and enables
XOR2x1     2            CRC and parity terms
XNOR2x1    2            CRC and parity terms
INVx2      2            polarity
BUFx2      2            drive
TIEHIx1    1            tie-off
TIELOx1    2            tie-offs
=========  ===========  ==================================================

A cluster of 25 cells takes 3.19 um2 in three rows, 3.94 um wide. The second TIELO
keeps every tie net within the constraints' fanout limit of 24, because a cluster has
50 tied inputs. The tie nets are listed below.

==================  ============  ==========================================  =====
Net                 Driver        Inputs                                      Pins
==================  ============  ==========================================  =====
``spare_cNN_hi``    TIEHI         NAND2, AOI22 and XNOR2 inputs, BUFx2 input  20
``spare_cNN_lo0``   first TIELO   NOR2 and OAI22 inputs, INVx2 input, SDFH D  18
``spare_cNN_lo1``   second TIELO  AO22 and XOR2 inputs                        12
==================  ============  ==========================================  =====

Each cell is named ``spare_cNN_KIND_I`` (for example ``spare_c07_nand2_2``), so that a
fix can name a cluster or a kind as a group. Every logic output is left open.

Clusters stand on a regular grid over the rows of each level, placed after global
placement and fixed from then on (``flow/scripts/spares.tcl``, in the global placement
stage). A grid point inside a keep-out (the SRAM array of ``fes_phy`` and the
partitions at the top) gets no cluster. The others are moved to the nearest site that
holds the cluster in three rows, at least 3 um from the core edge, where the port
registers stand, and 1 um from the clock lanes (the ring of ``fes_phy`` and the band
of the top). A cluster is then added at the farthest row point until every row point
is within the reach less 2.5 um of a cluster centre, the margin for the spread of the
cells inside a cluster. The grids are listed below.

=========  ===============  ===============  =====  ========
Level      Pitch (um)       First point      Reach  Clusters
=========  ===============  ===============  =====  ========
fes_phy    22.14 x 19.08    11.07, 9.54      20 um  17
fes_map    15.95 x 17.28    7.97, 8.64       20 um  39
fes_top    44.4 x 27.0      22.2, 22.56      30 um  21
=========  ===============  ===============  =====  ========

The top's grid has a line through the middle of the band and two through the
shoulders beside the mapper. The first point is counted from the core's lower left
corner.

The spare registers have their data input on ``spare_cNN_lo0``, their scan enable on
``scan_en`` and their clock on the clock port's net when they are made. The tree
builder then clocks them from the leaf nearest their cluster (in ``fes_phy``, the
nearest trunk end of the ring), and the scan stitcher puts them into the chains by
location, like any other flop. In function they load 0 on every cycle, and in shift
they shift. The logic spares and tie cells are made dont_touch once their supplies
are connected, and stay so through every repair, buffer removal, ECO and fill. The
registers are not dont_touch, since the tree builder and the scan stitcher edit their
pins, and their fixed placement holds them. No clock gate is held spare: one hung on a
leaf in metal would lack the delay buffers that balance the gated branches, so an
enable is built as a hold multiplexer in front of a spare register.

A fix takes a spare into use in metal as follows:

1. Pick the nearest cluster with the cells needed (``spare_report.txt`` gives the
   farthest row point from each kind).
2. Cut each input to be used from its tie net, and connect it and the spare's output
   to the new nets.
3. For a register, cut D from ``spare_cNN_lo0`` and connect the new data. Its clock is
   already balanced on the tree and it is already in a chain, so the scan patterns
   only change in content.
4. For a register with an enable, drive D from an AO22 spare as a hold multiplexer:
   the enable and the new data on one input pair, the inverted enable and the
   register's own state on the other, the state taken from QN through an INVx2 spare
   and the inverted enable from the other INVx2.
5. Reroute only the changed nets, and sign the fix off against the released layout
   with a [frozen] table that allows the spares alone to change.

Release 1.2 (the remote PHY fault, sections 3.2 and 3.6) was the first such fix. It
took 12 of the 425 spares of ``fes_phy`` into use, and is rebuilt from its own commit
(README). Release 1.3 holds the function in the RTL, so its spares are placed afresh
and every one of them is free.

11.10 Metal revision cells
--------------------------

Each level has a read-only 4-bit metal revision field in its own register space
(``REVISION`` at the top, ``PHY_REVISION`` in ``fes_phy`` and ``MAP_REVISION`` in
``fes_map``, Manaslu-FES Interface, sections 5.2, 5.4 and 5.5). The field reads 0 in
release 1.3, and each metal-only fix of a level adds one to that level's field. The four
``fes_phy`` copies are one master, so they always read alike.

Each bit is driven by a kit tie cell that the RTL instantiates and keeps
(``rtl/common/fes_revision.sv``), so synthesis cannot fold the bit into the read
multiplexer. Bit ``b`` is driven by ``u_revision.g_bit[b].u_tie``, a TIELOx1, and a
TIEHIx1 of its own, ``u_revision.g_bit[b].u_opposite``, stands beside it with its output
open. The cells are listed below.

====================================  ========  ========================================
Instance (under ``u_regs``)           Cell      Use
====================================  ========  ========================================
``u_revision.g_bit[b].u_tie``         TIELOx1   drives bit ``b`` of the field (value 0)
``u_revision.g_bit[b].u_opposite``    TIEHIx1   opposite value, output open
====================================  ========  ========================================

After global placement the four pairs are placed side by side in one row, on the free
span nearest the centre of the bits' loads in the register read logic, and fixed
(``flow/scripts/revision.tcl``). Each tie stands next to its opposite, well inside the
limit of 10 um between them. The cells and the bit nets are made dont_touch in the power
grid stage, once their supplies are connected, and stay so through every later stage
to the final database, by the rule of the spare ties (section 11.9).

A bit is changed by moving its net from one tie to the other, which takes metal and
vias alone, with no cell added, removed or moved. The spare report lists every bit with
its tie, value, opposite tie and the distance between them, and fails where a bit is a
folded constant, a tie is missing, not fixed or not dont_touch, a bit net is not
dont_touch, or the ties lie more than 10 um apart. Every simulation of the RTL takes
the tie models from Liberty, as the netlist runs do.

12. Clocking
============

12.1 Tree budgets
-----------------

The clock enters on the west edge. The insertion delay from the top clock port to any
flop is capped at 590 ps, with skew within 100 ps through the hierarchy. The split
below is the one that the extracted layout of run R8 gives (sign-off extraction of
every level, flat, ``checks/clock_tree.py``, SS, without derates), against the budget
that each level is built to. Each partition's tree is the latency that its timing
view gives from its clock pin; the top brings each partition pin to the agreed
arrival of section 12.3 less that tree.

=============================================  ====================  ==========================
Segment                                        Budget at SS          Run R8 at SS
=============================================  ====================  ==========================
Top tree, clock port to ``fes_phy`` pins       520 - 175.3 = 344.7   332.4 to 337.5 ps
Top tree, clock port to ``fes_map`` pin        520 - 223.3 = 296.7   311.2 ps
Match of the four instances' clock pins        within 10 ps          5.1 ps (3.7 ps at FF)
``fes_phy`` tree, pin to latest flop           view 175.3 mean       200.3 ps, spread 37.7 ps
``fes_map`` tree, pin to latest flop           view 223.3 mean       232.6 ps, spread 34.5 ps
Top registers                                  520 +/- 15 mean       528.1 mean, spread 43.5 ps
Common trunk                                   at least 150 ps       about 190 ps (1)
Largest insertion delay                        at most 590 ps        549.0 ps
Skew through the hierarchy                     at most 100 ps        54.1 ps (47.0 ps at FF)
=============================================  ====================  ==========================

(1) From the clock port to ``clock_trunk_3``, where the partition and register
branches part, in the flat timing path reports of run R8 (with the 5% late derate).
``checks/clock_tree.py`` measures it without derates, as the path from the clock port
to the last pin that the clock of every register passes, and judges it at SS: on run
R12's sign-off views it ends at ``clock_trunk_3/Y``, 177.1 ps at SS (112.7 ps at FF).

The partition trees are shorter than the 230 to 260 ps of the first split, so the top
tree is longer: its pins are matched to the views' figures instead of to a window.

Run R9 rebuilt the top on partitions with new supply pins. Its flat clock at SS gives
an insertion of 549.1 ps, skew 56.5 ps and a mean register arrival of 520.4 ps, but the
``fes_phy`` pins came 11.0 ps apart (342.9, 348.7, 339.5, 337.7 ps; 9.5 ps at FF),
over the 10 ps of the table. Run R12, on the mapper with its south pins in PHY order
(section 11.5), gives an insertion of 551.3 ps, skew 48.9 ps and a mean register
arrival of 523.7 ps at SS, and the ``fes_phy`` pins 4.5 ps apart (351.0, 348.3, 346.4,
347.3 ps; 4.1 ps at FF). On the top's global-route parasitics those pins had read
16.6 ps apart; the ECO's first round set the top's delay buffers again on the
extraction (Manaslu-FES Implementation Runs, run R12). Run R13, the release run, gives
the same figures, and a common trunk of 177.1 ps at SS.

12.2 Skew split
---------------

The 5% derate works on the part of the two clock paths that they do not share, and the
common trunk earns its credit back. In run R8 the latest flop sees the clock at 549.0
ps and the earliest at 494.9 ps at SS. The worst pair at SS is then:

- arrival difference: 54.1 ps (43.5 ps of spread among the top's own registers,
  37.7 ps inside each ``fes_phy`` and 5.1 ps of pin match, as they fall),
- derate: 0.05 x (549.0 + 494.9) - 0.10 x 190 = 33.2 ps,
- total: 1.05 x 549.0 - 0.95 x 494.9 - 0.10 x 190 = 87.3 ps.

This is within the 100 ps cap with 12.7 ps to spare. The cap of section 12.1 is judged
on the arrivals without derates (54.1 ps); the derated figure shows what the timing
of the worst pair carries.

12.3 Port timing reference
--------------------------

One clock arrival per corner is agreed with the PCS and the client fabric, and every
port delay counts from it. Inside the block the port budgets count from the mean clock
arrival of its registers at each corner, and the agreed arrival is the figure that this
mean is held to. The PCS and client fabric registers on the other side of the ports
must be clocked at the agreed arrival within its tolerance (Manaslu-FES Integration
Notes, section 4).

At SS the agreed arrival is the design's clock target, to which the tree is built. It
is a mean register arrival of 520 ps after the ``clk`` port, within 15 ps. The top brings
each partition pin to this arrival less the partition's own tree (section 12.1).
``make signoff`` compares the achieved mean register arrival at SS with this target and
fails on a difference beyond 15 ps.

At FF the agreed arrival is the mean register arrival that the signed-off tree gives at
FF. Its tolerance is the SS tolerance scaled by the ratio of the FF and SS means. The
cells and wires of the tree change speed together between the corners (the ratio of
each level's means lies between 0.662 and 0.669 in run R19), so the 15 ps window at SS
corresponds to the scaled window at FF. ``checks/clock_report.py`` derives the FF
arrival and its tolerance from each run that it reports. The figures of run R19
(release 1.4) are listed below. They are means over its 25,789 flops, spare registers
included, without derates. Release 1.0 (run R13) gave 354.3 ps within 10.1 ps, run R15
gave 346.2 ps, release 1.1 (run R16) 349.5 ps, release 1.2 (run R17) 349.6 ps and
release 1.3 (run R18) 349.8 ps, each within 10.1 ps.

======  ==============  =========  ===================================================
Corner  Agreed arrival  Tolerance  Derivation (run R19)
======  ==============  =========  ===================================================
SS      520 ps          15 ps      design target, achieved mean 527.7 ps
FF      352.0 ps        10.0 ps    achieved mean 352.0 ps, tolerance 15 x 352.0 / 527.7
======  ==============  =========  ===================================================

12.4 Port budgets
-----------------

The top's port budgets are the specification's, counted from the mean register
arrival. They are listed below with the time left to the first register.

=========  ==============  ==========================================
Interface  Input, output   Left in the cycle (941 ps less budget and
                           setup uncertainty)
=========  ==============  ==========================================
PHY        330 ps          583 ps
Client     425 ps          488 ps
APB        5 ns            on the 10 ns ``apb_clk``
=========  ==============  ==========================================

The figures are before the register's setup time and the 5% OCV. Every port is
therefore registered at its first cell row, and no port reaches another port in the
same cycle. The partition budgets are derived from the bus segment lengths in the
Manaslu-FES Partition Port Budgets.

The inputs that come from outside the chip have a minimum delay of 0 (PHY receive
data, client transmit data, scan inputs). Alone, a partition counts that from the mean
register arrival behind its own clock pin; in the chip, the clock reaches that pin
through the top's tree (about 224 ps at FF), on whose cells and wires the early and
late derates of 5% set the port's reference and the capturing register 22 ps further
apart, with no common path to credit. Flat timing of run R8 read the hold of these
ports at FF short by 16.1 ps (client transmit data into ``fes_map``) and 5.1 to
9.1 ps (PHY receive data into each ``fes_phy``), where each partition met them alone.
The partitions therefore repair these inputs for hold as if their data came 23 ps
earlier (a minimum input delay of -23 ps in the repair sessions only,
``flow/scripts/input_hold.tcl``); their SDC, their timing views and sign-off keep the
specification's 0. ``fes_phy`` makes this repair in its ECO stage. Where a scan
input's setup, timed at the functional period in that stage, leaves no room, its hold
buffers stop short of the 23 ps: in run R9 the last ECO round read -16.0 ps on
``scan_in[3]`` against the -23 ps input delay, +7.0 ps against 0. ``fes_map`` makes it
on its client inputs from its clock tree stage on (clock tree, global route and ECO),
where the placer legalizes the new cells and the router routes them with the rest; its
scan ports have buffers of the top's own, whose hold the top repairs. With the
mapper's south pins in bit order the repair did not close: in its ECO alone (run R9)
the stage stopped in its third round, and from the clock tree stage on (run R10) the
mapper's sign-off missed setup at SS by 12.4 ps on ``scan_out[5]``, whose chain ends
200 um from its port, and by 6.2 ps on ``scan_in[5]``. With the south pins in PHY
order (section 11.5, run R11) its ECO ended in one round at +13.4 ps of setup at SS
and +8.2 ps of hold at FF against the -23 ps, and its sign-off read one port path
0.35 ps short of setup and one scan input 1.1 ps short of hold, which the ECO had
timed against another reference register (run R11 record). The ECO reads its
constraints on its extraction from run R12 on, and the mapper's sign-off of run R12
reads setup +10.9 ps and hold +1.9 ps; the flat timing of run R12 meets the hold of the
client inputs at FF.

13. Verification
================

A Python reference model and this specification come before the RTL. Each level has
a self-checking testbench at its ports, written from the specification by someone
other than the RTL's author: ``fes_phy_tb``, ``fes_map_tb`` and the system testbench
``fes_tb``. A run of ``fes_phy_tb`` at the standard length (``R`` = 1023) checks the
overhead spacing and the frame lock. The sustained workload of ``fes_tb`` runs the
group at every cycle with 64 rounds (8 x 1,280/1,281 = 7.994 blocks per cycle), with
its PHY streams starting two frames before a multiframe start, and prints the figures
in the table below. At one round the group carries only 7.62 blocks per cycle, and at
ten rounds 7.96, both under the bound.

=====================================  =============================================  ==========
Figure                                 Meaning                                        Bound
=====================================  =============================================  ==========
``tx_blocks_per_cycle``                client blocks carried per cycle on transmit    >= 7.99
``rx_blocks_per_cycle``                client blocks carried per cycle on receive     >= 7.99
``bus_rx_cycles``, ``bus_tx_cycles``   worst bus latency over the four instances      <= 5
``bus_spread_cycles``                  largest latency difference between instances   0
=====================================  =============================================  ==========

The testbenches expect the exact cycle of every sent RPF from the latencies of
sections 3.4 and 3.6, with no window. At the top, the receive word that decides a
change of lock and the first block 0 on ``phy_tx_data`` that shows it lie 5 cycles
apart, on every instance alike.

Some mutants that the sign-off draws change nothing that a legal input of bounded
length can show. They are listed below with the reason, and the README lists the
survivors of each release.

==================================================  =================================================
Mutant kind                                         Reason no test can show it
==================================================  =================================================
Reset of ``u_dsk_read.capturing`` removed           redundant for every legal reset length (8.2)
Saturation of a 32-bit event counter                needs 2^32 events
Bits 24 to 39 of a mapper counter and the high      a bench of bounded length never passes 2^24
byte of its snapshot                                counts, so the high byte always reads 0
Clock pin of a register's clock gate inverted       the register loads half a cycle early, still
(``fes_phy`` calendar table entry)                  before the ack that a write takes effect by
Calendar select of an earlier lookup stage read     only drops a busy mark in the one or two cycles
in ``u_deskew``                                     after a receive flip, at a cycle that an APB
                                                    access cannot place
A revision bit held at its own value                the bit reads the same (section 11.10)
==================================================  =================================================

Apart from sections 11.7, 12.1 and 12.2, which give the figures of run R8 and name
it, no run of any testbench, model or flow stands behind the figures in this
document: they are design values or estimates.
