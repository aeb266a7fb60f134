egress_mirror interface
=======================

egress_mirror takes one 512-bit header vector with 128 bits of metadata in each
core_clk cycle. Every vector leaves on ``orig_*`` exactly 9 cycles later. A data
vector that its mirror session samples also produces a 768-bit copy header on
``copy_*`` in the same cycle as its original, and every admitted data vector
leaves one descriptor pair in a 128-entry queue that the traffic manager reads
on tm_clk. Configuration packets arrive on the same input and their replies
leave on ``orig_*`` at the same latency.

Ports
-----

=================  ====  =====  ========  =====================================
Port               Dir   Width  Clock     Description
=================  ====  =====  ========  =====================================
core_clk           in    1                pipeline clock, 960 ps
core_rst_n         in    1                core domain reset, active low
in_valid           in    1      core_clk  vector present
in_vector          in    512    core_clk  header vector
in_meta            in    128    core_clk  metadata
orig_valid         out   1      core_clk  original vector or reply present
orig_vector        out   512    core_clk  original vector, or reply data
orig_meta          out   128    core_clk  metadata, reply flag on replies
copy_valid         out   1      core_clk  copy header present
copy_header        out   768    core_clk  copy header, 96 bytes
copy_start         out   7      core_clk  index of the first valid header byte
tm_clk             in    1                descriptor read clock, 909 ps
tm_rst_n           in    1                tm domain reset, active low
desc_valid         out   1      tm_clk    descriptor pair present
desc_orig          out   64     tm_clk    original descriptor
desc_copy          out   64     tm_clk    copy descriptor
desc_copy_valid    out   1      tm_clk    the pair carries a copy
desc_ready         in    1      tm_clk    traffic manager takes the pair
scan_en            in    1                scan shift enable
scan_mode          in    1                scan test mode
scan_in            in    8                scan chain inputs
scan_out           out   8                scan chain outputs
=================  ====  =====  ========  =====================================

All ``core_clk`` inputs are sampled on the rising edge and all outputs change
only after a rising edge of their clock. core_clk and tm_clk are asynchronous.
tm_clk's period must be shorter than core_clk's, and any such ratio is
allowed. The minimum length of a tm reset depends on the ratio (see Resets).
In functional operation scan_en and scan_mode are held low. Scan chains 0 to 6
are clocked by core_clk and chain 7 by tm_clk.

Outputs are defined only while their valid bit is high. orig_valid,
copy_valid and desc_valid are low from the first reset edge on (see Resets).

Byte order
----------

Vectors, templates and copy headers are byte arrays in network order. Byte
``i`` of a 512-bit word ``w`` is ``w[511-8i : 504-8i]``, so byte 0 is the first
byte on the wire. Byte ``j`` of copy_header is ``copy_header[767-8j : 760-8j]``.
Multi-byte fields inside templates are big-endian.

Metadata
--------

Bit 11 of in_meta separates data vectors from configuration packets.

Data vector (in_meta[11] = 0):

=========  ======  ==================================================
Bits       Width   Field
=========  ======  ==================================================
9:0        10      mirror session id
10         1       mirror request
11         1       configuration flag, 0
25:12      14      packet length in bytes
34:26      9       egress port
37:35      3       traffic class
63:38      26      traffic manager context
127:64     64      carried through, not interpreted
=========  ======  ==================================================

A data vector leaves on orig_* with orig_vector = in_vector and orig_meta =
in_meta.

Configuration packet (in_meta[11] = 1):

=========  ======  ==================================================
Bits       Width   Field
=========  ======  ==================================================
11         1       configuration flag, 1
12         1       opcode: 0 read, 1 write
15:13      3       table: 0 session, 1 profile, 2 template, 3 state,
                   4 status, 5 to 7 reserved
25:16      10      entry index
125:26             carried through
127:126            must be 0; set in the reply
=========  ======  ==================================================

Write data is taken right-aligned from in_vector (bit 0 of the entry is
in_vector[0]). The reply leaves on orig_* 9 cycles after the packet with
orig_meta = in_meta except orig_meta[127] = 1 (reply) and orig_meta[126] = 1
when the table field is reserved. A read reply carries the entry right-aligned
in orig_vector, zero above it. A write reply echoes in_vector. A packet that
names a reserved table writes nothing, and a read of it returns zero. A
configuration packet writes no descriptor pair, does not advance the sampling
LFSR and never sets copy_valid. Indexes above a table's size use the index's
low bits.

