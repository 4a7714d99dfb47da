#########################
Manaslu-FES Design Review
#########################

1. Plan review
==============

The architecture plan of Manaslu-FES was reviewed before any design work, by
reviewers who had no part in it and worked from the requirements and the plan alone.
Each finding below comes with the concrete case that fails, its severity, the fix now
in the design and the test or run that covers it. A serious finding loses or misplaces
data, or misses a limit of the specification. A minor one does so only in a corner
case or costs margin. The findings are listed in the table below.

+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| ID  | Failing case                             | Severity | Fix                                | Covered by                 |
+=====+==========================================+==========+====================================+============================+
| R1  | A client holds slot 1 of PHY 0 and slot  | serious  | Group slot g = 4s + k, and both    | fes_tb +test=order, model  |
|     | 0 of PHY 1. The overhead period has an   |          | packs order the positions by data  | R1 case                    |
|     | odd count (20,461), so the hole          |          | block count first and PHY second,  |                            |
|     | alternates between halves. With the hole |          | which is line order wherever the   |                            |
|     | in half 0, block n goes out in word c    |          | hole falls.                        |                            |
|     | and block n+1 in word c+1, but both      |          |                                    |                            |
|     | arrive in one receive word, and packing  |          |                                    |                            |
|     | by PHY first delivers n+1 before n.      |          |                                    |                            |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| R2  | The receive select reached the top only  | serious  | Each instance reports the C bit    | fes_tb +test=switch and    |
|     | with the flagged word, so it landed 2 to |          | written at address 0, and the      | +test=switch2, model R2    |
|     | 3 cycles after the data and up to 24     |          | controller decides the receive     | case, Murphi pipeline      |
|     | blocks were demapped with the old        |          | select before the strobe for       | model                      |
|     | calendar. On transmit, a CA 2 cycles     |          | address 0 and pipelines it with    |                            |
|     | before a boundary left the first words   |          | the strobe. Transmit latches at    |                            |
|     | of the multiframe on the old calendar    |          | one boundary and flips at the      |                            |
|     | while C already named the new one.       |          | next.                              |                            |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| R3  | Software requests A to B, CA arrives,    | serious  | From request to flip, standby      | fes_tb +test=refuse, model |
|     | and a write to B[37] before the flip is  |          | transmit calendar writes and new   | R3 case, Murphi message    |
|     | accepted, so the far end acknowledged    |          | requests are refused, and the flip | model                      |
|     | another calendar. A second request while |          | needs a CA seen low since the      |                            |
|     | the old CA is still high flips without a |          | request.                           |                            |
|     | fresh acknowledge.                       |          |                                    |                            |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| R4  | Gate-level simulation from all ones with | serious  | Every clock gate is enabled while  | fes_tb +test=regs,         |
|     | reset held and no traffic opens no clock |          | its domain's reset is asserted,    | gate-level runs of every   |
|     | gate, so counters, calendars and         |          | including the gates of the         | bench from all ones and    |
|     | tx_enable keep their ones and the mapper |          | held-off feedthrough stations.     | random starts, four-state  |
|     | grants before any write.                 |          |                                    | Icarus run                 |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| R5  | About 576 wires cross the mapper's       | serious  | The permutation is routed in the   | bus plan track count,      |
|     | centre line for the permutation from PHY |          | top band (847 usable tracks), and  | global route of fes_map    |
|     | order to bit order, against about 420    |          | the mapper's south pins are in bit | and fes_top without        |
|     | usable tracks in the south half of a 31  |          | order.                             | overflow                   |
|     | um mapper.                               |          |                                    |                            |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| R6  | With PHY 0 skewed by 100 ns, end-to-end  | serious  | The spread is measured at any skew | fes_tb +test=workload      |
|     | latency less partition latencies gave    |          | from blocks that share one word,   | figures bus_rx_cycles,     |
|     | 109 cycles for instance 0 and a spread   |          | and the absolute figure from a run | bus_tx_cycles,             |
|     | of 106 on buses of 3 cycles, because the |          | without skew, less the partition   | bus_spread_cycles, fes_tb  |
|     | deskew wait was counted.                 |          | latencies and the stated loop      | +test=skew, fes_phy_tb     |
|     |                                          |          | delay.                             | +test=deskew               |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| R7  | At r rounds the group carries 8 x        | serious  | The workload runs at 64 rounds     | fes_tb +test=workload      |
|     | 20r/(20r+1) blocks per cycle, 7.62 at    |          | (7.994) with its streams starting  | figures                    |
|     | one round and 7.96 at ten, under the     |          | two frames before a multiframe     | tx_blocks_per_cycle,       |
|     | bound of 7.99. The standard length needs |          | start, and the standard length is  | rx_blocks_per_cycle,       |
|     | about 5 million cycles to lock and arm.  |          | checked by the instance testbench. | fes_phy_tb +test=standard  |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| R8  | A pace of 25/34 sends the whole line     | minor    | The default pace is                | fes_tb +test=regs, model   |
|     | rate, but the PCS takes only             |          | 409,575/557,056 with a 20-bit      | pace case                  |
|     | 16,383/16,384 of it, so a 64-block PCS   |          | accumulator.                       |                            |
|     | FIFO overflows in 0.67 ms.               |          |                                    |                            |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| R9  | The C bit is used long before the CRC of | minor    | Once CA answers a far-end CR, the  | fes_tb +test=rxswitch,     |
|     | its frame closes, so one bit error at a  |          | receive select follows a new C     | model R9 case              |
|     | switch kept one PHY on the old calendar  |          | carried by at least three PHYs,    |                            |
|     | and held the group on it for a           |          | and the odd PHY raises its         |                            |
|     | multiframe.                              |          | mismatch alarm.                    |                            |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| R10 | An arm between two instances' multiframe | minor    | The controller arms only while     | fes_tb +test=skew, model   |
|     | starts makes one of them start a         |          | every instance reports a frame     | R10 case                   |
|     | multiframe later, and the other          |          | number from 8 to 23.               |                            |
|     | overflows after 1,024 blocks. At one     |          |                                    |                            |
|     | round this is 12% of arms.               |          |                                    |                            |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| R11 | A launch at 540 ps and a capture at 480  | minor    | Partition trees take 230 to 260    | insertion and skew report  |
|     | ps with a 100 ps trunk give 1.05 x 540 - |          | ps, the instance clock pins match  | of the final layout, flat  |
|     | 0.95 x 480 - 0.10 x 100 = 101 ps at SS,  |          | within 10 ps and the common trunk  | across the levels          |
|     | over the 100 ps cap with both flops      |          | is at least 150 ps, which gives 77 |                            |
|     | inside their bounds.                     |          | ps at worst.                       |                            |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| R12 | The 12 um channel has about 578 usable   | minor    | About half of each inner bus       | bus plan, global route of  |
|     | vertical tracks, and the two inner buses |          | climbs to M6 and M7 over the top   | fes_top without overflow   |
|     | need 548 of them before power vias and   |          | 30 um of its own partition, and    |                            |
|     | the stations' clock and reset.           |          | the top's power via stacks are     |                            |
|     |                                          |          | kept off those tracks.             |                            |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+

