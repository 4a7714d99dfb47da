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

The design is **not signed off**. Every level has been taken to GDS and signed off
in full by one `make signoff` (run S2, on the RTL frozen at commit b73064e and the flow
of commit 019d6fc). `fes_map` passes every check but slack, which it misses by 2.1 ps
(setup) and 1.2 ps (hold). `fes_phy` passes all but slack, port register skew and
slew. The top passes DRC, LVS, routing, grid, IR drop and power, but its final netlist
failed gate-level simulation because scan stitching left a tie net with a port's name.
With the stitch fixed, the rebuilt top (run R4) passes gate-level simulation,
equivalence, structure and crossings; it has not had a whole sign-off run. Figures come from
the sign-off runs and the project's own checks of run S2 unless marked otherwise.
Figures that involve the SRAM rest on its typical-only model and are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 941 ps, WNS >= 0 | fes_phy -109.4 ps (reset to clock gate enables), fes_map -2.1 ps, fes_top -13.8 ps; flat -14.1 ps | run S2 |
| Hold at FF | >= 0 | fes_phy -8.7 ps, fes_map -1.2 ps, fes_top -4.3 ps; flat -11.9 ps | run S2 |
| Clock insertion, `clk` port to any flop | <= 590 ps | 636.4 ps at SS, 456.1 ps at FF (flat) | run S2 |
| Clock skew through the hierarchy | <= 100 ps | 133.7 ps at SS (flat) | run S2 |
| Mean register arrival (agreed with PCS and fabric) | 520 ps at SS, within 15 ps | 552.6 ps all registers, 528.9 ps top registers | run S2 |
| Instance clock pins matched | within 10 ps | 31.4 ps | run S2 |
| Common clock trunk | >= 150 ps | 168.8 ps | run S2 (flow extraction) |
| Port register skew, partitions | 5% of the period | fes_phy 61.9 ps, fes_map 28.2 ps (limit 47.05 ps) | run S2 |
| Transmit throughput | >= 7.99 blocks/cycle | 7.9938 | `fes_tb +test=workload` |
| Receive throughput | >= 7.99 blocks/cycle | 7.9944 | `fes_tb +test=workload` |
| Bus latency, receive / transmit | <= 5 cycles, equal on all instances | 3 / 3, spread 0 | `fes_tb +test=workload` |
| Placed cells | about 106,000 | 94,762 logic cells by sign-off's count (107,997 placed logic cells in run P1) | runs S2, P1 |
| SLVT share | <= 25% of cells | pass at every level | run S2 |
| Starting utilization | 52% fes_phy, 50% fes_map | 51.8%, 48.8% | specification, section 11.1 |
| Top channels | <= 12 um | 11.90 um | run S2 |
| Coverage, lines and branches | >= 90% | fes_phy 100% / 99.5%, fes_map 100% / 100%, fes_top 99.4% / 98.6% | run S2 |
| DRC and LVS | clean | pass at every level | run S2 |
| Static IR drop, partition share | <= 1.0% | fes_phy 0.73%, fes_map 0.44%, fes_top 0.56% (estimates) | run S2 |

## Closed and open

Closed: the specification, interface and review documents, with the top's outline
derived from the frozen partitions; the Python reference model and the two Murphi
models of the calendar switch (`make model`); full-size RTL of every level, frozen at
commit b73064e; the testbenches of every level, which pass with coverage and mutants,
now run in CI; the constraints of both modes at every level; scan insertion, the
floorplan check and the scan shift test on every final netlist; the flow to GDS of
every level, with its ECO stage; one whole `make signoff` of every level with flat
timing at both corners and modes (run S2).

Open: the items in `signoff/pending`, among them a whole sign-off run of the rebuilt
top, the reset paths into the clock gate
enables of `fes_phy`, the partitions' last setup and hold misses, the top's PHY clock
pin matching and the flat insertion and skew, and the review finding M4
(`doc/design_review.rst`).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `phy/`, `map/`, `top/` |
| `tb/` | testbenches `fes_phy_tb`, `fes_map_tb`, `fes_tb` |
| `model/` | Python reference model, vector generator, Murphi models |
| `tests/` | model tests, vectors (`cases/`), scan shift and four-state reset simulations |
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
to date. `make handoff` copies the GDS, netlists, parasitics, constraints and views
into `build/handoff`.
