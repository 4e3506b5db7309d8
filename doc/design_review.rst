..
   ===========================================================================
   design_review.rst : Bremen-NHR architecture review findings
   ===========================================================================

=========================
Bremen-NHR design review
=========================

1 Review
========

The architecture was reviewed before any design work by reviewers who had no
part in it and were given only the requirements and the plan. Each looked for
one kind of failure across the whole design (ordinary operation, limits and
mode changes, or the budgets), worked concrete cases through it step by step
and recomputed its figures. Only faults that could be shown with a failing
case were reported. The plan was then fixed as the table says, and the
Bremen-NHR block specification describes the result. Later changes to the
architecture get the same review.

Rows R1 to R15 are the findings of that review. Rows C1 to C3 are further
cases that the Bremen-NHR interface specification settles. Rows D1 and D2
are faults of the design's own fixes, shown by failing cases after release
1.2, whose fixes change the architecture. Every row names
the testbench run (``nhr_tb +test=NAME``) or the flow check that covers it,
and, where a run records it, the run in which it last passed. Every
testbench run named with r27 passed on the RTL and on the synthesized and
final netlists in sign-off's bench and gate-level simulation checks, in the
whole sign-off runs of both partitions and of the top in r27. The
gate-level runs started from three random register states and from all
ones.

