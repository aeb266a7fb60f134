egress_mirror floorplan
=======================

egress_mirror is laid out as three horizontal bands on a 1.5:1 outline whose
long edges face west and east. The header vector enters on the west edge and
leaves on the east edge, so the pipeline runs across the middle band, which
holds the logic. The north band holds the profile RAM and the four template
RAMs, the south band the session, state and descriptor RAMs. Every number below
is computed by the scripts in flow/hooks/ from the database they run on, and
the tables give the values for the current RTL.

The outline and the macro positions were derived from the synthesis of the
RTL with 40 snapshot bytes (10,165 flip-flops after scan insertion), and are
fixed since RTL freeze. The density figures come from run full1, which took
this floorplan through routing to GDS.

Outline
-------

The core is sized so that standard cells with taps, plus macros, fill 56% of
it. The size is taken on the scan-inserted netlist, so each plain flip-flop is
counted at the area of the scan flip-flop that replaces it after floorplan
(DFFHQNx1 is 0.292 um2, SDFHx1 0.365 um2). flow/hooks/outline.tcl computes the
outline before floorplan and prints it together with the utilization that the
set outline gives. The set values stay in flow/hooks.mk and are fixed at RTL
freeze.

=======================================  ===================================
Item                                     Value
=======================================  ===================================
standard cells, scan flops counted       6,838 um2
taps and endcaps (estimate)              254 um2
macros (19)                              12,792 um2
core for 56%                             153.792 x 231.120 um
height over width                        1.503
utilization at floorplan                 55.9%
CORE_AREA                                2.16 2.16 155.952 233.280
DIE_AREA                                 0 0 158.112 235.440
=======================================  ===================================

Widths are multiples of 0.432 um, which is a multiple of the site width
(0.054 um) and of the M3 and M5 pitches. Heights are multiples of 2.16 um,
which is a whole number of row pairs (0.54 um) and of M4 tracks (0.048 um).
The two grids hold the ratio to within 0.5%. The core sits 2.16 um inside the
die on every side.

To size the outline for a new netlist, run the script on the synthesized
database::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
     WORK_HOME=$PWD/build/flow run RUN_SCRIPT=$PWD/flow/hooks/outline.tcl

The tap count in its estimate assumes one tap every 50 um in each row, an
endcap at each row end and one more endcap for each row that a macro cuts. It
overstates the real count by about a quarter, which is 0.1% of the core.

Macro placement
---------------

flow/hooks/macros.tcl finds each macro by its master and instance name and
places it from the core edges and the macro sizes. Every macro is R0 or MY,
and its pins face a 12 um channel. All macro pins are on one vertical edge
(west in R0, east in MY). Macros are placed with x on the site grid from the
core edge and y on the M4 track grid, so that their M4 pins land on tracks,
and are set FIRM with a 2.16 um halo on every side.

=====  ==================  =====  ======  =============  ===========
Band   Macros              Count  Orient  x (um)         y (um)
=====  ==================  =====  ======  =============  ===========
north  profile RAM         1      MY      2.16           182.16
north  templates 0, 1      2      MY, R0  47.41, 76.14   144.96
north  templates 2, 3      2      MY, R0  92.88, 121.61  144.96
south  session banks 0, 1  2      MY      12.20          2.16, 44.64
south  session banks 2, 3  2      R0      40.93          2.16, 44.64
south  state banks 0, 4    2      MY      57.67          2.16, 36.24
south  state banks 1, 5    2      R0      78.08          2.16, 36.24
south  state banks 2, 6    2      MY      86.45          2.16, 36.24
south  state banks 3, 7    2      R0      106.87         2.16, 36.24
south  descriptor orig     1      MY      115.24         2.16
south  descriptor copy     1      R0      135.65         2.16
=====  ==================  =====  ======  =============  ===========

The north band is as tall as a template RAM (84 um). The profile RAM is flush
with the west and north core edges and its pins face east into a 12 um channel
in front of the back of template 0. Templates 0 and 1 face each other across a
channel, template 1 stands back to back with template 2, and templates 2 and 3
face each other. The row is 136.1 um long and leaves 15.5 um at the east edge,
where the ``orig_`` and ``copy_`` streams reach their pins. Below the profile RAM,
37.2 um of the north band is open.

