# Manaslu-FES

Manaslu-FES is the 400G FlexE group shim of a carrier line card. It bonds four
100GBASE-R PHYs into one FlexE group of 80 calendar slots of 5G, maps up to
`NUM_CLIENTS` (16) clients onto those slots in both directions, and switches between
calendars A and B hitlessly at a common multiframe boundary. It is built in ASAP7 at
1.0625 GHz as a hierarchy of four copies of the PHY instance partition (`fes_phy`,
8 SRAMs each), one client mapper partition (`fes_map`) and the top (`fes_top`), with
an APB register interface on its own 100 MHz clock.

![fes_phy routed, release 1.4](runs/img/fes_phy_route_r19.png)

The picture shows the routed `fes_phy` of run R19 (release 1.4): the eight deskew
SRAMs in the middle and the logic around them, with its pins along the edges. The
routed top of the same run is `runs/img/fes_top_route_r19.png` and the mapper
`runs/img/fes_map_route_r19.png`.

## Status: release 1.4 (run R19, commit 380584c)

Release 1.4 is a new set of base layers with the repaired multiframe lock rules
(specification, section 3.4; design review L7 and L8). Ports, outlines, floorplans,
budgets, limits, latency and throughput are those of release 1.3. It is run R19
(`runs/r19_release.rst`): one `make signoff SIGNOFF_ARGS=--record` of a clean clone of
commit 380584c with an empty build folder, at the thread counts pinned in the flow,
from 22:48:43 to 02:51:41 (4 h 03 min, exit status 0). Its verdicts:

- `fes_phy`: **SIGNOFF PASS**, 27 checks passed (setup +8.4 ps at SS, hold +8.6 ps at
  FF, static drop 0.61%);
- `fes_map`: **SIGNOFF PASS**, 26 checks passed (setup +10.0 ps, hold +1.1 ps, static
  drop 0.54%);
- `fes_top`: **SIGNOFF OPEN**, 28 checks passed (setup +30.3 ps, hold +13.4 ps, static
  drop 0.81%), open: `electrical`, on its `port_buffers` `tool:` item alone (2,248
  ports that run straight onto partition pins, tried again on this layout). The top
  is not signed off.

The scan shift test, the four-state reset test and `make hierarchy` passed in the run.
After it, the spare report, budgets, clock report and bus plan passed on its build
(commit 5b2f027 holds their outputs), and so did the hand-off (`make handoff RUN=R19`
at commit 5b2f027, 36 files, `runs/r19_handoff_manifest.txt`). The metal
revision trial on R19's `fes_phy` moved `PHY_REVISION` bit 0 to its TIEHI in metal:
the field reads 1 at gate level, `[frozen]` passes 6 of 6, no cell of 42,169 changed,
routing and LVS pass, and `goals` stays open on its two `tool:` rows. The figures in
this section and the table below come from R19's build (sources of 380584c). Commits
after 380584c change only documents and generated reports. CI passed on 380584c from a
clean clone with an empty HOME (1,068 s).

What changes against release 1.3:

| Change | Where |
|---|---|
| In the 16 frames after multiframe lock is given, one OMF mismatch loses it; after them, a mismatch loses it when the frame before it or the frame 16 before it had one. A lock one frame off, from two OMF errors 16 frames apart or left by a far-end restart one frame from the old multiframe start, is lost, and no deskew write starts on a lock formed from errors (design review L7, L8). The lock latency is unchanged. | `rtl/phy/fes_phy_rx_overhead.sv`, `model/fes_overhead.py`, specification 3.4 and 4.5 |
| Benches: a lock one frame off from OMF errors at frames 15 and 31, or 0 and 16, with the deskew armed on it; a far-end restart with the new frame 0 in place of the old frame 1 or 31, on one PHY and on all four with the re-arm; the boundaries of the rule. Each case failed on the RTL of release 1.3. | `fes_phy_tb +test=omf_offset` (run with `lock`), `fes_tb +restart_offset` (run with `skew`), `tests/test_model.py` |
| Release 1.4 reads `ID` 0x4645_5302 and revision fields 0, as release 1.3 does | interface 5.7 |
| The agreed FF clock arrival is 352.0 ps within 10.0 ps, from R19 | specification 12.3, interface, integration and hand-off notes |

