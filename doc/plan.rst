egress_mirror design specification
==================================

egress_mirror is the egress mirror and truncation engine of one 800 Gb/s egress
pipe. In every core_clk cycle it takes one 512-bit header vector with 128 bits of
metadata from the match-action stage, passes it on to the deparser at a fixed
latency of 9 cycles and, when the vector's mirror session samples it, emits in
the same cycle a 768-bit copy header to the mirror buffer. Every admitted data
vector also leaves a descriptor pair (original and copy) in a 128-entry queue
that the traffic manager reads on its own clock. Configuration packets share
the vector input, reach every table in the slot of the pipeline that uses it,
and reply on the original-vector output.

The block is built flat as one level on ASAP7 with a reduced cell list. The
ports, tables, field layouts, admission rule, queue and reset behaviour are
specified in *egress_mirror interface*. This document gives the
implementation: pipeline, memories, clocking, floorplan and the sizes and
margins that follow from the requirements.

Rates and sizes
---------------

===========================  ==============================================
Item                         Value
===========================  ==============================================
line rate                    800 Gb/s
shortest frame at line rate  76 bytes, 96 bytes on the wire with preamble
                             and inter-frame gap
vector rate                  800e9 / (96 x 8) = 1.0417e9 per second
core_clk                     960 ps
tm_clk                       909 ps (1.1 GHz)
latency                      9 core_clk cycles (limit 12)
snapshot depth               SNAPSHOT_BYTES = 40 (24 to 40 allowed)
copy header                  96 bytes: 96 - SNAPSHOT_BYTES template bytes,
                             then the snapshot
descriptor queue             128 pairs of 2 x 64 bits
===========================  ==============================================

The traffic manager reads at 1.1e9 pairs per second against 1.0417e9
written, so the queue drains while the traffic manager keeps desc_ready high.
Its 128 entries, and two more in the output queue, absorb a stall of about
125 ns at full rate before the first drop.

The longest template (ERSPAN type II with VLAN) is 54 bytes. At
SNAPSHOT_BYTES = 40 the template field is 56 bytes, so every kind fits at every
allowed depth and no byte shifter is needed: templates are stored right-aligned
in their 64-byte word and the copy header takes the end of that word.

Pipeline
--------

One slot enters per cycle and nothing stalls. Each row is one core_clk stage.
Every stage register bank has a clock gate enabled by that stage's valid bit.

=====  ===================================================================
Stage  Work
=====  ===================================================================
S0     input registers at the west edge; session RAM address
S1     session entry (4:1 bank mux), sampling decision, queue room and
       admission; state RAM read address; state bypass hit flags
S2     state word (8:1 bank mux, two-deep bypass) into the result
       register; profile RAM address
S3     increment of sequence number and copy count, state write; profile
       selects decoded and registered
S4     snapshot crossbar, 64:1 per byte; template RAM address; length
       arithmetic
S5     512-bit template word registered
S6     template field rewrite, sequence insert, incremental checksum
S7     copy header assembly; pair write to the descriptor RAMs; status
       access and drop count
S8     output registers at the east edge
=====  ===================================================================

The original vector and its metadata run through a delay line of the same
depth, which also carries configuration replies: each read reply enters the
delay line in the stage after its table returns data. The template RAMs are
read at S4 so that the 512-bit word is held for three stages, not five.

State update loop
~~~~~~~~~~~~~~~~~

The state RAM is read at the end of S1 and written at the end of S3, and a
read on the same edge as a write returns the old word. A slot in S2 therefore
takes its state word, newest first, from the incremented result of the slot
one behind (now in S3), from a copy of the word written at the last edge (the
slot two behind), or from the RAM. The hit flags are compared at S1 against
the session ids in S2 and S3.

The result register holds the word before the increment, with one flag per
4-bit group that is all ones. The two 32-bit increments sit behind the
register and feed both the state write and the one-behind bypass, so the one
single-cycle loop of the design runs from the result register through a
short carry over the group flags and the bypass mux back to the register.

Snapshot crossbar
~~~~~~~~~~~~~~~~~

Each of the SNAPSHOT_BYTES snapshot bytes is a 64:1 byte mux of the S4 vector,
registered at S4. Its select is decoded at S3 into two one-hot fields of
eight (one of eight groups of vector bytes, one of eight bytes in the group)
and registered, 16 flip-flops a byte. Register copies of a plain select are
merged again by synthesis, so the decode also serves to keep fan-out low:
half the bytes choose the group first and half the byte first, which keeps
the largest select fan-out near 37. With SNAPSHOT_BYTES = 40 the crossbar is
320 bit-wide 64:1 muxes fed by 512 vector bits, each of which fans out to 40
mux inputs.

