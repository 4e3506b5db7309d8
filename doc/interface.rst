..
   ===========================================================================
   interface.rst : Bremen-NHR ports, formats and configuration registers
   ===========================================================================

=========================================
Bremen-NHR interface specification
=========================================

1 Overview
==========

Bremen-NHR resolves one overlay next hop per cycle in each of ``PIPES``
packet pipelines (8 in this implementation). A pipeline takes a 336-bit
descriptor on ``desc_*`` and returns a 544-bit header word on ``hdr_*``
exactly 14 cycles later. Configuration packets arrive in pipe 0's
descriptor stream and are answered in pipe 0's header stream.

All ports except the test access port are synchronous to the rising edge
of ``clk``. In this document, *edge t* is the rising edge of ``clk`` at
which a descriptor is sampled, and a value "after edge k" is driven by a
register loaded at edge k and is sampled by the receiver at edge k+1.

2 Top-level ports
=================

The ports of ``nhr_top`` are listed in the following table. Per-pipe
buses are packed, pipe p in slice p (``desc_data[336*p +: 336]``).

+---------------------+-----+-------------------+------------------------------------------+
| Port                | Dir | Width             | Function                                 |
+=====================+=====+===================+==========================================+
| ``clk``             | in  | 1                 | core clock, 943 ps; scan shift clock     |
+---------------------+-----+-------------------+------------------------------------------+
| ``rst_n``           | in  | 1                 | core reset, active low, synchronous      |
+---------------------+-----+-------------------+------------------------------------------+
| ``desc_valid``      | in  | PIPES             | descriptor valid, one bit per pipe       |
+---------------------+-----+-------------------+------------------------------------------+
| ``desc_data``       | in  | 336 x PIPES       | descriptor (section 4)                   |
+---------------------+-----+-------------------+------------------------------------------+
| ``hdr_valid``       | out | PIPES             | header word valid, one bit per pipe      |
+---------------------+-----+-------------------+------------------------------------------+
| ``hdr_data``        | out | 544 x PIPES       | header word (section 6)                  |
+---------------------+-----+-------------------+------------------------------------------+
| ``tck``             | in  | 1                 | test clock, 25 MHz, asynchronous         |
+---------------------+-----+-------------------+------------------------------------------+
| ``tms``, ``tdi``    | in  | 1 each            | test mode select, test data in           |
+---------------------+-----+-------------------+------------------------------------------+
| ``tdo``             | out | 1                 | test data out, changes on falling tck    |
+---------------------+-----+-------------------+------------------------------------------+
| ``trst_n``          | in  | 1                 | test reset, active low, asynchronous     |
+---------------------+-----+-------------------+------------------------------------------+
| ``scan_en``         | in  | 1                 | scan shift enable                        |
+---------------------+-----+-------------------+------------------------------------------+
| ``scan_mode``       | in  | 1                 | scan test mode (shift and capture)       |
+---------------------+-----+-------------------+------------------------------------------+
| ``scan_in``         | in  | 2 + 4 x PIPES     | scan chain inputs                        |
+---------------------+-----+-------------------+------------------------------------------+
| ``scan_out``        | out | 2 + 4 x PIPES     | scan chain outputs                       |
+---------------------+-----+-------------------+------------------------------------------+

Scan chain p x 4 + c (c = 0 to 3) is chain c of pipe p. The last two
chains belong to the top. In the RTL the scan outputs are driven low, and
the chains are stitched in the layout.

3 Pipe timing
=============

A descriptor sampled at edge t with ``desc_valid`` set gives exactly one
header word after edge t+14, with ``hdr_valid`` set. Nothing stalls, and
every pipe accepts one descriptor at every edge once it is ready
(section 9). When ``hdr_valid`` is 0, ``hdr_data`` is 0.

The route lookup holds pipes 1 to ``PIPES``-1 idle in every slot in which
pipe 0 carries a configuration packet. That slot is the *configuration
slot*; it travels down every pipe in lockstep with the packet.

4 Descriptor format
===================

