# Manaslu-FES

Manaslu-FES is the 400G FlexE group shim of a carrier line card. It bonds four
100GBASE-R PHYs into one FlexE group of 80 calendar slots of 5G, maps up to
`NUM_CLIENTS` (16) clients onto those slots in both directions, and switches between
calendars A and B hitlessly at a common multiframe boundary. It is built in ASAP7 at
1.0625 GHz as a hierarchy of four copies of the PHY instance partition (`fes_phy`,
8 SRAMs each), one client mapper partition (`fes_map`) and the top (`fes_top`), with
an APB register interface on its own 100 MHz clock.

![fes_top after placement](runs/img/fes_top_place.png)

The picture shows the top after placement (run P1): the four `fes_phy` copies on the
south edge, `fes_map` on the north edge and the top's own cells in the band between.

## Status

The design is **not signed off**. Both partitions are routed to GDS with no router
violations and their views are written (run R2), and their first whole sign-off run
passes placement, grid, routing, antenna, DRC, LVS and power and fails on timing,
slew, IR drop and, in fes_phy, a netlist fault now fixed in the RTL (run S1); the top
has its clock tree but is not routed. The figures below are the flow's own (runs P1 and R2 in `runs/`, on the
flow of commit fa217c0) and the testbench figures of the commit that carries this
README. Figures that involve the SRAM rest on its typical-only model and are
estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 941 ps, WNS >= 0 | fes_phy -26.2 ps, fes_map +3.5 ps (routed); fes_top +20.6 ps (clock tree) | run R2 |
| Hold at FF and SS | >= 0 | fes_phy -11.3 ps (FF), fes_map -18.9 ps (SS); fes_top -32.7 ps | run R2 |
| Clock insertion, `clk` port to any flop | <= 590 ps | top registers 518.6 ps at SS; flat figure not measured | run R2 |
| Clock skew through the hierarchy | <= 100 ps | not measured flat | |
| Mean register arrival (agreed with PCS and fabric) | 520 ps at SS, within 15 ps | top registers 518.6 ps; partitions not measured flat | run R2 |
| Instance clock pins matched | within 10 ps | 1.0 ps | run R2 |
| Transmit throughput | >= 7.99 blocks/cycle | 7.9938 | `fes_tb +test=workload` |
| Receive throughput | >= 7.99 blocks/cycle | 7.9944 | `fes_tb +test=workload` |
| Bus latency, receive / transmit | <= 5 cycles, equal on all instances | 3 / 3, spread 0 | `fes_tb +test=workload` |
| Placed cells | about 106,000 | 107,997 logic cells | run P1 |
| SLVT share | <= 25% of cells | 8.3%, 12.3%, 7.7% | run P1 |
| Starting utilization | 52% fes_phy, 50% fes_map | 51.7%, 49.8% | run P1 |
| Top channels | <= 12 um | 11.88 um | run P1 |
| DRC and LVS | clean | pass in both partitions; top not routed | run S1 |
| Static IR drop, partition share | <= 1.0% | fes_phy VSS 3.07% (estimate, SRAM power assumed), fes_map pass | run S1 |

## Closed and open

Closed: the specification, interface and review documents; the Python reference
model and the two Murphi models of the calendar switch (`make model`); full-size RTL of
every level; the testbenches of every level, which pass with coverage and mutants;
the constraints of both modes at every level, which pass `signoff --early`; scan
insertion and the floorplan check; the flow through placement of every level and to
GDS of both partitions.

Open: the items in `signoff/pending`, among them the partitions' setup and hold
misses (an ECO stage on the routed databases is not written yet), the top's routing
and GDS, the full sign-off run of every level, flat timing and skew on the final
layout, and the review finding M4 (`doc/design_review.rst`).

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
lock/design/bench/mutants checks of every level, the flow of `fes_phy` through global
placement with its floorplan check, `signoff --early` on every level, and the
four-state reset simulation. Stages of the flow are `make synth-LEVEL`,
`floorplan-LEVEL`, `pdn-LEVEL`, `global-LEVEL`, `place-LEVEL`, `cts-LEVEL`,
`grt-LEVEL`, `route-LEVEL` and `final-LEVEL`, and `make flow-all` takes every level to
GDS in order; each stage redoes itself only when the content of its inputs changes.
`make hierarchy` runs the project's own flat timing, clock tree, SLVT and channel
checks on the final layout.
