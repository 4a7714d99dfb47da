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

The first draw left 22 survivors. The testbenches were then extended, and ten of them
are now caught. The second draw on the same expressions gave the figures below.

=========  ========================  ========================  =================
Level      Mutants caught, first     Mutants caught, now       Survivors left
=========  ========================  ========================  =================
fes_phy    96.7% all, 90% control    100% all, 90% control     2
fes_map    86.7% all, 70% control    90% all, 80% control      7
fes_top    86.7% all, 75% control    93.3% all, 95% control    3
=========  ========================  ========================  =================

The twelve left cannot be shown by a short run from the ports. Nine need a counter
past 2^24 to 2^36 counts (the counter high bytes and their snapshot, the saturation of
the 32-bit event counters, the carry into the high half of the lock-loss counter).
One reset mutant in ``fes_phy`` is masked from the second cycle of any reset, since
the register reloads from a register that resets. At the top, one changes the
receive calendar lock for a single core cycle after a flip, which no APB write can
be placed on, and one makes a forwarded calendar write land half a cycle earlier,
inside the window that the specification allows. Gate-level simulation was not run.