The fields of ``desc_data`` are given in the following table. Addresses
and ports are in network byte order, most significant byte in the highest
bits of the field.

+-----------+---------+-----------------------------------------------------------+
| Bits      | Field   | Meaning                                                   |
+===========+=========+===========================================================+
| 127:0     | sip     | inner source address (IPv4 in bits 31:0)                  |
+-----------+---------+-----------------------------------------------------------+
| 255:128   | dip     | inner destination address (IPv4 in bits 159:128)          |
+-----------+---------+-----------------------------------------------------------+
| 271:256   | sport   | inner source port                                         |
+-----------+---------+-----------------------------------------------------------+
| 287:272   | dport   | inner destination port                                    |
+-----------+---------+-----------------------------------------------------------+
| 295:288   | proto   | inner IP protocol                                         |
+-----------+---------+-----------------------------------------------------------+
| 303:296   | bd      | bridge domain, the VNI map address                        |
+-----------+---------+-----------------------------------------------------------+
| 312:304   | nhi     | overlay next-hop index; bit 8 selects the bank            |
+-----------+---------+-----------------------------------------------------------+
| 328:313   | length  | inner frame length in bytes                               |
+-----------+---------+-----------------------------------------------------------+
| 333:329   | --      | reserved, ignored                                         |
+-----------+---------+-----------------------------------------------------------+
| 335:334   | kind    | 0 IPv4, 1 IPv6, 2 configuration packet, 3 reserved        |
+-----------+---------+-----------------------------------------------------------+

For kind 0 the upper 96 bits of both addresses are ignored and read as
zero by the flow hash.

4.1 Configuration packet
------------------------

A descriptor of kind 2 on pipe 0 is a configuration packet. Its fields are
given in the following table. On any other pipe, kind 2 is an exception.

+-----------+---------+-----------------------------------------------------------+
| Bits      | Field   | Meaning                                                   |
+===========+=========+===========================================================+
| 1:0       | op      | 0 read, 1 write, 2 and 3 invalid                          |
+-----------+---------+-----------------------------------------------------------+
| 5:2       | table   | table code (section 5); 9 to 15 invalid                   |
+-----------+---------+-----------------------------------------------------------+
| 9:6       | pipe    | bits 2:0 name a pipe; bit 3 set means every pipe (write)  |
+-----------+---------+-----------------------------------------------------------+
| 17:10     | addr    | entry address                                             |
+-----------+---------+-----------------------------------------------------------+
| 25:18     | tag     | returned unchanged in the reply                           |
+-----------+---------+-----------------------------------------------------------+
| 138:26    | data    | 113-bit write data, entry in the low bits                 |
+-----------+---------+-----------------------------------------------------------+
| 333:139   | --      | reserved, ignored                                         |
+-----------+---------+-----------------------------------------------------------+
| 335:334   | kind    | 2                                                         |
+-----------+---------+-----------------------------------------------------------+

5 Tables and templates
======================

Each pipe holds seven tables in single-port SRAMs. The top holds the
master copy of the eight tunnel templates, and each pipe holds a local
copy. The table codes and sizes are given in the following table.

+------+-------------------+--------------+----------------+---------------------+
| Code | Table             | Words x bits | Lookup address | Address edge        |
+======+===================+==============+================+=====================+
| 0    | VNI map           | 256 x 34     | bd             | t+4                 |
+------+-------------------+--------------+----------------+---------------------+
| 1    | Next hop, bank 0  | 256 x 64     | nhi[7:0]       | t+4                 |
+------+-------------------+--------------+----------------+---------------------+
| 2    | Next hop, bank 1  | 256 x 64     | nhi[7:0]       | t+4                 |
+------+-------------------+--------------+----------------+---------------------+
| 3    | Remote endpoint   | 256 x 64     | next hop ep    | t+5                 |
+------+-------------------+--------------+----------------+---------------------+
| 4    | ECMP group        | 256 x 32     | endpoint grp   | t+6                 |
+------+-------------------+--------------+----------------+---------------------+
| 5    | ECMP member       | 256 x 64     | section 7.2    | t+8                 |
+------+-------------------+--------------+----------------+---------------------+
| 6    | MAC rewrite       | 128 x 64     | member rw      | t+9                 |
+------+-------------------+--------------+----------------+---------------------+
| 7    | Tunnel template   | 8 x 113      | endpoint tpl   | t+10 (local copy)   |
+------+-------------------+--------------+----------------+---------------------+
| 8    | Pipe counters     | 1 x 16       | --             | --                  |
+------+-------------------+--------------+----------------+---------------------+