Tables
------

==========  =======  ======  ======================================  =========
Table       Entries  Width   Contents                                Stage
==========  =======  ======  ======================================  =========
session     1,024    64      session entry                           S0
profile     64       256     snapshot profile                        S2
template    256      512     encapsulation template, right-aligned   S4
state       1,024    64      sequence number and copy count          S1 to S3
status      1,024    32      index 0 drop counter, 1 SNAPSHOT_BYTES  S7
==========  =======  ======  ======================================  =========

Table contents are not initialized and survive both resets. Software writes
every entry that it enables before use.

Session entry:

=========  ======  ==================================================
Bits       Width   Field
=========  ======  ==================================================
0          1       enable
8:1        8       template id
11:9       3       encapsulation kind
17:12      6       snapshot profile id
31:18      14      truncation length in bytes, 0 for none
43:32      12      destination
59:44      16      sampling threshold
63:60      4       stored, not used
=========  ======  ==================================================

State word: bits 31:0 hold the sequence number that the next copy takes and
bits 63:32 the number of copies sent. Both wrap at 2^32.

Profile entry: bits ``6k+5 : 6k`` hold the byte select of snapshot byte ``k``
for ``k`` below SNAPSHOT_BYTES, and bits 255:250 the count of snapshot bytes
in use. Other bits are stored and not used. The count used is ``n =
min(count, SNAPSHOT_BYTES)``.

Template entry: a 512-bit word whose last ``L`` bytes (bytes ``64-L`` to 63)
hold the encapsulation header, where ``L`` follows from the session's kind.

Status: index 0 is the drop counter (32 bits, saturating). A read returns it
and a write loads it from in_vector[31:0]. Index 1 reads SNAPSHOT_BYTES and
ignores writes. Other indexes read zero and ignore writes. The status table is
accessed at S7, the stage where drops are counted, so a read sees the drops
of every earlier slot and none of later ones. A core reset clears the drop
counter.

Encapsulation kinds
-------------------

Offsets are in bytes from the template's first byte ``b = 64 - L``.

====  ============================  ==  ===========  ==========  =======  =========
Kind  Header                        L   Total len.   Checksum    UDP len  Sequence
====  ============================  ==  ===========  ==========  =======  =========
0     plain L2                      14
1     L2 with VLAN                  18
2     ERSPAN type II over GRE       50  16           24                   38
3     ERSPAN type II, VLAN          54  20           28                   42
4     VXLAN                         50  16           24          38
5     VXLAN with VLAN               54  20           28          42
6, 7  reserved, as kind 0           14
====  ============================  ==  ===========  ==========  =======  =========

The IPv4 header starts at offset 14 (18 with VLAN). The ERSPAN kinds carry
the GRE sequence number. GRE has no length field. VXLAN templates must hold a
UDP checksum of zero, which is not rewritten.

Sampling
--------

A 16-bit LFSR decides sampling. Its reset value is 0xACE1 and each step is
``lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]}`` (period
65,535). Every data vector with the mirror request bit set compares the LFSR
value before its step with the session's threshold and then steps it, whether
or not the vector is admitted or its session enabled. A threshold of 0xFFFF
samples every requesting vector.

Admission and mirroring
-----------------------

Each data vector needs room for one descriptor pair. At S1 the core computes

``free = 128 - ((wr_ptr - rd_seen) mod 256) - in_flight``

where wr_ptr counts pairs written, rd_seen is the tm side's read pointer as
seen through its synchronizer (see Descriptor queue) and in_flight counts
admitted vectors in S2 to S7. A data vector is admitted when ``free > 0`` and
the core does not see a tm flush request. A vector that is not admitted is
dropped: it writes no pair, is not mirrored, uses no sequence number and adds
one to the drop counter when it reaches S7. Its original still leaves on
orig_*.

An admitted vector is mirrored when its request bit is set, its session is
enabled and the LFSR value is not above the threshold. A mirrored vector takes
the state word's sequence number ``s`` and writes back ``s+1`` with the copy
count plus one. Slots are ordered: each vector and configuration packet sees
the effect of every earlier slot on every table, so copies of one session in
consecutive slots take consecutive sequence numbers, and a state write in slot
``n`` is seen by a copy in slot ``n+1``.

