egress_mirror clocking
======================

egress_mirror has two clocks. core_clk (960 ps) clocks every register but the
read side of the descriptor queue, which tm_clk (909 ps) clocks. Both trees are
built in the clock tree stage of the flow from the placed database, after the
scan chains have been stitched in global placement. Every number below was
measured on the run named with it, and the flow prints or reports the same
figures on every run.

Clock trees
-----------

core_clk enters at the centre of the west edge. The tree builder places its
root buffer at the centre of the registers and gates, near the block centre,
and builds an H-tree of BUFx12 buffers from there to the 22 clock gates and to
a second H-tree for the 164 registers that no gate controls. Below each gate a
tree of its own reaches its registers, with leaf buffers that drive at most 20
registers within 20 um. tm_clk enters on the south part of the east edge and
drives a small tree around the descriptor RAMs: two gates, 47 ungated
registers and the read clocks of the two descriptor RAMs.

=====================  ===============================  ==================
Item                   core_clk                         tm_clk
=====================  ===============================  ==================
registers              9,861                            304
clock gates            22                               2
macro clock pins       27 (19 macros)                   2
leaf nets              565 (after balance)              38
buffer                 BUFx12_ASAP7_75t_L in the        as core_clk
                       trees, BUFx2 for delay
=====================  ===============================  ==================

``flow/hooks/cts_prepare.tcl`` runs before the tree builder and
``flow/hooks/post_cts.tcl`` after it. The settings are in the clock tree section
of ``flow/config.mk``.

Wire estimate
~~~~~~~~~~~~~

The clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``). The
platform's default clock wire resistance is 51 ohm/um, nearly three times that
of M5, and it made the tree builder's delay estimate for long branches far too
pessimistic.

Macros
~~~~~~

The tree builder gives macros a tree of their own, balanced to the macros'
insertion delay and clocked well ahead of the registers. The macro clock pins
are therefore disconnected before the tree is built and hung on the register
tree afterwards. Each macro gets a BUFx16f buffer at its clock pin, fed from a
net of the ungated register tree early enough that delay buffers can bring the
macro to its target. A second BUFx16f at that net's driver carries the long
wire to the north band, so the tree net sees one buffer input, not the wire.
A register file has two clock pins of 25 fF each, which a BUFx8 drove to
67 ps at SS on run full2.

The macros' target is 50 ps ahead of the registers at the slow corner. Their
inputs have a hold time of 50 ps, and a macro clocked with its registers would
need about five hold buffers on each of its 2,000 inputs. The macros' read
paths gain the same 50 ps, and the paths into the macros lose it, which their
setup slack covers.

Balance
~~~~~~~

The tree builder balances gated against ungated branches only coarsely. Before
balancing, the registers' mean latency per leaf net ranged from 366 to 430 ps
at the slow corner. The hook then measures every leaf net (a net that clocks
registers or a macro) and brings it to a target latency:

#. Registers that share a net with tree buffers get a buffer of their own, so
   that each leaf can be delayed alone.
#. The target of each clock is the latency that 99% of its leaf nets reach. A
   leaf more than 8 ps early gets a BUFx2 delay buffer in front of its driver,
   one per pass, until it is within 8 ps.
#. A register leaf still more than 8 ps late is fed from one buffer higher up
   its tree, and the next round delays it back to its target.
#. Leaf nets whose registers are mostly input registers aim 10 ps early, for
   the hold of the input ports.

Port budgets count from the mean clock arrival, so the SDC is read again once
the tree is balanced, before timing repair.

Trunk
~~~~~

The nets from each clock port to its gates and register buffers, the trunk,
carry a non-default rule of double spacing at the default width
(``clock_trunk``), applied once the tree is balanced. The plan asks for double
width as well, but every routing layer of the kit takes rectangles only, and
where a double-width wire met a via or a pin of default width the router left
a shape that is not a rectangle. With double width, 184 of the 200
violations left after 30 passes of run route1 were of that kind, all on clock
nets, so the width was dropped. The tree builder's own rule, double spacing
on the upper half of the levels, is turned off (``-apply_ndr none``), so that it
does not reach the nets that balancing adds.

Timing repair
-------------

Setup and hold are repaired at the slow and the fast corner after the tree,
with hold repaired 2 ps past zero, and both are repaired again after global
routing. No repair follows detailed routing.

Most hold buffers sit on the ``in_*`` ports. An input delay counted from a
reference register takes the late derate on the capturing register's clock
and the early derate on the reference's, with no credit for the path they
share, so at the fast corner each in_ port needs 10 to 25 ps more than its
input buffer gives.

Figures
-------

The figures below come from run c2 (the hooks of commit 4093931, in a work
folder of its own): placement with the clock-branch scan stitch described
below,
then the clock tree stage and global routing with the flow steps that the
Makefile runs. The latencies are each register's clock arrival at the slow
(SS) and fast (FF) corner. The port registers are the 2,067 core_clk and 131 tm_clk registers
that a data port reaches, or that reach one, through buffers only.

=================================  =============  =============
After the clock tree               SS             FF
=================================  =============  =============
core_clk register latency          392 to 429 ps  211 to 241 ps
core_clk skew                      37 ps          30 ps
core_clk port registers from mean  22 ps          15 ps
core_clk macro clock pins          363 to 400 ps  195 to 225 ps
tm_clk register latency            205 to 214 ps  113 to 121 ps
tm_clk skew                        9 ps           8 ps
tm_clk port registers from mean    6 ps           6 ps
=================================  =============  =============

Scan chains
-----------

After global placement, ``flow/hooks/scan_stitch.tcl`` stitches the scan
flip-flops into eight chains by clock branch. It traces each flip-flop's clock
pin back through buffers and clock gates to core_clk or tm_clk, and groups the
flip-flops of each clock by the net at their CLK pin, which is the output of
their clock gate or the clock's own net. Each group is ordered in strips along
its longer side, running up one strip and down the next, with the strip width
twice the mean spacing of its flip-flops (2 to 10 um). The groups are then
joined nearest end first, starting from the south-west corner of the core, and
the resulting order is cut into chains of equal length, seven on core_clk and
one on tm_clk. Each chain takes the scan_in and scan_out pair whose pins lie
nearest its ends. scan_in[k] drives the first scan input, and the load that
the RTL's tie to zero drove on scan_out[k] moves to the last flip-flop's
output.

A hop between two clock nets is where consecutive flip-flops of a chain sit
behind different gates, and those hops carry the skew between branches. With
one cut per group boundary at most, core_clk has 20 such hops and tm_clk 2.
The table gives the chains of run c2.

=====  ========  ==========  ===================  ===============
Chain  Clock     Flip-flops  Hops between nets    Link length
=====  ========  ==========  ===================  ===============
0      core_clk  1,408       4                    2.9 mm
1      core_clk  1,409       2                    4.3 mm
2      core_clk  1,409       2                    3.3 mm
3      core_clk  1,409       5                    3.2 mm
4      core_clk  1,408       2                    2.7 mm
5      core_clk  1,409       2                    2.6 mm
6      core_clk  1,409       3                    3.0 mm
7      tm_clk    304         2                    0.4 mm
=====  ========  ==========  ===================  ===============

A chain must not end on a synchronizer's first stage, a flip-flop whose data
input comes, through buffers only, from a reset port or a flip-flop of the
other clock (the netlist has 20). If one falls at the end of a chain, it
trades places with the flip-flop before it until the chain ends on another
flip-flop. SDFH has only an inverted output, so every chain inverts
at each stage.