The next-hop index selects bank 0 when nhi[8] is 0 and bank 1 when it
is 1. Every entry carries a valid bit. Bits not listed below are
reserved: they are stored and read back, and have no effect on lookups.

The VNI map entry is given in the following table.

+-------+-------+----------------------------------------------+
| Bits  | Field | Meaning                                      |
+=======+=======+==============================================+
| 23:0  | vni   | VXLAN or Geneve network identifier           |
+-------+-------+----------------------------------------------+
| 31:24 | vrf   | VRF, stored and read back, with no effect on |
|       |       | lookups or headers                           |
+-------+-------+----------------------------------------------+
| 32    | tt    | tunnel type: 0 VXLAN, 1 Geneve               |
+-------+-------+----------------------------------------------+
| 33    | v     | valid                                        |
+-------+-------+----------------------------------------------+

The next-hop entry (both banks) is given in the following table.

+-------+-------+----------------------------------------------+
| Bits  | Field | Meaning                                      |
+=======+=======+==============================================+
| 47:0  | imac  | inner destination MAC                        |
+-------+-------+----------------------------------------------+
| 55:48 | ep    | remote endpoint index                        |
+-------+-------+----------------------------------------------+
| 56    | rwi   | 1: append imac to the prefix (section 6.1)   |
+-------+-------+----------------------------------------------+
| 63    | v     | valid                                        |
+-------+-------+----------------------------------------------+

The remote endpoint entry is given in the following table.

+-------+-------+----------------------------------------------+
| Bits  | Field | Meaning                                      |
+=======+=======+==============================================+
| 31:0  | dip   | outer IPv4 destination                       |
+-------+-------+----------------------------------------------+
| 39:32 | grp   | ECMP group index                             |
+-------+-------+----------------------------------------------+
| 47:40 | ttl   | outer TTL                                    |
+-------+-------+----------------------------------------------+
| 53:48 | dscp  | outer DSCP                                   |
+-------+-------+----------------------------------------------+
| 56:54 | tpl   | tunnel template index                        |
+-------+-------+----------------------------------------------+
| 63    | v     | valid                                        |
+-------+-------+----------------------------------------------+

The ECMP group entry is given in the following table.

+-------+-------+----------------------------------------------+
| Bits  | Field | Meaning                                      |
+=======+=======+==============================================+
| 7:0   | base  | first member index                           |
+-------+-------+----------------------------------------------+
| 15:8  | count | number of members, 1 to 255 (0 is an error)  |
+-------+-------+----------------------------------------------+
| 31    | v     | valid                                        |
+-------+-------+----------------------------------------------+

The ECMP member entry is given in the following table.

+-------+-------+----------------------------------------------+
| Bits  | Field | Meaning                                      |
+=======+=======+==============================================+
| 47:0  | dmac  | outer destination MAC                        |
+-------+-------+----------------------------------------------+
| 55:48 | port  | egress port                                  |
+-------+-------+----------------------------------------------+
| 62:56 | rw    | MAC rewrite index                            |
+-------+-------+----------------------------------------------+
| 63    | v     | valid                                        |
+-------+-------+----------------------------------------------+

The MAC rewrite entry is given in the following table. A VID of 0 sends
the frame untagged.

+-------+-------+----------------------------------------------+
| Bits  | Field | Meaning                                      |
+=======+=======+==============================================+
| 47:0  | smac  | outer source MAC                             |
+-------+-------+----------------------------------------------+
| 59:48 | vid   | VLAN ID                                      |
+-------+-------+----------------------------------------------+
| 62:60 | pcp   | priority code point                          |
+-------+-------+----------------------------------------------+
| 63    | v     | valid                                        |
+-------+-------+----------------------------------------------+