Copy header
-----------

With ``S = SNAPSHOT_BYTES`` the header holds a template field of ``F = 96 - S``
bytes followed by ``S`` snapshot bytes:

* byte ``j < F`` is byte ``j + 64 - F`` of the rewritten template word, or
  zero where ``j + 64 - F < 0``;
* byte ``F + k`` is byte ``select[k]`` of in_vector for ``k < n``, else zero;
* ``copy_start = F - L``.

The header bytes from copy_start up to ``F + n`` form the copy's header, of
``H = L + n`` bytes. Bytes of the template word in front of the template are
passed through as stored.

The mirror buffer appends ``A`` bytes of the packet, where ``A`` is the packet
length, or the truncation length when that is non-zero and shorter. The
rewritten fields (16-bit or 32-bit, big-endian) are:

* IPv4 total length ``T = L - E + n + A``, where ``E`` is 14, or 18 for the VLAN
  kinds;
* IPv4 header checksum ``C' = ~(~C +' ~M +' T)``, where ``C`` and ``M`` are the
  template's stored checksum and total length and ``+'`` is 16-bit
  ones'-complement addition with end-around carry;
* UDP length ``T - 20`` (VXLAN kinds);
* GRE sequence number ``s`` (ERSPAN kinds).

Descriptors
-----------

=========  ======  ==================================================
desc_orig  Width   Field
=========  ======  ==================================================
63:0       64      in_meta[63:0] of the vector
=========  ======  ==================================================

=========  ======  ==================================================
desc_copy  Width   Field
=========  ======  ==================================================
11:0       12      destination
18:12      7       header bytes ``H``
32:19      14      bytes to append ``A``
42:33      10      session id
43         1       copy valid, equal to desc_copy_valid
63:44      20      zero
=========  ======  ==================================================

A vector that is admitted but not mirrored writes a pair whose desc_copy is
zero. Pairs leave in the order of their vectors, and a pair is queued if and
only if its original leaves on orig_*.

Descriptor queue
----------------

The queue is a 128-entry asynchronous FIFO. Pointers are 8 bits (index and
wrap bit) and cross the clock domains in Gray code through two-stage
synchronizers. wr_ptr and its Gray register change on the core_clk edge that
writes the pair. The core's rd_seen is the binary value of the tm side's Gray
read pointer after two core_clk stages.

The tm side keeps, at each tm_clk edge, ``wr_seen`` (the write pointer after
two tm_clk stages), an issue pointer, a read pointer, a one-entry macro output
stage and a two-entry output queue whose head drives desc_*:

* ``pop = desc_valid & desc_ready``;
* ``accept`` = the macro output stage holds a pair and the output queue holds
  fewer than two;
* ``issue`` = the issue pointer differs from wr_seen, and the macro output stage
  is empty or accepted in this cycle; the macro reads the entry at the issue
  pointer, which then advances;
* the output queue gains the accepted pair and loses the popped one; the read
  pointer, sent to the core in Gray code, advances on accept.

desc_ready reaches only the output queue. desc_valid is high when the output
queue holds a pair. With desc_ready held high the queue delivers one pair in
every tm_clk cycle. An entry is freed when its pair moves to the output queue,
so with desc_ready held low the queue holds 130 pairs: 128 in the RAMs, one of
them in the macro output stage, and two in the output queue.

Queue registers
---------------

The following register transfer description is exact. Each line gives a
register's value after a rising edge of its clock, from values held before
that edge. ``gray(x) = x ^ (x >> 1)`` and ``bin`` is its inverse.

core_clk:

======================  ====================================================
Register                Next value
======================  ====================================================
wr_ptr                  0 on a core reset edge that sees the flush request
                        (request_sync2), else wr_ptr + write
wr_gray                 gray of the next wr_ptr
rd_sync1, rd_sync2      rd_gray, rd_sync1
request_sync1, _sync2   flush_request (tm), request_sync1
acknowledge             request_sync2 and in_flight = 0
======================  ====================================================

with ``rd_seen = bin(rd_sync2)`` and the core's flush request view
``request_sync2``.