| Target (specification) | Limit | Measured (run R19) | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 941 ps, WNS >= 0 | fes_phy +8.4 ps, fes_map +10.0 ps, fes_top +30.3 ps, flat +16.6 ps | sign-off, `make hierarchy` |
| Hold at FF | >= 0 | fes_phy +8.6 ps, fes_map +1.1 ps, fes_top +13.4 ps, flat +2.1 ps | sign-off, `make hierarchy` |
| Flat timing in `shift` | >= 0 | setup +57.3 ps at SS, hold +2.1 ps at FF | `make hierarchy` |
| Clock insertion, `clk` port to any flop | <= 590 ps | 567.5 ps at SS, 392.6 ps at FF (flat) | `runs/clock_report.txt` |
| Clock skew through the hierarchy | <= 100 ps | 64.8 ps at SS, 68.0 ps at FF (flat) | `runs/clock_report.txt` |
| Mean register arrival (agreed with PCS and fabric) | 520 ps at SS, within 15 ps | 527.7 ps at SS; 352.0 ps at FF, the agreed FF arrival (within 10.0 ps) | `runs/clock_report.txt` |
| Instance clock pins matched | within 10 ps | 7.8 ps at SS, 6.6 ps at FF | `runs/clock_report.txt` |
| Common trunk of the top's clock | at least 150 ps | 195.3 ps at SS (to `clock_trunk_3/Y`), 120.2 ps at FF | `runs/clock_report.txt` |
| Port register skew, partitions | 5% of the period (47.05 ps) | `clocks` passes at every level (port skew fes_phy 20.4 ps, fes_map 13.6 ps) | sign-off |
| Transmit throughput | >= 7.99 blocks/cycle | 7.9938 | `fes_tb +test=workload` |
| Receive throughput | >= 7.99 blocks/cycle | 7.9944 | `fes_tb +test=workload` |
| Bus latency, receive / transmit | <= 5 cycles, equal on all instances | 3 / 3, spread 0 | `fes_tb +test=workload` |
| Bus segments, flat slack | >= 0 | 71 segments met; worst setup +50.1 ps at SS, hold +2.1 ps at FF | `doc/bus_plan.rst` |
| Partition budgets against the layout | layout within budget | 65 port groups within budget at SS and at FF; `fes_phy` `rst_n` 149.8 ps against 200 ps at SS | `doc/budgets.rst` |
| Placed cells | about 106,000 (107,997 in the size table, specification section 1.2) | 126,388 logic cells placed without tap, end, fill, decap and spare cells (fes_phy 17,109 x 4, fes_map 40,730, fes_top 17,222), 17.0% over the size table; 3,200 spare cells apart | `runs/spare_report.txt` |
| Spare cells | about 2% of each level's cell area, every row point within 20 um (partitions) or 30 um (top) | fes_phy 17 clusters (2.10%, farthest 18.0 um), fes_map 39 (2.02%, 14.2 um), fes_top 21 (2.28%, 28.0 um); every spare in place and wired as inserted; every revision field reads 0 | `runs/spare_report.txt` |
| SLVT share | <= 25% of cells | 7.5%, 13.4%, 8.1% | `make hierarchy` |
| Top channels | <= 12 um | 11.90 um | `make hierarchy` |
| Coverage, lines and branches | >= 90% | fes_phy 100% / 99.5%, fes_map 100% / 100%, fes_top 99.4% / 98.7% | sign-off, run R19 |
| DRC and LVS | clean | DRC, LVS and routing pass at every level | sign-off |
| Static IR drop | partitions <= 1.0%, top <= 2.0% | fes_phy 0.61%, fes_map 0.54%, fes_top 0.81% (estimates) | sign-off `report.json` |

Against release 1.3, four worst slacks fell by more than 2 ps, each traced in the run
record (section 4): the top's setup (-29.6 ps), now on `u_phy3`'s scan output through
four buffers that the top's repair placed across the top to `scan_out[14]`; flat setup
in `shift` (-10.8 ps), the reset synchronizer's recovery from the `rst_n` port, whose
input delay counts from a register arrival that the top's tree now places 8.4 ps later
on average; and the bus plan's worst setup (-29.4 ps, `u_phy3`'s status station into
`u_deskew`) and worst hold (-3.2 ps, the mapper's register response, the flat worst
hold of +2.1 ps).

## Release 1.3

Release 1.3 keeps a multiframe lock one frame off for good after two OMF errors 16
frames apart or a far-end restart one frame from the old multiframe start (design
review L7 and L8); release 1.4 repairs this. To rebuild release 1.3, check out commit
cfc217b and run `make signoff` from an empty build folder; its documents are at
d4302ae.

Release 1.3 is a new set of base layers (specification, sections 3, 11.9 and 11.10;
interface, section 5.7) with the repairs of the receive lock and the receive switch
(design review, section 6). It is run R18 (`runs/r18_release.rst`): one
`make signoff SIGNOFF_ARGS=--record` of a clean clone of commit cfc217b with an empty
build folder, at the thread counts pinned in the flow, from 16:54:48 to 20:29:39
(3 h 35 min, exit status 0). Its verdicts:

- `fes_phy`: **SIGNOFF PASS**, 27 checks passed (setup +9.6 ps at SS, hold +6.2 ps at
  FF, static drop 0.60%);
- `fes_map`: **SIGNOFF PASS**, 26 checks passed (setup +10.0 ps, hold +1.1 ps, static
  drop 0.54%);
- `fes_top`: **SIGNOFF OPEN**, 28 checks passed (setup +59.9 ps, hold +12.9 ps, static
  drop 0.81%), open: `electrical`, on its `port_buffers` `tool:` item alone (2,248
  ports that run straight onto partition pins, tried again on this layout). The top
  is not signed off.

The scan shift test, the four-state reset test and `make hierarchy` passed in the run.
After it, the spare report, budgets and clock report passed on its build, and so did
the bus plan once its check was corrected for the 12-bit status station (commit
2070f1d; it failed at cfc217b). The hand-off (`make handoff RUN=R18` at commit 63882ee)
passed its manifest check (36 files, `runs/r18_handoff_manifest.txt`). The metal
revision trial on the released `fes_phy` moved `PHY_REVISION` bit 0 to its TIEHI in
metal: the field reads 1 at gate level, `[frozen]` passes 6 of 6, no cell of 42,353
changed, routing and LVS pass, and `goals` stays open on its two `tool:` rows.

The figures in this section and the table below come from R18's build (sources of
cfc217b). Commits after cfc217b change only testbenches, documents and the bus plan
check: `make function`'s checks pass on commit 9b2f7d4 and CI passed on it from a clean
clone with an empty HOME (929 s).

What changes against release 1.2:

| Change | Where |
|---|---|
| The remote PHY fault is part of the RTL, the model and the benches, with release 1.2's behaviour; release 1.2's patches, configurations, make rules and pending row left the main line | `rtl/phy/`, `model/`, `tb/`, specification 3.2, 3.5 and 3.6 |
| The specification gives the latency from the receive port to the lock state (3 cycles) and the cycle at which the sent RPF samples it; the model carries both, and the benches expect the exact block 0 at which a change of lock shows | specification 3.4 and 3.6, `model/fes_overhead.py`, `fes_phy_tb +test=rpf_timing`, `fes_tb` |
| `ID` reads version 2 (0x4645_5302) | interface 5.2 and 5.7 |
| A 4-bit metal revision field in every level, reading 0: `REVISION` (top, 0x030), `PHY_REVISION` (each `fes_phy`, offset 0x00C), `MAP_REVISION` (`fes_map`, 0x8FFC) | `rtl/common/fes_revision.sv`, interface 5.2, 5.4, 5.5 |
| Each revision bit on a kit tie cell beside a tie of the other value, placed by the read logic, fixed and dont_touch from the power grid stage to the final database | `flow/scripts/revision.tcl`, specification 11.10 |
| The spare report judges the revision bits, and fails on ten damaged copies as planned | `checks/spares.py`, `tests/spares/damage_revision.py` |
| A metal revision trial: bit 0 of `PHY_REVISION` moved to its TIEHI in metal on a copy of the released `fes_phy` | `eco/revision/`, `make revision-trial` |
| Test vectors with RPF = 1 and the model's CRC; `MAP_REVISION` in the mapper's refusal sweep; the top reads all six fields through APB | `tests/cases/overhead.hex`, `tb/` |
| The four-state reset test takes the tie models from Liberty | `tests/fourstate/reset_check.py` |
| The top's pending row names its `port_buffers` item alone | `signoff/pending` |
| The ECO stage checks each round's routed database for shorts and routes their nets again, and buffers endpoints that the hold repair gives up on with setup to spare | `flow/scripts/eco.tcl`, `flow/scripts/route_check.tcl` |
| Multiframe lock needs two OMF changes 16 frames apart with the expected OMF between them, and takes its reference again after a loss, so one OMF error or two in a row never give a lock one frame off (design review L1, L2) | `rtl/phy/fes_phy_rx_overhead.sv`, `model/fes_overhead.py`, specification 3.4 |
| A bad block 0 in two frames in a row loses frame lock, which leaves a lock at a rotated index after a far-end restart on the old overhead grid (L3) | `rtl/phy/fes_phy_rx_align.sv`, specification 3.4 and 4.5 |
| An arm keeps the receive switch's answer only while CA is sent or in the window after a core reset, so a far-end request pending across an arm can be answered (L4); the far-end CR counts as seen only on the receive calendar in use (L5); both receive calendars and `RX_READY` are refused in ARMED (L6) | `rtl/top/fes_top_switch.sv`, `rtl/top/fes_top_deskew.sv`, `rtl/top/fes_top_regs.sv`, `model/fes_switch.py`, `model/murphi/`, specification 6.4 and 6.6 |
| The message model runs a second time without the far end's cancel, and each new rule turned off gives its counterexample | `model/murphi/`, `make model` |
| Benches: OMF errors near a change, restarts on the old overhead grid, requests pending across an arm or a core reset, and the first block 0 after a reset at frame 16 | `tb/fes_phy_tb.sv`, `tb/fes_tb.sv` |

| Target (specification) | Limit | Measured (run R18) | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 941 ps, WNS >= 0 | fes_phy +9.6 ps, fes_map +10.0 ps, fes_top +59.9 ps, flat +16.6 ps | sign-off, `make hierarchy` |
| Hold at FF | >= 0 | fes_phy +6.2 ps, fes_map +1.1 ps, fes_top +12.9 ps, flat +2.2 ps | sign-off, `make hierarchy` |
| Flat timing in `shift` | >= 0 | setup +68.1 ps at SS, hold +3.7 ps at FF | `make hierarchy` |
| Clock insertion, `clk` port to any flop | <= 590 ps | 548.3 ps at SS, 383.3 ps at FF (flat) | `runs/clock_report.txt` |
| Clock skew through the hierarchy | <= 100 ps | 54.6 ps at SS, 60.9 ps at FF (flat) | `runs/clock_report.txt` |
| Mean register arrival (agreed with PCS and fabric) | 520 ps at SS, within 15 ps | 519.3 ps at SS; 349.8 ps at FF, the agreed FF arrival (within 10.1 ps) | `runs/clock_report.txt` |
| Instance clock pins matched | within 10 ps | 9.9 ps at SS, 9.5 ps at FF | `runs/clock_report.txt` |
| Common trunk of the top's clock | at least 150 ps | 189.6 ps at SS (to `clock_trunk_3/Y`), 118.6 ps at FF | `runs/clock_report.txt` |
| Port register skew, partitions | 5% of the period (47.05 ps) | `clocks` passes at every level (port skew fes_phy 20.1 ps, fes_map 13.6 ps) | sign-off |
| Transmit throughput | >= 7.99 blocks/cycle | 7.9938 | `fes_tb +test=workload` |
| Receive throughput | >= 7.99 blocks/cycle | 7.9944 | `fes_tb +test=workload` |
| Bus latency, receive / transmit | <= 5 cycles, equal on all instances | 3 / 3, spread 0 | `fes_tb +test=workload` |
| Bus segments, flat slack | >= 0 | 71 segments met; worst setup +79.5 ps at SS, hold +5.4 ps at FF | `doc/bus_plan.rst` |
| Partition budgets against the layout | layout within budget | 65 port groups within budget at SS and at FF; `fes_phy` `rst_n` 139.8 ps against 200 ps at SS | `doc/budgets.rst` |
| Placed cells | about 106,000 (107,997 in the size table, specification section 1.2) | 125,664 logic cells placed without tap, end, fill, decap and spare cells (fes_phy 16,944 x 4, fes_map 40,730, fes_top 17,158), 16.4% over the size table; 3,200 spare cells apart | `runs/spare_report.txt` |
| Spare cells | about 2% of each level's cell area, every row point within 20 um (partitions) or 30 um (top) | fes_phy 17 clusters (2.11%, farthest 18.0 um), fes_map 39 (2.02%, 14.2 um), fes_top 21 (2.29%, 28.0 um); every spare in place and wired as inserted; every revision field reads 0 | `runs/spare_report.txt` |
| SLVT share | <= 25% of cells | 8.8%, 13.4%, 8.1% | `make hierarchy` |
| Top channels | <= 12 um | 11.90 um | `make hierarchy` |
| Coverage, lines and branches | >= 90% | fes_phy 100% / 99.5%, fes_map 100% / 100%, fes_top 99.4% / 98.7% | sign-off, run R18 |
| DRC and LVS | clean | DRC, LVS and routing pass at every level | sign-off |
| Static IR drop | partitions <= 1.0%, top <= 2.0% | fes_phy 0.60%, fes_map 0.54%, fes_top 0.81% (estimates) | sign-off `report.json` |

