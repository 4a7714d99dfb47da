###########################################################
Run R7: Incremental ECO, Partitions Signed Off, Top Rebuilt
###########################################################

1. What Was Run
===============

Run R6 left both partitions routed and signed off with a few misses, all of them from
the ECO stage, which removed every signal wire and routed the whole design again after
its repairs. Run R7 starts from the same routed databases (``6_1_route.odb`` of run
R6, flow of commit 8aa498c up to detailed route) and changes only the ECO stage
(``flow/scripts/eco.tcl``, commits 23bd6dd to 31750e0), seven threads a stage unless
said otherwise.

The cause was found in three trials on the routed ``fes_phy``, each a first pass of
the detailed router on the database as routed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Violations after the first pass
   * - Five wires removed, router run at once
     - 1
   * - Five wires removed inside an incremental global route, router run
     - 1 (no guide of another net changed)
   * - ``extract_parasitics`` run first, five wires removed, router run
     - 449,609 at 70% of the pass (stopped)
   * - Whole ECO with repairs and extraction in the session
     - 674,636 (stopped)

The detailed router keeps nets that arrive with wiring and routes only the others in
its first passes, but once ``extract_parasitics`` has run in the session it reads every
kept wire as broken. The ECO therefore extracts in a session of its own
(``flow/scripts/extract.tcl``) on a written copy of its database and reads the SPEF
back. A round of the ECO now:

- starts an incremental global route, repairs slew and capacitance (20 ps margins),
  setup (10 ps margin) and hold (8 ps margin) on the extraction;
- puts repeaters on long single-load wires of the paths still within the setup margin
  (at most 70 um apart, on the straight line from driver to load);
- legalizes only new and resized cells, removes the wires of every net on a changed
  cell and routes those nets alone, with every other clock net held as fixed metal
  (``FIXED`` wire type): in a trial without that, the router's marker repair rerouted
  one clock leaf net that the round had not touched;
- checks that every untouched clock net kept its wiring shape for shape and that every
  rerouted net has wiring, extracts, and stops when setup, hold, slew and capacitance
  are met, after at most three rounds.

At the top, the first round also matches the clock on the extraction (section 4).

2. Partitions
=============

.. list-table::
   :header-rows: 1

   * - Level
     - Cells changed
     - Nets rerouted
     - Clock nets kept
     - Setup at SS (ps), before / after
     - Hold at FF (ps), after
     - ECO time
   * - ``fes_phy``
     - 137
     - 331 (20 clock)
     - 379
     - -21.2 / +7.6
     - +6.1
     - about 20 min
   * - ``fes_map``
     - 24 (2 repeaters)
     - 46
     - 936
     - -4.8 / +3.3
     - +8.0
     - about 23 min

One round sufficed at both levels. In ``fes_map`` the last miss was a scan chain's last
register, 200 um from its ``scan_out[5]`` port on the west edge, on one wire of 167 um
after a BUFx16f (66 ps of wire delay), which ``repair_timing`` had left whole; two
repeaters took it from -4.3 ps to met. ``fes_phy`` has no path for the repeaters, and its
ECO with them gave the same DEF and netlist to the byte as without.

Sign-off, one whole ``signoff run`` a level with ``--record`` (not ``make signoff``).
Both levels first passed on the flow of commits 23bd6dd (``fes_phy``) and 9d896a4
(``fes_map``). The ECO was changed after that for the top (commits e057270 to
31750e0); on that flow ``fes_phy``'s ECO, run again at four threads, gave the same
DEF and netlist to the byte, and ``fes_map``'s, at five threads, gave +3.4 ps where
the first had +3.3 ps at its extraction. Both were signed off again on it, with the
same verdicts and figures as the first runs (``fes_map``'s wire 260,387 um against
260,389 um)::

   SIGNOFF PASS fes_phy: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS fes_map: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Worst paths and figures from those runs (``report.json``):