2. Second review
================

A later reading of the fixed plan worked six more cases through it. For each, the
table below says whether the plan held, and gives the fix and the covering test.

+-----+--------------------------------------+--------+----------+--------------------------------+----------------------------+
| ID  | Failing case                         | Held   | Severity | Fix                            | Covered by                 |
+=====+======================================+========+==========+================================+============================+
| S1  | A far-end reset makes all four PHYs  | no     | serious  | Loss of frame or multiframe    | fes_tb +test=skew, model   |
|     | lose lock together and restart on a  |        |          | lock on any instance once      | S1 case                    |
|     | new multiframe. The plan re-armed    |        |          | armed stops the reads, and the |                            |
|     | only on overflow or apart flags, so  |        |          | re-arm clears all four buffers |                            |
|     | the buffers kept their old pointers  |        |          | and pointers.                  |                            |
|     | and the slots were placed wrong.     |        |          |                                |                            |
+-----+--------------------------------------+--------+----------+--------------------------------+----------------------------+
| S2  | After a reset of this core alone,    | no     | serious  | At every arm the receive       | fes_tb +test=corereset,    |
|     | with both ends on calendar B,        |        |          | select is loaded from the      | model S2 case              |
|     | receive restarted on A and had no CR |        |          | voted C at the first address   |                            |
|     | or CA to move it, so it stayed on    |        |          | 0, with no CR or CA condition. |                            |
|     | the wrong calendar.                  |        |          | CR and CA govern only later    |                            |
|     |                                      |        |          | changes.                       |                            |
+-----+--------------------------------------+--------+----------+--------------------------------+----------------------------+
| S3  | The port delays counted from the     | partly | minor    | One fixed arrival per corner   | make signoff, mean         |
|     | mean register arrival, but no        |        |          | is agreed. The design target   | register arrival against   |
|     | arrival was agreed with the PCS and  |        |          | is a mean register arrival of  | the target                 |
|     | the client fabric, so a difference   |        |          | 520 ps at SS within 15 ps, and |                            |
|     | between the two sides was taken from |        |          | make signoff fails on a        |                            |
|     | one side's budget without being      |        |          | difference.                    |                            |
|     | seen.                                |        |          |                                |                            |
+-----+--------------------------------------+--------+----------+--------------------------------+----------------------------+
| S4  | The plan sent CA on a far-end CR     | no     | serious  | CA is sent only after software | fes_tb +test=rxswitch,     |
|     | without knowing that the standby     |        |          | sets RX_READY, and from then   | model S4 case, Murphi      |
|     | receive calendar was written, so the |        |          | until the flip or the fall of  | message model              |
|     | far end could flip onto a calendar   |        |          | CR the standby receive         |                            |
|     | that receive did not hold.           |        |          | calendar refuses writes.       |                            |
+-----+--------------------------------------+--------+----------+--------------------------------+----------------------------+
| S5  | A request that the far end never     | no     | serious  | TX_CANCEL withdraws the        | fes_tb +test=refuse, model |
|     | acknowledges left the switch waiting |        |          | request until the switch is    | S5 case, Murphi pipeline   |
|     | for ever, with the standby calendar  |        |          | latched. With the cancel and   | model                      |
|     | locked and new requests refused.     |        |          | the latch boundary in one      |                            |
|     |                                      |        |          | cycle, the cancel wins.        |                            |
+-----+--------------------------------------+--------+----------+--------------------------------+----------------------------+
| S6  | The open-loop pace assumes a fixed   | no     | serious  | clk must be frequency-locked   | no test, an integration    |
|     | ratio between clk and the PHY        |        |          | to the transmit clocks of all  | requirement                |
|     | transmit clocks, which the plan did  |        |          | four PHYs at the pace ratio    |                            |
|     | not require. Any frequency offset    |        |          | (Manaslu-FES Integration       |                            |
|     | accumulates in the PCS FIFOs.        |        |          | Notes, section 2).             |                            |
+-----+--------------------------------------+--------+----------+--------------------------------+----------------------------+