Memories
--------

Every macro sits behind a wrapper. The project has its own simulation model of
each macro type, since the kit's are missing, have other ports, or OR new data
into the old word. The models write whole words, return the old word on a read
at the same edge as a write, and hold their output while not read.

===================  =====  ===================  ==============  ==========
Use                  Count  Macro                Size (um)       Ports
===================  =====  ===================  ==============  ==========
session table        4      fakeram_256x64       16.72 x 42.0    1RW
snapshot profiles    1      fakeram7_64x256      33.25 x 46.8    1RW
templates            4      fakeram_256x128      16.72 x 84.0    1RW
session state        8      fakeregfile_128x64   8.36 x 33.6     1R1W
descriptor queue     2      fakeregfile_128x64   8.36 x 33.6     1R1W, two
                                                                 clocks
===================  =====  ===================  ==============  ==========

The macro area is 12,792 um2. Every macro library is typical only, so macro
paths take a 10% derate and every figure that rests on them is an estimate.

Macro read budget: 218 ps access plus 10% derate (240 ps) leaves about
640 ps of the 960 ps cycle, less 30 ps uncertainty and the flop's setup, for
the logic behind a macro output. A macro input takes 50 ps setup, 55 ps with
the derate.

Clocking and reset
------------------

core_clk clocks everything but the read side of the descriptor queue, which
runs on tm_clk. The two clocks are asynchronous. The only crossings are the
queue's Gray pointers and its flush request and acknowledge, each through a
two-stage synchronizer and bounded by a maximum delay of one destination
period. Each reset port passes a two-stage synchronizer in its own clock
domain. All flip-flops have a synchronous reset or none, since no ASAP7 scan
flip-flop has an asynchronous reset. Table contents survive reset.

The reset behaviour is specified in the interface's Resets section. A core
reset alone clears the pipeline and keeps the queue's write pointer, so the
traffic manager still receives exactly the pairs whose originals have left. A
tm reset alone flushes the queue through the four-phase handshake, during
which the core admits no vector. The read side follows the synchronized write
pointer while it flushes, and the write pointer is cleared only by a core
reset that meets the flush request, so the clear always reaches the read side
before the flush ends. This keeps the two pointers consistent for any order
and overlap of the two resets. The ordering rests on the clock ratio: the
acknowledge falls at least one core_clk period after the clear, and with
tm_clk's period (909 ps) shorter than core_clk's (960 ps) at least one tm_clk
edge always lies between the two, so the read side takes the cleared pointer
before it stops following. A tm_clk slower than core_clk would need one more
synchronizer stage on the acknowledge.

A core reset lasts at least 3 rising edges of core_clk: two to pass the
synchronizer and one reset edge, which clears every valid bit and counter of
the domain. A tm reset must also outlast the acknowledge of a flush that is
still ending. When the tm side has dropped its request on the acknowledge and
a reset edge raises it again, the core may sample the low gap between the two
requests, and its synchronizer and acknowledge register then drop the
acknowledge less than two core_clk periods after the gap. The acknowledge
synchronizer takes two more tm_clk edges, and the first tm_clk edge out of
reset must come after them, or the new flush would end on the old
acknowledge while the core still clears the write pointer. With one edge for
a synchronizer that resolves a cycle late, the minimum tm reset is
3 + ceil(2 * P_core / P_tm) rising edges of tm_clk, 6 at the rated periods.
At power-up both resets are held low together for 8 edges of each clock, and
the tm reset for at least its own minimum, long enough for the handshake's
four synchronizer stages and the pointer clear to take known values.

Clock gates are ICGx1 cells behind a wrapper, with the test enable driven by
scan_en or scan_mode. Full scan: plain flip-flops are replaced by SDFH scan
flip-flops after floorplan and stitched into eight chains after global
placement (chains 0 to 6 on core_clk, chain 7 on tm_clk). SDFH has only an
inverted output, so chains invert.

Floorplan
---------

The floorplan is derived in *egress_mirror floorplan*. The outline is 1.5:1
with the long edges west and east, sized to 56% utilization (standard cells
with taps plus macros, over the core area). The north band holds the profile
RAM flush west and the four template RAMs as two facing pairs, the south band
holds the session RAMs at the west, the state RAMs at the centre and the
descriptor RAMs at the east, and the middle band holds the logic, with the
vector flowing from the west edge to the east edge.