Against release 1.2, four worst slacks fell by more than 2 ps, each traced in the run
record (section 4): the top's hold (-2.6 ps) and flat hold in `func` (-3.1 ps), both on
PHY receive inputs of `u_phy2`, whose clock pin is the latest of the four (pin spread
9.9 ps against 4.9 ps in R17); and flat setup in `func` (-13.8 ps), whose worst path
moved into the newly laid-out mapper.

## Release 1.2

Release 1.2 is run R17: one `make signoff SIGNOFF_ARGS=--record` of a clean clone of
commit 0bb51c1 with an empty build folder, at the thread counts pinned in the flow,
from 22:02:30 to 01:10:55 (3 h 08 min, exit status 2, section below; `runs/r17_release.rst`). It
builds release 1.1 again from its committed RTL and scripts, makes the remote PHY fault
(specification, sections 3.2, 3.5 and 3.6) as a metal-only change on the spares of
`fes_phy`, and signs off the released configurations. Its verdicts:

- `fes_phy_rpf` (the ECO's `fes_phy`, in all four copies): **SIGNOFF PASS**, 29 checks
  passed (setup +7.2 ps at SS, hold +2.2 ps at FF, static drop 0.60%), with its
  `[frozen]` table against release 1.1's final database (base layers, ports, pins, pin
  order, outline and clock tree unchanged) and its goals met (no cell added, removed,
  moved or resized; 36 nets rerouted);
- `fes_map`: **SIGNOFF PASS**, 26 checks passed (setup +8.9 ps, hold +1.4 ps, static
  drop 0.55%), the same database as release 1.1;
- `fes_top_rpf` (release 1.1's top on the ECO's `fes_phy`): **SIGNOFF OPEN**, 28 checks passed
  (setup +30.4 ps, hold +15.5 ps, levels on both partitions' runs of R17, clocks,
  routing, DRC, LVS, IR 0.81%), open: `electrical`, the same `tool:` item as release
  1.1's top, now with a pending row of its own (`fes_top_rpf:electrical`).

The top is not signed off. Its database, DEF and netlist are release 1.1's own files
(the same SHA-256 as run R16's), and its GDS is merged again with the new `fes_phy`,
in which only the `fes_phy` cell differs.

What changed against release 1.1:

| Change | Where |
|---|---|
| RPF sent in bit 12 of block 0, 1 while the instance's own receive side is out of multiframe lock; `RX_OVERHEAD[3]` gives the RPF of the last CRC-good frame | specification 3.2, 3.5, 3.6 and 8.2, interface 5.4, `eco/rpf/rtl.patch`, `eco/rpf/model.patch` |
| The change made in metal on release 1.1's routed `fes_phy`: 12 of its 425 spares taken into use (3 AO22, 3 NOR2, 3 BUFx2, a NAND2, an INVx2 and one SDFHx1), 34 nets routed again, every cell and fill cell where it was | `eco/rpf/find_nets.py`, `eco/rpf/eco.tcl`, specification 11.9 |
| Patched benches of `fes_phy` (`rpf_sent`, `rpf_received`) and of the top (`rpf_hold`), run with coverage and mutants in CI | `eco/rpf/tb.patch`, `make function-rpf`, `make rpf-faults` |
| Sign-off of the released configurations `fes_phy_rpf`, `fes_map` and `fes_top_rpf`, each started as soon as its inputs are built | `signoff/fes_phy_rpf.toml`, `signoff/fes_top_rpf.toml`, `Makefile` |
| The four-state reset test on the ECO's netlist, with every reset register and the used spare register watched | `tests/fourstate/reset_check.py`, `make fourstate-eco` |
| The spare report judges the spares taken into use against the ECO's record and marks them in its picture | `checks/spares.py` |
| Generated reports and manifests name every file relative to the repository | `checks/` |

Spares taken and left, per `fes_phy` copy (`runs/spare_report.txt`): 1 of 34 SDFHx1,
1 of 51 NAND2x1, 3 of 51 NOR2x1, 3 of 34 AO22x1, 1 of 34 INVx2 and 3 of 34 BUFx2 are
in use, which leaves 413 spares (33 registers). `fes_map` and the top keep all of
theirs.

The project's own checks pass on R17's sign-off outputs, except one that the run
itself could not judge: `make hierarchy` looked for `fes_phy`'s sign-off report under
the base's name in its port stub check, so `make signoff` ended with status 2 after
every other check had passed. The check now takes each partition's released run
(`PORT_STUBS_RUNS`, commit 73cae89), and run again on R17's build it passes
(2,248 ports, each within 2.0 um of its partition pin). No other file of the run was
made again. The reports in `doc/` and `runs/` were written from R17's build at commit
73cae89 and later, whose flow files are those of 0bb51c1; the figures below are from
them and from sign-off's `report.json` of each run. The hand-off of release 1.2 (`make handoff RUN=R17`
at commit 2af9763, `runs/r17_handoff_manifest.txt`) carries the ECO's `fes_phy` views
and GDS and the top's GDS merged with them, and passes its manifest check (36 files).

