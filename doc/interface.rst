Interface
=========

``l4lb_rewrite`` takes one packet head and its descriptor per core clock cycle, looks the
destination service (VIP) up in a two-way table, chooses a backend (DIP) from a weighted pool
by flow hash, and either rewrites the destination address in place (DNAT) or inserts an outer
IPv4/UDP or IPv6/UDP header after the L2 header. Tables and configuration are written over APB.
This page states what is seen at the ports and registers. Every number that a testbench needs
is here.

Releases
--------

This page describes release 3.2. Release 4.1 has the same function. Release 2.0 has the function of
release 1.1, which differs from release 1.0 in the L4 checksum of an ICMPv6 packet after an IPv6
DNAT (see `DNAT (encapsulation type 0)`_). Release 2.1 differs from 2.0 in the outer header of an
encapsulated packet, which carries the inner packet's DSCP and ECN byte instead of 0 (see
`Encapsulation (types 1 and 2)`_). Release 3.0 has the function of release 2.1 at 1.2 GHz. Release
3.1 differs from 3.0 only in the outer UDP source port, which lies in the dynamic port range (see
`Outer UDP source port`_). Release 4.0 has the function of 3.1, and 3.2 and 4.1 differ from 3.1 and
4.0 only in the table-write channel (`Table writes`_): in releases 1.0 to 3.1 and in 4.0, BUSY
falls once the handshake between the clock domains has completed, a GO never waits, and the two
table-write faults that the README lists apply. DNAT heads and heads left unchanged are the same in
every release from 1.1 on.

.. list-table::
   :header-rows: 1

   * - Release
     - ICMPv6 checksum after an IPv6 DNAT
     - Outer traffic class
     - Outer UDP source port
     - BUSY falls
   * - 1.0
     - Not updated. The L4 bytes are left as they are.
     - 0
     - ``h``
     - After the handshake
   * - 1.1 and 2.0
     - Updated like the TCP checksum, at L4 offset 2
     - 0
     - ``h``
     - After the handshake
   * - 2.1 and 3.0
     - Updated like the TCP checksum, at L4 offset 2
     - The inner DSCP and ECN byte
     - ``h``
     - After the handshake
   * - 3.1 and 4.0
     - Updated like the TCP checksum, at L4 offset 2
     - The inner DSCP and ECN byte
     - ``0xC000 | (h & 0x3FFF)``
     - After the handshake
   * - 3.2 and 4.1
     - Updated like the TCP checksum, at L4 offset 2
     - The inner DSCP and ECN byte
     - ``0xC000 | (h & 0x3FFF)``
     - Once the acknowledge is seen

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 909 ps (1.1 GHz) in releases 1.0 to 2.1 and 833 ps (1.2 GHz) in releases 3.0 to 3.2, 4.0 and 4.1. Every
       port except APB and scan is timed to its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk`` at the pin
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous to ``pclk`` at the pin

Each reset is synchronized into its own clock domain by two flip-flops for both assertion and
release. Every register then resets synchronously. When ``test_mode`` is 1 the synchronizers
are bypassed and the pin drives the internal reset directly.

Ingress
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``in_valid``
     - in
     - A head and descriptor are offered
   * - ``in_ready``
     - out
     - The block can take a head. Driven from a flip-flop (gated only by the internal reset).
   * - ``in_head[511:0]``
     - in
     - The first 64 bytes of the packet. Byte 0, the first on the wire, is ``in_head[511:504]``.
   * - ``in_desc[383:0]``
     - in
     - Descriptor from the parser, fields below

A head is accepted at a rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both
sampled high. ``in_valid`` may rise and fall at any edge. The parser must provide a head whose
packet is at least the L2 header plus 20 bytes long (``pkt_len`` counts the L2 header), or with
``l2_code`` 3, any length.

