####################
Manaslu-FES Hand-off
####################

1. Design
=========

Manaslu-FES is handed to chip integration as three hardened levels: the PHY instance
partition ``fes_phy`` (placed four times), the client mapper partition ``fes_map`` and
the top ``fes_top``, which holds both. ``make handoff RUN=NAME`` collects the views of
every level from a finished build and its sign-off outputs into ``build/handoff``. It
starts no stage of the flow, so it hands off the layouts as they stand, and it fails
when a file is missing. ``RUN`` names the run that made the layouts and is written
into the manifest and the clock report.

Each level's files come from its own layout folder (``build/fes_phy``,
``build/fes_map``, ``build/fes_top``) and its own sign-off run of the same name, as in
release 1.1 and again from release 1.3. Release 1.2 handed off the ``fes_phy`` of its
metal-only change (``fes_phy_rpf``) and release 1.1's top merged with it, and is
rebuilt from its own commit. The manifest names the sign-off run of each level.

The hand-off folder holds one folder for each level, the partition port budgets
(``budgets.rst``), the bus plan (``bus_plan.rst``), the clock report excerpt
(``clock_report.txt``) and the manifest (``MANIFEST``).

2. Files of a Level
===================

Every level folder holds the files listed in the following table, where ``LEVEL`` is
``fes_phy``, ``fes_map`` or ``fes_top``.

==========================  ====================================================  ==============  ==============
File                        Content                                               Corner          Mode
==========================  ====================================================  ==============  ==============
``LEVEL.gds``               final layout, standard cells merged in                none            none
``LEVEL.v``                 final netlist with the scan chains, as sign-off       none            none
                            exported it from the final database
``LEVEL_SS.spef``           sign-off extraction of the final database             SS              none
``LEVEL_FF.spef``           sign-off extraction of the final database             FF              none
``LEVEL_flow.spef``         the flow's own extraction after the ECO stage         one set         none
``LEVEL.lef``               abstract of the placed and routed level               none            none
``LEVEL_slow.lib``          timing model                                          SS              ``func``
``LEVEL_fast.lib``          timing model                                          FF              ``func``
``LEVEL_typical.lib``       timing model                                          TT              ``func``
``LEVEL_func.sdc``          constraints of the functional mode                    every corner    ``func``
``LEVEL_shift.sdc``         constraints of the scan shift mode                    every corner    ``shift``
==========================  ====================================================  ==============  ==============

The netlist and the sign-off parasitics come from the sign-off run of the level, so
their names agree. ASAP7 has one extraction rule set, so the SS and FF files carry
the same parasitics and differ in name only. The flow's extraction is kept under its
own name, because it is not the extraction that sign-off judged.

The timing models are written with ``write_timing_model`` from the routed database
and the flow's extraction, one corner per session, from the functional SDC without a
driving cell. The top's models are written the same way by ``make handoff``, with
the partitions' models inside. A model gives the arcs between the ports of its level
and has no view of the paths inside it, so flat timing of the integrated chip needs
the netlists and parasitics of every level.

3. Clock Arrival
================

Every port budget of the block counts from one clock arrival per corner, agreed with
the PCS and the client fabric (Manaslu-FES Specification, section 12.3). The PCS and
client fabric registers that face the ports must be clocked at the same arrival,
because a difference between the two sides moves straight into one side's budget
(Manaslu-FES Integration Notes, section 4). The agreed figures are listed in the
following table.

======  =======================================================  ===========
Corner  Arrival at the registers that face the ports             Tolerance
======  =======================================================  ===========
SS      520 ps after the ``clk`` port                            15 ps
FF      352.0 ps after the ``clk`` port (run R19)                10.0 ps
======  =======================================================  ===========

The SS figure is the design's target, to which the tree is built. The FF figure is the
mean register arrival of the signed-off tree at FF, and its tolerance is the SS
tolerance scaled by the ratio of the FF and SS mean arrivals (15 x 352.0 / 527.7 in
run R19). ``clock_report.txt`` derives the FF arrival and its tolerance again from the
layouts handed off, and its figures are the ones that apply to them.