| Target (specification) | Limit | Measured (run R17) | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 941 ps, WNS >= 0 | fes_phy_rpf +7.2 ps, fes_map +8.9 ps, fes_top_rpf +30.4 ps, flat +30.4 ps | sign-off, `make hierarchy` |
| Hold at FF | >= 0 | fes_phy_rpf +2.2 ps, fes_map +1.4 ps, fes_top_rpf +15.5 ps, flat +5.3 ps | sign-off, `make hierarchy` |
| Flat timing in `shift` | >= 0 | setup +64.8 ps at SS, hold +5.3 ps at FF | `make hierarchy` |
| Clock insertion, `clk` port to any flop | <= 590 ps | 556.7 ps at SS, 369.8 ps at FF (flat) | `runs/clock_report.txt` |
| Clock skew through the hierarchy | <= 100 ps | 68.2 ps at SS, 51.5 ps at FF (flat) | `runs/clock_report.txt` |
| Mean register arrival (agreed with PCS and fabric) | 520 ps at SS, within 15 ps | 519.6 ps at SS; 349.6 ps at FF, the agreed FF arrival (within 10.1 ps) | `runs/clock_report.txt` |
| Instance clock pins matched | within 10 ps | 4.9 ps at SS, 4.9 ps at FF | `runs/clock_report.txt` |
| Common trunk of the top's clock | at least 150 ps | 189.9 ps at SS (to `clock_trunk_3/Y`), 119.4 ps at FF | `runs/clock_report.txt` |
| Port register skew, partitions | 5% of the period (47.05 ps) | `clocks` passes at every level (port skew fes_phy_rpf 17.8 ps, fes_map 13.5 ps) | sign-off |
| Transmit throughput | >= 7.99 blocks/cycle | 7.9938 | `fes_tb +test=workload`, patched |
| Receive throughput | >= 7.99 blocks/cycle | 7.9944 | `fes_tb +test=workload`, patched |
| Bus latency, receive / transmit | <= 5 cycles, equal on all instances | 3 / 3, spread 0 | `fes_tb +test=workload`, patched |
| Bus segments, flat slack | >= 0 | 71 segments met; worst setup +66.4 ps at SS, hold +5.3 ps at FF | `doc/bus_plan.rst` |
| Partition budgets against the layout | layout within budget | 64 port groups within budget at SS and at FF; `fes_phy` `rst_n` 138.8 ps against 200 ps at SS | `doc/budgets.rst` |
| Placed cells | about 106,000 (107,997 in the size table, specification section 1.2) | 123,651 logic cells placed without tap, end, fill, decap and spare cells (fes_phy 16,682 x 4, fes_map 39,905, fes_top 17,018), 14.5% over the size table; 3,200 spare cells apart, 48 of them in use (12 in each `fes_phy`) | `runs/spare_report.txt` |
| Spare cells | about 2% of each level's cell area, every row point within 20 um (partitions) or 30 um (top) | fes_phy 17 clusters (2.12%, farthest 18.0 um, 12 in use), fes_map 39 (2.04%, 14.2 um), fes_top 21 (2.30%, 28.0 um); every spare in use wired as the ECO's record says, every other one as inserted | `runs/spare_report.txt` |
| SLVT share | <= 25% of cells | 9.4%, 13.9%, 7.7% | `make hierarchy` |
| Top channels | <= 12 um | 11.90 um | `make hierarchy` |
| Coverage, lines and branches | >= 90% | fes_phy_rpf 100% / 99.5%, fes_map 100% / 100%, fes_top_rpf 99.4% / 98.6% | sign-off, run R17 |
| DRC and LVS | clean | DRC, LVS and routing pass at every level | sign-off |
| Static IR drop | partitions <= 1.0%, top <= 2.0% | fes_phy_rpf 0.60%, fes_map 0.55%, fes_top_rpf 0.81% (estimates) | sign-off `report.json` |

Figures that involve the SRAM rest on its typical-only model and are estimates.
Release 1.0 stays as it was built, run R13 at commit b8725f4 (documents at 69cbc36),
and release 1.1 as run R16 at commit 8467e53 (documents at 1ff8829); to rebuild either,
check out its commit and run `make signoff` from an empty build folder. Release 1.2's
files (`eco/rpf/`, `signoff/fes_phy_rpf.toml`, `signoff/fes_top_rpf.toml`) are no
longer on the main line. To rebuild it, check out commit 73cae89, which is the release
commit 0bb51c1 with the port stub check's fix and the same flow files, and run
`make signoff` from an empty build folder; at 0bb51c1 itself the make ends with status
2 in that check. A whole `make signoff` at 73cae89 has not been run. Its documents are
at aa1fae9.

## Release 1.1

Release 1.1 is run R16: one `make signoff SIGNOFF_ARGS=--record` of a clean clone of
commit 8467e53 with an empty build folder, at the thread counts pinned in the flow,
from 17:04:47 to 20:10:38 (3 h 06 min, exit status 0; `runs/r16_release.rst`). It adds
spare cells to every level for metal-only fixes and closes the findings of the release
1.0 review. Its verdicts:

- `fes_phy`: **SIGNOFF PASS**, 27 checks passed (setup +7.6 ps at SS, hold +2.3 ps at
  FF, static drop 0.60%);
- `fes_map`: **SIGNOFF PASS**, 26 checks passed (setup +8.9 ps, hold +1.4 ps, static
  drop 0.55%);
- `fes_top`: **SIGNOFF OPEN**, 28 checks passed (setup +30.4 ps, hold +15.5 ps, levels,
  clocks, routing, DRC, LVS, IR), open: `electrical`, a `tool:` item: the check reads
  each partition as its timing view and counts the 2,248 PHY and client ports that run
  straight onto partition pins as having no buffer. `checks/port_stubs.tcl` (in
  `make hierarchy`) stands in for it; every other port has a buffer at the top. Tried
  again with signoff 1.6d in this run.