The south band is as tall as two session RAMs and a gap of ten M4 tracks
(84.48 um). Every stacked pair of RAMs stands ten tracks apart, because the
lowest read pin of a session or state RAM lies 0.048 um above its edge, and
where two session banks abutted, its wiring broke M4 spacing against the bank
below (run full1). The session, state and
descriptor groups stand back to back, each pair of columns facing a channel.
The width left over (19.8 um) is split between the west edge, for the early
delay-line stages, and the east edge, for the ``desc_`` pins. The state RAMs fill
67.2 um of the band and the descriptor RAMs 33.6 um, and the strips above them
hold the state update logic and the queue's read side.

Channels, halos and taps
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the ten 12 um channels has rows, so the macros' hold buffers and
repair cells can sit next to the pins. A soft blockage over each channel, and
6 um beyond its open end, keeps global placement out of the channel and its
mouth, while legalization can still put repair cells there. The halos cut the
rows 2.16 um short of each macro.

flow/hooks/taps.tcl runs tapcell with a distance of 25 um, which puts a tap
every 50 um in each row, offset by 25 um in alternate rows, and an endcap tap
at each row end. On the installed release every channel row, 7.7 um long after
the halos, receives its two endcap taps. The script then walks every row and
adds taps wherever a site lies more than 25 um from a tap in its own row,
which covers the short rows that some releases leave bare. The ASAP7 rule is
30 um along each well.

Band density
------------

The macros fill most of their bands, so the logic must be spread so that no
band is denser than 60% after repair. Density is the area of cells and macros
in a band over the band's area, each cell counted in the band that holds its
centre.

======  ===========  ==========  =======  ===========  =============
Band    Height (um)  Area (um2)  Macros   Macro share  Cells at 60%
======  ===========  ==========  =======  ===========  =============
north   84.0         12,919      7,174    55.5%        577 um2
middle  62.64        9,634       0        0%           5,780 um2
south   84.48        12,992      5,618    43.2%        2,177 um2
======  ===========  ==========  =======  ===========  =============

With 7,074 um2 of cells and taps at floorplan, the three bands can hold
8,534 um2 at 60%, so the floorplan meets the limit while repair and the clock
trees grow the cell area by less than 20%. This holds only if the bands are
filled in proportion, and the north band has room for only 577 um2 of cells,
an eighth of the logic.

Global placement fills every open row that the netlist draws it to up to
its density target (0.65), whatever band the row lies in. Left alone, it put
61.3% in the south band and 51.8% in the middle band of the current netlist.
flow/hooks/bands.tcl therefore sets a capacity for each macro band just
before global placement. It takes the band's macros and taps, leaves open the
lowest rows whose capacity at the density target fits the rest of the band's
target share, and closes the rows above them with blockages of zero density.
In the north band the open rows lie next to the middle band, and in the south
band the closed rows are the top of the strips above the state and descriptor
RAMs, so the logic that overflows crosses just into the middle band.
flow/hooks/release_bands.tcl removes the blockages before placement repair,
because detailed placement keeps every cell out of a blockage that is not
soft.

The targets sit under 60% by what the flow adds after global placement.
Repair and legalization added about 4% to the cell area in run full1, and the
clock trees and hold buffers about 6% more in the same run.

======  ======  ===========================  ==================
Band    Target  Rows left open               Capacity (um2)
======  ======  ===========================  ==================
north   59.0%   up to y = 159.03 um          370
south   56.5%   up to y = 75.06 um           1,582
======  ======  ===========================  ==================

The blockages are not present in the first, pin-less placement. There, as
with partial blockages of a few percent over the band, global placement
diverged (GPL-0305) on an earlier netlist.

========================  ======  ======  ======
Density at placement      North   Middle  South
========================  ======  ======  ======
limit                     60%     60%     60%
run full1                 58.9%   55.3%   55.6%
========================  ======  ======  ======

The whole core is at 56.7% at placement. Fillers and decaps are not counted.

Pins
----