The tunnel template is given in the following table.

+---------+-------+------------------------------------------------+
| Bits    | Field | Meaning                                        |
+=========+=======+================================================+
| 31:0    | sip   | outer IPv4 source                              |
+---------+-------+------------------------------------------------+
| 47:32   | udp   | UDP destination port                           |
+---------+-------+------------------------------------------------+
| 111:48  | opt   | Geneve option, 8 bytes, byte 0 in bits 111:104 |
+---------+-------+------------------------------------------------+
| 112     | v     | valid                                          |
+---------+-------+------------------------------------------------+

Table 8 has one register per pipe at address 0: bits 15:0 count the valid
descriptors that arrived on that pipe in a configuration slot (section
8.3). It saturates at 65,535, is cleared by ``rst_n`` and is read only.
Pipe 0's counter reads 0.

6 Header word format
====================

The fields of ``hdr_data`` are given in the following table.

+-----------+---------+-----------------------------------------------------------+
| Bits      | Field   | Meaning                                                   |
+===========+=========+===========================================================+
| 511:0     | prefix  | outer headers, byte i in bits 8i+7:8i                     |
+-----------+---------+-----------------------------------------------------------+
| 527:512   | flen    | outer frame length in bytes                               |
+-----------+---------+-----------------------------------------------------------+
| 535:528   | port    | egress port                                               |
+-----------+---------+-----------------------------------------------------------+
| 543:536   | status  | section 6.2                                               |
+-----------+---------+-----------------------------------------------------------+

6.1 Prefix
----------

The prefix holds, from byte 0, the headers below in this order. Bytes past
the prefix length are 0. Multi-byte fields are big-endian.

1. Ethernet: member dmac, rewrite smac. If the rewrite vid is not 0, the
   tag 0x8100 and the TCI (pcp in bits 15:13, DEI 0, vid in bits 11:0).
   Then the type 0x0800.