Known risks
-----------

The requirements name three risks. Each is given below with what the layout of
run full9 measured (frozen RTL of commit 3b394da, a clean checkout of commit
2978d53 built by one ``make signoff``; release 1.1), with timing taken on the
final database with the extracted parasitics, one corner a session. Release
1.0's figures (run full4) are given beside them where they changed.

Snapshot crossbar and the middle band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar fans every vector byte out to each snapshot byte, in a band
between two rows of macros. As built with SNAPSHOT_BYTES = 40 it is 320
bit-wide 64:1 muxes, and each of the 512 vector bits reaches 40 mux inputs. In
run full9 global routing ended with no overflow on any layer (35.8% of the M2
to M7 tracks, M3 the fullest at 54.6%; release 1.0: 34.3% and 52.9%), and
detailed routing reached zero violations. The routed bands stand at 59.3%
(north), 59.6% (middle) and 59.2% (south) against the 60% limit (release
1.0: 59.3%, 58.4% and 58.3%). The crossbar's registers (S5 snapshot) hold
+50.0 ps of setup at SS and +8.2 ps of hold at FF (release 1.0: +14.4 and
+6.3 ps). The middle band, now the fullest, has 0.4 points left; release
1.1 aimed at 2 points under the limit in every band and missed it (see
*egress_mirror release notes*).

Template read against the snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The template word is addressed at S4, read from the four template RAMs
together, registered at the end of S5, rewritten in S6 and merged with the
snapshot into the copy header at S7. The copy header leaves in the same cycle
as its original, 9 cycles after the vector enters, which is 3 cycles inside the
budget of 12 (every bench run of the sign-off). The table gives the worst
slack of each step in run full9, with release 1.0's (run full4) in brackets.

===========================================  =================  ================
Path                                         Setup, SS (ps)     Hold, FF (ps)
===========================================  =================  ================
S4 registers into the template RAMs          +69.5 (+190.8)     +14.5 (+28.4)
template RAMs into the S6 template register  +521.1 (+510.0)    +152.1 (+171.6)
field rewrite (S6)                           +191.7 (+248.8)    +8.2 (+4.5)
snapshot crossbar (S4)                       +50.0 (+14.4)      +8.2 (+6.3)
copy header assembly (S7)                    +690.3 (+670.7)    +8.1 (+4.9)
copy_* ports                                 +151.0 (+210.4)    +45.3 (+39.6)
===========================================  =================  ================

The template read has about half a cycle to spare, and the S4 paths into the
template RAMs are now the tighter side of the copy path at SS (+69.5 ps, the
chip enable of one template RAM). The first two rows pass through the RAMs,
whose views are typical only, and are estimates.

Repair and hold buffers in the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reduced cell list takes out the hold buffers (HB1xp67 to HB4xp67), the
fractional drives and the larger AOI and OAI gates, so repair builds from
larger cells in the outline fixed at RTL freeze. In run full9 the final
database holds 4,326 hold buffers (release 1.0: 4,516): 2,009 on input
ports, 1,155 in the vector delay line, 447 in the input stage, 443 on scan
hops, 232 in the copy path and 40 others, all asked for by the FF corner
(scripts/hold_buffers.tcl). Release 1.1 aimed at half of release 1.0's count
and missed it; the runs folder gives the attempts and the cause, the derated
clock paths that a hop or an input path does not share. The block holds
54,337 placed cells, 510 of them spare and tie cells, against the 50,000
planned. Run full3, with 5 ps at every input, had 3,729 hold buffers and
51,998 cells, run full2, with a margin of 10 ps, 8,718 hold buffers and 56,989
cells, and run full1, with a margin of 2 ps, 2,229 hold buffers and 50,217
cells. The cell area is 8,099.0 um2 and the routed utilization 59.4% (58.7% in
release 1.0), in the unchanged core of 153.792 x 231.120 um. Every band is
within 0.8 points of its limit. Setup holds +15.1 ps at SS, at an input
register behind in_vector[504] (release 1.0: +7.8 ps on the state update
loop). Hold is met by +11.7 ps at SS, +10.9 ps at TT and +3.5 ps at FF (release
1.0: +7.6, +5.0 and +2.0 ps); the worst at FF is the vector delay line's last
stage into four orig_vector port registers, and the data inputs keep at least
+4.6 ps at FF (in_vector[464]).
