Release 1.1 studies: the clock-cell ECO and the tree's balance
==============================================================

These runs started from run full6's databases (commit e342f45; the clock
hooks are unchanged on main) and tried two more fixes for the hold targets
of release 1.1 (3, hold inside the block; 4, hold buffers). Neither was
adopted. Each ran only the stage that it changed, in a scratch copy of the
working tree with run full6's libraries and databases; the scripts of the
trials are not committed.

The worst inside path of run full6
----------------------------------

Read at FF on run full6's final layout with the sign-off's parasitics:
u_vector_delay.s2_vector[466] into gen_stage[3].vector[466]/D, +3.7 ps.
The data path is the launching register (SDFHx1, RVT) and a NOR2x1 (RVT),
49.4 ps; no LVT cell is left on it for the threshold swaps to raise. The
two clock paths share only the clock port: the launching register's
clock arrives at 230.7 ps (clkbuf_leaf_4 and two delaybuf cells above the
stage 2 gate, two delay buffers below it) and the capturing register's at
270.2 ps (a long wire, 17.8 ps, from clkbuf_2_2__f of stage 3 to three
delay buffers), in the derated arrivals; reconvergence credits 7.5 ps.

Run ecoc: clock cells swapped for hold
--------------------------------------

The ECO stage's threshold swaps, then a trial pass on the clock cells
that a short register-to-register path does not share: an LVT cell on the
launching side raised to RVT, or an RVT cell on the capturing side lowered
to LVT, taken only where every register below that cell keeps 40 ps of
setup on the side that loses it and the hold target plus 10 ps on the
side that loses hold. On run full6's routed database (5_route_drt.odb,
its own extraction) the threshold swaps raised 1,414 cells, as in run
full6, and 20 register paths stayed under the 8 ps target at FF, all of
them gen_stage[3] inputs. No clock cell passed: the launching leaf's own
inputs (stage 1 into stage 2) keep 7.2 ps, the capturing leaf's outputs
(stage 3 into stage 4) 7.4 ps, and a leaf higher up reaches 160 to 400
registers with less. The delay line is a chain in which every hop stands
near the same slack, so moving one leaf moves the miss to the next hop.
Not adopted.

The routed-buffer branch of the ECO
-----------------------------------

The ECO's routed hold buffers need a detailed route of the whole block.
On run ecob (release 1.0's layout, 8 endpoints), run full4 (one net) and
run full6 (one buffer) the router's first pass took 14 to 18 minutes and
left 286 to 410 violations (metal spacing on M1 and M2), and the second
pass left 279 on ecob and full4; full4's third pass stopped with DRT-1231
and full6's second pass was stopped by hand. The branch now runs only with
ECO_ROUTED_BUFFERS=1, and a router error in it drops the buffered layout.
The hold miss that sent run full6 into the branch, scan_in[1] at -0.1 ps
at FF, is addressed in the flow instead: the scan inputs keep a 15 ps hold
margin of their own (FLOW_SCAN_INPUT_HOLD_MARGIN), as release 1.0 had.

Where the balance is lost
-------------------------

The clock tree stage of run full6's placement was run again with the
register leaves' mean arrival printed after each step (SS, estimated
placement parasitics, core_clk):

=====================================  ================  =================
After                                  All leaves (ps)   Delay-line stage 4
=====================================  ================  =================
the balance (flow/hooks/cts_tree.tcl)  468.2 to 497.0    478.1 to 496.3
the distant registers' buffers         442.2 to 542.8    458.6 to 476.8
the delay buffers raised to BUFx4f     417.0 to 507.1    458.6 to 476.8
=====================================  ================  =================

Each distant-register buffer moves the leaf that it leaves and, through
the load on the net that feeds it, its neighbours; the stage 4 clock gate
lost the wire to its distant registers and its whole stage came 20 ps
earlier. The register skew of run full6 after the tree, 74.3 ps at SS and
45.3 ps at FF, comes from these two steps, not from the balance.

Runs ctsb and ctsc: the leaves balanced again
---------------------------------------------

