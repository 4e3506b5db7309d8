..
   ===========================================================================
   r25_final_netlist_sim.rst : testbench on the final netlists of all levels
   ===========================================================================

==================================================
r25 Testbench on the final netlists of all levels
==================================================

Sign-off's gate-level simulation check runs the testbench on one level's
netlist at a time: the top's final netlist with the partitions as RTL, and
each partition's final netlist inside the top's RTL. This run put the
three final netlists together and read from them the rate, the latency and
the BIST results that the Bremen-NHR block specification asks for in
sections 10 and 12.

1 Netlists and set-up
=====================

The new target ``make final-sim-nhr_top`` (``mk/final_sim.mk``) writes a
file list with ``scripts/final_sim.py`` in the way of the scan shift
simulation: the kit's cell models with a run-time copy for the L flavour,
the fill and tap cells as empty modules, the SRAM models of ``models/``,
both partitions' final netlists, the top's final netlist, the package and
the testbench files of the design description. Each test takes its
plusargs from the design description, so the fault pattern is the one that
sign-off runs. The netlists read are given in the following table.

=========================================  ========================  =============
Netlist                                    Layout                    SHA-256
=========================================  ========================  =============
``build/nhr_top/final.v``                  r21, commit a5e7324       cf34b4522948
``build/nhr_part_south/final.v``           r15, again in r21         97864dd801bf
``build/nhr_part_west/final.v``            r17, again in r21         194efd011c83
=========================================  ========================  =============

The testbench and RTL package are those of commit 00123f4. The simulation
runs in four states from X, with the cell models' specify blocks off. The
testbench holds ``rst_n`` low for four edges and waits for the clear pass
before any check, and every run below passed from X, so the target needs
no two-state start.

2 Speed
=======

The simulator reads and elaborates the three netlists (1.69 million fill
and tap instances in the top alone) in 3.6 to 4.3 s. A workload run
alone took 6.2 s for 2,209 ns of simulated time and a clean BIST run
9.1 s for 18,732 ns, so the simulation itself runs at about 1 us of
simulated time per wall second under traffic and faster while the test
access port shifts. The full workload is therefore run, and no run was
shortened.

3 Results
=========

The target ran the three runs at once, in 12 s in all, and ended as
follows::

   workload     FIGURE latency_cycles 14
   workload     FIGURE lookups_per_pipe_cycle 1.000
   workload     BENCH PASS
   workload     wall 8 s
   bist         INFO BIST_STATUS 0842108421
   bist         INFO BIST_STATUS 0842108421
   bist         FIGURE latency_cycles 14
   bist         BENCH PASS
   bist         wall 10 s
   bist_fault   INFO BIST_STATUS 9eef37ace3
   bist_fault   FIGURE latency_cycles 14
   bist_fault   BENCH PASS
   bist_fault   wall 9 s
   FINAL-SIM PASS: 3 runs

The workload's window of 1,024 cycles held 8,192 header words over the
eight pipes (``INFO window of 1024 cycles: 8192 header words, 6709 without
exception``). At 1.06 GHz that is 8.48 G lookups/s for the block. The
results are summarized in the following table.

===========  ===============================  ==========  =====================================  ======
Run          Requirement                      Result      Reading                                Wall
===========  ===============================  ==========  =====================================  ======
workload     one descriptor a cycle a pipe    BENCH PASS  1.000 lookups per pipe cycle           8 s
workload     latency at most 16 cycles        BENCH PASS  14 cycles                              8 s
bist         clean memories pass              BENCH PASS  0x0842108421, done in every pipe       10 s
bist_fault   one faulty SRAM flagged a pipe   BENCH PASS  0x9eef37ace3, tables 0 to 6 and 4      9 s
===========  ===============================  ==========  =====================================  ======

The testbench compares both BIST_STATUS reads with its model, and the
fault run's read has done and fail set in every pipe with the faulted
table named in each. The other eight bench runs of the design description
(config, spacing, template_live, exceptions, collision, reset, trst, scan)
went through the same target in a scratch folder and passed, each with
``FIGURE latency_cycles 14``, in 6 to 10 s. A workload run with seed 2 also
passed with a rate of 1.000 and a latency of 14.

4 Failure on bad inputs
=======================

The target was shown to fail on the bad inputs listed in the following
table, each run in a scratch folder.

=====================================================  ==========================================  =================
Bad input                                              What the runs printed                       Target
=====================================================  ==========================================  =================
south netlist copy, VNI SRAM ``rd_out[0]`` tied low    BENCH FAIL in all three runs, BIST_STATUS   FINAL-SIM FAIL
                                                       0x0842318c63 (fail, table 0, pipes 0 to 4)
fault pattern naming ``u_groups`` in pipe 7            ``TAP BIST_STATUS read 0000000eef37ace3,    FINAL-SIM FAIL
                                                       expected 0000009eef37ace3``, BENCH FAIL
logs with a FIGURE line and a BENCH line removed, and  one FAIL line for each                      FINAL-SIM FAIL
an exit status of 1
figures edited to 0.998 and 17 cycles                  under 1.0, over 16                          FINAL-SIM FAIL
top netlist path that does not exist                   ``FINAL-SIM-FAIL: ... does not exist``      make error
=====================================================  ==========================================  =================

5 Two-state starts and what was not run
========================================

The target does not take a two-state start. By hand, the top's netlist was
also started two-state, which runs at about 2.5 ns of simulated time per
wall second. The seeds are those of the random start, and the testbench's
own seed was 1 in every run. The results are given in the following table.

===========  ======================  ==========  ================================  =======
Run          Start of the top        Result      Reading                           Wall
===========  ======================  ==========  ================================  =======
workload     random, seed 1          BENCH PASS  1.000 per pipe cycle, 14 cycles   868 s
workload     random, seed 2          BENCH PASS  1.000 per pipe cycle, 14 cycles   851 s
workload     all ones                BENCH PASS  1.000 per pipe cycle, 14 cycles   839 s
bist_fault   random, seed 1          BENCH PASS  0x9eef37ace3                      2,668 s
===========  ======================  ==========  ================================  =======

The clean BIST run (18.7 us) would take about two hours at that pace, so
its two-state starts from seed 1 and from all ones were stopped after 17
minutes and are not checked, nor is the fault run from all ones. No timing
was simulated, since the cell models' specify blocks are off, and the SRAM
models have no timing of their own.
