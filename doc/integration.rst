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

This manual describes release 1.2, which is release 1.1's layout and views
with a longer minimum tm reset (see Resets). Its figures are from run full9
(frozen RTL of commit 3b394da, a clean checkout of commit 2978d53 built by
one ``make signoff``), measured on its final database with the extracted
parasitics, and the run is named with each table; run full11 rebuilt that
layout for release 1.2 with every recorded figure equal. Release 1.1 keeps
release 1.0's pins and outline, so a top placed and routed against release
1.0's LEF takes release 1.1 and 1.2 unchanged; what changed is listed in
*egress_mirror release notes*. Every port meets setup and hold at each corner (see Boundary timing).
Release 1.0's manual, with the figures of its run full4, is this file at
commit 456fca2.

Outline
-------

============  ==========================================================
Item          Value (run full9)
============  ==========================================================
die           158.112 x 235.440 um (37,226 um2)
core          153.792 x 231.120 um, 2.16 um inside the die on every side
long edges    west and east
32 copies     1.191 mm2
placed cells  54,337 (10,165 scan flip-flops in the chains), 19 macros;
              of them 510 spare and tie cells (*egress_mirror spare cells*)
============  ==========================================================

The outline has been fixed since RTL freeze, and release 1.1 keeps release
1.0's die, core and every pin, which the sign-off's frozen check holds to
release 1.0's layout.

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
each group (release 1.0's layout, which release 1.1 keeps).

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
FF (run full9):

==============  ==============  =============
Ports           Setup, SS (ps)  Hold, FF (ps)
==============  ==============  =============
in_*            +15.1           +4.6
desc_ready      +43.4           +15.8
orig_*          +18.6           +65.1
copy_*          +151.0          +45.3
desc_* outputs  +177.9          +49.5
scan_in         +158.1          +10.7
scan_out        +158.6          +63.4
==============  ==============  =============

The smallest hold slack of any port is at in_vector[464], whose path is the
pin's input buffer alone (an RVT BUFx2), with +12.2 ps at TT and +4.6 ps at
FF; at SS the smallest input hold slack is +22.7 ps (in_vector[409]). The
input ports' minimum delays are 0, as the specification gives them.

Inside the block, hold is met by +3.5 ps at FF on run full9, at four
register-to-register endpoints from the vector delay line's last stage
(s7_vector) into the orig_vector port registers; the delay line keeps
+6.9 ps, scan hops +7.2 ps and register-to-macro paths +8.2 ps at FF, and
every inside class keeps at least +10.9 ps at TT and +11.7 ps at SS. The
sign-off tool's own help text (``signoff help closing``, the ASAP7 section)
reports a top where flat timing of the partitions read hold 4 to 6 ps
worse than the partition alone. Release 1.1 aimed at +6 ps inside the block
at every corner and misses it at those four endpoints, and this block has
not been timed flat in a top, so a top that holds it should still time hold
flat, with the block's netlist and SPEF, at FF before accepting the
models' figures.

Every output port has a transition limit of 320 ps in both modes' SDC,
which the sign-off's electrical check judges at every corner. Each output
is driven by a buffer placed at its pin (flow/hooks/port_buffers.tcl). At SS
with the 10 fF load the slowest output port switches in 49.5 ps
(orig_vector[391], its buffer 2.9 um from the pin), and none of the 1,555
outputs is near the limit. The seven ports that exceeded 0.32 ns in release
1.0, with the sign-off's parasitics:

================  ========================  =======================
Port              Release 1.0, SS (ps)      Run full9, SS / TT / FF
                                            (ps)
================  ========================  =======================
orig_vector[497]  496.4                     31.8 / 23.2 / 18.4
scan_out[1]       396.6                     46.8 / 32.7 / 25.5
orig_vector[499]  396.3                     44.9 / 30.4 / 22.7
orig_vector[509]  400.5                     43.0 / 29.4 / 22.4
orig_vector[504]  381.8                     42.4 / 28.5 / 21.5
orig_vector[508]  389.2                     32.3 / 23.8 / 19.0
orig_vector[506]  362.0                     32.7 / 23.8 / 19.0
================  ========================  =======================

Release 1.0's figures are those of its layout measured with the sign-off's
parasitics and electrical check (run elec10 in the runs folder); release
1.0's own manual gave 473.9 ps for orig_vector[497], from an OpenSTA session
of its own rather than the sign-off's check. Run full9's figures are from
the sign-off's parasitics in a session a corner (runs folder, the record of
run full9).

Clocks
------

core_clk (960 ps) clocks everything but the read side of the descriptor
queue, which runs on tm_clk (909 ps). The two clocks are asynchronous to each
other, and their only crossings are the queue's Gray pointers and its flush
handshake, each through a two-stage synchronizer inside the block. The top
needs no timing between them. tm_clk's period must be shorter than
core_clk's, and any such ratio is allowed. The ratio sets the minimum tm
reset (see Resets).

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
core_clk  SS      9,861      370.2          510.8        445.1
core_clk  TT      9,861      264.7          371.1        319.4
core_clk  FF      9,861      206.3          293.4        250.1
tm_clk    SS      304        165.8          207.3        184.9
tm_clk    TT      304        118.4          150.6        132.5
tm_clk    FF      304        92.2           119.1        103.5
========  ======  =========  =============  ===========  =========