tm_clk, where ``tm_reset`` is the synchronized tm reset and ``flushing =
tm_reset | flush_request | ack_sync2``:

======================  ====================================================
Register                Next value
======================  ====================================================
wr_sync1, wr_sync2      wr_gray, wr_sync1
ack_sync1, ack_sync2    acknowledge, ack_sync1
flush_request           tm_reset or (flush_request and not ack_sync2)
issue_ptr               wr_seen if flushing, else issue_ptr + issue
rd_ptr                  wr_seen if flushing, else rd_ptr + accept
rd_gray                 gray of the next rd_ptr
held                    0 if flushing, else issue or (held and not accept)
held_pair               entry issue_ptr of the queue when issue
count                   0 if flushing, else count + accept - pop
======================  ====================================================

with ``wr_seen = bin(wr_sync2)``, ``pop = count > 0 and desc_ready``,
``accept = held and count < 2``, ``issue = issue_ptr != wr_seen and (not held
or accept)``. The output queue is the two newest accepted pairs not yet
popped, its head on desc_orig, desc_copy and desc_copy_valid, and
``desc_valid = count > 0``. The tables hold for any input, but they keep the
two pointers consistent only under resets of at least their minimum length
(see Resets).

Resets
------

core_rst_n and tm_rst_n are asynchronous at the port and pass a two-stage
synchronizer in their own domain. A rising edge of a clock is a reset edge of
its domain when that domain's reset port was low at the edge two cycles
before it. core_rst_n must be held low for at least 3 rising edges of
core_clk. tm_rst_n must be held low for at least

``N_tm = 3 + ceil(2 * P_core / P_tm)``

rising edges of tm_clk, where P_core and P_tm are the two clock periods. That
is 6 edges at the rated periods (960 and 909 ps) and 7 for a tm_clk of half
core_clk's period. After power-up both must be low together for at least 8
rising edges of each clock, and tm_rst_n for at least N_tm, so that the flush
handshake's synchronizers hold known values before either reset ends.

Core reset edge: the valid bits of S0 to S8 clear, the vector sampled at that
edge is ignored, no table and no pair is written, in_flight clears, the LFSR
takes 0xACE1 and the drop counter clears. orig_valid and copy_valid are low after it.
Vectors in flight are lost, and since no pair is written at a reset edge,
the traffic manager receives a pair for every original that has left and
for no other. The write pointer is kept, so pairs already queued are still
delivered. The first vector sampled at the first edge that is not a reset
edge is processed normally. A copy lost in S4 to S7 has already written its
state word, so its session's sequence numbers show a gap after the reset.

tm reset: while the tm side is in reset or flushing, desc_valid is low,
desc_ready is ignored, the output queue and macro output stage are empty and
the issue and read pointers follow wr_seen, so every queued pair is
discarded. The flush is a four-phase handshake. The tm side raises a flush
request in reset. The core, once it sees the request, admits no vector (each
is dropped and counted) and, when no admitted vector is left in S2 to S7,
raises an acknowledge. The tm side drops the request once out of reset and
seeing the acknowledge, and stops flushing when it sees the acknowledge fall,
which the core does when it sees the request fall. Admission resumes in the
same cycle. The read side takes every pointer value from wr_seen while it
flushes, and the write pointer is cleared only on a core reset edge that sees
the flush request, which is always before the acknowledge that ends the flush
can fall.

A tm reset can come while the tm side waits for the acknowledge of its
previous request to fall. Its first reset edge then raises a new request
while that acknowledge is still high, and the core may or may not sample the
short low gap between the two requests. If it does, the acknowledge falls
less than two core_clk periods after the gap ends and reaches ack_sync2 at the
second tm_clk edge after that. N_tm makes the reset outlast this, with one
edge to spare, so the flush ends only on an acknowledge that the core raised
for the new request, and the pairs of vectors admitted in the gap are
discarded with that flush. Resets of at least their minimum length, in any
order and overlap, therefore leave the two pointers consistent, and after
power-up both pointers are zero.

After the flush the first pair delivered is that of the first vector admitted
after the core sees the request fall. A pair that desc_valid and desc_ready
show on the first tm reset edge is discarded with the rest, so the traffic
manager must treat its own reset as covering that edge.