Input descriptor
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 383:256
     - ``src_addr``
     - Source address. IPv4 is given in IPv4-mapped form: bits 31:0 hold the address, bits 47:32 are 0xFFFF, the rest 0.
   * - 255:128
     - ``dst_addr``
     - Destination address, same form
   * - 127:112
     - ``src_port``
     - L4 source port
   * - 111:96
     - ``dst_port``
     - L4 destination port
   * - 95:88
     - ``protocol``
     - L4 protocol (IPv4 Protocol, or the IPv6 Next Header that leads to the L4 header)
   * - 87:86
     - ``l3_type``
     - 0 non-IP, 1 IPv4, 2 IPv6, 3 reserved (handled as non-IP)
   * - 85:84
     - ``l2_code``
     - L2 header length: 0 is 14 bytes, 1 is 18, 2 is 22, 3 reserved (handled as non-IP)
   * - 83:68
     - ``pkt_len``
     - Packet length in bytes, L2 header included, FCS excluded
   * - 67:0
     - reserved
     - Ignored

In what follows ``L`` is the L2 header length in bytes (14, 18 or 22), and byte offsets count
from byte 0 of the packet.

Egress
------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``out_valid``
     - out
     - A packet head and its descriptor are offered. Driven from a flip-flop (gated only by the internal reset).
   * - ``out_ready``
     - in
     - The deparser takes it
   * - ``out_data[1023:0]``
     - out
     - The rewritten head. Byte 0 is ``out_data[1023:1016]``.
   * - ``out_desc[63:0]``
     - out
     - Output descriptor, fields below

A transfer happens at a rising edge at which ``out_valid`` and ``out_ready`` are both high.
While ``out_valid`` is high and the transfer has not happened, ``out_valid``, ``out_data`` and
``out_desc`` hold, unless a core reset drops the head. ``out_ready`` may change at any edge.
Heads leave in the order in which they were accepted.

``out_data`` holds the packet's first ``64 + I`` bytes, where ``I`` is the number of inserted
bytes (0, 28 or 48). The output is made as follows, and every byte beyond ``64 + I`` is zero:

* bytes 0 to ``L - 1``: the L2 header of the head, with its last two bytes (the EtherType) set
  to 0x0800 (outer IPv4) or 0x86DD (outer IPv6) when a header is inserted
* bytes ``L`` to ``L + I - 1``: the outer header, when one is inserted
* bytes ``L + I`` to ``63 + I``: head bytes ``L`` to 63, after the DNAT rewrite where that applies

No byte is masked by ``pkt_len``. A head whose packet is shorter than 64 bytes therefore carries
the parser's padding through.

Output descriptor
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - ``out_len``
     - New packet length, ``pkt_len + I`` modulo 65,536
   * - 47:41
     - ``valid_bytes``
     - Bytes of ``out_data`` that belong to the packet, ``min(pkt_len, 64) + I``
   * - 40
     - ``hit``
     - The VIP lookup hit
   * - 39:38
     - ``encap``
     - Encapsulation type of the hit entry, 0 when ``hit`` is 0
   * - 37:35
     - ``reason``
     - Outcome code, table below
   * - 34:19
     - ``csum_adjust``
     - Ones' complement adjustment for an L4 checksum that lies beyond the head
   * - 18:12
     - ``csum_offset``
     - Byte offset of that checksum in the output packet
   * - 11
     - ``csum_flag``
     - The deparser must apply ``csum_adjust`` at ``csum_offset``
   * - 10
     - ``csum_udp``
     - That checksum is a UDP checksum
   * - 9:0
     - ``dip_index``
     - DIP table index used, 0 unless ``reason`` is 0

``csum_adjust``, ``csum_offset`` and ``csum_udp`` are 0 when ``csum_flag`` is 0.

.. list-table:: Outcome codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - DONE
     - Rewritten (encap 0) or encapsulated (encap 1 or 2)
   * - 1
     - MISS
     - No valid entry of either way has the key. Head unchanged.
   * - 2
     - NOT_IP
     - ``l3_type`` is 0 or 3, ``l2_code`` is 3, or an IPv4 head has an IHL below 5. No lookup is made. Head unchanged.
   * - 3
     - NO_BACKEND
     - The hit's pool entry has a member count of 0 or above ``MEMBERS``, or a total weight of 0. Head unchanged.
   * - 4
     - UNSUPPORTED
     - The hit entry has encapsulation type 3. Head unchanged.
   * - 5
     - EXT_HEADERS
     - DNAT hit on an IPv6 head whose Next Header (byte ``L + 6``) differs from ``protocol``. Head unchanged.

