# Manaslu-FES

Manaslu-FES is the 400G FlexE group shim of a carrier line card. It bonds four
100GBASE-R PHYs into one FlexE group of 80 calendar slots of 5G, maps up to
`NUM_CLIENTS` (16) clients onto those slots in both directions, and switches between
calendars A and B hitlessly at a common multiframe boundary. It is built in ASAP7 at
1.0625 GHz as a hierarchy of four copies of the PHY instance partition (`fes_phy`,
8 SRAMs each), one client mapper partition (`fes_map`) and the top (`fes_top`), with
an APB register interface on its own 100 MHz clock.

![fes_top routed](runs/img/fes_top_route.png)

The picture shows the routed top of run S2: the four `fes_phy` copies on the south
edge, `fes_map` on the north edge and the top's own cells in the band between, under
the M7 to M9 grid.

## Status

The design is **not signed off as a whole**: both partitions are, the top is not.
Every level was taken to GDS and signed off in full by one `make signoff` (run S2,
RTL of commit b73064e, flow of commit 019d6fc). Since then the RTL was changed after
the freeze (commit 2998395): the synchronous reset is registered by region at every
level and review finding M4 is closed in the switch; the benches of every level pass
on it with coverage and mutants.

Run R7 (`runs/r7_incremental_eco.rst`) took both partitions from their R6 routes
through the new ECO stage, which reroutes only the nets whose pins changed and holds
every other clock net as fixed metal, and signed each off in full with its own
`signoff run --record` (not `make signoff`): routes of run R6 (flow of commit
8aa498c), ECO, views and GDS on the flow of commit 31750e0:
**SIGNOFF PASS** for `fes_phy` (setup +8.0 ps, hold +4.7 ps) and for `fes_map` (setup
+3.4 ps, hold +8.1 ps); their figures are in `runs/signoff.csv`. The top's rebuild on
these partitions stopped in its global-route stage at landing (its setup repair read
-1,286.8 ps on a register behind the top's clock gate, not yet explained), so the top,
flat and clock figures below are still those of runs S2 and R4. A release run must
sign every level off again from a clean build with `make signoff`.
Figures that involve the SRAM rest
on its typical-only model and are estimates. The figures come from runs S2 (commit
019d6fc), R4 (commit 27ab122) and R7 (commit 31750e0), as the table says.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 941 ps, WNS >= 0 | fes_phy +8.0 ps, fes_map +3.4 ps; fes_top -13.8 ps and flat -14.1 ps in run S2 | runs R7, S2 |
| Hold at FF | >= 0 | fes_phy +4.7 ps, fes_map +8.1 ps; fes_top -4.3 ps and flat -11.9 ps in run S2 | runs R7, S2 |
| Clock insertion, `clk` port to any flop | <= 590 ps | 593.7 ps at SS, 429.9 ps at FF (flat; S2 636.4 ps) | R4 top on S2 partitions |
| Clock skew through the hierarchy | <= 100 ps | 116.5 ps at SS, 112.8 ps at FF (flat; 104.4 ps inside each `fes_phy`) | R4 top on S2 partitions |
| Mean register arrival (agreed with PCS and fabric) | 520 ps at SS, within 15 ps | 530.2 ps all registers, 520.5 ps top registers | R4 top on S2 partitions |
| Instance clock pins matched | within 10 ps | 12.0 ps at SS, 9.7 ps at FF | R4 top on S2 partitions |
| Common clock trunk | >= 150 ps | 168.8 ps | run S2 (flow extraction) |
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
| DRC and LVS | clean | DRC, LVS and routing pass at both partitions (R6: one short at an SRAM pin in fes_phy) | run R7 |
| Static IR drop, partition share | <= 1.0% | fes_phy 0.73%, fes_map 0.44%, fes_top 0.56% (estimates) | run S2 |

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

Open: the items in `signoff/pending`, all at the top and across the hierarchy. The
top has not yet been signed off on the new RTL, so flat timing, the clock report and
the split of specification sections 12.1 and 12.2 still rest on runs S2 and R4. The
top now matches each partition pin to that partition's tree as its timing view gives
it (fes_phy 175.3 ps, fes_map 223.3 ps at SS), levels its branches at global route and
sets them again on the extraction in the ECO's first round. The hand-off manifest of
runs S2 and R4 fails, so no hand-off has been made from a signed-off run.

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