flow/hooks/pins.tcl places the west and east pins itself, evenly along each
group's stretch of the edge and alternating between M4 and M6 tracks, so that
every usable track at the edge can be reached. The south pins are placed by
the flow's pin placer within the regions given to it.

=====================================  ======  =============================  =======
Ports                                  Edge    Stretch                        Layers
=====================================  ======  =============================  =======
in_*                                   west    whole edge, split at centre    M4, M6
core_clk, core_rst_n                   west    centre                         M6
orig_*                                 east    north half                     M4, M6
copy_*                                 east    top of descriptor RAMs to      M4, M6
                                               centre
desc_*, tm_clk, tm_rst_n               east    south edge to top of           M4, M6
                                               descriptor RAMs
scan_in[k], scan_out[k]                south   eighth k from the west         M5
scan_en, scan_mode                     south   centre                         M5
=====================================  ======  =============================  =======

The east edge carries 1,550 pins on about 4,800 M4 and 3,600 M6 tracks. The
``orig_`` pins sit 0.18 um apart and the ``copy_`` pins 0.10 um apart.

Power grid
----------

flow/hooks/pdn.tcl builds one grid for the core and connects the macros to it.
M8 and M9 straps are the block's supply pins and are fed by the chip grid.
Because M6 and M8 both run east-west, the vertical M7 straps carry all current
between them.

=====  ==========  ==========  =========  ==========  ===================
Layer  Direction   Width (um)  Pitch      Offset      Use
=====  ==========  ==========  =========  ==========  ===================
M1     horizontal  0.018       0.54       0           rails under pins
M2     horizontal  0.018       0.54       0           rails over M1
M5     vertical    0.12        5.4        0.3         straps
M6     horizontal  0.288       5.4        0.513       straps
M7     vertical    0.544       21.6       10.8        straps, sparse
M8     horizontal  1.6         5.4        2.7         straps, block pins
M9     vertical    1.6         21.6       5.4         straps, block pins
M5     vertical    0.12        8.36       4.024       one per regfile
M7     vertical    0.416       8.36       3.716       one per regfile
=====  ==========  ==========  =========  ==========  ===================

The last two rows are a macro grid over each fakeregfile (state and
descriptor RAMs), with offsets from the macro's edge.

Pitches apply to each net, and VDD and VSS straps are side by side. The
connections M6 to M7 and M7 to M8 use a cut pitch of 0.078 um and M8 to M9 a
cut pitch of 0.114 um, which keep the via arrays within the V6, V7 and V8
spacing rules. The macros' supply pins are M4 stripes across their full width,
so a macro grid connects them to every M5 strap that crosses the macro. Each
regfile is crossed by at least one strap of each net. Cells that placement
repair adds are joined to the supplies by flow/hooks/supplies.tcl after
detailed placement, since the flow connects them only at the end. The grid script gives M8
and M9 a resistance of 0.01 kohm/um, since the kit has none above M7 and the
flow's IR analysis stops without one.

Static drop
~~~~~~~~~~~

The budget is 3% of 0.63 V, 18.9 mV, on each rail. The block draws about
100 mW, 43 mW of it in the macros, so each rail carries 159 mA, on average
4.6 uA/um2 over the core. The grid is sized for 8 uA/um2, which covers the
densest places: the state RAM group (16 mW over 3,860 um2, 6.6 uA/um2) and
the middle band if it draws 60% of the cell power (5.1 uA/um2).

A strap of width w and sheet resistance R collects J times its pitch p per
unit length and is fed at crossings with the layer above, spaced q apart. Its
worst drop is J p q^2 R / (8 w). The sheet resistances follow from the
platform's layer resistance per unit length at minimum width.

=============  ==========  ======  ======  =============  =========
Level          R (ohm/sq)  p (um)  q (um)  Feed           Drop (mV)
=============  ==========  ======  ======  =============  =========
M1 and M2      1.27, 0.83  0.54    5.4     M5             0.44
M5             0.46        5.4     5.4     M6             0.61
M6             0.38        5.4     21.6    M7             3.32
M7             0.40        21.6    10.8    M8             1.86
M8             0.40        10.8    21.6    M9             1.26
vias M2 to M5  20.2 ohm    0.54    5.4     each crossing  0.47
vias M5 to M6  5.9 ohm     5.4     5.4     each crossing  1.38
vias M6 to M9  0.38 ohm                    each crossing  0.43
total                                                     9.8
=============  ==========  ======  ======  =============  =========