Codes 6 and 7 are not used. When a hit meets more than one rule, the first of NO_BACKEND,
UNSUPPORTED and EXT_HEADERS applies. The choice between TCP, UDP and other protocols, and the
extension-header test, use the descriptor's ``protocol``, never the head's Protocol byte. When a head is unchanged, ``out_data`` is the head followed by 64
zero bytes, ``I`` is 0, and the checksum fields are 0.

Lookup
------

Hashes
~~~~~~

The VIP key is 152 bits, ``{dst_addr, dst_port, protocol}``, so ``key[151:24]`` is the address,
``key[23:8]`` the port and ``key[7:0]`` the protocol. The 19 key bytes, most significant first,
give the VIP index as CRC-8 with polynomial 0x07, initial value 0x00, no reflection and no final
XOR (the CRC-8/SMBUS parameters).

The flow hash is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final
XOR (CRC-16/IBM-3740) over 37 bytes in this order: ``src_addr`` (16 bytes, most significant
first), ``dst_addr`` (16), ``src_port`` (2), ``dst_port`` (2), ``protocol`` (1).

VIP table
~~~~~~~~~

The table has two ways of 256 entries. Each entry holds a 152-bit key, a 6-bit pool index, a
2-bit encapsulation type, a valid bit and an active-version bit. Both ways are read at the VIP
index. Way ``w`` hits when its valid bit is set and its key equals the head's key. When both
ways hit, way 0 is used. A core reset clears every valid bit and every version bit.

Pool table
~~~~~~~~~~

There are two versions of 64 pool entries. A hit reads entry ``pool`` of the version that the
hit entry's active-version bit selects. A pool entry is 256 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``15*i + 14 : 15*i``, for ``i`` = 0 to 15
     - ``cum[i]``, cumulative weight of member ``i``
   * - 244:240
     - ``count``, number of members
   * - 254:245
     - ``base``, first DIP index of the pool
   * - 255
     - reserved

``MEMBERS`` is the number of members that the design supports. It is a parameter of the RTL
with the value given in the specification. ``cum[i]`` for ``i`` of ``MEMBERS`` or more is
ignored.

Member select
~~~~~~~~~~~~~

With ``c = count`` and flow hash ``h``:

1. When ``c`` is 0 or above ``MEMBERS``, there is no backend.
2. The total weight is ``T = cum[c - 1]``. When ``T`` is 0, there is no backend.
3. The target is ``t = (h * T) >> 16``, so ``t < T``.
4. The member ``m`` is the smallest ``i < c`` with ``cum[i] > t``. One always exists, because
   ``cum[c - 1] > t``. The weights need not be increasing.
5. The DIP index is ``(base + m) mod 1024``.

DIP table
~~~~~~~~~

The DIP table holds 1,024 entries of 128 bits. Entry ``i`` lies in bank ``i[9:8]`` at row
``i[7:0]``. Bit 127 is the first bit on the wire of an IPv6 address. An IPv4 address is in bits
31:0.

Rewrite
-------

Checksum arithmetic
~~~~~~~~~~~~~~~~~~~

Every checksum uses the 16-bit ones' complement sum ``+'``, computed as the full sum of the
operands folded (``s = (s & 0xFFFF) + (s >> 16)``) until it fits in 16 bits. The sum is 0 only
when every operand is 0. ``~x`` is the 16-bit complement. An update after the destination
address changes from old words ``m`` to new words ``n`` is, as in RFC 1624 equation 3,
``C' = ~(~C +' ~m_1 +' ... +' ~m_k +' n_1 +' ... +' n_k)``, with ``k`` = 2 for IPv4 and 8 for
IPv6. The old words are taken from the head, not from the descriptor.

