egress_mirror integration
=========================

egress_mirror is the egress mirror and truncation engine of one 800 Gb/s
egress pipe, and the chip places 32 copies of it, one per pipe. Each copy is
one flat hard block with 19 SRAM macros inside. The header vector enters on
the west edge and leaves on the east edge, the copy header and the descriptor
pairs leave on the east edge too, and the scan pins sit on the south edge.
The function, the port protocol and the reset behaviour are specified in
*egress_mirror interface*, and the floorplan inside the block in
*egress_mirror floorplan*.

The figures below are from run full2 (frozen RTL of commit 3b394da, flow of
commit 86044bd), measured on its final database with the sign-off's extracted
parasitics, and the run is named with each table. The block is not signed
off. Run full2 left two misses, both small: a clock-pin slew of 63.1 ps
against 60 ps on one register at TT, and a slew of up to 0.3254 ns against
0.32 ns on 8 pins at SS.

Outline
-------

============  ==========================================================
Item          Value (run full2)
============  ==========================================================
die           158.112 x 235.440 um (37,226 um2)
core          153.792 x 231.120 um, 2.16 um inside the die on every side
long edges    west and east
32 copies     1.191 mm2
placed cells  56,989 (10,165 scan flip-flops), 19 macros
============  ==========================================================

The outline has been fixed since RTL freeze.

Ports
-----

Port budgets are counted from the mean clock arrival at the block's
registers (see Clocks). An input budget is the latest arrival at the pin after
that point, and an output budget is the time that the top level may spend
after the pin before its capturing register. Every minimum is 0, so an input
must not change before the mean arrival, and an output does not change before
it. The block was timed with each input driven by a BUFx2_ASAP7_75t_R and
each output loaded with 10 fF. Within a bus the pins alternate between M4 and M6
tracks, and their order along the edge follows the bit index from south to
north.

==================  =====  ===  =====  ======  =========  =============  =======================
Port                Width  Dir  Side   Layer   Clock      Budget (ps)    Reset value
==================  =====  ===  =====  ======  =========  =============  =======================
core_clk            1      in   west   M6
core_rst_n          1      in   west   M6      async                     active low
in_valid            1      in   west   M4      core_clk   384            ignored in core reset
in_vector[511:0]    512    in   west   M4, M6  core_clk   384
in_meta[127:0]      128    in   west   M4, M6  core_clk   384
orig_valid          1      out  east   M4      core_clk   430            0
orig_vector[511:0]  512    out  east   M4, M6  core_clk   430            none
orig_meta[127:0]    128    out  east   M4, M6  core_clk   430            none
copy_valid          1      out  east   M6      core_clk   480            0
copy_header[767:0]  768    out  east   M4, M6  core_clk   480            none
copy_start[6:0]     7      out  east   M4, M6  core_clk   480            bits 1:0 tied to 2'b10,
                                                                         bits 6:2 none
tm_clk              1      in   east   M6
tm_rst_n            1      in   east   M4      async                     active low
desc_valid          1      out  east   M4      tm_clk     500            0
desc_orig[63:0]     64     out  east   M4, M6  tm_clk     500            none
desc_copy[63:0]     64     out  east   M4, M6  tm_clk     500            none
desc_copy_valid     1      out  east   M4      tm_clk     500            0
desc_ready          1      in   east   M6      tm_clk     500            ignored in tm reset
scan_en             1      in   south  M5      static                    0 in function
scan_mode           1      in   south  M5      static                    0 in function
scan_in[7:0]        8      in   south  M5      per chain  480 (0 to 6),
                                                          454 (7)
scan_out[7:0]       8      out  south  M5      per chain  480 (0 to 6),  none
                                                          454 (7)
==================  =====  ===  =====  ======  =========  =============  =======================

An output with no reset value holds its last value and is defined only while
its valid bit is high. orig_valid and copy_valid clear at the first reset edge
of core_clk, and desc_valid and desc_copy_valid stay low while the tm side is
in reset or flushing. scan_en and scan_mode are held low in functional
operation and high in scan shift, and they must change only between test
phases. In the shift mode the scan ports get 5 ns on either side of the pin,
and the functional ports keep the budgets above.

The pins are placed at the die edge. M4 pins are 0.084 x 0.024 um, M6 pins
0.070 x 0.032 um and M5 pins 0.024 x 0.084 um. The table gives the stretch of
each group (run full2).

