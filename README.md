# Manaslu-FES

Manaslu-FES is the 400G FlexE group shim of a carrier line card. It bonds four
100GBASE-R PHYs into one FlexE group of 80 calendar slots of 5G, maps up to
`NUM_CLIENTS` (16) clients onto those slots in both directions, and switches between
calendars A and B hitlessly at a common multiframe boundary. It is built in ASAP7 at
1.0625 GHz as a hierarchy of four copies of the PHY instance partition (`fes_phy`,
8 SRAMs each), one client mapper partition (`fes_map`) and the top (`fes_top`), with
an APB register interface on its own 100 MHz clock.

![fes_top routed](runs/img/fes_top_route_r8.png)

The picture shows the routed top of run R8: the four `fes_phy` copies on the south
edge, `fes_map` on the north edge and the top's own cells in the band between, under
the M7 to M9 grid.

## Status

The design is **not signed off as a whole**: both partitions are, the top is open.
Run R7 (`runs/r7_incremental_eco.rst`) signed both partitions off in full, each with
its own `signoff run --record` (flow of commit 31750e0): **SIGNOFF PASS** for
`fes_phy` (setup +8.0 ps, hold +4.7 ps) and `fes_map` (setup +3.4 ps, hold +8.1 ps).
Run R8 (`runs/r8_top_signoff.rst`) rebuilt the top on those partitions (flow of
commit 26108a8) and signed it off with `signoff run --record`: **SIGNOFF OPEN
fes_top**, 27 checks passed (setup +30.7 ps, hold +1.3 ps, routing, DRC, LVS, RTL,
gate-level, equivalence, clocks, levels), open: `ir` (static drop 5.95%, limit 2%,
with the partitions' power fed through the top's grid) and `electrical` (2,320 ports
with no buffer at the top, 2,268 of them onto partition pins). The flat clock tree
passes at SS and FF in both modes (insertion 549.0 ps, skew 54.1 ps, mean arrival
519.4 ps, PHY pins 5.1 ps apart). Flat timing misses setup at SS (-116.1 ps, a 200 um
top net without repeater between `u_phy2`'s feedthrough and the mapper) and hold at
FF (-16.1 ps, ports onto partition pins). No release run (`make signoff` from a clean
build) has been made. Figures that involve the SRAM rest on its typical-only model
and are estimates. The figures come from runs R8 (commit 26108a8), R7 (commit
31750e0) and S2 (commit 019d6fc), as the table says.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 941 ps, WNS >= 0 | fes_phy +8.0 ps, fes_map +3.4 ps, fes_top +30.7 ps; flat -116.1 ps | runs R7, R8 |
| Hold at FF | >= 0 | fes_phy +4.7 ps, fes_map +8.1 ps, fes_top +1.3 ps; flat -16.1 ps | runs R7, R8 |
| Clock insertion, `clk` port to any flop | <= 590 ps | 549.0 ps at SS, 378.1 ps at FF (flat) | run R8 |
| Clock skew through the hierarchy | <= 100 ps | 54.1 ps at SS, 47.0 ps at FF (flat; 37.7 ps inside each `fes_phy`) | run R8 |
| Mean register arrival (agreed with PCS and fabric) | 520 ps at SS, within 15 ps | 519.4 ps all registers, 528.1 ps top registers | run R8 |
| Instance clock pins matched | within 10 ps | 5.1 ps at SS, 3.7 ps at FF | run R8 |
| Common clock trunk | >= 150 ps | about 190 ps (flat path report, to `clock_trunk_3`) | run R8 |
| Port register skew, partitions | 5% of the period (47.05 ps) | fes_phy 19.9 ps, fes_map 14.7 ps (`clocks` passes; run S2: fes_phy 61.9 ps) | run R7 |
| Transmit throughput | >= 7.99 blocks/cycle | 7.9938 | `fes_tb +test=workload` |
| Receive throughput | >= 7.99 blocks/cycle | 7.9944 | `fes_tb +test=workload` |
| Bus latency, receive / transmit | <= 5 cycles, equal on all instances | 3 / 3, spread 0 | `fes_tb +test=workload` |
| Bus segments, flat slack | >= 0 | worst setup +73.6 ps at SS, hold +11.4 ps at FF over 71 segments | `doc/bus_plan.rst` (S2, R4) |
| Partition budgets against the layout | layout within budget | 64 port groups within budget at SS and FF | `doc/budgets.rst` (S2, R4) |
| Placed cells | about 106,000 | 94,762 logic cells by sign-off's count (107,997 placed logic cells in run P1) | runs S2, P1 |
| SLVT share | <= 25% of cells | pass at every level | run S2 |
| Starting utilization | 52% fes_phy, 50% fes_map | 51.8%, 48.8% | specification, section 11.1 |
| Top channels | <= 12 um | 11.90 um | run S2 |
| Coverage, lines and branches | >= 90% | fes_phy 100% / 99.5%, fes_map 100% / 100%, fes_top 99.4% / 98.6% | run S2 |
| DRC and LVS | clean | DRC, LVS and routing pass at every level | runs R7, R8 |
| Static IR drop, partition share | <= 1.0% (sign-off limit 2% at the top) | fes_phy 0.73%, fes_map 0.44% (run S2); fes_top 5.95% with the partitions' power (run R8) (estimates) | runs S2, R8 |

## Closed and open

Closed: the specification, interface and review documents, with the top's outline
derived from the frozen partitions; the Python reference model and the two Murphi
models of the calendar switch (`make model`); full-size RTL of every level, frozen at
commit b73064e and changed once after the freeze for the registered reset and review
finding M4 (commit 2998395); the testbenches of every level, which pass with coverage
and mutants on that RTL and run in CI; the constraints of both modes at every level;
scan insertion, the floorplan check and the scan shift test on every final netlist;
the flow to GDS of every level, with its ECO stage; one whole `make signoff` of every
level with flat timing at both corners and modes (run S2); the bus plan, the
partition budgets against the layout, the clock report and the hand-off with its
manifest, each from a committed script run on runs S2 and R4.

Closed in run R7: both partitions signed off in full (each by its own `signoff run`),
with the ECO stage rerouting only the nets whose pins changed, extracting in a session
of its own (`flow/scripts/extract.tcl`), holding every untouched clock net as fixed
metal and checking that each kept its wiring, and putting repeaters on long legs of
paths within its setup margin; both partitions' scan shift tests pass on their final
netlists.

Closed in run R8: the top rebuilt, routed and signed off on the R7 partitions with
every check passing except `ir` and `electrical` (both open in `signoff/pending`);
the clock tree through the hierarchy at SS and FF in `func` and `shift` (insertion,
skew, mean arrival and PHY pin match within their limits; `checks/clock_tree.py`,
excerpt in `runs/clock_report.txt`); no unclocked register in the flat timing;
specification sections 12.1 and 12.2 rewritten to the figures of run R8, and section
11.7 on how the top drives the ports that run onto partition pins; the top's scan
shift test.

Open: the items in `signoff/pending`: the top's IR drop with the partitions' current
and its port buffers, and flat timing (setup at SS on a long partition-to-partition
net, hold at FF on ports onto partition pins). The bus plan, the partition budgets and
the hand-off still give runs S2 and R4, and the hand-off manifest of those runs fails,
so no hand-off has been made from a signed-off run. No release run has been made.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `phy/`, `map/`, `top/` |
| `tb/` | testbenches `fes_phy_tb`, `fes_map_tb`, `fes_tb` |
| `model/` | Python reference model, vector generator, Murphi models |
| `tests/` | model tests, vectors (`cases/`), scan shift and four-state reset simulations, the clock-hold check on a routed database (`flow/`) |
| `flow/` | SDC by mode, ORFS synthesis settings, the project's own floorplan, grid, placement, scan, clock and routing scripts |
| `signoff/` | sign-off configurations, the locked limits, the pending list |
| `designs/` | design descriptions of each level |
| `doc/` | specification, interface, budgets, review table, integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools and commands

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`), Verilator, Icarus Verilog, Python 3 with pytest,
and the `signoff` command, which is the project's sign-off. `rumur` is installed by
`make model` when missing.

The test command is `make ci` (called by `.ci/run`): the model tests, the
lock/design/bench/coverage/mutants checks of every level, the flow of `fes_phy` through global
placement with its floorplan check, `signoff --early` on every level, and the
four-state reset simulation. Stages of the flow are `make synth-LEVEL`,
`floorplan-LEVEL`, `pdn-LEVEL`, `global-LEVEL`, `place-LEVEL`, `cts-LEVEL`,
`grt-LEVEL`, `route-LEVEL`, `eco-LEVEL` and `final-LEVEL`, and `make flow-all` takes every level to
GDS in order; each stage redoes itself only when the content of its inputs changes.
`make hierarchy` runs the project's own flat timing, clock tree, SLVT and channel
checks on the final layout.
`make signoff` takes every level to GDS, runs `signoff run` on the three levels side
by side, the scan shift test on every final netlist (`make scan-shift`) and
`make hierarchy`; it runs outside CI and takes about 90 minutes once the layouts are up
to date. On a finished build, `make bus-plan` writes `doc/bus_plan.rst`, and
`make budgets RUN=NAME` and `make clock-report RUN=NAME` compare the partition budgets
and the clock tree with flat timing of the final views (`doc/budgets.rst`,
`runs/clock_report.txt`). `make handoff RUN=NAME` writes the GDS, netlist, SPEF per
corner, LEF, Liberty per corner and SDC per mode of every level into
`build/handoff/LEVEL/`, with the budgets, the bus plan, the clock report and a
checksum manifest, which `checks/handoff_manifest.py` compares with the sign-off run
(`doc/handoff.rst`). None of these starts a flow stage.
