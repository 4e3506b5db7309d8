..
   ===========================================================================
   r31_partition_bench.rst : the partition bench and its mutant results
   ===========================================================================

=====================================
r31 Partition bench
=====================================

Three control mutants of each partition survived the top-level bench in
r27, because no port of the top shows them:

* 107, ``rtl/nhr_table_walk.sv`` line 112, every SRAM's chip enable held
  on while its lookup leg is idle;
* 108, the same line, the MAC rewrite SRAM's chip enable held on;
* 109, ``rtl/nhr_cfg_slave.sv`` line 203, ``cfg_rsp_valid`` inverted. The
  top gathers the pipes' responses with an OR of their data, which are 0
  outside a response, so the top's reply does not change.

The sign-off command's bench rules do not let a bench reach inside the
design, so each partition got a bench of its own, with the partition as
its top, declared as an extra bench in its sign-off configuration
(``tb/nhr_part_bench.sv``, ``tb/nhr_part_south_tb.sv``,
``tb/nhr_part_west_tb.sv``). The interface specification now states what
these checks read: section 7.4 gives the edges at which a pipe enables each
SRAM, and section 11 the cycle of ``cfg_rsp_valid`` and that its data are
0 outside it. The bench has two runs:

* ``+test=response`` writes each of tables 0 to 7 naming this pipe,
  another pipe and every pipe, reads them back and reads the counter, with
  a descriptor in one command slot and then random lookups and commands.
  It checks ``cfg_rsp_valid`` and ``cfg_rsp_data`` in every cycle, and the
  header word's valid timing and the collision and kind status words.
* ``+test=idle +sram_quiet=600:900`` stops lookups and commands 16 edges
  before edge 600 and sends none until edge 900. The SRAM models count the
  edges of their own clock and report any chip enable inside the window,
  so the check works alike on RTL and on netlists.

Applied by hand to a copy of the RTL, each mutant failed its run on both
partitions: 109 with ``MISMATCH edge 4: cfg_rsp_valid 1 ... expected 0``,
107 and 108 with the model's error, for example::

   %Error: fakeram7_128x64.sv:104: Assertion failed in nhr_part_south_tb.dut.u_pipe.u_table_walk.u_rewrite.u_macro: ... chip enable at clock edge 600, inside +sram_quiet

Both runs together take about 0.03 s of simulation.

The sign-off command ran the new bench with the mutants and coverage
checks, alone at commit a75adbc and in whole runs of both partitions at
commit ca7607c on the build of r30, one after the other with 14 cores. The
whole runs ended as follows::

   PASS  mutants      2 of 2 items passed, 727 s
           note: survivor 97 (control): rtl/nhr_cfg_slave.sv:161: bit 0 of a constant inverted in '4'd5: begin', in the logic of u_pipe.u_cfg_slave.capture
   SIGNOFF PASS nhr_part_south: 30 passed; not applicable: frozen, antenna, levels, faults
           note: survivor 95 (control): rtl/nhr_pipe.sv:80: u_pipe.u_output_stage.pipe_zero stuck at 0
           note: survivor 97 (control): rtl/nhr_cfg_slave.sv:161: bit 0 of a constant inverted in '4'd5: begin', in the logic of u_pipe.u_cfg_slave.capture
   SIGNOFF PASS nhr_part_west: 30 passed; not applicable: frozen, antenna, levels, faults

Their record check found every figure equal to the one that r30 wrote. The
mutant results are given in the following table.

================  ===================  ===================  =======================
Level             r30, top bench       r31, with own bench  Control survivors, r31
================  ===================  ===================  =======================
nhr_part_south    30/30, 16/20         30/30, 19/20         97
nhr_part_west     30/30, 15/20         30/30, 18/20         95, 97
================  ===================  ===================  =======================

The command counts an extra bench only outside the release bars, so a
release run of a partition still scores the top-level bench alone. Both
partitions' release runs (``--release``) on the same build at commit
f1f6356 passed, with the top-level bench's survivors 97 and 107 to 109
in the south partition and 95, 97 and 107 to 109 in the west one::

   SIGNOFF PASS nhr_part_south: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nhr_part_west: 30 passed; not applicable: frozen, antenna, levels, faults

Both benches together cover 100% of each partition's lines and 99.2% of
its branches, as the top-level bench did alone.

The survivors are these, and no port or stated behaviour shows them:

* 97 (both partitions) makes the read data capture register load on every
  cycle of a read of tables 6 to 8, whose responses do not come from that
  register. Each read of tables 0 to 5 loads it again at its own address
  edge, after the command's table has changed, so no response differs.
* 95 (west) holds ``pipe_zero`` at 0, which the top ties to 0 in every
  west partition (pipes 5 to 7). The partition bench ties its pipe number
  to 6, as a west partition is placed.

The bench is weak in these places. The idle run checks one window of SRAM
enables, so an enable at a wrong edge during traffic is not caught, nor a
missing one (the functional runs catch a missing read). Header contents,
``cfg_req_data`` and the scan outputs are left to the top-level bench, and
pipe 0's configuration request and reply are not driven here.

The SRAM models' usage check acts only when ``+sram_quiet`` is given, so
the top-level bench and the gate simulations of r30 run as before. The
top's function checks ran again at commit ca7607c with the new models:
::

   PASS  bench        16 of 16 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  gatesim      24 of 24 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 338 s
           note: survivor 108 (control): rtl/nhr_cfg_slave.sv:161: the case match for '4'd5: begin' stuck at 1, in the logic of g_west[5].u_part.u_pipe.u_cfg_slave.capture
   PASS  macros       11 of 11 items passed, 710 s

Mutant 108 at the top is of the same kind as 97: it makes the capture
register load in the read of tables 6 to 8 at edge 8 of the slot. The
top's other checks were not run again, since nothing that they read
changed.

The four-state reset check, added to ``make signoff`` in commit ca7607c,
ran on the same commit (``make xcheck``)::

   INFO reset low at edge 3, high at edge 7, 755 edges checked
   BENCH PASS

It fails on a bad input: with the reset taken off the header valid
register in a copy of ``rtl/nhr_output_stage.sv``, it printed
``ERROR: tb/nhr_xcheck_tb.sv:91: hdr_valid[0] is x at clk edge 7`` and
``BENCH FAIL``.