DNAT (encapsulation type 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The destination address in the head is replaced by the DIP: bytes ``L + 16`` to ``L + 19``
with DIP bits 31:0 for IPv4, bytes ``L + 24`` to ``L + 39`` with all 128 bits for IPv6.

For IPv4 the header checksum at bytes ``L + 10`` and ``L + 11`` is updated.

The L4 checksum is updated for TCP (``protocol`` 6, checksum at L4 offset 16) and UDP
(``protocol`` 17, L4 offset 6). Release 1.1 also updates it for ICMPv6 (``protocol`` 58 on an
IPv6 head, L4 offset 2), because the ICMPv6 checksum covers the addresses through the IPv6
pseudo-header. Release 1.0 leaves the ICMPv6 checksum as it is. The L4 header starts at
``L + 4 * IHL`` for IPv4, where IHL is the low nibble of byte ``L``, and at ``L + 40`` for IPv6.
The version nibble of either family is not checked. An IPv4 head whose fragment offset
(the low 13 bits of bytes ``L + 6`` and ``L + 7``) is not zero has no L4 header, so its L4
checksum is left alone. Other protocols keep their L4 bytes in every release. Among them are
protocol 58 on an IPv4 head and ICMP (``protocol`` 1), whose checksum does not cover the
addresses.

Where the checksum's two bytes lie within the head (offset at most 62), they are updated in
place:

* a UDP checksum of 0x0000 over IPv4 means no checksum and stays 0x0000
* a computed UDP checksum of 0x0000 is sent as 0xFFFF
* a computed TCP or ICMPv6 checksum of 0x0000 is sent as 0x0000

ICMPv6 takes the TCP rule because, unlike UDP, it gives the value 0 no meaning of its own. A
sender that computes the checksum from scratch writes 0x0000, and a receiver accepts 0x0000 and
0xFFFF alike.

Where they lie beyond the head (IPv6 TCP at every L2 length, IPv6 UDP behind 18 or 22 bytes of
L2, ICMPv6 behind 22 bytes of L2, and IPv4 with long options), the head's L4 bytes are left
alone, ``csum_flag`` is set, ``csum_offset`` gives the offset, ``csum_udp`` is set for UDP and
clear for TCP and ICMPv6, and ``csum_adjust = ~m_1 +' ... +' ~m_k +' n_1 +' ... +' n_k``. The
deparser then writes ``C' = ~(~C +' csum_adjust)``, except that it keeps a UDP checksum of
0x0000 over IPv4, and sends a computed UDP result of 0x0000 as 0xFFFF. The ICMPv6 checksum lies
at byte ``L + 42``, so it is updated in place behind 14 and 18 bytes of L2 (bytes 56 and 57, or
60 and 61) and handed on with ``csum_offset`` 64 behind 22 bytes.

Release 1.0 does not update the ICMPv6 checksum, so a 1.0 DNAT VIP should not be keyed on
protocol 58. ``out_desc`` carries no address family, so the deparser takes the family from its
own parse to apply the IPv4 UDP zero rule.

An IPv6 head whose Next Header byte differs from ``protocol`` has extension headers. A DNAT hit
on it leaves the head unchanged with reason EXT_HEADERS, in every release and for ICMPv6 too.