===================================  =====  ======================  ====  ==============
Pins                                 Edge   Stretch (um)            Pins  Spacing (um)
===================================  =====  ======================  ====  ==============
in_meta, in_valid, in_vector[190:0]  west   y 0.20 to 116.56        320   0.36
core_clk, core_rst_n                 west   y 117.65, 117.78        2
in_vector[511:191]                   west   y 118.91 to 235.26      321   0.36
desc_*, tm_clk, tm_rst_n             east   y 0.16 to 35.63         133   0.27
copy_*                               east   y 35.82 to 117.65       776   0.11
orig_*                               east   y 117.80 to 235.36      641   0.18
scan_in[k], scan_out[k]              south  x from 0.78 (k = 0) to  16    19.8 per chain
                                            138.44 (k = 7)
scan_en, scan_mode                   south  x 77.10, 81.04          2
===================================  =====  ======================  ====  ==============

The north edge carries no pin.

Boundary timing
~~~~~~~~~~~~~~~

The slack of each port group against its budget, with extracted parasitics
and the sign-off's derates, in the functional mode, setup at SS and hold at
FF (run full2):

==============  ==============  =============
Ports           Setup, SS (ps)  Hold, FF (ps)
==============  ==============  =============
in_*            +41.4           +9.2
desc_ready      +39.9           +13.6
orig_*          +53.0           +47.1
copy_*          +252.5          +42.5
desc_* outputs  +148.9          +49.8
scan_in         +174.8          +8.9
scan_out        +186.4          +57.7
==============  ==============  =============

Clocks
------

core_clk (960 ps) clocks everything but the read side of the descriptor
queue, which runs on tm_clk (909 ps). The two clocks are asynchronous to each
other, and their only crossings are the queue's Gray pointers and its flush
handshake, each through a two-stage synchronizer inside the block. The top
needs no timing between them.

The insertion delay is the clock arrival at the register clock pins after the
block's clock pin, at the sign-off's derates (5% early and late). It was
measured in OpenSTA with one corner loaded per session: the final database,
that corner's Liberty, the sign-off's parasitics, ``constraints/func.sdc`` and
propagated clocks. The mean is midway between the early and the late arrival,
averaged over the registers, and is the point from which the port budgets
count.

========  ======  =========  =============  ===========  =========
Clock     Corner  Registers  Earliest (ps)  Latest (ps)  Mean (ps)
========  ======  =========  =============  ===========  =========
core_clk  SS      9,861      387.2          524.6        444.0
core_clk  TT      9,861      278.1          374.6        318.7
core_clk  FF      9,861      218.0          296.9        249.4
tm_clk    SS      304        163.3          201.7        180.6
tm_clk    TT      304        116.8          146.4        129.6
tm_clk    FF      304        91.0           115.8        101.5
========  ======  =========  =============  ===========  =========

The figures are from run full2. A top-level register that exchanges data with
the block must be clocked at the mean arrival of its corner for the budgets
to hold. The registers behind the ports lie closer to the mean than the whole
tree: within 27.3 ps for core_clk and 7.5 ps for tm_clk at SS. Without the
derates, the core_clk registers are reached at SS from 407.6 to 499.6 ps
(mean 435.0 ps) and the tm_clk registers from 171.9 to 192.1 ps (mean
174.8 ps). The macros are clocked about 50 ps ahead of the registers to meet
their 50 ps hold time, and their clock pins are not counted above.

Each clock pin feeds two BUFx12 buffers. core_clk presents 19.2 fF, most of
it the wire to the root buffer near the block centre, and tm_clk presents
4.8 fF (run full2).

Resets
------

core_rst_n and tm_rst_n are active low and asynchronous at the pin. Each
enters a two-stage synchronizer on its clock, so its deassertion can come at
any phase. The path from the pin to the first stage is bounded by one period
of that clock and has no hold check. Every flip-flop has a synchronous
reset or none. The tables (session, profile, template, state) survive both
resets.

==========  =======================================  ==========================  ========================
Reset       Synchronizer                             Minimum assertion           Pin to first stage, SS
==========  =======================================  ==========================  ========================
core_rst_n  u_core_reset_sync, 2 stages on core_clk  3 rising edges of core_clk  +421.2 ps against 960 ps
tm_rst_n    u_tm_reset_sync, 2 stages on tm_clk      3 rising edges of tm_clk    +661.6 ps against 909 ps
==========  =======================================  ==========================  ========================

The slacks are from run full2. At power-up both resets must be low together
for at least 8 rising edges of each clock, so that the flush handshake's
synchronizers hold known values before either reset ends. A rising edge is a
reset edge of its domain when that domain's reset pin was low at the edge two
cycles before it.

