# Manaslu-FES

Manaslu-FES is the 400G FlexE group shim of a carrier line card. It bonds four
100GBASE-R PHYs into one FlexE group of 80 calendar slots of 5G, maps up to
`NUM_CLIENTS` (16) clients onto those slots in both directions, and switches between
calendars A and B hitlessly at a common multiframe boundary. It is built in ASAP7 at
1.0625 GHz as a hierarchy of four copies of the PHY instance partition (`fes_phy`,
8 SRAMs each), one client mapper partition (`fes_map`) and the top (`fes_top`), with
an APB register interface on its own 100 MHz clock.

![fes_top routed](runs/img/fes_top_route_r12.png)

The picture shows the routed top of run R12, which the release run R13 repeats pixel for
pixel: the four `fes_phy` copies on the south edge, `fes_map` on the north edge and the
top's own cells in the band between, under the M7 to M9 grid.

## Status: release 1.0

Release 1.0 is run R13 (`runs/r13_release.rst`): one `make signoff` of commit b8725f4
from a clean clone with an empty build folder, at the thread counts pinned in the flow
(five for each partition, side by side, and ten for the top). Its verdicts:

- `fes_phy`: **SIGNOFF PASS**, 28 checks passed (setup +9.6 ps at SS, hold +5.3 ps at
  FF, static drop 0.59%);
- `fes_map`: **SIGNOFF PASS**, 27 checks passed (setup +10.9 ps, hold +1.9 ps, static
  drop 0.55%);
- `fes_top`: **SIGNOFF OPEN**, 29 checks passed (setup +40.0 ps, hold +15.5 ps, levels,
  clocks, routing, DRC, LVS, IR, record), open: `electrical`, a `tool:` item: the check
  reads each partition as its timing view and counts the 2,248 PHY and client ports
  that run straight onto partition pins as having no buffer. `checks/port_stubs.tcl`
  (in `make hierarchy`) stands in for it and passes; every other port has a buffer at
  the top. Tried again with signoff 1.6d in this run.