`runs/signoff.csv` holds run R16's figures (`--record`), since the spares move cell
count and area by about 2%, more than the record's tolerance. The project's own checks
pass on R16's sign-off outputs: flat timing with every level's extraction at SS and FF
in `func` and `shift` (worst setup +30.4 ps at SS, worst hold +5.3 ps at FF, no
unclocked register), the clock tree (insertion 556.7 ps, skew 68.2 ps, mean arrival
519.6 ps at SS, PHY pins 4.9 ps apart, common trunk 189.9 ps), the bus plan, the
partition budgets at SS and FF, the SLVT share, the channels, the port stubs, the scan
shift test of every level, the spare report and the hand-off manifest
(`make handoff RUN=R16` at commit 0b10388, `runs/r16_handoff_manifest.txt`). The reports were written
from R16's build at commit 8e28135 and later, whose flow files are those of 8467e53.
Figures that involve the SRAM rest on its typical-only model and are estimates.

Both partitions of R16 are byte for byte those of runs R14 and R15 at every stage up to
`6_final.odb` (SPEF and GDS differ only in their date fields), and R16's top, built
again from its global placement in a second folder with a longer path, gave the same
databases up to `6_final.odb`, DEF and netlist.

Release 1.0 stays as it was built: run R13, `make signoff` of commit b8725f4 (documents
at commit 69cbc36). To rebuild it, check out b8725f4 and run `make signoff` from an
empty build folder. Release 1.1 changes the following against it:

| Change | Where |
|---|---|
| Spare clusters in every level (17, 39 and 21 clusters of 25 cells, about 2% of each level's cell area), fixed from global placement, registers on the tree and in the chains | `flow/scripts/spares.tcl`, specification section 11.9, `runs/spare_report.txt` |
| Each run of up to 24 tied partition pins gets a tie cell of its own beside its edge (26 at the top, where one TIELO drove 550 pins) | `flow/scripts/place.tcl`, bus plan section 4 |
| Cell mirroring in name order instead of `optimize_mirroring`, whose result followed the session's memory layout, so the top repeats | `flow/scripts/mirror_cells.tcl`, `runs/r15_release.rst` section 3 |
| The top's west ports above `u_phy0`'s keep-out | `flow/fes_top/floorplan.tcl` |
| At the top, a scan link over 20 um from a flop that also drives logic gets a buffer beside the flop (17 links), so the reset stations keep their clock to output | `flow/scripts/scan_chains.tcl`, specification section 8.3 |
| An agreed clock arrival and tolerance at FF as well as SS | `checks/clock_report.py`, hand-off section 3 |
| The spare report and its damaged-database test | `checks/spares.py`, `tests/spares/` |

| Target (specification) | Limit | Measured (run R16) | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 941 ps, WNS >= 0 | fes_phy +7.6 ps, fes_map +8.9 ps, fes_top +30.4 ps, flat +30.4 ps | sign-off, `make hierarchy` |
| Hold at FF | >= 0 | fes_phy +2.3 ps, fes_map +1.4 ps, fes_top +15.5 ps, flat +5.3 ps | sign-off, `make hierarchy` |
| Clock insertion, `clk` port to any flop | <= 590 ps | 556.7 ps at SS, 369.8 ps at FF (flat) | `runs/clock_report.txt` |
| Clock skew through the hierarchy | <= 100 ps | 68.2 ps at SS, 51.5 ps at FF (flat) | `runs/clock_report.txt` |
| Mean register arrival (agreed with PCS and fabric) | 520 ps at SS, within 15 ps | 519.6 ps at SS; 349.5 ps at FF, the agreed FF arrival (within 10.1 ps) | `runs/clock_report.txt` |
| Instance clock pins matched | within 10 ps | 4.9 ps at SS, 4.9 ps at FF | `runs/clock_report.txt` |
| Common trunk of the top's clock | at least 150 ps | 189.9 ps at SS (to `clock_trunk_3/Y`), 119.4 ps at FF | `runs/clock_report.txt` |
| Port register skew, partitions | 5% of the period (47.05 ps) | `clocks` passes at every level (port skew fes_phy 17.8 ps, fes_map 13.5 ps) | sign-off |
| Transmit throughput | >= 7.99 blocks/cycle | 7.9938 | `fes_tb +test=workload` |
| Receive throughput | >= 7.99 blocks/cycle | 7.9944 | `fes_tb +test=workload` |
| Bus latency, receive / transmit | <= 5 cycles, equal on all instances | 3 / 3, spread 0 | `fes_tb +test=workload` |
| Bus segments, flat slack | >= 0 | 71 segments met; worst setup +66.4 ps at SS, hold +5.3 ps at FF | `doc/bus_plan.rst` |
| Partition budgets against the layout | layout within budget | 64 port groups within budget at SS and at FF; `fes_phy` `rst_n` 138.8 ps against 200 ps at SS | `doc/budgets.rst` |
| Placed cells | about 106,000 (107,997 in the size table, specification section 1.2) | 123,651 logic cells placed without tap, end, fill, decap and spare cells (fes_phy 16,682 x 4, fes_map 39,905, fes_top 17,018), 14.5% over the size table; 3,200 spare cells apart | `runs/spare_report.txt` |
| Spare cells | about 2% of each level's cell area, every row point within 20 um (partitions) or 30 um (top) of each kind | fes_phy 17 clusters (2.12%, farthest 18.0 um), fes_map 39 (2.04%, 14.2 um), fes_top 21 (2.30%, 28.0 um); every spare in place and wired as inserted | `runs/spare_report.txt` |
| SLVT share | <= 25% of cells | 9.4%, 13.9%, 7.7% | `make hierarchy` |
| Starting utilization | 52% fes_phy, 50% fes_map | 51.8%, 48.8% | specification, section 11.1 |
| Top channels | <= 12 um | 11.90 um | `make hierarchy` |
| Coverage, lines and branches | >= 90% | fes_phy 100% / 99.5%, fes_map 100% / 100%, fes_top 99.4% / 98.6% | run S2 |
| DRC and LVS | clean | DRC, LVS and routing pass at every level | sign-off |
| Static IR drop | partitions <= 1.0%, top <= 2.0% | fes_phy 0.60%, fes_map 0.55%, fes_top 0.81% (estimates) | sign-off `report.json` |

## Closed and open

Closed: the specification, interface and review documents, with the top's outline
derived from the frozen partitions; the Python reference model and the two Murphi
models of the calendar switch (`make model`); full-size RTL of every level, frozen at
commit b73064e and changed once after the freeze for the registered reset and review
finding M4 (commit 2998395); the testbenches of every level, which pass with coverage
and mutants on that RTL and run in CI; the constraints of both modes at every level;
scan insertion, the floorplan check and the scan shift test on every final netlist;
the flow to GDS of every level, with its ECO stage; one whole `make signoff` of every
level with flat timing at both corners and modes (run S2).

Closed in runs R7 to R11: the ECO stage that reroutes only the nets whose pins
changed, extracts in a session of its own and holds every untouched clock net as fixed
metal; the clock tree through the hierarchy redesigned and measured on the extracted
layouts (specification, sections 12.1 and 12.2); the partitions' supply pins at the
crossings with the top's grid (static drop of the top from 5.95% to 0.81%); the
partitions' repair of the hold of inputs from outside the chip (specification,
section 12.4); a buffer at the top on every APB, reset and scan port; the top band's
track count (run R10: 834 nets across its centre line against about 767 tracks) and
the mapper's south pins in PHY order, which moved the permutation into the mapper
(run R11).