A core reset alone clears the pipeline. orig_valid and copy_valid are low
after the first reset edge, in_valid is ignored, and vectors in flight are
lost without writing a descriptor pair. The queue's write pointer is kept, so
the traffic manager still receives every pair whose original has left and no
other, and desc_* carries on. A copy lost in S4 to S7 has already used its
sequence number, so that session's numbers show a gap. The first vector
sampled at the first edge that is not a reset edge is processed normally.

A tm reset alone holds desc_valid low, ignores desc_ready and discards every
queued pair. The core admits no vector from when it sees the tm side's flush
request until it sees the request fall. Such vectors still leave on orig_*,
with copy_valid low, and are counted as drops. After the flush the first pair
delivered belongs to the first vector admitted after that. A pair that
desc_valid and desc_ready show on the first tm reset edge is discarded with
the rest, so the traffic manager must count its own reset as covering that
edge. The exact rules are in *egress_mirror interface*, section *Resets*.

Scan
----

Every flip-flop is an SDFH scan flip-flop in one of eight chains. Chains
never mix clocks. Each chain shifts on the clock of its flip-flops, with
scan_en and scan_mode high and both clocks at 10 ns (the shift mode). SDFH has
only an inverted output, so a chain inverts at each stage, and a chain of odd
length delivers its input inverted. The chains were traced on the final
database from scan_in to scan_out (run full2).

=====  ===========  ==========  ==============  ===============  ========
Chain  Shift clock  Flip-flops  scan_in x (um)  scan_out x (um)  Output
=====  ===========  ==========  ==============  ===============  ========
0      core_clk     1,408       0.78            3.85             true
1      core_clk     1,409       19.88           19.79            inverted
2      core_clk     1,409       39.66           39.56            inverted
3      core_clk     1,409       59.44           59.34            inverted
4      core_clk     1,408       79.21           79.12            true
5      core_clk     1,409       98.99           98.89            inverted
6      core_clk     1,409       118.76          118.67           inverted
7      tm_clk       304         138.44          138.35           true
=====  ===========  ==========  ==============  ===============  ========

The chains hold 10,165 flip-flops in all. core_clk and tm_clk are separate
pins in the shift mode and are not assumed to be aligned, so the tester can
shift chains 0 to 6 and chain 7 in separate passes. The clock gates open
while scan_en or scan_mode is high.

Supplies
--------

The block has one supply domain, VDD and VSS. Its supply pins are the M8 and
M9 straps of its grid, and the chip grid feeds it through the M9 straps. The
grid is built by ``flow/hooks/pdn.tcl`` and derived in *egress_mirror
floorplan*, section *Power grid*.

======  ==========  ===========  ==========  ===========  =======================
Layer   Direction   Width (um)   Pitch (um)  Offset (um)  Use
======  ==========  ===========  ==========  ===========  =======================
M1, M2  horizontal  0.018        0.54        0            rails
M5      vertical    0.12         5.4         0.3          straps
M6      horizontal  0.288        5.4         0.513        straps
M7      vertical    0.544        21.6        10.8         straps
M8      horizontal  1.6          5.4         2.7          pins, 42 VDD and 43 VSS
M9      vertical    1.6          21.6        5.4          pins, 7 VDD and 7 VSS
M5, M7  vertical    0.12, 0.416  one each                 over each register file
======  ==========  ===========  ==========  ===========  =======================

Offsets are from the core's lower left corner, pitches apply to each net, and
the positions below are in die coordinates. VSS comes first and VDD lies
2.6 um beyond it, 1.0 um apart. The M9 straps run
the full core height, with VSS centred at x = 7.56 + 21.6k um and VDD at
x = 10.16 + 21.6k um (k = 0 to 6). The M8 straps run the full core width, with
VSS centred at y = 4.86 + 5.4k um and VDD at y = 7.46 + 5.4k um (run full2).

The top connects to each of the seven M9 straps of each net along its whole
length. A chip grid with M9 straps at the same pitch meets them when each copy
is placed with its VSS straps on the chip's VSS tracks. The top adds no strap
on M8 or below over the block.

The requirements allow a static drop of 3% (18.9 mV at 0.63 V) on each rail,
shared between the levels because their drops add. The sign-off analysis holds
each M9 pin shape at the ideal supply, so the block's drop below is its own
share, and the rest is left for the chip grid up to the block's M9 straps.

====  =======================  ======================================  ======================
Rail  Block's drop, run full2  Worst place                             Left for the chip grid
====  =======================  ======================================  ======================
VDD   1.64% (10.4 mV)          state RAM bank 5 at (83.3, 53.2) um     1.36% (8.5 mV)
VSS   1.86% (11.7 mV)          macro clock buffer at (127.3, 34.0) um  1.14% (7.2 mV)
====  =======================  ======================================  ======================