Encapsulation (types 1 and 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Type 1 inserts 28 bytes (IPv4 and UDP) and type 2 inserts 48 bytes (IPv6 and UDP) at byte
``L``. The inner packet is not changed. With ``P = pkt_len - L`` (modulo 65,536) and ``tc``
the inner DSCP and ECN byte defined below:

.. list-table:: Outer IPv4 header, type 1
   :header-rows: 1

   * - Bytes
     - Value
   * - 0
     - 0x45
   * - 1
     - ``tc``, the DSCP and ECN byte
   * - 2 to 3
     - total length ``P + 28``
   * - 4 to 5
     - identification 0x0000
   * - 6 to 7
     - 0x4000 (DF)
   * - 8, 9
     - TTL from ``CONFIG.ttl``, protocol 17
   * - 10 to 11
     - header checksum, ``~`` of the ones' complement sum of the other nine words, the first of
       which is ``0x4500 + tc``
   * - 12 to 15
     - source from ``CONFIG.ipv4_src``
   * - 16 to 19
     - destination, DIP bits 31:0

.. list-table:: Outer IPv6 header, type 2
   :header-rows: 1

   * - Bytes
     - Value
   * - 0
     - ``0x60 | (tc >> 4)``: version 6 and the high nibble of the traffic class
   * - 1
     - ``(tc & 0x0F) << 4``: the low nibble of the traffic class, and flow label bits 19:16 as 0
   * - 2 to 3
     - flow label bits 15:0, the flow hash ``h``
   * - 4 to 5
     - payload length ``P + 8``
   * - 6, 7
     - next header 17, hop limit from ``CONFIG.hop_limit``
   * - 8 to 23
     - source from ``CONFIG.ipv6_src``
   * - 24 to 39
     - destination, DIP bits 127:0

In releases 1.0, 1.1 and 2.0, ``tc`` is 0, so the IPv4 header starts with 0x4500 and the IPv6
header with 0x6000.

The UDP header that follows has the source port of `Outer UDP source port`_, destination port
``CONFIG.udp_port``, length ``P + 8`` and checksum 0x0000. A zero UDP checksum is allowed for
tunnels over IPv6 by RFC 6935.

Outer UDP source port
~~~~~~~~~~~~~~~~~~~~~

Every release before 3.1 sends the flow hash ``h``, all 16 bits, as the outer UDP source port. A
hash below 1,024 then gives a well-known port, and a hash of 0 gives port 0, which a UDP sender
should not use (RFC 8085, UDP Usage Guidelines, section 5.1) and which some firewalls and
receivers drop or take for a service. From release 3.1 the source port is
``0xC000 | (h & 0x3FFF)``: the two high bits are 1, so the port lies in the dynamic range 49152 to
65535, and the low 14 bits of the hash stay as entropy for ECMP. This is the form that RFC 8085,
section 5.1.1, gives for UDP tunnels, and that RFC 8086 (GRE-in-UDP Encapsulation), section 3.2.1,
requires of a GRE-in-UDP source port. RFC 7510 (Encapsulating MPLS in UDP), section 3, likewise
carries the encapsulator's entropy in the UDP source port, whose field its header diagram names
"Source Port = Entropy"; what that section says of the port range is not cited, because no text of it
could be confirmed. The outer header of this block
is plain IP-in-UDP, with the inner packet right after the UDP header, so it is neither GRE-in-UDP
nor MPLS-in-UDP and claims conformance to neither.

.. list-table::
   :header-rows: 1

   * - Encapsulation
     - Outer bytes of the source port (from the outer header's first byte)
     - Release 3.1 value of the first byte
   * - IPv4/UDP (type 1)
     - 20 and 21
     - ``0xC0 | h[13:8]``
   * - IPv6/UDP (type 2)
     - 40 and 41
     - ``0xC0 | h[13:8]``

In ``out_data`` these are bytes ``L + 20`` and ``L + 21`` (IPv4) or ``L + 40`` and ``L + 41``
(IPv6). The second byte is ``h[7:0]`` in every release. Nothing else changes: outer byte 20 of an
IPv6 header is still byte 12 of ``CONFIG.ipv6_src``, the IPv6 flow label still carries all 16 bits
of ``h`` (outer IPv6 bytes 2 and 3), the UDP checksum stays 0x0000, and the outer IPv4 header
checksum does not cover the UDP header, so it is the same as in 3.0.

Hashes that differ only in bits 15 and 14 now give the same port (0x0000, 0x4000, 0x8000 and
0xC000 all give 0xC000). Because member selection gives each backend a contiguous range of ``h``,
the port loses entropy only for a backend that holds more than a quarter of its pool's weight, and
then at most two bits (a one-member pool goes from 65,536 ports to 16,384).

Inner DSCP and ECN byte
~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1 the outer header takes the inner packet's DSCP and ECN byte ``tc``. The family
of the inner header is the descriptor's ``l3_type``, as everywhere else in the block, and its
version nibble is not checked. ``tc`` is read from the head at the L2 length ``L`` that
``l2_code`` gives:

.. list-table::
   :header-rows: 1

   * - ``l3_type``
     - ``tc``
     - Bytes read at ``L`` = 14
     - at ``L`` = 18
     - at ``L`` = 22
   * - 1 (IPv4)
     - the TOS byte, byte ``L + 1``
     - 15
     - 19
     - 23
   * - 2 (IPv6)
     - the traffic class: bits 7:4 from the low nibble of byte ``L``, bits 3:0 from the high
       nibble of byte ``L + 1``
     - 14 and 15
     - 18 and 19
     - 22 and 23

Every value is copied as it is, CE (ECN 3) included. This is the uniform model for DSCP and
the normal mode of RFC 6040 (Tunnelling of Explicit Congestion Notification) for ECN. The
outer IPv4 header checksum covers ``tc`` in its first word, and a computed checksum of 0x0000 is
sent as 0x0000.

A congestion mark that a router sets on the outer header survives only where the backend
decapsulates by RFC 6040 (or RFC 3168 in full functionality). RFC 6040 asks an ingress to send
Not-ECT outer headers towards other backends (its compatibility mode), and the block has no setting
for that mode. Use release 2.0 where such backends exist.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Latency
     - A head accepted at edge ``n`` is loaded into the egress register at edge ``n + 12`` and
       ``out_valid`` is high after it, when ``out_ready`` has been high. Back-pressure adds at
       most one cycle for each edge, from edge ``n - 1`` on, at which ``out_valid`` is high and
       ``out_ready`` low.
   * - Throughput
     - One head per cycle while ``out_ready`` is high, less one cycle per table write
   * - Back-pressure
     - When every stage and the egress register hold a head and ``out_ready`` is sampled low at
       edge ``e``, at most two heads are accepted at edges after ``e`` before ``in_ready`` falls.
       None is lost.

The pipeline stops only for back-pressure. ``in_ready`` falls for one cycle for each table write
and otherwise follows the egress. Apart from a core reset and the cycle of a table write,
``in_ready`` is low at an edge only if ``out_valid`` was high and ``out_ready`` low two edges
before.

Table writes
------------

Software stages one write in the APB registers and then writes GO. The core performs it in an
empty pipeline slot, which it makes by holding ``in_ready`` low for one cycle. A write takes
effect for every head accepted after that slot and for none accepted before it. A VIP write
changes both macros, the valid bit and the version bit of the entry in the same cycle.

Writes are performed in the order of their GO. Only one write is open at a time: a GO while
BUSY reads 1 is refused. BUSY rises with GO and falls once the APB side has seen the core's
acknowledge of the performed write. A GO that comes while the previous write's acknowledge is
still seen waits, with BUSY at 1, until it has cleared.

.. list-table:: Write targets
   :header-rows: 1

   * - Code
     - Target
     - Index
     - Data
   * - 0
     - VIP entry
     - ``INDEX.way``, ``INDEX.index[7:0]``; ``INDEX.valid`` and ``INDEX.version`` set the entry's valid and active-version bits
     - ``DATA[151:0]`` key, ``DATA[157:152]`` pool index, ``DATA[159:158]`` encapsulation type
   * - 1
     - Pool entry
     - ``INDEX.version``, ``INDEX.index[5:0]``
     - ``DATA[255:0]``, the pool entry
   * - 2
     - DIP entry
     - ``INDEX.index[9:0]``
     - ``DATA[127:0]``
   * - 3
     - FLIP
     - ``INDEX.way``, ``INDEX.index[7:0]``; sets the entry's active-version bit to ``INDEX.version``
     - none; the key, valid bit, pool index and type are unchanged
   * - 4
     - CONFIG
     - none
     - ``DATA[127:0]`` ``ipv6_src``, ``DATA[159:128]`` ``ipv4_src``, ``DATA[175:160]`` ``udp_port``, ``DATA[183:176]`` ``ttl``, ``DATA[191:184]`` ``hop_limit``

FLIP of an invalid entry sets its version and leaves it invalid. FLIP sets the version rather
than toggling it, so software can repeat a FLIP whose outcome it
doesn't know (after an APB reset, for example) without harm. To move a VIP to new backends,
write the pool entry of the inactive version and then FLIP the VIP to it. Every head then uses
either the old pool or the new one, never a mix.

The VIP macros keep 64 bits for the upper key part: bits 23:0 hold ``key[151:128]``, 29:24 the
pool index, 31:30 the type and 63:32 are written as zero.

The configuration resets to ``ttl`` = 64, ``hop_limit`` = 64 and every other field 0.

APB registers
-------------

The APB port has no wait states once out of reset. ``apb_paddr[1:0]`` is ignored. A read of an
unmapped address returns 0 with ``apb_pslverr``. A write to an unmapped address, a write to a
staging register or CONTROL while BUSY is 1, and a GO with a reserved target are ignored and
answered with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C344C42
   * - 0x004
     - CONTROL
     - RW
     - write: bit 0 GO. read: bit 0 BUSY
   * - 0x008
     - TARGET
     - RW
     - bits 2:0 target code; 5 to 7 are reserved
   * - 0x00C
     - INDEX
     - RW
     - bits 9:0 ``index``, bit 16 ``way``, bit 20 ``version``, bit 24 ``valid``
   * - 0x020 to 0x03C
     - DATA0 to DATA7
     - RW
     - staged data; DATA0 is bits 31:0, DATA7 bits 255:224

Staging registers and CONTROL reset to 0 with the APB domain, so a GO before any staging write
is a VIP write of key 0 with valid 0 to way 0, entry 0.

Resets
------

Core reset
~~~~~~~~~~

Let ``k`` be the first ``clk`` edge that samples ``rst_n`` low. ``in_ready`` and ``out_valid``
are low after edge ``k + 1``, so the last transfers are at edge ``k + 1``. Every core register
resets at edges ``k + 2`` onward. Heads accepted and not yet delivered are dropped, the VIP
valid and version bits clear, and the configuration returns to its defaults. ``rst_n`` must be
low for at least two ``clk`` periods.

Let ``r`` be the first edge that samples ``rst_n`` high again. ``in_ready`` rises after edge
``r + 1`` and a head can be accepted at edge ``r + 2``.

A core reset alone leaves APB in operation. BUSY sees a core reset through a two-flop ``pclk``
synchronizer, so a reset shorter than two ``pclk`` cycles may leave it at 0. A GO accepted during
a core reset is performed after it. With no write open, BUSY reads 0 from the fourth ``pclk`` edge
after ``clk`` edge ``r + 4``, and may already at the third.

An open write waits and is performed after the reset ends. A write that the core had performed
before the reset is performed again, unless the reset came so late that the APB side had already
seen its acknowledge. Let ``b`` be the first ``pclk`` edge after GO at which BUSY reads 0. A core
reset whose pin falls earlier than two ``pclk`` periods and five ``clk`` periods before ``b``
leaves the write in effect. Three of the ``clk`` periods are the reset's own synchronizer and
two the bounds of the ``rst_n`` wire and the acknowledge's wire. One whose pin falls after that
and before ``b`` may leave it in effect or not. Such a write may also be performed again after
BUSY reads 0, before any later write.

APB reset
~~~~~~~~~

``presetn`` is handled the same way with ``pclk``: ``apb_pready`` is a level, low after edge
``k + 1`` and high again after edge ``r + 1``, so an access can complete at edge ``r + 2``. Every APB
register returns to its reset value.

An APB reset alone leaves traffic flowing. A write that is open when it comes is either
performed whole or not at all. After the reset, BUSY reads 1 until the core holds no pending
write. This takes at least the accesses that complete at edges ``r + 2`` and ``r + 3``, so the
first GO or staging write that can be accepted completes at edge ``r + 4`` or later. With no
write open, BUSY reads 0 from edge ``r + 4``. A GO that meets the old write's acknowledge waits
until it has cleared.

A write to ID is ignored without an error. A CONTROL write with bit 0 clear does nothing.
TARGET accepts the reserved codes and GO refuses them. Unused bits of CONTROL, TARGET and INDEX
read as 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write and a head on the same entry
     - The head sees the new contents if it was accepted after the write's slot, the old ones if before
   * - FLIP and a VIP write to the same entry
     - Performed in GO order, one at a time
   * - GO while BUSY
     - Refused with ``apb_pslverr``; nothing changes
   * - Staging write while BUSY
     - Refused with ``apb_pslverr``; the register keeps its value
   * - Both ways hit
     - Way 0 is used
   * - Head at edge ``r + 2`` after a core reset
     - Accepted and handled as any other (every VIP misses until written)
   * - APB access at edge ``r + 2`` after an APB reset
     - A read completes normally; a staging write or GO is refused with ``apb_pslverr``, because BUSY still reads 1
   * - Core reset after GO
     - The write is in effect after the reset, performed again if it already was. A reset whose
       pin falls within two ``pclk`` periods and five ``clk`` periods before BUSY first reads 0
       may leave it in effect or not.
   * - APB reset during an open write
     - Performed whole or not at all; BUSY stays 1 until the core is idle

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Opens every clock gate.
   * - ``test_mode``
     - in
     - Bypasses the reset synchronizers. Held at 0 in functional mode.
   * - ``scan_in[23:0]``
     - in
     - Chain inputs
   * - ``scan_out[23:0]``
     - out
     - Chain outputs

The 24 chains are stitched in the layout and their lengths differ by at most one. In shift mode
both clocks run at 10 ns.
