..
   ===========================================================================
   r18_top_routing.rst : the top routed clean
   ===========================================================================

==============================
r18 The top routed clean
==============================

The top of commit d1fa270 was taken through its clock tree, routing and
change stage with the partitions' views of r15 and of the west partition
before its clock-leaf change. The rounds before it decided the following.

* The partition abstracts' obstructions ran 0.023 um past their north and
  south edges, over every pin there, and detailed routing of the top began
  with 20,030 violations, 8,720 of them header pins against the notch. With
  the header pins set back one track and the views' obstructions cut to the
  block outline, 880 were left, all in the short arm's descriptor band,
  where M4 wires met the via stacks of the first M5 strap pair. Moving that
  pair from 0.3 to 0.6 um in from the west edge cleared them; at 0.9 um it
  landed on the header pins (688 violations).
* Hold repair on global routes added 3,311 to 6,872 buffers and overflowed
  the strips, up to 613% beside pipe 7's header pins. At any margin of zero
  or more the repair also pads ends that already meet hold: one end 0.05 ps
  short took 2,537 buffers, and a 10 ps margin gave 4,885. The top now
  repairs only real misses (margin -0.001 ps), which took 212 buffers.
* Pipe 0's registers were clocked 81 ps before the mean of the top's
  registers, so most hold buffers sat on descriptor inputs. After the tree,
  and again on global routes, each partition's clock pin is moved up a tree
  level or delayed until the hold slack of its descriptor inputs equals that
  of its header outputs at the fast corner.

The run ended with no global-route overflow and no router violation. The
figures are given in the following table.

================================  =================================
Figure                            Value
================================  =================================
Setup WNS, slow corner            +24.2 ps (flow's extraction)
Hold WNS, slow and fast           +23.6 ps and +2.4 ps
Hold buffers                      79 at the tree, 4 on global routes,
                                  1,080 in the change stage
Standard cells, utilization       19,205, 36.8%
Flat timing across the levels     setup +18.7 ps, hold +3.6 ps
================================  =================================

A partial sign-off run (``--only slack,electrical,clocks,crossings``) gave::

   PASS  crossings    8 of 8 items passed, 631 s
   PASS  electrical   19 of 19 items passed, 1935 s
   FAIL  slack        69 of 72 items passed, 1935 s
         fail hold/func/FF: -1.6e-05 ns (at least 0), desc_data[1053] to
         g_south[3].u_part/desc_data[45]; 1 of 7946 endpoints miss

Sign-off's extraction reads that descriptor input about 3.6 ps worse than
the flow's own. The clocks check did not finish before the run was stopped.
The change stage now asks the top for 2 ps of hold slack. The west
partition's clock-leaf change (r17) moved its clock latency afterwards, and
a change stage on this routed top with the new west views found 971 hold
misses of up to -18 ps at the fast corner, so the top's tree and routing
are being redone against the new views.