The `record` item of every level passed: the run's main figures lie within the
tolerance of `runs/signoff.csv` (run R12's rows). Both partitions repeat run R12 byte
for byte; the top's detailed placement mirrored one cell more than R12's, and its
netlist and sign-off figures equal R12's. The project's own checks pass on R13's
sign-off outputs: flat timing with every level's extraction at SS and FF in `func` and
`shift` (worst setup +29.8 ps at SS, worst hold +3.5 ps at FF, no unclocked register),
the clock tree (insertion 551.3 ps, skew 48.9 ps, mean arrival 523.7 ps at SS, PHY pins
4.5 ps apart, common trunk 177.1 ps), the bus plan, the partition budgets at both
corners, the SLVT share, the channels, the port stubs, the scan shift test of every
level and the hand-off manifest (`make handoff RUN=R13`, `runs/r13_handoff_manifest.txt`).
Figures that involve the SRAM rest on its typical-only model and are estimates. The
flow of commit b8725f4 built the layouts; the clock report, bus plan, budgets and
hand-off were written on them at commits 618e7af and 1568d27, whose flow files are those of
b8725f4.

| Target (specification) | Limit | Measured (run R13) | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV | 941 ps, WNS >= 0 | fes_phy +9.6 ps, fes_map +10.9 ps, fes_top +40.0 ps, flat +29.8 ps | sign-off, `make hierarchy` |
| Hold at FF | >= 0 | fes_phy +5.3 ps, fes_map +1.9 ps, fes_top +15.5 ps, flat +3.5 ps | sign-off, `make hierarchy` |
| Clock insertion, `clk` port to any flop | <= 590 ps | 551.3 ps at SS, 378.8 ps at FF (flat) | `runs/clock_report.txt` |
| Clock skew through the hierarchy | <= 100 ps | 48.9 ps at SS, 46.0 ps at FF (flat) | `runs/clock_report.txt` |
| Mean register arrival (agreed with PCS and fabric) | 520 ps at SS, within 15 ps | 523.7 ps | `runs/clock_report.txt` |
| Instance clock pins matched | within 10 ps | 4.5 ps at SS, 4.1 ps at FF | `runs/clock_report.txt` |
| Common trunk of the top's clock | at least 150 ps | 177.1 ps at SS (to `clock_trunk_3/Y`), 112.7 ps at FF | `runs/clock_report.txt` |
| Port register skew, partitions | 5% of the period (47.05 ps) | `clocks` passes at every level (port skew fes_phy 19.9 ps, fes_map 14.6 ps) | sign-off |
| Transmit throughput | >= 7.99 blocks/cycle | 7.9938 | `fes_tb +test=workload` |
| Receive throughput | >= 7.99 blocks/cycle | 7.9944 | `fes_tb +test=workload` |
| Bus latency, receive / transmit | <= 5 cycles, equal on all instances | 3 / 3, spread 0 | `fes_tb +test=workload` |
| Bus segments, flat slack | >= 0 | 71 segments met; worst setup +63.1 ps at SS, hold +3.5 ps at FF | `doc/bus_plan.rst` |
| Partition budgets against the layout | layout within budget | 64 port groups within budget at SS and FF | `doc/budgets.rst` |
| Placed cells | about 106,000 | 123,031 cells in the flat netlist of R13 (fill and taps included); 94,762 logic cells by sign-off's count (run S2) | `make hierarchy`, run S2 |
| SLVT share | <= 25% of cells | pass at every level | `make hierarchy` |
| Starting utilization | 52% fes_phy, 50% fes_map | 51.8%, 48.8% | specification, section 11.1 |
| Top channels | <= 12 um | 11.90 um | `make hierarchy` |
| Coverage, lines and branches | >= 90% | fes_phy 100% / 99.5%, fes_map 100% / 100%, fes_top 99.4% / 98.6% | run S2 |
| DRC and LVS | clean | DRC, LVS and routing pass at every level | sign-off |
| Static IR drop | partitions <= 1.0%, top <= 2.0% | fes_phy 0.59%, fes_map 0.55%, fes_top 0.81% (estimates) | sign-off `report.json` |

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

Closed in run R12: the ECO reads its constraints on its extraction, so that its port
references are sign-off's, and each later round runs in a session of its own; both
partitions signed off; the top signed off but for its `tool:` item; flat timing, the
clock tree and its pin match, the bus plan, the budgets and the hand-off manifest on
the signed-off layouts.

Closed in run R13 (release 1.0): the stage stamps hash the files that each stage reads,
and no stage writes over its input (the partition ECO's database goes to the supply-pin
stage as `6_eco.odb`); the thread counts pinned in the flow; `make signoff` signs the
partitions off before the top; the common trunk measured by `checks/clock_tree.py`;
one `make signoff` from a clean build with SIGNOFF PASS for both partitions and the top
open on its `tool:` item alone, and its hand-off.

Open: the `tool:` item on the top's port buffers (`signoff/pending`), which keeps the
top at SIGNOFF OPEN; `checks/port_stubs.tcl` stands in for it. The top's detailed
placement is not exactly repeatable at its pinned thread count (run R13 mirrored one
cell more than run R12 from the same inputs); its netlist and figures came out the
same. The hand-off of run R13 carries the top's open item in its manifest.

## Rebuilding and handing off

From a clean checkout, with `build` an empty folder or a link to one:

    make signoff                                      # every level to GDS, sign-off, scan shift, flat checks
    make bus-plan BUS_PLAN_RUN="run NAME (commit ID)" # doc/bus_plan.rst
    make budgets RUN=NAME                             # the result tables of doc/budgets.rst
    make clock-report RUN=NAME                        # runs/clock_report.txt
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
`make hierarchy` runs the project's own flat timing, clock tree, SLVT, channel and port stub
checks on the final layout.
`make signoff` takes every level to GDS (the two partitions side by side, then the
top), runs `signoff run` on the two partitions side by side and then on the top, whose
`levels` item reads their verdicts, then the scan shift test on every final netlist
(`make scan-shift`) and `make hierarchy`. It runs outside CI; from an empty build it
took 3 h 27 min on 15 cores (run R13). The thread count of each level's tools is fixed
in `flow/flow.mk` (`FES_THREADS_fes_phy`, `_fes_map` five, `_fes_top` ten), since
placement and routing repeat only at the same count. On a finished build, `make bus-plan` writes `doc/bus_plan.rst`, and
`make budgets RUN=NAME` and `make clock-report RUN=NAME` compare the partition budgets
and the clock tree with flat timing of the final views (`doc/budgets.rst`,
`runs/clock_report.txt`). `make handoff RUN=NAME` writes the GDS, netlist, SPEF per
corner, LEF, Liberty per corner and SDC per mode of every level into
`build/handoff/LEVEL/`, with the budgets, the bus plan, the clock report and a
checksum manifest, which `checks/handoff_manifest.py` compares with the sign-off run
(`doc/handoff.rst`). None of these starts a flow stage.