.. list-table::
   :header-rows: 1

   * - Item
     - ``fes_phy``
     - ``fes_map``
   * - Setup at SS
     - +8.0 ps, ``bus_tx[90]`` to ``u_tx_overhead.tx_word[90]``
     - +3.4 ps, ``scan_in[0]`` to ``u_reset_pin.rst_n`` (SI)
   * - Output setup at SS
     - +9.0 ps, ``u_dsk_read.bus_rx[100]`` to ``bus_rx[100]``
     - +6.0 ps, ``u_txb.count[21]`` to ``scan_out[5]``
   * - Hold at FF
     - +4.7 ps, ``scan_in[3]`` to ``u_regs.reg_rdata[11]`` (SI)
     - +8.1 ps, ``count[0]`` to ``u_regs.group_word[1][0]`` (SI)
   * - Slew at SS
     - 0 pins over, worst 0.307 ns
     - 0 pins over, worst 0.243 ns
   * - Port register skew at SS
     - 19.9 ps (limit 47.05 ps), 923 port registers
     - 14.7 ps, 2,380 port registers
   * - Clock arrival, mean (sign-off SDC)
     - 186.6 ps at SS, 126.4 ps at FF
     - 287.5 ps at SS, 176.7 ps at FF
   * - Routing, DRC, LVS
     - 0 opens, 0 shorts, 0 router violations
     - 0 opens, 0 shorts, 0 router violations
   * - Power (TT)
     - 48.2 mW (SRAM share is an estimate)
     - 21.6 mW

Paths that touch the SRAM rest on its typical-only model and are estimates.

Routed layouts:

.. image:: img/fes_phy_route_r7.png
.. image:: img/fes_map_route_r7.png

3. Partition Trees as the Top Sees Them
=======================================

The sign-off SDC drives every input, ``clk`` included, from a BUFx2. ``fes_map``'s clock
port on its west edge drives 19.5 fF (its root buffer 116 um away and a delay buffer),
where that BUFx2 alone takes 84 ps with a 162 ps slew, and the top's clock buffer far
less. The top's tree now reads each partition's mean register arrival from its timing
view (``views.tcl``, one corner a session, 20 ps input slew, no driving cell):

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off SDC (BUFx2), SS
     - Timing view, SS
     - Timing view, FF
   * - ``fes_phy``
     - 186.6 ps
     - 175.3 ps
     - 122.3 ps
   * - ``fes_map``
     - 287.5 ps
     - 223.3 ps
     - 156.4 ps

The 101 ps between the two trees that run R6 reported for the top was thus 48 ps.

4. Top Rebuild (stopped at global route)
========================================

The top was rebuilt on these partitions with the flow of commits e057270 to 31750e0
(eight threads a stage) and stopped in its global-route stage at landing, so it has no
new layout, sign-off or flat timing; its figures stay those of runs S2 and R4.

Clock at SS on global-route parasitics (``clock_top.tcl`` at the clock tree stage,
``clock_match.tcl`` at global route), against the targets of 520 ps less each
partition's view (PHY pins 344.7 ps, mapper pin 296.7 ps):

.. list-table::
   :header-rows: 1

   * - Point
     - PHY pins (ps)
     - Mapper pin (ps)
     - Common trunk (ps)
     - Top registers (ps)
   * - Clock tree stage, before its delay buffers
     - 353.7, 360.2, 297.8, 297.4
     - 286.7
     - 173.5
     - 540.8
   * - Global route, before levelling
     - 313.6, 315.9, 312.5, 311.9
     - 269.5
     - 193.6
     - 519.9
   * - Global route, one delay buffer on each partition branch
     - 330.7, 331.4, 341.5, 328.4
     - 281.0
     - 215.5
     - 520.5

The clock tree stage's own global route read the PHY pins 63 ps apart, where the
stage after it read them within 4 ps; after the levelling buffers were routed
incrementally the pins were 13.1 ps apart. Matching therefore waits for the
extraction, as the ECO's first round now does.

What stopped the stage, in order:

- ``DPL-0036``: two repeaters of a net between partition pins placed over a
  partition, beyond the legalizer's reach of 27 um (reach now 90 um at the top);
- a crash in ``Opendp::pointOffMacro`` inside ``insert_buffer -location`` (the
  legalizer is now set up first);
- the hold repair on global-route parasitics, which had not finished its first pass
  over 520 endpoints (-20.0 ps) after 15 minutes (now left to the ECO);
- the setup repair, which reported -1,286.8 ps at ``u_regs.pace_num[16]`` (a register
  behind the top's clock gate ``u_regs.u_config_gate``) on 250 endpoints at its first
  pass and had not ended after 30 minutes, where a separate session with the same
  placement, global route and ``repair_design`` read that path at -0.5 ps with
  ``report_checks``. The cause was not found; it is the first thing to read in the
  next run.

Also read on the way: a scan chain of the top ends on ``u_reset.g_station[3]``, 350
um from its ``scan_out[24]`` port on the west edge, whose net took 633 ps of wire
delay and 1.9 ns of slew on global-route parasitics (-146.1 ps). The ECO's repeaters
now serve such a leg to an output port.