``clock_report.txt`` gives the insertion delay from ``clk`` to every flop against its
cap of 590 ps, the skew through the hierarchy against 100 ps, the mean register
arrival and the match of the four ``fes_phy`` clock pins, at SS and FF, for each level
and flat, and the agreed arrival at both corners. It is written by
``checks/clock_report.py`` from the reports of ``checks/clock_tree.py`` on the
handed-off netlists and parasitics.

4. Integration Requirements
===========================

The block needs the following from the chip:

- ``clk`` must be frequency-locked to the transmit clocks of all four PHYs, at the
  ratio that the transmit pace sets (409,575/557,056 by default, Manaslu-FES
  Integration Notes, section 2). No backpressure reaches the transmit sequencer from
  the PCS, so a clock that is only within a ppm tolerance fills or drains the PCS
  FIFO within milliseconds. Where ``clk`` is locked at another ratio, the pace is set
  to match it while transmit is disabled.
- The PCS delivers and takes its blocks on ``clk``, with any crossing from its own
  clocks on its side of the ports. Only APB crosses inside the block.
- The PHY and client registers that face the ports are clocked at the arrival of
  Section 3, and the port budgets of the specification (PHY 330 ps, client 425 ps,
  APB 5 ns on ``apb_clk``) are met outside.
- The chip's supply reaches the block's grid on M8 and M9, and the chip's own IR drop
  up to that grid belongs to the chip's budget.

5. Manifest
===========

``MANIFEST`` records the commit of the checkout, whether tracked files differed from
it, the run name, the build folder, and for each level the sign-off run that the
files come from: the checksum of its ``report.json``, its verdict line and the
version of the sign-off command. It then lists every handed-off file with its
SHA-256, its size and its source. Where the sign-off run read a file (the GDS, the
SDC and the partition views) and recorded its checksum, the manifest marks the file
``judged`` when the checksums agree and ``DIFFERS`` when they do not. The netlist and
the sign-off parasitics are marked ``output``, because the run wrote them. Every
path in the manifest is relative to the repository root (``build`` for the build
folder), so the manifest reads the same from any checkout.

``checks/handoff_manifest.py check`` compares a hand-off folder with its manifest.
It fails on a missing or extra file, a changed checksum, another commit, a source
that has changed or gone since the hand-off, a sign-off report that now belongs to
another run, and a file that is not the one that sign-off judged. ``make handoff``
runs it last.

6. Known Limits
===============

The SRAM (``fakeram7_256x34``) has a typical timing model only. It is read at every
corner with a 10% derate, so every figure that rests on it is an estimate. This
covers the ``fes_phy`` timing models wherever an arc passes an SRAM, the SRAM clock
pin arrivals in the clock report, flat paths that start or end at an SRAM, and the
1.5 mW per SRAM taken for IR drop and power.

The top's timing models and abstract are written from the flow's own extraction,
because the sign-off command extracts the top but writes no views. Its SS and FF
models rest on one set of parasitics, as the partitions' models do.

Both partitions are signed off (SIGNOFF PASS). The top is at SIGNOFF OPEN on one item
of the sign-off command's ``port_buffers`` check, listed in ``signoff/pending`` as a
fault of the command (``tool:``): it reads each partition as its timing view and counts
the 2,248 PHY and client ports that run straight onto partition pins as having no
buffer. The project's own ``checks/port_stubs.tcl`` stands in for it and passes
(Manaslu-FES Specification, section 11.7). The verdict line of each level's sign-off run
is recorded in the manifest, so the hand-off carries that open item with it.

Every partition port is within its budget at SS and FF (``make budgets`` on run R19);
the reset into ``fes_phy``, whose 200 ps budget is the smallest, arrives 149.8 ps after the partitions' mean
register arrival at SS against 200 ps. Every level holds spare cells
for metal-only fixes (Manaslu-FES Specification, section 11.9), listed with their
places in ``spare_report.txt`` of the release.