Closed in runs R12 and R13 (release 1.0): the ECO reads its constraints on its
extraction; the stage stamps hash the files that each stage reads, and no stage writes
over its input; the thread counts pinned in the flow; `make signoff` signs the
partitions off before the top; the common trunk measured by `checks/clock_tree.py`;
one `make signoff` from a clean build with SIGNOFF PASS for both partitions and the
top open on its `tool:` item alone, and its hand-off.

Closed in runs R14 to R16 (release 1.1): spare cells in every level with their report
(`make spares`); the findings of the release 1.0 review: the placed-cell count without
tap, fill and spare cells (the table above), repeatable placement of every level (both
partitions repeated at every stage in three builds, and R16's top through its ECO from
another folder), tie cells of their own for the partition pins, the agreed arrival at
FF, and one port count in specification section 11.7 (2,248); the partition budget of
the reset into `fes_phy`, missed by 0.3 ps in run R15 because a 48 um scan link loaded
the top's reset station, met by 61.2 ps in R16; one `make signoff` from an empty build
at the release commit (R16).

Closed in run R17 (release 1.2): the remote PHY fault as a metal-only change on the
spares of release 1.1, with the patched RTL, model and benches as patches under
`eco/rpf/`; the ECO stage that finds the base's nets by their function, takes the
spares by name and routes only the changed nets; `fes_phy_rpf` signed off with its
`[frozen]` table and goals, and equivalence of its netlist with the patched RTL
(3,527 registers); the scan shift and four-state reset tests on the ECO's netlist; the
spare report on the ECO's database; the review findings E1 to E3 (`doc/design_review.rst`,
section 4) and G1 (generated documents name files relative to the repository).

Closed in run R18 (release 1.3): the remote PHY fault in the RTL, model, benches and
vectors; the exact RPF checks of both benches from the specification's latencies
(review findings V1 and H3, `doc/design_review.rst`, section 5); the metal revision
fields and `ID` version 2 (V4, V5), read 0 on every final layout, and the metal
revision trial on the released `fes_phy`; the tie models of the four-state test (V3);
the narrowed pending row of the top (V2); one `make signoff` at the release commit
with exit status 0 (H1); the mutant survivors examined (H2, below); the hold of
`fes_map`'s `scan_in[2]` that D18 missed, which the ECO stage's hold mending buffered;
the receive lock and switch faults L1 to L6 (design review, section 6), with the
message model's run without the far end's cancel.


Closed in run R19 (release 1.4): the multiframe lock faults L7 and L8 (design review,
section 6) in the RTL, the model, the specification and both benches, each new case
seen to fail on the RTL of release 1.3; one `make signoff` at the release commit with
exit status 0, every target of the table above met, and the four worst slacks that fell
against release 1.3 traced; the metal revision trial on R19's `fes_phy`; the agreed FF
arrival from R19.
Open:

- The `tool:` item on the top's port buffers (`fes_top:electrical:port_buffers` in
  `signoff/pending`), which keeps the top at SIGNOFF OPEN, so the top is not signed
  off in any release; `checks/port_stubs.tcl` stands in for it. Tried again on
  R19's layout, it reads the same 2,248 ports.
- The trial's goals: sign-off counts the trial's two moved tie connections as one cell
  added and one removed (rows `fes_phy_revision:goals:cells_added` and
  `cells_removed`, reason `tool:`); the trial script's comparison of every cell's
  master, place and orientation stands in (no cell of 42,169 changed on R19's
  `fes_phy`).