The drop was computed at the power of the workload below (175.2 mW at SS,
278 mA on each rail per copy, 8.9 A for 32 copies) and is an estimate,
because the macros' part of that power rests on typical-only views.

Routing layers and keep-outs
----------------------------

Signals use M2 to M7. M1 carries only cell pins and rails, and M8 and M9 carry
only the supply straps. The pins are on M4 and M6 on the west and east edges
and on M5 on the south edge.

======  ==========================  ================  ==================
Layer   Use                         Signal wire (mm)  Global routing use
======  ==========================  ================  ==================
M1      cell pins, rails            0                 0%
M2      signals, rails              99.4              36.0%
M3      signals                     259.2             52.9%
M4      signals, pins               166.7             37.2%
M5      signals, straps, scan pins  179.5             39.4%
M6      signals, straps, pins       84.8              22.2%
M7      signals, straps             46.0              11.5%
M8, M9  supply pins                 0
======  ==========================  ================  ==================

The figures are from run full2 (835.6 mm of signal wire, 776,679 vias, no
global routing overflow on any layer). The block routes signals on M2 to M7
over its whole area and has its straps on M5 to M9, so the top routes no wire
across it and reaches the supplies only through the M9 straps. The pins lie at
the die edge, so the top needs routing room beside the west and east edges,
whose 643 and 1,550 pins leave on M4 and M6. The south edge has 18 pins, and
the north edge none.

Power
-----

The power figure is that of the sign-off's workload run, in which the
testbench sends one vector per core_clk cycle and mirrors every one. It was
computed on the final netlist with its extracted parasitics at SS, with
core_clk at 960 ps and tm_clk at 909 ps, from activity of a simulation without
cell delays, so glitches are not counted.

===================  =====================
Part                 Power, run full2 (mW)
===================  =====================
sequential cells     17.6
combinational cells  19.4
clock tree           9.4
macros               128.7
total                175.2
===================  =====================

Leakage is 2.8 mW, 2.5 mW of it in the macro views. The macro figure is the sum
of two parts. The macro Liberty views give 85.7 mW on the workload (57.9 mW in
the ten register files, 12.7 mW in the four template RAMs, 11.8 mW in the four
session RAMs and 3.4 mW in the profile RAM). To that the specification's figure
is added for each instance, 3 mW for each 256x128 and 64x256 macro and 2 mW for
each other, 43.0 mW for the 19 macros. The macro views are typical only, so the
macro figure and the total are estimates. The 32 copies draw 5.61 W on this
workload at SS.

Views and corners
-----------------

The hand-off views are written under ``build/views/`` by ``make views``.

**To be filled: the file names and sizes of the GDS, LEF, Liberty (SS, TT,
FF), netlist, SPEF and SDC views under build/views/.**

======  ==============================  ===================  ===================
Corner  Use                             Cell views           Macro views
======  ==============================  ===================  ===================
SS      setup, power, IR drop           reduced Liberty, SS  typical, 10% derate
TT      typical timing, clock-pin slew  reduced Liberty, TT  typical
FF      hold                            reduced Liberty, FF  typical, 10% derate
======  ==============================  ===================  ===================

The standard-cell views of every corner are the reduced set that ``make libs``
writes to ``build/lib``. One extraction with the platform's rules serves all
three corners, so the block's parasitics are the same at each. The four macro
types (fakeram_256x64, fakeram_256x128, fakeram7_64x256, fakeregfile_128x64)
have typical Liberty views only, and no layout. Their paths are timed with an
early derate of 0.90 and a late derate of 1.10 at each corner, and the GDS
holds no layout for them.

The following rest on the typical-only macro views and are estimates: every
timing path that starts or ends at a macro pin (the session, profile,
template, state and descriptor RAMs), the macro arcs of the block's Liberty
views, the power figure and the static drop. The register insertion delays,
the boundary timing of the ports and the scan chains do not use their timing
arcs.

Rebuilding the views
--------------------

The views are rebuilt from a clean checkout with the installed tools::

   make libs
   make signoff
   make views
   make integration-check

``make libs`` writes the reduced library set to ``build/lib``. ``make
signoff`` builds every stage to GDS under ``build/flow`` (about 3 hours on run
full2, with detailed routing on 8 threads and up to 26 GB), runs the sign-off
into ``build/signoff/egress_mirror`` and then the project's own checks.
``make views`` writes the views under ``build/views/``.

**To be filled: what make views reads, what make integration-check compares,
and what each needs before it can run.**