Both run the clock tree stage (tree, post-tree repair with hold, detailed
placement) on run full6's placement. Hold buffers are counted on the
stage's database by scripts/hold_buffers.tcl.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Register skew after the tree, SS / FF
     - Delay buffers
     - Hold buffers (input port, delay line, input stage, scan hop, copy path)
   * - full6
     - none (the flow of main)
     - 74.3 / 45.3 ps
     - 1,468
     - 4,033 (1,988, 1,105, 391, 320, 202)
   * - ctsb
     - every register leaf measured again after the two steps above and
       padded up to the balance's target, as in the balance (140 more
       delay buffers); leaves -8.0 to +27.1 ps from target
     - 46.4 / 27.3 ps
     - 1,608
     - 4,197 (2,432, 1,210, 66, 310, 145)
   * - ctsc
     - as ctsb, with the balance at FF and a 5 ps tolerance (leaves -5.3
       to +5.2 ps from target at FF, then 129 more delay buffers)
     - 62.1 / 27.8 ps
     - 2,048
     - 4,894 (2,141, 1,569, 447, 394, 316)

Run ctsd: the delay line's gates on one feed
--------------------------------------------

The seven stage gates of the delay line were taken off their nets before
the balance and hung on one BUFx16f below the root buffer, at their
centroid (x 72.6, y 88.2 um); three clock buffers left without loads were
removed. The gates then came early (leaves from 357.4 ps at SS against a
target of 499.4 ps), the balance padded each stage below its gate with
2,660 delay buffers in all (1,468 on full6), which is clock path that the
stages do not share, and the stage took 7,357 hold buffers (input port
3,250, delay line 2,256, scan hop 770, copy path 517, output stage 463).
A common feed helps only with the padding above it, which the balance of
flow/hooks/cts_tree.tcl cannot place (it pads in front of each leaf's
driver). Not adopted.

Runs cts8b and cts8q: run full8's placement
-------------------------------------------

Run full8 (a clean-checkout run of f7f10f5, recorded apart) built a
different tree from the same flow: its placement differs from run full6's
(the output port buffers' nets are now made in another order), and the
clock tree stage ended with 4,849 hold buffers (input port 1,978, delay
line 1,362, copy path 903, scan hop 304) against run full6's 4,033, with
the leaves from -13.2 to +65.3 ps of their target after the balance. On
that placement, the leaves balanced again after the post-tree steps
(cts8b, as ctsb: -7.9 to +28.0 ps after 96 more delay buffers) gave 4,906
hold buffers, and a balance to the latest leaf in place of the 99%
quantile (cts8q: target 450.4 ps in place of 439.7 ps, 1,953 delay
buffers) gave 4,859. The count after the tree moves by a fifth between
two placements of one netlist, and neither balance moved it.

What they decided. A tree balanced at SS after its last edit (ctsb) cut
the register skew by 28 ps at SS and 18 ps at FF, and the hold buffers
moved between classes but did not fall: the input stage's went from 391
to 66 as its early leaves came back to the target, and the input ports'
rose from 1,988 to 2,432 for the same reason, since those leaves had been
early for the input ports' hold. Balanced at FF (ctsc), the tree took 580
more delay buffers, its latency rose by 25 ps at SS, and hold buffers rose
in every class. The hold buffers of this block follow from what each hop
asks for at FF in the derated arrivals (about 17 ps of derates on the
clock paths that a hop does not share, 8 ps of uncertainty, 5.6 ps of hold
time and the flow's 5 ps margin, against about 49 ps of data on a delay
line hop), not from the skew alone; a skew that helps one class costs the
next. What would reduce them is less clock path that a hop or an input
port does not share: the seven delay-line gates fed from one net with
their stages padded above it, not below (run ctsd shows the first half
without the second), and a shorter insertion delay (about 270 ps at FF,
of which the derates take 5% on each side). Both need a balance that
pads a shared net, which the flow's balance does not do; they were not
tried further in this job. The tree of main is unchanged.