2 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 34 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A template took two packets on the 64-bit command data field, so descriptors between them used a half-written one.
     - serious
     - The command carries 113 data bits, the template and its valid bit, on 131 wires, so one packet writes it whole.
     - ``nhr_tb +test=template_live`` (r27)
   * - R2
     - A template read followed 8 slots later by a write returned the new value, because the top's copy changed at decode.
     - serious
     - All configuration state changes at a fixed edge of its slot (top t+12, pipes t+10, tables at their address edge).
     - ``nhr_tb +test=config`` (r27)
   * - R3
     - Up to four descriptors per pipe got a wrong checksum after a template write, because the checksum took the source
       address at t+7 and the header builder the rest at t+11.
     - serious
     - The template is selected at t+10 only, and its source address is added to the checksum after that edge.
     - ``nhr_tb +test=template_live`` (r27)
   * - R4
     - About 5,500 scan flops per partition, not 4,000, put an 84 x 158 um partition at 57% utilization, not 53%.
     - serious
     - The outline is derived from the register count (84 x 169 um, arms 183 um deep) and again from the first synthesis.
     - ``make utilization-nhr_top``, 53.6% and 53.8% placed (r20), passed again in r27
   * - R5
     - About 695 pins on the south partition's 84 um outer edge, with SRAMs blocking M5, left about 600 usable slots.
     - serious
     - Logic bands keep SRAMs and M5 straps out of the pin windows, and all but the 337 descriptor pins use the side edge.
     - floorplan check (``make check-floorplan-LEVEL``), no router violation in either partition (r27)
   * - R6
     - With only ``scan_en`` and one test mode pin, the SRAM bypass let a faulty memory pass BIST or let X into scan
       flops.
     - serious
     - A static ``scan_mode`` pin selects the bypass and the clock gates' test enable, and BIST runs with it at 0.
     - ``nhr_tb +test=bist_fault`` and ``nhr_tb +test=scan`` on the final netlists (r27)
   * - R7
     - A core reset alone zeroed the templates but kept the SRAM entries, so headers went out with a zero source address
       and UDP port, and entries never written since power-up read as valid.
     - serious
     - Template valid bits clear at reset, an invalid template gives an exception, and every pipe zeroes its SRAMs first.
     - ``nhr_tb +test=reset`` (r27)
   * - R8
     - An asynchronous ``rst_n`` reached the partitions with a cycle of uncertainty, so no first accepted cycle existed.
     - serious
     - ``rst_n`` is synchronous and passes the same three stages to every register, so reset takes effect at edge n+3 and
       the first descriptor is accepted at m+259.
     - ``nhr_tb +test=reset``, ``nhr_tb +test=trst`` (r27)
   * - R9
     - With ``scan_en`` held at 1 the timer passes no clock through a gate in test, so gated shift paths went untimed.
     - serious
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free, and only the sign-off mode SDCs set them.
     - sign-off timing in mode shift at the slow and fast corners (r27), ``make flat-timing-nhr_top`` in shift
       (r27)
   * - R10
     - A descriptor on pipe 3 in a write's slot won the SRAM port, so pipe 3 lost the write while the reply said done.
     - serious
     - In a configuration slot every pipe's pin mux selects the command (but in a pipe under BIST, row D1), the colliding
       descriptor gives an exception and is counted, and a read names one pipe.
     - ``nhr_tb +test=collision`` (r27)
   * - R11
     - Geneve with its option, a VLAN tag and the inner MAC needs a 68-byte prefix, and the 512-bit bus carries 64.
     - minor
     - No fix within the output format. The combination gives exception 0x8A, stated as a limit of the format.
     - ``nhr_tb +test=exceptions`` (r27)
   * - R12
     - The reply path uses exactly three register stages, and the spare edge t+13 cannot give it another.
     - minor
     - None needed yet. One more stage on either bus would make the latency 15, still within 16.
     - ``make flat-timing-nhr_top``, no miss in any mode (r27)
   * - R13
     - Length overflow, a read of a pipe at or above ``PIPES``, BIST under traffic and status before done were undefined.
     - minor
     - An exception, an error reply, BIST only with traffic stopped and ending in the clear pass, status read 0 until
       done (row D2).
     - ``nhr_tb +test=exceptions``, ``nhr_tb +test=config``, ``nhr_tb +test=bist`` (r27)
   * - R14
     - Choosing ``PIPES`` by the nearest cell count can drop a pipe on a 7% error in the cell estimate.
     - minor
     - Not changed, because 6 to 8 partitions are accepted and the rate scales with the count.
     - none, the choice is recorded with the first synthesis
   * - R15
     - The ECMP multiply (about 90 ps of estimated slack), the SRAMs' 50 ps hold and the IR estimate close only with care.
     - minor
     - A carry-save multiplier, hold delay on the configuration and BIST legs, wide M8 and M9 straps fed under each pad.
     - ``make flat-timing-nhr_top``, sign-off timing, sign-off's ir check, ``make flat-ir-nhr_top`` and the IR sum
       script, all passed (r40)
   * - C1
     - The packet editor could not tell from a header word how long the prefix is or whether it holds the inner MAC.
     - serious
     - Status bit 7 flags an exception or reply, and bits 6:0 give the prefix length, which differs for every combination.
     - ``nhr_tb +test=workload``, ``nhr_tb +test=exceptions`` (r27)
   * - C2
     - A core reset after BIST, with the start bit still at 1, could restart BIST over the clear pass and live traffic.
     - serious
     - A start counts only on a rise seen after reset, and every BIST run ends with the clear pass.
     - ``nhr_tb +test=bist`` (r27)
   * - C3
     - It was unclear whether a refused configuration packet restarts the 8-slot spacing for packets at slots 0, 7 and 14.
     - minor
     - The spacing counts from the last issued packet, so the packets at 0 and 14 are issued and the one at 7 is refused.
     - ``nhr_tb +test=spacing``, packets at 0, 7 and 14 slots (r27)
   * - D1
     - Pipe 5 runs BIST while pipe 0 takes configuration writes: every issued command selects the command leg of every
       pipe's pin mux, so its address and data are ORed into the March test's, and pipe 5 reports a false fail. In a
       clear pass a write to address 12 lands at 12 OR 76.
     - serious
     - The command leg is masked while the test leg (BIST or the clear pass) selects. Commands leave such a pipe's
       tables alone, and template writes still reach its local copy.
     - ``nhr_tb +test=collision`` (step bist_command)
   * - D2
     - A BIST_STATUS capture across ``rst_n`` read done 1 and fail 0 for a failing pipe, because fail and mem crossed
       raw under a synchronized done that lagged their clear by two ``tck`` edges.
     - serious
     - Done, fail and mem cross together through synchronizers, and the status register takes a pipe's bits only when
       two successive samples agree.
     - ``nhr_tb +test=bist_fault`` (step status_reset)