The figures are from run full9; release 1.0's mean arrivals at SS were
425.9 ps (core_clk) and 184.0 ps (tm_clk), so a top balanced to release 1.0
moves its core_clk registers that exchange data with the block 19.2 ps
later at SS (13.0 ps at TT, 9.3 ps at FF) for release 1.1. The spare cells'
flip-flops have their clock pins tied and are not counted. A top-level
register that exchanges data with the block must be clocked at the mean
arrival of its corner for the budgets to hold. The registers behind the
ports lie closer to the mean than the whole tree: within 25.5 ps for
core_clk and 8.4 ps for tm_clk at SS (the sign-off's port-skew items).
Without the derates, the core_clk registers are reached at SS from 389.7
to 466.9 ps (mean 435.9 ps) and the tm_clk registers from 174.6 to
188.8 ps (mean 179.1 ps). The macros are clocked ahead of the registers to
meet their 50 ps hold time, on average by 48.7 ps on core_clk and 39.0 ps
on tm_clk at SS, and their clock pins are not counted above.

Each clock pin feeds two BUFx12 buffers. core_clk presents 18.6 fF, most of
it the wire to the root buffer near the block centre, and tm_clk presents
5.1 fF (run full9).

Resets
------

core_rst_n and tm_rst_n are active low and asynchronous at the pin. Each
enters a two-stage synchronizer on its clock, so its deassertion can come at
any phase. The path from the pin to the first stage is bounded by one period
of that clock and has no hold check. Every flip-flop has a synchronous
reset or none. The tables (session, profile, template, state) survive both
resets.

==========  =======================================  =====================================  ========================
Reset       Synchronizer                             Minimum assertion                      Pin to first stage, SS
==========  =======================================  =====================================  ========================
core_rst_n  u_core_reset_sync, 2 stages on core_clk  3 rising edges of core_clk             +395.2 ps against 960 ps
tm_rst_n    u_tm_reset_sync, 2 stages on tm_clk      3 + ceil(2 * P_core / P_tm) rising     +661.3 ps against 909 ps
                                                     edges of tm_clk, 6 at 960 and 909 ps
==========  =======================================  =====================================  ========================

The slacks are from run full9. P_core and P_tm are the periods of core_clk
and tm_clk. A tm reset must outlast the acknowledge of a flush that may
still be ending, which the core can take up to two core_clk periods to drop.
At power-up both resets must be low together for at least 8 rising edges of
each clock, and tm_rst_n for at least its minimum, so that the flush
handshake's synchronizers hold known values before either reset ends. A rising edge is a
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
database from scan_in to scan_out (run full9). The spare flip-flops are on
no chain.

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
VSS centred at y = 4.86 + 5.4k um and VDD at y = 7.46 + 5.4k um (run full9,
as in release 1.0).

The top connects to each of the seven M9 straps of each net along its whole
length. A chip grid with M9 straps at the same pitch meets them when each copy
is placed with its VSS straps on the chip's VSS tracks. The top adds no strap
on M8 or below over the block.

The requirements allow a static drop of 3% (18.9 mV at 0.63 V) on each rail,
shared between the levels because their drops add. The sign-off analysis holds
each M9 pin shape at the ideal supply, so the block's drop below is its own
share, and the rest is left for the chip grid up to the block's M9 straps.

====  =======================  ======================================  ======================
Rail  Block's drop, run full9  Worst place                             Left for the chip grid
====  =======================  ======================================  ======================
VDD   1.64% (10.4 mV)          state RAM bank 5 at (83.3, 53.2) um     1.36% (8.5 mV)
VSS   2.37% (14.9 mV)          macro clock buffer at (127.5, 34.0) um  0.63% (4.0 mV)
====  =======================  ======================================  ======================

The drop was computed at the power of the workload below (176.2 mW at SS,
280 mA on each rail per copy, 9.0 A for 32 copies) and is an estimate,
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
M2      signals, rails              104.1             37.2%
M3      signals                     266.7             54.6%
M4      signals, pins               168.7             38.1%
M5      signals, straps, scan pins  185.4             40.2%
M6      signals, straps, pins       96.5              25.2%
M7      signals, straps             50.6              12.5%
M8, M9  supply pins                 0
======  ==========================  ================  ==================

The figures are from run full9 (872.0 mm of signal wire, 802,914 vias, no
global routing overflow on any layer; release 1.0: 831.2 mm). The block routes signals on M2 to M7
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
Part                 Power, run full9 (mW)
===================  =====================
sequential cells     17.7
combinational cells  19.3
clock tree           10.4
macros               128.8
total                176.2
===================  =====================

Release 1.0 drew 174.2 mW on the same workload. Of the 2.0 mW more,
combinational cells, among them the 1,555 output port buffers, take 0.8 mW
with 40.8 mm more wire, and the clock tree 1.1 mW. Leakage is 2.8 mW, 2.4 mW of it in the macro views. The
macro figure is the sum of two parts. The macro Liberty views give 85.8 mW on
the workload (57.9 mW in the ten register files, 12.7 mW in the four template
RAMs, 11.8 mW in the four session RAMs and 3.4 mW in the profile RAM). To that the specification's figure
is added for each instance, 3 mW for each 256x128 and 64x256 macro and 2 mW for
each other, 43.0 mW for the 19 macros. The macro views are typical only, so the
macro figure and the total are estimates. The 32 copies draw 5.64 W on this
workload at SS.

Views and corners
-----------------

The hand-off views are written to ``build/views/`` by ``make views``. The sizes
are those of run full9.

==================================  ======================================  =============
File                                Contents                                Size
==================================  ======================================  =============
egress_mirror.gds                   layout                                  106.1 MB
egress_mirror.lef                   abstract                                361 kB
egress_mirror.v                     final netlist                           7.5 MB
egress_mirror_pg.v                  final netlist with VDD and VSS pins on  14.5 MB
                                    every instance, for LVS
egress_mirror_{SS,TT,FF}.spef       parasitics                              143.4 MB each
egress_mirror_func.sdc              constraints, functional mode            7.2 kB
egress_mirror_shift.sdc             constraints, shift mode                 5.2 kB
egress_mirror_func_model.sdc        func.sdc with the clock pins undriven,  7.3 kB
                                    from which the models are written
egress_mirror_{SS,TT,FF}.lib        late timing model, for setup            2.1 MB each
                                    (``read_liberty -max``)
egress_mirror_{SS,TT,FF}_early.lib  early timing model, for hold            2.1 MB each
                                    (``read_liberty -min``)
==================================  ======================================  =============

The GDS is the final layout with the cells of the reduced LVT and RVT
libraries merged in. The SRAM macros have no layout in the kit, so their cells
in the GDS are empty. The LEF obstructs M1 to M7 over the whole block. Its VDD
and VSS pins are the M8 and M9 straps, and its signal pins lie on the edges
and layers where they were placed. The three SPEF files hold the same
extraction, which equals the sign-off's. The LEF and the six Liberty files are
also committed in ``views/`` and must equal a rebuild, which the sign-off's
rebuilt check compares. The committed files are those of run full9 (release
1.1), whose ``make signoff`` rebuilt them byte for byte and whose sign-off
passed the check (7 items), with ``--record`` and with ``--release``.

The timing models cover the functional mode only, and there is no shift-mode
model. Each corner's two models are written in an OpenROAD session that loads
that corner alone. Their delay arcs carry no derate, so the top applies the
SDC's derates (0.95 early and 1.05 late on cells and nets). The setup and hold
checks of the inputs already include the block's own derates. The clock pins
take an ideal source. Every data input holds the SDC's BUFx2_ASAP7_75t_R drive
inside the model, so the top must not apply that drive to these pins a second
time. The outputs are tabulated around the SDC's 10 fF load. The reset inputs
have no arc, because they are asynchronous and bounded inside the block to
their synchronizers. scan_en and scan_mode are held low. Paths through the
macros rest on typical-only views, so the SS and FF figures of the models
through them are estimates.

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
early derate of 0.90 and a late derate of 1.10 at each corner.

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
signoff`` builds every stage to GDS under ``build/flow`` (2 h 19 min on run
full9, with detailed routing on 8 threads and up to 26 GB), then runs ``make
views``, the sign-off into ``build/signoff/egress_mirror``, the project's own
checks and ``make integration-check``. The last two commands bring the views
up to date and repeat their check on their own, and they need the final stage
of ``build/flow`` to exist.

``make views`` reads the final database, GDS, netlist and SPEF under
``build/flow``, the block's constraints in ``constraints/`` and the reduced
library set in ``build/lib``, which it builds first if it is missing. Before it
copies the GDS, it checks that egress_mirror is its one top cell and that
every placed cell has layout except the four macro types, which must have
none.

``make integration-check`` places the block by its LEF and each corner's two
models in a bare top with the clocks, loads, derates and budgets of the
block's constraints. It compares every port's setup and hold slack there with
a flat session of the block (final database, that corner's SPEF, the same
constraints and the reduced library set). A port fails the check when the two
differ by more than 5 ps, when it is timed on one side only, or when it is a
reset input that a model times. A view that is missing is built first.

======  =======================  ======
Corner  Largest difference (ps)  Misses
======  =======================  ======
SS      1.5                      0
TT      1.3                      0
FF      1.2                      0
======  =======================  ======

The results are from run full9; release 1.0 (run full4) gave 1.4, 1.2 and
0.4 ps. The
check's own slacks are not the sign-off's, because its sessions leave the
clock pins undriven and read the reduced library set, so only the difference
between block and top is judged.

``make integration-check-bad-view`` shows the check failing. It writes an FF
model in a session that also holds SS, takes it as both the late and the early
view, and passes only if the comparison fails. On run full9 that model gave
4,405 misses, the largest difference 389.3 ps at FF (run full4: 4,405
misses, with setup off by -325.9 ps and hold by +302.5 ps at
orig_vector[505]).
