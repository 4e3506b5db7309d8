..
   ===========================================================================
   runs.rst : table of implementation runs
   ===========================================================================

=====================
Bremen-NHR run table
=====================

Each run that decided something is listed in the following table, with the
commit of the sources it ran on. WNS and TNS are setup at the slow corner,
hold is the worst hold slack over both corners, overflow is what global
routing left before detailed routing, DRC is the router's violation count,
and area is the core with its utilization. A dash means that the run did not
reach the stage that gives the figure. Each run has a short record beside
this file.

==== ============== ======== ================= ========= ======== ========= ========= ====== =========================
Run  Level          Commit   Stage reached     WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC    Area (um2), utilization
==== ============== ======== ================= ========= ======== ========= ========= ====== =========================
r01  all levels     347a2a5  synthesis         -51.6     -217.9   --        --        --     6,444 cells and SRAMs
r02  nhr_part_south 773fd71  placement         +72.0     0        -9.8      --        --     12,157, 58.9%
r03  nhr_part_west  773fd71  placement         +44.3     0        -10.0     --        --     12,140, 59.1%
r04  nhr_top        347a2a5  placement         -82.9     -714     --        --        --     174,756, stand-in blocks
r05  nhr_part_south a4613cb  global route      +40.9     0        --        failed    --     13,526, 53.0%
r06  nhr_part_south a4613cb  detailed route    +25.2     0        +9.1      103       0      13,526, 55.3%
r07  nhr_part_west  a4613cb  detailed route    +31.0     0        +9.3      75        0      13,554, 55.5%
r08  nhr_part_south a4613cb  sign-off, whole   +25.5     0        +9.5      --        0      13,526, sign-off FAIL
r09  nhr_top        16c8d4d  placement         +58.2     0        +5.7      --        --     172,007, 36.7%
r10  nhr_part_south 6dbe1e5  global route      --        --       --        19 edges  --     13,526, 53.6%
r11  nhr_part_west  6dbe1e5  global route      --        --       --        376       --     13,554, 53.8%
r12  nhr_part_south ef397c0  detailed route    +15.9     0        +6.6      0         0      13,526, 55.3%
r13  nhr_part_west  ef397c0  change stage      +10.3     0        +12.3     0         0      13,554, 55.6%
r14  nhr_part_south ef397c0  sign-off, whole   +24.0     0        +2.5      0         0      13,526, sign-off FAIL
r15  nhr_part_south 18b6ba5  sign-off, whole   +29.9     0        +3.6      0         0      13,526, SIGNOFF PASS
r16  nhr_part_west  18b6ba5  sign-off, whole   --        --       --        0         0      13,554, sign-off FAIL
r17  nhr_part_west  fbbd9ed  sign-off, whole   +14.6     0        +9.6      0         0      13,554, SIGNOFF PASS
r18  nhr_top        d1fa270  detailed route    +24.2     0        +2.4      0         0      171,988, 36.8%
r19  nhr_top        aaf2642  change stage      +4.1      0        +2.4      0         0      171,988, 36.8%
r20  nhr_top        aaf2642  sign-off, stopped +3.9      0        +0.1      0         --     171,988, not signed off
r21  nhr_part_south 27269bf  sign-off, whole   +29.9     0        +3.6      0         0      13,526, SIGNOFF PASS
r21  nhr_part_west  27269bf  sign-off, whole   +14.6     0        +9.6      0         0      13,554, SIGNOFF PASS
r21  nhr_top        a5e7324  change stage      +2.5      0        +3.3      1 track   0      171,988, 36.8%
r22  nhr_top        a5e7324  sign-off, whole   +7.4      0        +5.5      1 track   54,126 171,988, sign-off FAIL
r23  nhr_top        a5e7324  drop analyses     --        --       --        --        --     171,988, drop model found
r24  nhr_part_south 9618903  sign-off, whole   +29.9     0        +3.6      0         0      13,526, SIGNOFF PASS
r24  nhr_part_west  a704499  sign-off, whole   +14.6     0        +9.6      0         0      13,554, SIGNOFF PASS
r24  nhr_top        a704499  sign-off, whole   +7.4      0        +5.5      1 track   1      171,988, sign-off OPEN
r25  all levels     a5e7324  final netlist sim --        --       --        --        --     171,988, bench PASS
r26  nhr_top        511657c  change stage      +3.9      0        +5.7      0         0      171,988, 36.8%, not signed off
r27  nhr_part_south cd0d9a5  sign-off, whole   +29.9     0        +3.6      0         0      13,526, SIGNOFF PASS
r27  nhr_part_west  cd0d9a5  sign-off, whole   +14.6     0        +9.6      0         0      13,554, SIGNOFF PASS
r27  nhr_top        cd0d9a5  sign-off, whole   +5.0      0        +5.6      0         0      171,988, sign-off FAIL
r28  nhr_top        8063687  sign-off, release +5.0      0        +5.6      0         0      171,988, FAIL on tool row
r29  nhr_top        ac77920  drop check alone  --        --       --        --        --     171,988, tool row again
r30  nhr_part_south 32407a9  sign-off, whole   +29.9     0        +3.6      0         0      13,526, SIGNOFF PASS
r30  nhr_part_west  32407a9  sign-off, whole   +14.6     0        +9.6      0         0      13,554, SIGNOFF PASS
r30  nhr_top        32407a9  sign-off, whole   +5.0      0        +5.6      0         0      171,988, SIGNOFF OPEN
r31  nhr_part_south ca7607c  sign-off, whole   +29.9     0        +3.6      0         0      13,526, SIGNOFF PASS
r31  nhr_part_west  ca7607c  sign-off, whole   +14.6     0        +9.6      0         0      13,554, SIGNOFF PASS
r31  nhr_top        ca7607c  function checks   --        --       --        --        --     171,988, 6 passed
r31  nhr_part_south f1f6356  sign-off, release +29.9     0        +3.6      0         0      13,526, SIGNOFF PASS
r31  nhr_part_west  f1f6356  sign-off, release +14.6     0        +9.6      0         0      13,554, SIGNOFF PASS
r32  nhr_part_south 29b32cf  views and bench   --        --       --        --        --     13,526, views in order
r32  nhr_part_west  29b32cf  views and bench   --        --       --        --        --     13,554, views in order
r32  nhr_top        f1f6356  drop check alone  --        --       --        --        --     171,988, tool row again
r33  nhr_part_south 29b32cf  sign-off, whole   +29.9     0        +3.6      0         0      13,526, SIGNOFF PASS
r33  nhr_part_west  29b32cf  sign-off, whole   +14.6     0        +9.6      0         0      13,554, SIGNOFF PASS
r33  nhr_top        29b32cf  sign-off, whole   +5.0      0        +5.6      0         0      171,988, SIGNOFF OPEN
r33  nhr_part_south 29b32cf  sign-off, release +29.9     0        +3.6      0         0      13,526, SIGNOFF PASS
r33  nhr_part_west  29b32cf  sign-off, release +14.6     0        +9.6      0         0      13,554, SIGNOFF PASS
r34  nhr_top        1e75a6f  slack alone       -5.1      -5.1     +1.9      0         0      171,988, cells twice
r34  nhr_top        4c18fdd  slack alone       +12.1     0        +1.9      0         0      171,988, one set a pin
r35  nhr_part_south 4c18fdd  sign-off, whole   +29.9     0        +3.6      0         0      13,526, SIGNOFF PASS
r35  nhr_part_west  4c18fdd  sign-off, whole   +14.6     0        +9.6      0         0      13,554, SIGNOFF PASS
r35  nhr_top        4c18fdd  sign-off, whole   +12.1     0        +1.9      0         2      171,988, FAIL on V2.S.2
r36  nhr_top        a43ab42  slack alone       +7.6      0        +5.3      0         0      171,988, edge bands
r36  nhr_part_south a43ab42  sign-off, whole   +29.9     0        +3.6      0         0      13,526, SIGNOFF PASS
r36  nhr_part_west  a43ab42  sign-off, whole   +14.6     0        +9.6      0         0      13,554, SIGNOFF PASS
r36  nhr_top        a43ab42  sign-off, whole   +7.6      0        +5.3      0         0      171,988, SIGNOFF OPEN
r36  nhr_part_south a43ab42  sign-off, release +29.9     0        +3.6      0         0      13,526, SIGNOFF PASS
r36  nhr_part_west  a43ab42  sign-off, release +14.6     0        +9.6      0         0      13,554, SIGNOFF PASS
r37  nhr_top        a43ab42  DRC, seed 2       --        --       --        --        0      171,988, second sample
r38  nhr_part_south ef5d3c9  sign-off, whole   +29.9     0        +3.6      0         0      13,526, FAIL on record
r38  nhr_part_west  ef5d3c9  sign-off, whole   +14.6     0        +9.6      0         0      13,554, FAIL on record
r38  nhr_top        ef5d3c9  drop check alone  --        --       --        --        --     171,988, VDD 1.92%
r39  nhr_part_south 3e17f1a  sign-off, whole   +24.1     0        +5.3      0         0      13,526, trial, pins 2.7 um
r39  nhr_part_west  3e17f1a  sign-off, whole   +4.6      0        +10.0     0         0      13,554, trial, pins 2.7 um
r39  nhr_top        3e17f1a  drop check alone  --        --       --        --        --     171,988, VDD 1.47%
r40  nhr_part_south e2d23c6  sign-off, whole   +24.1     0        +5.3      0         0      13,526, SIGNOFF PASS
r40  nhr_part_west  e2d23c6  sign-off, whole   +4.6      0        +10.0     0         0      13,554, SIGNOFF PASS
r40  nhr_top        e2d23c6  sign-off, whole   +18.3     0        +4.2      0         0      171,988, SIGNOFF PASS
r40  nhr_part_south e2d23c6  sign-off, release +24.1     0        +5.3      0         0      13,526, SIGNOFF PASS
r40  nhr_part_west  e2d23c6  sign-off, release +4.6      0        +10.0     0         0      13,554, SIGNOFF PASS
r40  nhr_top        e2d23c6  sign-off, release +18.3     0        +4.2      0         0      171,988, SIGNOFF PASS
r41  nhr_top        e2d23c6  DRC, seed 2       --        --       --        --        0      171,988, second sample
r42  nhr_part_south ec59ccb  change stage      +25.2     0        +6.5      0         0      13,526, 55.3%
r42  nhr_part_west  ec59ccb  global route      --        --       --        1 track   --     13,554, pin row to 64 um
r42  nhr_part_west  eec2114  change stage      +18.2     0        +10.1     0         0      13,554, 55.7%
r43  nhr_top        eec2114  route, layout 1   -77.7     -305     -17.9     0         0      171,988, scan at elbow
r43  nhr_top        eec2114  change, layout 2  +57.8     0        -27.0     4 edges   --     171,988, scan at elbow
r43  nhr_top        eec2114  change, layout 3  -107.4    -3,781   +4.2      0         0      171,988, scan at elbow
r43  nhr_top        eec2114  change, layout 4b -25.7     -60      +3.0      0         0      171,988, scan at elbow
r44  nhr_part_south 0b39a6c  sign-off, whole   +30.4     0        +8.2      0         0      13,526, SIGNOFF PASS
r44  nhr_part_west  0b39a6c  sign-off, whole   +23.5     0        +6.5      0         0      13,554, SIGNOFF PASS
r44  nhr_top        0b39a6c  sign-off, whole   +61.6     0        +4.4      0         0      171,988, SIGNOFF PASS
r44  nhr_part_south 0b39a6c  sign-off, release +30.4     0        +8.2      0         0      13,526, SIGNOFF PASS
r44  nhr_part_west  0b39a6c  sign-off, release +23.5     0        +6.5      0         0      13,554, SIGNOFF PASS
r44  nhr_top        0b39a6c  sign-off, release +61.6     0        +4.4      0         0      171,988, SIGNOFF PASS
r45  nhr_part_south cca4f37  sign-off, whole   +30.4     0        +8.2      0         0      13,526, SIGNOFF PASS
r45  nhr_part_west  cca4f37  sign-off, whole   +23.5     0        +6.5      0         0      13,554, SIGNOFF PASS
r45  nhr_top        cca4f37  sign-off, whole   +61.6     0        +4.4      0         0      171,988, SIGNOFF PASS
r45  nhr_top        cca4f37  sign-off, release +61.6     0        +4.4      0         0      171,988, SIGNOFF PASS
==== ============== ======== ================= ========= ======== ========= ========= ====== =========================