2. IPv4, 20 bytes: 0x45; dscp in bits 7:2 of byte 1 (ECN 0); total
   length; identification 0; 0x4000 (don't fragment); endpoint ttl;
   protocol 17; header checksum; template sip; endpoint dip.
3. UDP, 8 bytes: source port {2'b11, hash[29:16]}; template udp; UDP
   length; checksum 0.
4. VXLAN (tt 0), 8 bytes: 0x08, 0x00, 0x00, 0x00, vni (3 bytes), 0x00.
   Geneve (tt 1), 16 bytes: 0x02, flags, 0x65, 0x58, vni (3 bytes), 0x00,
   then the 8 bytes of the template option. The flags byte is 0x40 (the C
   flag, critical options present) when bit 7 of the option's type byte
   (option byte 2, template bit 95) is 1, and 0x00 otherwise, following
   "Geneve: Generic Network Virtualization Encapsulation", sections 3.4 and
   3.5. In both headers the byte after the VNI is the reserved field of
   that document, section 3.4, and of "Virtual eXtensible Local Area
   Network (VXLAN): A Framework for Overlaying Virtualized Layer 2 Networks
   over Layer 3 Networks", section 5, and is sent as 0.
5. If the next-hop rwi bit is set, the next-hop imac (6 bytes). The packet
   editor writes it over the inner frame's destination MAC.

With T = 8 for VXLAN and 16 for Geneve and L the descriptor length, the
UDP length is 8 + T + L, the IPv4 total length is 28 + T + L, and flen
is 14 (18 with a tag) plus the IPv4 total length. The checksum is the
ones' complement of the ones' complement sum of the ten 16-bit header
words, with the checksum word taken as 0.

The prefix length is 50 bytes for untagged VXLAN, plus 4 with a tag,
plus 8 for Geneve and plus 6 with the inner MAC. Geneve with a tag and the
inner MAC would need 68 bytes; the 512-bit bus carries at most 64, so that
combination is an exception (code 0x8A). This is a limit of the output
format.

6.2 Status
----------

Status bit 7 is 0 for a good header word, and bits 6:0 then give the prefix
length in bytes (50, 54, 56, 58, 60, 62 or 64). Every legal header
combination has its own length, so the packet editor knows where the
prefix ends and whether it holds the inner MAC.

A status with bit 7 set is an exception or a configuration reply, and
prefix, flen and port are 0. The codes are given in the following
table. Where several exceptions apply, the first in the table is
reported.

+--------+-------------------------------------------------------------------+
| Code   | Meaning                                                           |
+========+===================================================================+
| 0x8C   | kind 3, or kind 2 on a pipe other than 0                          |
+--------+-------------------------------------------------------------------+
| 0x8B   | valid descriptor in a configuration slot (section 8.3)            |
+--------+-------------------------------------------------------------------+
| 0x81   | VNI map entry not valid                                           |
+--------+-------------------------------------------------------------------+
| 0x82   | next-hop entry not valid                                          |
+--------+-------------------------------------------------------------------+
| 0x83   | remote endpoint entry not valid                                   |
+--------+-------------------------------------------------------------------+
| 0x84   | ECMP group entry not valid                                        |
+--------+-------------------------------------------------------------------+
| 0x85   | ECMP group count is 0                                             |
+--------+-------------------------------------------------------------------+
| 0x86   | ECMP member entry not valid                                       |
+--------+-------------------------------------------------------------------+
| 0x87   | MAC rewrite entry not valid                                       |
+--------+-------------------------------------------------------------------+
| 0x88   | tunnel template not valid                                         |
+--------+-------------------------------------------------------------------+
| 0x89   | flen would exceed 65,535 bytes                                    |
+--------+-------------------------------------------------------------------+
| 0x8A   | prefix would exceed 64 bytes (Geneve, tag and inner MAC)          |
+--------+-------------------------------------------------------------------+
| 0xC0   | configuration reply: read done                                    |
+--------+-------------------------------------------------------------------+
| 0xC1   | configuration reply: write done                                   |
+--------+-------------------------------------------------------------------+
| 0xC2   | configuration reply: refused, too close to the last issued packet |
+--------+-------------------------------------------------------------------+
| 0xC3   | configuration reply: pipe not present, or every pipe on a read    |
+--------+-------------------------------------------------------------------+
| 0xC4   | configuration reply: invalid op, table or address                 |
+--------+-------------------------------------------------------------------+

7 Lookup
========

7.1 Flow hash
-------------

The flow hash is a CRC-32 with the polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no reflection and no final inversion. It runs over the 296-bit
key {sip, dip, sport, dport, proto}, most significant bit first (sip bit
127 first, proto bit 0 last), with the upper 96 address bits read as 0 for
kind 0. Per bit b: feedback f = crc[31] xor b, then crc = (crc << 1) xor
(f ? 0x04C11DB7 : 0).

7.2 ECMP member
---------------

The member address is (base + ((hash[15:0] x count) >> 16)) modulo 256,
from the ECMP group entry.

7.3 Walk
--------

The walk reads VNI map and next hop by the descriptor, the endpoint by the
next hop's ep, the group by the endpoint's grp, the member as above, the
rewrite by the member's rw and the template by the endpoint's tpl. Every
table is read for every descriptor, whatever the valid bits say.

7.4 SRAM enables
----------------

A pipe enables each SRAM only at the edges at which it uses it. The chip
enable of a table is 1 at that table's address edge (section 5) of a slot
whose descriptor the pipe accepted, and of the slot of every issued
command, in which every pipe reads every table and writes the one that the
command names, unless the pipe runs BIST or its clear pass (section 8.2).
It is also 1 throughout the clear pass (section 9.1) and the BIST run
(section 10.2). At every other edge it is 0, so a pipe with no traffic, no
command, no clear pass and no BIST enables no SRAM.

8 Configuration
===============

8.1 Packet handling
-------------------

Partition 0 passes every configuration packet it accepts to the decoder at
the top. The decoder issues it as a command to the pipes unless it is
refused or invalid. The checks are made in the order of the following
table, and the first that applies gives the reply.

+------------------------------------------------------------+--------+-----------+
| Condition                                                  | Reply  | Issued    |
+============================================================+========+===========+
| fewer than 8 slots after the last issued packet            | 0xC2   | no        |
+------------------------------------------------------------+--------+-----------+
| op 2 or 3; table 9 to 15; write to table 8; rewrite        | 0xC4   | no        |
| address over 127; template address over 7; table 8         |        |           |
| address other than 0                                       |        |           |
+------------------------------------------------------------+--------+-----------+
| read with pipe bit 3 set; pipe[2:0] at or above PIPES with | 0xC3   | no        |
| bit 3 clear (tables 0 to 6 and 8)                          |        |           |
+------------------------------------------------------------+--------+-----------+
| otherwise                                                  | 0xC0,  | yes       |
|                                                            | 0xC1   |           |
+------------------------------------------------------------+--------+-----------+

The spacing is counted from the last *issued* packet: a packet sampled at
edge t is refused when an issued packet was sampled at an edge t' with
t - t' < 8. A refused or invalid packet does not restart the count. With
packets at edges 0, 7 and 14, the first is issued, the second refused and
the third issued. Template commands ignore the pipe field, so a template
read with pipe bit 3 set is answered with 0xC0.

8.2 Effect and order
--------------------

An issued command acts on each table at that table's address edge of the
configuration slot (section 5), and on the pipes' template copies at edge
t+10. In that slot every pipe's SRAM pin mux selects the command, whatever
the pipe carries. A write therefore changes what every descriptor sampled
after edge t sees and nothing that a descriptor sampled before edge t
sees, in every pipe, for every table and for templates. A read returns the
entry as it stands after every write issued before it and before any
write issued after it. The master template copy at the top changes at edge
t+12, the edge at which template reads are answered from it.

While a pipe runs BIST or its clear pass, commands leave its seven tables
alone. A table write does not reach them, and a read of them returns
undefined data. Template writes still reach the pipe's local copy.

8.3 Descriptors in a configuration slot
---------------------------------------

A valid descriptor on pipe 1 or higher in the slot of an issued command
still gives one header word, with status 0x8B, and adds one to that pipe's
counter. The command is carried out in that pipe as in every other.
Slots of refused or invalid packets are ordinary slots on the other pipes.

Every valid descriptor in such a slot is counted, whatever its kind, even
when its status is 0x8C. A counter read includes a descriptor that arrived in
the read's own slot on the pipe that it reads.

8.4 Reply
---------

Each configuration packet sampled by a ready pipe 0 at edge t gives one
reply in pipe 0's header word after edge t+14, in the packet's own slot,
with ``hdr_valid`` set. The reply's fields are given in the following
table; all other bits are 0.

+-----------+---------+-----------------------------------------------------------+
| Bits      | Field   | Meaning                                                   |
+===========+=========+===========================================================+
| 112:0     | data    | entry read (0xC0 only), zero-extended; template valid in  |
|           |         | bit 112; counter in bits 15:0                             |
+-----------+---------+-----------------------------------------------------------+
| 127:120   | tag     | from the packet                                           |
+-----------+---------+-----------------------------------------------------------+
| 131:128   | table   | from the packet                                           |
+-----------+---------+-----------------------------------------------------------+
| 135:132   | pipe    | from the packet                                           |
+-----------+---------+-----------------------------------------------------------+
| 143:136   | addr    | from the packet                                           |
+-----------+---------+-----------------------------------------------------------+
| 145:144   | op      | from the packet                                           |
+-----------+---------+-----------------------------------------------------------+
| 543:536   | status  | 0xC0 to 0xC4                                              |
+-----------+---------+-----------------------------------------------------------+

9 Reset and readiness
=====================

9.1 Core reset
--------------

``rst_n`` is sampled at every edge of ``clk``. Let n be the first edge at
which it is sampled low. Every core register that has a reset takes its
reset value at edge n+3 and at each edge while it stays in reset. Output
``hdr_valid`` is 0 from edge n+3. Descriptors sampled at edges n-11 to n+2
give no header word, and configuration packets among them have no effect
that is guaranteed and no reply. The tables keep their contents until the
clear pass. Every template's valid bit is cleared, at the top and in every
pipe, and the other 112 bits keep their values, which a template read
returns. The counters are cleared.

Let m be the first edge at which ``rst_n`` is sampled high again. From edge
m+3 each pipe writes zeros to every entry of its seven tables, one address
per cycle, in 256 cycles. Descriptors (configuration packets too) sampled
at edges up to m+258 are dropped with no header word. The first descriptor
accepted is the one sampled at edge m+259.

9.2 Test reset
--------------

``trst_n`` resets the test access port, its instruction register and the
BIST control register asynchronously. It touches no core register, so
lookups and configuration carry on through it. A BIST run that is under
way completes.

10 Memory BIST and test access port
===================================

10.1 Test access port
---------------------

The test access port follows IEEE 1149.1, with a 4-bit instruction
register that captures 0b0001. The instruction is latched at the falling
edge of ``tck`` in Update-IR and set to BYPASS in Test-Logic-Reset and,
asynchronously, by ``trst_n``. ``tdo`` is 0 outside the Shift-IR and
Shift-DR states, since the port has no output enable, and ``trst_n`` sets
it to 0 at once. The instructions are given in the following table. Every
other code selects BYPASS.

+--------+--------------+--------+----------------------------------------------+
| Code   | Instruction  | Length | Data register                                |
+========+==============+========+==============================================+
| 0b1111 | BYPASS       | 1      | bypass                                       |
+--------+--------------+--------+----------------------------------------------+
| 0b0010 | BIST_CTRL    | 8      | bit p starts BIST in pipe p; read back       |
+--------+--------------+--------+----------------------------------------------+
| 0b0011 | BIST_STATUS  | 40     | bits 5p+4:5p of pipe p: mem[2:0], fail, done |
+--------+--------------+--------+----------------------------------------------+

Data registers shift from ``tdi`` toward ``tdo`` least significant bit
first. BIST_CTRL is written at the falling edge of ``tck`` in Update-DR
and cleared by ``trst_n`` alone. Test-Logic-Reset reached through ``tms``
keeps it. BIST_STATUS is captured at Capture-DR, and a pipe's fail and mem
bits read 0 while its done bit reads 0. In BIST_CTRL and BIST_STATUS, the
bits of pipes at or above PIPES read 0.

10.2 BIST run
-------------

A pipe starts BIST when its start bit, after synchronization, rises from 0
to 1. After ``rst_n`` the bit must be seen at 0 before a rise counts, so a
start bit left at 1 from an earlier run does not start another. A rise
while the core is in reset does not count. BIST must be started with
traffic stopped; descriptors in flight when it starts give a header word
whose contents are undefined.

The run tests the seven SRAMs in parallel with March C- (ascending w0;
ascending r0 w1; ascending r1 w0; descending r0 w1; descending r1 w0;
r0), with all-zero and all-one words. When it ends, done is set, fail is
set if any read differed, and mem gives the lowest table code of a failing
SRAM. The pipe then runs the clear pass of section 9.1 and becomes ready
256 cycles later. Descriptors are dropped from the start of BIST until
then. A run drops the descriptors of 2,818 consecutive edges, 2,562 up to
and including the edge that sets done and 256 of the clear pass. done,
fail and mem hold until the next start or ``rst_n``, and a start clears
them. A capture that overlaps the clear by ``rst_n`` shows either the old
result or 0. A rise of the start bit while BIST runs is ignored. A rise
during the clear pass starts BIST, and the clear pass runs again after it.
A ``rst_n`` during a run stops it, and the clear pass follows the reset as
usual.

10.3 Scan mode
--------------

With ``scan_mode`` at 1 the clock gates are open and each SRAM's read data
come from a register that samples the SRAM's write-data pins, so no unknown
SRAM output reaches a scan flop. Lookups and configuration are not defined
in this mode. A BIST run started with ``scan_mode`` at 1 and ``scan_en`` at
0 reads these registers instead of the arrays, so it ends with done set and
fail clear whatever the arrays hold. It tests the engine and the bypass,
not the memories. A ``rst_n`` after scan test restores normal operation,
and the clear pass rewrites the tables.

11 Partition ports
==================

Each partition (``nhr_part_south`` or ``nhr_part_west``, both around
``nhr_pipe``) has the ports in the following table. Its descriptor and
header ports carry one pipe's bits under the top-level names. Every input
is registered at the partition edge, and every output comes from a
register.

+----------------------+-----+-------+-----------------------------------------------+
| Port                 | Dir | Width | Function                                      |
+======================+=====+=======+===============================================+
| ``clk``              | in  | 1     | core clock                                    |
+----------------------+-----+-------+-----------------------------------------------+
| ``rst_n``            | in  | 1     | reset, two stages after the top's pin         |
+----------------------+-----+-------+-----------------------------------------------+
| ``pipe_id``          | in  | 3     | pipe number, tied at the top                  |
+----------------------+-----+-------+-----------------------------------------------+
| ``desc_valid``       | in  | 1     | descriptor valid                              |
+----------------------+-----+-------+-----------------------------------------------+
| ``desc_data``        | in  | 336   | descriptor                                    |
+----------------------+-----+-------+-----------------------------------------------+
| ``hdr_valid``        | out | 1     | header word valid                             |
+----------------------+-----+-------+-----------------------------------------------+
| ``hdr_data``         | out | 544   | header word                                   |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_req_valid``    | out | 1     | configuration packet seen, after edge t       |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_req_data``     | out | 139   | packet bits 138:0                             |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_cmd_valid``    | in  | 1     | command, sampled at edge t+3                  |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_cmd_write``    | in  | 1     | 1 write, 0 read                               |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_cmd_table``    | in  | 4     | table code                                    |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_cmd_pipe``     | in  | 3     | target pipe                                   |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_cmd_all``      | in  | 1     | write to every pipe                           |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_cmd_addr``     | in  | 8     | entry address                                 |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_cmd_data``     | in  | 113   | write data                                    |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_rsp_valid``    | out | 1     | read data of the target pipe, after edge t+10 |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_rsp_data``     | out | 113   | read data, 0 unless valid                     |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_reply_valid``  | in  | 1     | reply for pipe 0, sampled at edge t+13        |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_reply_status`` | in  | 8     | reply status                                  |
+----------------------+-----+-------+-----------------------------------------------+
| ``cfg_reply_data``   | in  | 146   | reply bits 145:0                              |
+----------------------+-----+-------+-----------------------------------------------+
| ``bist_start``       | in  | 1     | BIST start, quasi-static                      |
+----------------------+-----+-------+-----------------------------------------------+
| ``bist_done``        | out | 1     | BIST done                                     |
+----------------------+-----+-------+-----------------------------------------------+
| ``bist_fail``        | out | 1     | BIST fail                                     |
+----------------------+-----+-------+-----------------------------------------------+
| ``bist_fail_mem``    | out | 3     | lowest failing table code                     |
+----------------------+-----+-------+-----------------------------------------------+
| ``scan_en``          | in  | 1     | scan shift enable                             |
+----------------------+-----+-------+-----------------------------------------------+
| ``scan_mode``        | in  | 1     | scan test mode                                |
+----------------------+-----+-------+-----------------------------------------------+
| ``scan_in``          | in  | 4     | chain inputs                                  |
+----------------------+-----+-------+-----------------------------------------------+
| ``scan_out``         | out | 4     | chain outputs                                 |
+----------------------+-----+-------+-----------------------------------------------+

The command bus is 131 wires: the template's 112 bits and its valid bit,
so that one packet writes a whole template, and 18 bits of control.

``cfg_rsp_valid`` is 1 after edge t+10 when the command sampled at edge
t+3 is a read of table 0 to 6 or 8 that names this pipe, and 0 after
every other edge. Template reads are answered at the top, so they give no
response here. ``cfg_rsp_data`` is 0 whenever ``cfg_rsp_valid`` is 0,
because the top gathers the pipes' responses with an OR.