3. Findings of later work
=========================

The protocol models and the design work found the cases below after the plan was
fixed. Each is entered as a finding of its own, with the same columns.

+-----+---------------------------------------+----------+----------------------------------+----------------------------+
| ID  | Failing case                          | Severity | Fix                              | Covered by                 |
+=====+=======================================+==========+==================================+============================+
| M1  | At R = 1 or 2 the far end lowers CR   | serious  | Answered is held until the first | Murphi message model,      |
|     | in the block 0 that starts the new    |          | receive boundary after CA drops, | fes_tb +test=rxswitch      |
|     | multiframe. The top sees CR low one   |          | and the vote of that boundary    | (needs a run at R = 1)     |
|     | overhead period later, before the     |          | still sees it.                   |                            |
|     | reads reach that boundary (the fill   |          |                                  |                            |
|     | is at least 64 blocks), so answered   |          |                                  |                            |
|     | cleared and the new multiframe was    |          |                                  |                            |
|     | demapped with the old calendar.       |          |                                  |                            |
+-----+---------------------------------------+----------+----------------------------------+----------------------------+
| M2  | A request at once after a cancel or a | serious  | After a reset, a cancel, or a    | Murphi message model;      |
|     | reset passed WAIT_CA_LOW on frames    |          | switch cancelled by clearing     | no testbench run yet       |
|     | sent before the far end answered, and |          | tx_enable, a new request waits   |                            |
|     | flipped on that stale CA after the    |          | for two transmit multiframe      |                            |
|     | standby calendar had been rewritten.  |          | boundaries.                      |                            |
+-----+---------------------------------------+----------+----------------------------------+----------------------------+
| M3  | In a back-to-back switch, RX_READY    | minor    | RX_READY is refused while the    | Murphi message model;      |
|     | was accepted after the far end's flip |          | switch is answered.              | no testbench run yet       |
|     | but before the receive boundary that  |          |                                  |                            |
|     | follows it, for the wrong standby.    |          |                                  |                            |
+-----+---------------------------------------+----------+----------------------------------+----------------------------+
| M4  | Our core is reset while the far end   | minor    | Every arm in the window after a  | Murphi message model,      |
|     | holds our CA in CA_SEEN. The far end  |          | core reset sets answered, which  | fes_tb +test=m4_reset_lock |
|     | still flips, and software can rewrite |          | refuses writes to the standby    |                            |
|     | the standby receive calendar before   |          | receive calendar and RX_READY.   |                            |
|     | the first arm takes it into use.      |          | It is released at the first      |                            |
|     |                                       |          | receive boundary after the       |                            |
|     |                                       |          | far-end CR has been seen low     |                            |
|     |                                       |          | with valid overhead on all four  |                            |
|     |                                       |          | PHYs since the arm, or at the    |                            |
|     |                                       |          | second boundary after the arm    |                            |
|     |                                       |          | (specification 6.4).             |                            |
+-----+---------------------------------------+----------+----------------------------------+----------------------------+
| M5  | With the arm window of frames 8 to 23 | minor    | None needed for the workload,    | fes_tb +test=workload      |
|     | and writes starting at a multiframe   |          | which starts its streams so that | prints the cycles taken    |
|     | start, lock and deskew cannot finish  |          | the first arm comes soon, and    |                            |
|     | in the 6,000 cycles that the plan     |          | whose throughput window starts   |                            |
|     | gave the workload. The plan's figure  |          | after the deskew. The plan's     |                            |
|     | of about 92,000 cycles at 64 rounds   |          | figure is missed, because a lock |                            |
|     | from the best start frame is missed:  |          | taken at the first OMF change    |                            |
|     | the workload measures 174,265 cycles  |          | cannot tell two OMF errors 16    |                            |
|     | from the far end's first block to the |          | frames apart from the true       |                            |
|     | first receive word, from frame 30     |          | multiframe (L7).                 |                            |
|     | (commit 9ed814a). Multiframe lock     |          |                                  |                            |
|     | waits for a second OMF change 16      |          |                                  |                            |
|     | frames after the first (L1, L7), so   |          |                                  |                            |
|     | an acquisition takes 34 frames        |          |                                  |                            |
|     | instead of 18.                        |          |                                  |                            |
+-----+---------------------------------------+----------+----------------------------------+----------------------------+
| M6  | In run S2 the synchronous reset went  | serious  | The reset is registered at each  | Stage counts and loads     |
|     | from the rst_n pin of fes_phy to      |          | partition pin and once more per  | from synthesis, fes_tb     |
|     | about 3,500 flops and every clock     |          | region, and each region stage    | +test=resets and           |
|     | gate enable through ten buffer levels |          | drives only its own flops and    | +test=corereset; the next  |
|     | in one cycle. fes_phy missed setup by |          | gate terms. The top's own units  | make signoff, not yet run  |
|     | 109 ps on 454 endpoints, and fes_map  |          | have the same two stages, so     |                            |
|     | by 2.1 ps on the same class.          |          | every clk flop leaves reset in   |                            |
|     |                                       |          | the same cycle.                  |                            |
+-----+---------------------------------------+----------+----------------------------------+----------------------------+

