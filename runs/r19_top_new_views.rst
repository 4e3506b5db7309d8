..
   ===========================================================================
   r19_top_new_views.rst : the top against the signed-off partition views
   ===========================================================================

==================================================
r19 The top against the signed-off partition views
==================================================

The west partition's clock-leaf change of r17 moved its clock latency, and
a change stage on the routed top of r18 with the new west views found 971
hold misses of up to -18 ps at the fast corner. That first change run also
found no room for hold cells, because the stage repaired hold before it
removed the fillers; the stage now removes them first.

The top's clock tree, routing and change stage were run again from its
placement with both partitions' signed-off views. The partition clock pins
were balanced again after the tree, and the run ended with no global-route
overflow and no router violation.

==================  ==========  ==========  ============
Figure              Tree        Routed      Change stage
==================  ==========  ==========  ============
Setup WNS (ps)      +2.2        +4.1        +4.1
Hold WNS, fast      +2.6        +2.4        +2.4
Hold buffers        --          7           0
==================  ==========  ==========  ============

A change stage that asked for 5 ps of hold slack, to cover the 3.6 ps by
which sign-off's extraction read worse than the flow's in r18, found 16
ends below 5 ps and inserted 1,844 hold buffers, since the repair pads every
path it passes. Its incremental global route then left one edge over, and
the stage failed as it must. The margin went back to 2 ps, which the routed
top already meets, so the change stage made no change. The top's whole
sign-off run followed on this layout.
