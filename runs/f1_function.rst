#########################################
Run F1: Testbenches, Coverage and Mutants
#########################################

1. What Was Run
===============

``signoff run signoff/LEVEL.toml --only lock,design,bench`` and then
``--only coverage,mutants`` on every level, at the commit that added the system
testbench (``fes_tb``) and the APB start fix. The RTL of the whole design was
simulated with Verilator; no netlist was simulated.

2. Results
==========

The results of every level are listed below.

=========  ==========  ========  ========  ==============  ==========================
Level      Bench runs  Coverage  Mutants   Mutant time     Survivors (all / control)
=========  ==========  ========  ========  ==============  ==========================
fes_phy    9 of 9      pass      pass      102 s (4 jobs)  1 / 2
fes_map    6 of 6      pass      pass      225 s (4 jobs)  4 / 6
fes_top    11 of 11    pass      pass      563 s (4 jobs)  4 / 5
=========  ==========  ========  ========  ==============  ==========================

The workload run of ``fes_tb`` printed these figures:

::

   bench_tx_blocks_per_cycle=7.9938 bench_rx_blocks_per_cycle=7.9944
   bench_bus_rx_cycles=3 bench_bus_tx_cycles=3 bench_bus_spread_cycles=0

3. Failures Found and Fixed
===========================

Two runs failed on the RTL before they passed, and each failure led to an RTL
change, not to a change of the test.

- ``fes_phy_tb +test=reset``: a frame start in the first cycle after reset locked one
  frame late, because the rounds and period registers were reset to 0. They now load
  from their static input in every cycle, through reset too.
- ``fes_tb +test=resets``: an APB access set up in the first cycle after
  ``apb_rst_n`` rose never completed, because the slave was still held in reset by
  its synchronizer and only started on a setup phase. It now also starts from an
  access phase that has not completed.

4. Survivors
============

The surviving mutants fall into three groups. The counter high bytes (bits 32 to 39)
and the saturation of the 32-bit event counters cannot be reached in a short run.
Reads of the counters of every client, and multiframe-lock errors on every instance
at the top, can be reached, and the testbenches are being extended for them. The
inverted clock of one mapper counter gate (a top-level survivor) has not been
analysed yet. Gate-level simulation was not run.