4. Release 1.2 plan review
==========================

The plan for release 1.2 adds the remote PHY fault (Manaslu-FES Specification,
sections 3.2, 3.5 and 3.6) as a metal-only change on the spare cells of release 1.1.
It was read against the released RTL of fes_phy, the records of run R16 (release 1.1) and the
documentation of the sign-off command. The findings are listed in the table below,
with the same columns. E2 and E3 concern the sign-off of the release rather than its
function, and are entered as minor.

+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| ID  | Failing case                             | Severity | Fix                                | Covered by                 |
+=====+==========================================+==========+====================================+============================+
| E1  | The plan added a spare register for the  | serious  | The sent RPF is loaded into        | Equivalence of the ECO's   |
|     | sent RPF, five XOR terms into the        |          | overhead_block[12] of              | netlist against the        |
|     | transmit CRC and two port multiplexers.  |          | u_tx_overhead through one new      | synthesized patched RTL    |
|     | Block 1 carries tx_crc[2] at bit 12, so  |          | next-state term for index 0, built | (fes_phy_rpf, check        |
|     | overhead_block[12] is already a          |          | from spares. No register, CRC term | equiv), and the CRC check  |
|     | register, its value already enters the   |          | or port multiplexer is added.      | of block 1 with RPF set in |
|     | CRC with the weight 0xA203, and the hole |          |                                    | the patched fes_phy        |
|     | multiplexer already passes it to the     |          |                                    | testbench                  |
|     | port. The planned netlist fails          |          |                                    | (eco/rpf/tb.patch)         |
|     | equivalence with the one-term RTL change |          |                                    |                            |
|     | on overhead_block[12], on five tx_crc    |          |                                    |                            |
|     | bits and on an unpaired register. With   |          |                                    |                            |
|     | both built, the two 0xA203 terms cancel  |          |                                    |                            |
|     | and every frame sent out of lock fails   |          |                                    |                            |
|     | its CRC at the far end.                  |          |                                    |                            |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| E2  | A [frozen] table for the top that starts | minor    | The [frozen] table belongs to      | The [frozen] table of      |
|     | from its final database compares that    |          | fes_phy_rpf and starts from        | fes_phy_rpf, judged in its |
|     | file with itself, which sign-off refuses |          | release 1.1's final fes_phy        | sign-off run, and the      |
|     | ("frozen.start is the final layout       |          | database. fes_top_rpf has none,    | release record's digest of |
|     | itself"). Starting it from the netlist   |          | and the release record gives the   | the top's final database   |
|     | instead leaves out base_layers, pins,    |          | digest of the top's final database | against release 1.1's      |
|     | pin_order and outline. The top's layout  |          | against release 1.1's.             |                            |
|     | does not change in release 1.2.          |          |                                    |                            |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+
| E3  | The plan had the top signed off, but its | minor    | The top stays open on the tool:    | The fes_top_rpf row in     |
|     | port_buffers tool: item fails on the     |          | item alone, with a pending row for | signoff/pending, and the   |
|     | same 2,248 ports as in release 1.1. The  |          | fes_top_rpf, and is not signed     | rows for fes_phy_rpf and   |
|     | pending row fes_top:electrical does not  |          | off. The release run uses          | fes_top_rpf that the       |
|     | apply to a configuration named           |          | --record, and runs/signoff.csv     | release run's --record     |
|     | fes_top_rpf, so the top's run would FAIL |          | gets rows for fes_phy_rpf and      | writes to runs/signoff.csv |
|     | where that of release 1.1 was OPEN, and  |          | fes_top_rpf.                       |                            |
|     | runs/signoff.csv holds no rows for the   |          |                                    |                            |
|     | new names.                               |          |                                    |                            |
+-----+------------------------------------------+----------+------------------------------------+----------------------------+

5. Release 1.3 plan review
==========================

The plan for release 1.3 makes new base layers with the remote PHY fault in the RTL
and a metal revision field in every level. It was read against release 1.2's RTL,
model, testbenches, flow scripts and records and the documentation of the sign-off
command (findings V1 to V5), and release 1.2 was read as a block owner reads a
hand-off (findings H1 to H3). The findings are listed in the table below, with the
same columns.

+-----+----------------------------------------+----------+----------------------------------+----------------------------------------+
| ID  | Failing case                           | Severity | Fix                              | Covered by                             |
+=====+========================================+==========+==================================+========================================+
| V1  | The testbenches were to expect the     | serious  | Specification 3.4 gives the      | Model cases test_lock_state_latency,   |
|     | exact block 0 at which a change of     |          | latency from the receive port to | test_rpf_sample_cycle and              |
|     | lock shows, but the model checked and  |          | the lock state (3 cycles) and    | test_shim_sends_rpf_from_delayed_lock; |
|     | used lock in the same step while the   |          | 3.6 the cycle at which the RPF   | fes_phy_tb +test=rpf_timing (offsets   |
|     | RTL carries the change through the     |          | samples it against the transmit  | -3 to +5 of gain and loss); fes_tb in  |
|     | receive pipeline to the lock state and |          | bus. The model carries both as   | every run that locks, with changes of  |
|     | fills the hole after the transmit bus  |          | delays, and the benches expect   | lock placed 5 and 4 cycles before a    |
|     | word. The specification gave no        |          | the exact block 0.               | block 0 in +test=regs +rpf_hold        |
|     | latency from the receive port to the   |          |                                  |                                        |
|     | lock state, so model and RTL disagreed |          |                                  |                                        |
|     | on the block 0 nearest any change, and |          |                                  |                                        |
|     | release 1.2's benches accepted either  |          |                                  |                                        |
|     | value for 12 cycles.                   |          |                                  |                                        |
+-----+----------------------------------------+----------+----------------------------------+----------------------------------------+
| V2  | The top's pending row covered the      | serious  | The row is narrowed to           | signoff/pending; the top's verdict in  |
|     | whole electrical check, so a new slew  |          | fes_top:electrical:port_buffers, | the release run                        |
|     | or capacitance miss on the re-laid-out |          | and release 1.2's configurations |                                        |
|     | top would still end SIGNOFF OPEN.      |          | leave the main line with their   |                                        |
|     | --record renews only the               |          | rows in runs/signoff.csv and     |                                        |
|     | configurations run, so release 1.2's   |          | their pending row.               |                                        |
|     | rows of runs/signoff.csv would stay.   |          |                                  |                                        |
+-----+----------------------------------------+----------+----------------------------------+----------------------------------------+
| V3  | Kit tie cells in the RTL stopped the   | serious  | The RTL run takes the tie models | make fourstate (CI); the revision      |
|     | four-state reset test's RTL run, which |          | from Liberty. The revision cells | section of the spare report, seen to   |
|     | compiled only the clock gate and SRAM  |          | and bit nets are held dont_touch | fail on damaged copies (tests/spares)  |
|     | models. The final ECO stage cleared    |          | from the power grid stage to the |                                        |
|     | dont_touch on every cell outside the   |          | final database, and eco.tcl      |                                        |
|     | spare names before the fill, so the    |          | keeps them held. The spare       |                                        |
|     | revision ties would reach the final    |          | report judges their dont_touch.  |                                        |
|     | database free to be edited.            |          |                                  |                                        |
+-----+----------------------------------------+----------+----------------------------------+----------------------------------------+
| V4  | fes_map has no unused address. The     | minor    | MAP_REVISION is the last word of | fes_map_tb +test=registers (sweep and  |
|     | interface refuses offsets 10 to 15 of  |          | the space (0x3FF), above the     | MAP_REVISION reads); fes_tb +test=regs |
|     | every context and every context at or  |          | contexts of 24 clients, left out |                                        |
|     | above NUM_CLIENTS, the bench sweeps    |          | of the refusal rule and added to |                                        |
|     | all 1,024 words for those refusals,    |          | the sweep.                       |                                        |
|     | and an address just past the last      |          |                                  |                                        |
|     | context moves with NUM_CLIENTS.        |          |                                  |                                        |
+-----+----------------------------------------+----------+----------------------------------+----------------------------------------+
| V5  | Version 2 was said to mark the second  | minor    | The version counts register-     | Interface 5.7; fes_tb +test=regs reads |
|     | set of base layers, but release 1.1    |          | visible changes, 1 for releases  | ID                                     |
|     | was new base layers too, so the        |          | 1.0 to 1.2 and 2 from 1.3, and   |                                        |
|     | version would misidentify the silicon. |          | the interface lists each release |                                        |
|     |                                        |          | with its ID, revision fields and |                                        |
|     |                                        |          | RPF behaviour.                   |                                        |
+-----+----------------------------------------+----------+----------------------------------+----------------------------------------+
| H1  | Release 1.2's make signoff ended with  | serious  | Release 1.3's run is one make    | The release run of release 1.3         |
|     | status 2 at its own commit, and the    |          | signoff at its own commit from   |                                        |
|     | fix was not run in a whole make        |          | an empty build, which must exit  |                                        |
|     | signoff, so release 1.2 could not be   |          | 0.                               |                                        |
|     | rebuilt with one command and a zero    |          |                                  |                                        |
|     | exit.                                  |          |                                  |                                        |
+-----+----------------------------------------+----------+----------------------------------+----------------------------------------+
| H2  | Five mutants had survived since        | minor    | Each was examined for a legal    | Specification 13; the README's list of |
|     | release 1.1 with no better test        |          | input that shows it. None was    | survivors                              |
|     | (fes_phy 91 and 95, top 12, 27 and     |          | found, and the reasons are in    |                                        |
|     | 104, as drawn on release 1.2's RTL;    |          | specification section 13 (the    |                                        |
|     | the present RTL draws them as fes_phy  |          | reset of capturing also in 8.2). |                                        |
|     | 92 and 96 and top 105).                |          | The mapper's survivors on its    |                                        |
|     |                                        |          | counters' high bits are listed   |                                        |
|     |                                        |          | with them.                       |                                        |
+-----+----------------------------------------+----------+----------------------------------+----------------------------------------+
| H3  | The RPF tests were too tolerant: the   | serious  | Both benches expect the exact    | fes_phy_tb +test=rpf_received and      |
|     | fes_phy bench accepted either value    |          | value (V1).                      | +test=rpf_timing; fes_tb vector check  |
|     | for 12 cycles around a change of lock, |          | tests/cases/overhead.hex gains   | (72 overhead vectors, 8 with RPF 1)    |
|     | the top's checked the value exactly    |          | eight frames with RPF = 1 and    |                                        |
|     | only in rpf_hold and the synced        |          | the model's CRC, two of them     |                                        |
|     | workload, and no vector carried RPF =  |          | with a corrupted CRC, and both   |                                        |
|     | 1.                                     |          | benches read them.               |                                        |
+-----+----------------------------------------+----------+----------------------------------+----------------------------------------+