The sum takes every level's worst point at once, so the grid stays at about
half of the budget even at the sized density, and at 5.2 mV at the average
density. The M6 straps and the M5 to M6 vias carry most of it, so a finer M7
pitch is the first change if the drop is too high.

The M7 straps take 1.25 um of every 21.6 um, 6% of the M7 tracks, which is
their share of the M7 signal budget.

The estimate above missed the macros' own feed. On run full1, with the grid
of the first four rows and M8 at a 10.8 um pitch, the sign-off drop analysis
read 4.25% on VDD and 4.55% on VSS, worst at state RAM bank 1. A regfile is
8.36 um wide, so its M4 supply stripes met only one or two core M5 straps
and no M7 strap, and the whole RAM current ran through those few M5 straps
and their vias. Each regfile now has an M5 and an M7 strap of its own down
its middle, and M8 runs at 5.4 um, which costs no signal track. With the
grid rebuilt in this form on the full1 layout, the same analysis read 1.56%
on VDD and 1.86% on VSS. The regfile M7 straps take 0.9 um of the south
band's M7 tracks over each of the six regfile columns. The table above also
overstates the M5 to M6 vias. The grid's resistor list (``write_pg_spice``)
gives each of pdngen's bar vias there 0.74 ohm, not 5.9 ohm, and most of the
drop at state bank 1 was in the M6 strap that fed the one M5 strap over it.
The regfile grid has a halo of 0.1 um, because with none pdngen takes the
2.16 um placement halo and cuts the core straps that feed the channels.

Scan
----

After floorplan, flow/hooks/scan_swap.tcl replaces every DFFHQNx1, x2 and x3
by SDFHx1, x2 or x3 under the same name, with the same clock, data and output
nets, and connects SE to scan_en. scan_replace crashes on this platform, and
the odb swap of master refuses cells with more pins, so each flip-flop is
rebuilt. Any other sequential cell but a clock gate stops the flow, because it
has no scan equivalent. SDFH has only an inverted output, so each chain
inverts at every stage.

After global placement, flow/hooks/scan_stitch.tcl stitches the scan
flip-flops into seven chains on core_clk and one on tm_clk, by clock branch,
as *egress_mirror clocking* describes in its section *Scan chains*. The
chains' scan_in and scan_out pins lie on the south edge.

Floorplan check
---------------

scripts/check_floorplan.tcl runs in openroad on the placed database and on
the floorplan database, with the flow's settings in its environment::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
     WORK_HOME=$PWD/build/flow run RUN_SCRIPT=$PWD/scripts/check_floorplan.tcl

It prints one line for each item and exits with 1 if any item fails or any
check cannot run. FLOORPLAN_CHECK_ODB names another placed database.

===========  ===============================================================
Check        Rule
===========  ===============================================================
settings     MAX_ROUTING_LAYER is M7, pin layers M4 M6 and M5, the hooks of
             flow/hooks are in use, DIE_AREA and CORE_AREA match the database
outline      core height over width 1.5 within 0.5%
utilization  56% within 1.5 points on the floorplan database
macros       the 19 macros found by master and instance name, none else
placement    R0 or MY, all signal pins on the edge facing a 12 um channel,
             inside the core, on the site and M4 track grids, no overlap,
             in their band and in order from the west
keepouts     halos of 2.16 um, no row inside one, each channel free of rows
             or tapped in every row and under a blockage
pins         every pin placed on its edge and stretch, M4 or M6 west and
             east, M5 south, east pins spread over 90% of the edge
scan         only SDFH flip-flops, SE on scan_en, eight chains from scan_in
             to scan_out each in one clock domain and not ending on a first
             synchronizer stage, every flip-flop in one chain; the spare
             flip-flops (doc/spare_cells.rst) in none, every input of them
             tied low
layers       no signal wire, guide or pin above M7, supply pins on M8 and M9
supply       every supply pin on a net of its kind, check_power_grid clean
bands        every band at most 60% at placement
===========  ===============================================================