- Lock and deskew take 174,265 cycles at 64 rounds from the best start frame (frame
  30), against the plan's figure of about 92,000 (design review M5; `fes_tb
  +test=workload`, commit 9ed814a). Multiframe lock waits for a second OMF change 16
  frames after the first, because a lock taken at the first change cannot tell two
  OMF errors 16 frames apart from the true multiframe.
- Surviving mutants, each examined for a legal input that shows it and none found
  (specification, section 13): `fes_phy` 93 (the reset of `u_dsk_read.capturing`,
  redundant for every legal reset length) and 96 (the full flag of an event counter),
  the top's 104 (saturation of the 32-bit event counters), the top's 12 (one bit of
  the calendar select read in `u_deskew`, which only drops a busy mark at a cycle that
  an APB access cannot place) and 27 (the clock pin of a `fes_phy` calendar entry's
  gate inverted, a load half a cycle early and still before its ack), and seven of
  `fes_map` (14, 21, 27, 90, 96, 102 and 109, counter bits 24 to 39 and the high byte
  of the snapshot, which a bench of bounded length never reaches). Mutants are
  numbered afresh in each run; R18 listed the same kinds as 92, 105, 12, 27 and the
  seven of `fes_map`.
- Software cannot tell release 1.4 from release 1.3: both read `ID` 0x4645_5302 and
  revision fields 0, because `ID` counts register-visible changes only (interface
  5.7).
- The top bench runs at `NUM_CLIENTS` = 16 only; the repaired lock logic is in
  `fes_phy`, which has no client count. The top bench's runs take 56 s in all, over
  sign-off's 40 s note.
- The Python model's receive switch arms at the start of reads, so it has no ARMED
  interval and no ARMED lock, and it counts CR low without valid overhead on all four
  PHYs; the RTL, the specification and the message model carry both rules.
- The top bench's `m4_reset_lock` still enables receive before it writes calendar A
  in its second section, and several lock-loss sections of `rxswitch` and `skew`
  resynchronize their client checker before the fault takes effect; none failed at
  seeds 1 to 400 (16 for `skew`). `restart_offset` resynchronizes only once the alarm
  is seen.
- A PHY number or group number write reaches the transmitted block 0 one cycle before
  its register acknowledge; the interface does not say which block 0 first carries
  a written number, and the `fes_phy` bench avoids that cycle.
- A reading of the RTL for mutant 12 found that the top refuses a write to the
  receive calendar that was active before a flip in one or two cycles after the flip,
  a lock that the interface does not name. No test shows it, and the interface has
  not been changed for it.

## Rebuilding and handing off

From a clean checkout, with `build` an empty folder or a link to one:

    make signoff                                      # every level to GDS, sign-off, scan shift, flat checks
    make bus-plan BUS_PLAN_RUN="run NAME (commit ID)" # doc/bus_plan.rst
    make budgets RUN=NAME                             # the result tables of doc/budgets.rst
    make clock-report RUN=NAME                        # runs/clock_report.txt
    make spares RUN=NAME                              # runs/spare_report.txt and runs/img/spares_*.png
    make handoff RUN=NAME                             # build/handoff, with its manifest check

The hand-off's manifest names the commit of the checkout, and its check fails when the
checkout differs, so the generated documents are committed before `make handoff`
(Manaslu-FES Hand-off describes each file).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `phy/`, `map/`, `top/` |
| `tb/` | testbenches `fes_phy_tb`, `fes_map_tb`, `fes_tb` |
| `model/` | Python reference model, vector generator, Murphi models |
| `tests/` | model tests, vectors (`cases/`), scan shift and four-state reset simulations (RTL or gate netlist), the clock-hold check on a routed database (`flow/`), damaged spare databases (`spares/`) |
| `flow/` | SDC by mode, ORFS synthesis settings, the project's own floorplan, grid, placement, scan, clock and routing scripts |
| `signoff/` | sign-off configurations of `fes_phy`, `fes_map` and `fes_top`, the locked limits, the pending list |
| `designs/` | design descriptions of each level |
| `doc/` | specification, interface, budgets, review table, integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools and commands

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`), Verilator, Icarus Verilog, Python 3 with pytest,
and the `signoff` command, which is the project's sign-off. `rumur` is installed by
`make model` when missing.

The test command is `make ci` (called by `.ci/run`): the model tests, the
lock/design/bench/coverage/mutants checks of every level, the flow of `fes_phy`
through global placement with its floorplan check, `signoff --early` on every level,
and the four-state reset simulation. Stages of the flow are `make synth-LEVEL`,
`floorplan-LEVEL`, `pdn-LEVEL`, `global-LEVEL`, `place-LEVEL`, `cts-LEVEL`,
`grt-LEVEL`, `route-LEVEL`, `eco-LEVEL` and `final-LEVEL`, and `make flow-all` takes every level to
GDS in order; each stage redoes itself only when the content of its inputs changes.
`make hierarchy` runs the project's own flat timing, clock tree, SLVT, channel and port stub
checks on the final layout.
`make signoff` builds every level to GDS and signs each level off as soon as its
inputs are built (`fes_phy` beside the top's flow once its views are written, `fes_map`
likewise, then `fes_top`, whose `levels` item reads the other two runs), and the scan
shift test, the four-state reset test of `fes_phy`'s final netlist
(`make fourstate-final`) and `make hierarchy` follow. It
runs outside CI; from an empty build it took 3 h 27 min on 15 cores in run R13,
3 h 06 min in run R16 (release 1.1, no ECO), 3 h 08 min in run R17 (release 1.2, with the ECO), 3 h 35 min in run R18 (release 1.3) and 4 h 03 min in run R19 (release 1.4, on a machine shared with other runs). The thread count of each level's tools is fixed
in `flow/flow.mk` (`FES_THREADS_fes_phy`, `_fes_map` five, `_fes_top` ten), since
placement and routing repeat only at the same count. `optimize_mirroring` is not used,
because its flips followed the memory layout of the session (a longer build folder name
changed the top's placement); `flow/scripts/mirror_cells.tcl` applies its rule in name
order. On a finished build, `make bus-plan` writes `doc/bus_plan.rst`, and
`make budgets RUN=NAME` and `make clock-report RUN=NAME` compare the partition budgets
and the clock tree with flat timing of the final views (`doc/budgets.rst`,
`runs/clock_report.txt`), and `make spares RUN=NAME` judges every level's spare cells
against the record of their insertion (`runs/spare_report.txt`). `make handoff RUN=NAME` writes the GDS, netlist, SPEF per
corner, LEF, Liberty per corner and SDC per mode of every level into
`build/handoff/LEVEL/`, with the budgets, the bus plan, the clock report and a
checksum manifest, which `checks/handoff_manifest.py` compares with the sign-off run
(`doc/handoff.rst`). None of these starts a flow stage.