6. Receive lock and switch findings
===================================

The cases below fail at the ports of ``fes_top`` with legal input, with ``NUM_CLIENTS`` at
16 and at 24, in the RTL of release 1.2 and of the first release 1.3 sources, and L7
and L8 in the RTL of release 1.3. L5 and L6 were found by the message model once the
fix of L4 was in it. Each fix is in the RTL,
the Python model, the specification and, for the switch, the message model. Every new
testbench case was seen to fail on the RTL before its fix.

+-----+----------------------------------------+----------+----------------------------------+--------------------------------------------------------------+
| ID  | Failing case                           | Severity | Fix                              | Covered by                                                   |
+=====+========================================+==========+==================================+==============================================================+
| L1  | One OMF error while a PHY looked for   | serious  | Multiframe lock needs two OMF    | Model case                                                   |
|     | the OMF change (block 0 of frame 15    |          | changes 16 frames apart with the | test_one_omf_error_near_a_change_gives_true_frame;           |
|     | with OMF 1, or of frame 31, 0 or 16)   |          | expected OMF in every frame      | fes_phy_tb +test=lock (frames 15, 31, 0 and 16, CRC good and |
|     | was taken as the change. The PHY       |          | between (specification 3.4).     | bad)                                                         |
|     | locked one frame off and never lost    |          |                                  |                                                              |
|     | the lock, since it then mismatched in  |          |                                  |                                                              |
|     | single frames 16 apart, and its blocks |          |                                  |                                                              |
|     | reached the client lanes one frame     |          |                                  |                                                              |
|     | early with no alarm.                   |          |                                  |                                                              |
+-----+----------------------------------------+----------+----------------------------------+--------------------------------------------------------------+
| L2  | Two inverted OMFs in frames next to a  | serious  | After a loss of multiframe lock  | Model case                                                   |
|     | change lost multiframe lock, and the   |          | the next block 0 only gives the  | test_two_omf_errors_around_a_change_lose_and_regain_lock;    |
|     | change was then looked for against the |          | reference, and the candidate     | fes_phy_tb +test=multiframe (frames 15 and 16, 31 and 0)     |
|     | OMF in error, so the PHY locked again  |          | rule of L1 applies               |                                                              |
|     | one frame off.                         |          | (specification 3.4).             |                                                              |
+-----+----------------------------------------+----------+----------------------------------+--------------------------------------------------------------+
| L3  | A far-end restart whose new block 0    | serious  | A bad block 0 in two frames in a | Model case                                                   |
|     | fell where the old stream would have   |          | row loses frame lock             | test_far_end_restart_on_old_grid_relocks_on_new_stream;      |
|     | sent overhead block 1 to 7 left every  |          | (specification 3.4 and 4.5).     | fes_phy_tb +test=lock (i = 1, 4, 7) and +test=rpf_timing     |
|     | instance in frame lock at a rotated    |          |                                  | (every i, exact loss and gain); fes_tb +test=skew (all four  |
|     | index (two bad blocks in eight), out   |          |                                  | PHYs, i = 1, 4, 7)                                           |
|     | of multiframe lock and with the        |          |                                  |                                                              |
|     | controller in WAIT until a core reset. |          |                                  |                                                              |
+-----+----------------------------------------+----------+----------------------------------+--------------------------------------------------------------+
| L4  | A far-end request pending, not         | serious  | An arm keeps the answer only     | Murphi message model without the far end's cancel, and its   |
|     | answered, across one of our arms could |          | while CA is sent or in the       | counterexample with the old rule; model cases                |
|     | never be answered: every arm set       |          | window after a core reset        | test_receive_switch_request_pending_across_arm,              |
|     | answered, RX_READY was refused while   |          | (specification 6.4, rule 5 of    | test_receive_switch_reset_window_holds_answer and            |
|     | answered, and answered waited for a CR |          | 6.6).                            | test_request_pending_across_rearm_is_answered; fes_tb        |
|     | low that only the far end's flip or    |          |                                  | +test=rxswitch (lock-loss arm, rx_enable arm, answer with CA |
|     | cancel gives.                          |          |                                  | kept) and +test=m4_reset_lock (core reset)                   |
+-----+----------------------------------------+----------+----------------------------------+--------------------------------------------------------------+
| L5  | With the rule of L4, a CR kept from a  | serious  | The far-end CR counts as seen    | Murphi message model (CR_SEEN_ON_ACTIVE); model case         |
|     | frame sent before a far-end flip,      |          | only from frames whose C is the  | test_receive_switch_counts_cr_only_on_calendar_in_use;       |
|     | while the frames after it fail their   |          | receive calendar in use          | fes_tb +test=m4_reset_lock (flip after our reset with three  |
|     | CRC on three PHYs, outlived the window |          | (specification 6.4, rule 6 of    | PHYs failing CRC, then a request on two and on three PHYs)   |
|     | after a core reset and was answered,   |          | 6.6).                            | and +test=rxswitch (stale CR after a flip, receive held      |
|     | and a later request flipped on that    |          |                                  | during a flip)                                               |
|     | CA.                                    |          |                                  |                                                              |
+-----+----------------------------------------+----------+----------------------------------+--------------------------------------------------------------+
| L6  | With the rule of L4, an arm without CA | serious  | Both receive calendars refuse    | Murphi message model (ARMED_LOCKS_BOTH, READY_WAITS); fes_tb |
|     | left the standby receive calendar      |          | writes, and RX_READY is refused, | +test=rxswitch (calendar writes and RX_READY in ARMED after  |
|     | writable while the arm's vote at       |          | while the controller is in ARMED | a lock-loss arm and an rx_enable arm, accepted again in RUN) |
|     | address 0 could still take it into use |          | (specification 6.4, rule 7 of    |                                                              |
|     | with a new C.                          |          | 6.6).                            |                                                              |
+-----+----------------------------------------+----------+----------------------------------+--------------------------------------------------------------+
| L7  | Two OMF errors 16 frames apart while a | serious  | In the 16 frames after           | Model case                                                   |
|     | PHY looked for multiframe lock (block  |          | multiframe lock is given, one    | test_lock_one_frame_off_from_two_omf_errors_is_lost;         |
|     | 0 of frame 15 with OMF 1 and of frame  |          | OMF mismatch loses it, so a lock | fes_phy_tb +test=omf_offset, sections 1 and 2 (deskew armed  |
|     | 31 with OMF 0, or of frames 0 and 16   |          | from such errors is lost by its  | on the lock, address 0 read after the re-arm)                |
|     | the other way) completed a candidate   |          | next frame 0 or 16, before a     |                                                              |
|     | one frame off. The lock then           |          | write starts on it               |                                                              |
|     | mismatched only in single frames 16    |          | (specification 3.4).             |                                                              |
|     | apart, so it was never lost, and the   |          |                                  |                                                              |
|     | next arm started that PHY one frame    |          |                                  |                                                              |
|     | from the other three with no alarm.    |          |                                  |                                                              |
+-----+----------------------------------------+----------+----------------------------------+--------------------------------------------------------------+
| L8  | A far-end restart whose new block 0 of | serious  | After those 16 frames, a         | Model cases                                                  |
|     | frame 0 came where the old stream      |          | mismatch loses the lock when the | test_far_end_restart_one_frame_off_loses_multiframe_lock and |
|     | would have sent block 0 of frame 1 or  |          | frame 16 before it had one, so a | test_omf_errors_in_lock_first_16_frames_and_16_apart;        |
|     | 31 kept frame lock and left every PHY  |          | lock one frame off is lost by    | fes_phy_tb +test=omf_offset, sections 3 to 5; fes_tb         |
|     | in multiframe lock one frame off, with |          | the second OMF change of the new | +test=restart_offset (all four PHYs, re-arm after one PHY    |
|     | no alarm. A PHY that later locked      |          | stream (specification 3.4 and    | locks afresh)                                                |
|     | afresh took the far end's count, and   |          | 4.5).                            |                                                              |
|     | the next arm started it one frame from |          |                                  |                                                              |
|     | the other three.                       |          |                                  |                                                              |
+-----+----------------------------------------+----------+----------------------------------+--------------------------------------------------------------+

7. Coverage notes
=================

Testbench runs are named by their plusargs. A model case is a pytest case of the
reference model in ``tests/test_model.py``, named after its subject (for example
``test_r1_client_order_at_both_hole_phases``). The Murphi models of the switch run
under ``make model``, outside CI. The gate-level, four-state and layout runs named
above belong to ``make signoff``.

Every testbench run named in the tables of sections 1 to 3, 5 and 6 passes on the RTL
of the full design (``signoff run --only bench`` on each level, inside run R19 at
commit 380584c). The gate-level, four-state, layout and flat timing runs named above
belong to ``make signoff``, whose last whole run is R19 (release 1.4). Rows whose covering run
has not run are not closed.

The rows of section 4 are covered by run R17, the release run of release 1.2: E1 by
the ``equiv`` item of ``fes_phy_rpf`` (3,527 registers' next states proved equal to
the synthesized patched RTL) and its bench, whose ``rpf_sent`` test checks block 1's
CRC with RPF set; E2 by the ``frozen`` item of ``fes_phy_rpf`` (six kept items, no
change) and the digests of the top's final database, DEF and netlist, equal to run
R16's (``runs/r17_release.rst``, section 5); E3 by the top's SIGNOFF OPEN on the
``fes_top_rpf:electrical`` row alone and the rows of ``fes_phy_rpf`` and
``fes_top_rpf`` that R17's ``--record`` wrote into ``runs/signoff.csv``. All three
rows are closed.

The rows of section 5 are covered as the table says. The model cases and the bench
runs pass on the RTL of release 1.3 (``make test-model``, ``make function``). H1, V2
and the revision section of the spare report rest on the release run of release 1.3,
run R18, which exited 0 with ``fes_phy`` and ``fes_map`` at SIGNOFF PASS and
``fes_top`` open on its ``port_buffers`` row alone, and whose spare report reads every
revision field as 0. They are closed.

The rows of section 6 are covered as the table says. Each new testbench case was seen
to fail on the RTL before its fix, and the message model's runs and counterexamples
ran under ``make model`` on commit 7487ae9 and again on 380584c. Run R18 laid out and
signed off the RTL with the fixes of L1 to L6, and run R19 (release 1.4) the RTL with
all eight.
