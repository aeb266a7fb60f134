egress_mirror spare cells
=========================

From release 1.1 the layout carries spare cells, so that a logic fix found
after tape-out can be made by changing metal and vias only, with every base
layer as released. flow/hooks/spare_cells.tcl places them once the logic
has its global places (after the scan chains are stitched), fixed there and,
apart from the flip-flops, kept from the resizer.

Contents
--------

Each of the 30 clusters holds 16 cells and one tie cell, all LVT cells of
the approved list, all named ``spare_<cluster>_<cell>_<n>``:

===========================  ======  ===========================================
Cell                         Count   Use in a fix
===========================  ======  ===========================================
INVx2_ASAP7_75t_L            3       inversion, a small delay
NAND2x1_ASAP7_75t_L          3       AND and OR terms with the inverters
NOR2x1_ASAP7_75t_L           3
AOI21x1_ASAP7_75t_L          1       a gated select or an enable term
OAI21x1_ASAP7_75t_L          1
AOI22x1_ASAP7_75t_L          1       a two-input multiplexer with an inverter
OAI22x1_ASAP7_75t_L          1
BUFx2_ASAP7_75t_L            2       a repeater, or a hold delay on a short path
SDFHx1_ASAP7_75t_L           1       a state bit (QN only), on scan as any flop
TIELOx1_ASAP7_75t_L          1       holds every input of the cluster low
===========================  ======  ===========================================

That is 480 spare cells in all, about 0.9% of the design's placed cells
(54,337 on run full9, release 1.1), with 30 tie cells. Every input of a cluster (the flip-flop's D, SI, SE and
CLK too) is tied low through the cluster's own tie cell; every output is
open. The flip-flop's clock pin is tied, so the clock tree never reaches it;
a fix that uses it joins its CLK to the nearest leaf net of the clock tree,
which is a metal change as well, and adds one sink to that leaf.

Spares are not counted among the design's cells in the run records: the
placed-cell figures of runs/ and doc/release_notes.rst give them apart. The
sign-off counts every cell it reads, spares included.

Clusters
--------

Eighteen clusters stand on a grid of six columns by three rows over the
middle band, which holds the logic; six stand beside the west edge's input
registers and six beside the east edge's output registers, each at the mean
place of one sixth of those registers taken along the edge. The places are
computed on the database, so they follow the placement; those below are of
run full9, release 1.1 (runs folder), from the flow's log (``spare cells:
cluster``), and runs full6 and v6r logged the same places.

.. list-table::
   :header-rows: 1

   * - Clusters
     - Where
     - Centres (x, y in um)
   * - m00 to m05
     - middle band, lower row
     - x 15.0, 40.6, 66.2, 91.9, 117.5, 143.1; y 97.1
   * - m10 to m15
     - middle band, middle row
     - same x; y 118.0
   * - m20 to m25
     - middle band, upper row
     - same x; y 138.8
   * - w0 to w5
     - input registers, west
     - (4.5, 19.4), (7.9, 59.1), (4.5, 94.3), (4.4, 114.2), (5.3, 133.3), (4.8, 151.5)
   * - e0 to e5
     - output registers, east
     - (151.3, 30.3), (148.6, 60.0), (145.8, 82.9), (142.5, 109.8), (137.6, 128.5), (146.5, 145.8)

Each cluster's cells lie within 1.0 um of its centre (the flow's log,
``spare cells: 480 cells in 30 clusters``).

doc/images/egress_mirror_full9_placed.png, the final layout of run full9
(release 1.1), shows the clusters in green (scripts/layout_picture.tcl,
through scripts/layout_view.tcl, marks every instance named
``spare_*``), as does run full6's picture,
doc/images/egress_mirror_full6_placed.png. The layout picture of release
1.0 has no spare cells.

Metal-only fix
--------------

No tool here computes a functional patch; the fix is made by hand from the
new RTL, in these steps (after the sign-off's closing notes, 'ECOs' and
'ihp-sg13g2, at size'). ``make metal-eco-trial`` carries out steps 2
to 5 for a one-net edit (scripts/metal_eco_trial.tcl for the edit and the
route, scripts/metal_eco_fillers.tcl for the fillers and the comparison)
and is the model for a real fix:

1. Change the RTL, synthesize it, and find the gates that the change adds
   in the changed registers' fan-in cones. Map them onto the spare cells
   of the nearest cluster.
2. In OpenROAD, from the release's 6_final.odb: note every cell's master
   and place, take the fillers out (``remove_fillers``; their shapes were
   placed after the block was routed), then ``global_route
   -start_incremental``.
3. Disconnect each used spare's inputs from the tie net and connect them to
   the fix's nets; connect its output to its loads. Clear and set again
   the spare's dont_touch around the edit. Run ``odb::dbWire_destroy`` on
   every net whose pins changed.
4. ``global_route -end_incremental``, then ``detailed_route`` with the
   flow's 10 passes. Its first two passes work over the whole block (15
   minutes each) and the violations fall only in the fourth and fifth;
   do not stop it earlier. If it stops with DRT-1231 (a pin without an
   access point) on a net that the fix did not touch, destroy that net's
   wires as well and route again. Then put the released fillers and
   decaps back, each under its own name, master, place and orientation
   (scripts/metal_eco_fillers.tcl), and compare every cell with step 2:
   no cell is added, moved, resized or removed. ``filler_placement``
   can't serve here: it picks each filler's threshold flavour from its
   neighbours, and since the ECO stage's threshold swaps came after the
   flow placed the fillers, it would give 936 of them the other flavour,
   a change of the implant layers.
5. Write the result as 6_1_fill.odb, with its SDC, under a new
   FLOW_VARIANT, and run ``make do-6_report do-gds`` there.
6. Sign off with ``-D results=`` naming that variant's results folder. A
   real fix also runs the frozen check from the released 6_final.odb with
   ``keep = ["base_layers", "pins", "outline"]`` (the same cells in the
   same places, only wires and vias changed), and the equivalence check
   compares the final netlist with the new RTL's synthesis.

Trial
~~~~~

No fix has been made with these cells. The flow of steps 2 to 6 has been
tried once, complete, on a copy of release 1.1's final database (run
full10, which equals run full9): ``make metal-eco-trial`` puts two spare
inverters of cluster m11 in series into one net of the middle band, which
keeps the function. Its record is *full10 and the metal-only trial* (runs
folder, run metaltrial3):

- The router converged in 5 passes and 45 minutes (410, 410, 397, 41 and
  0 violations), after the wires of one untouched net on which the first
  try had stopped with DRT-1231 were destroyed too.
- With the released fillers put back, every one of the 136,289 cells
  (fillers and decaps included) has the name, master, place, orientation
  and placement status that it had at the start.
- ``signoff run signoff/egress_mirror.toml -D results=...`` on the
  edited layout read SIGNOFF PASS with 31 checks passed, equiv, rtl, lvs,
  drc and routing among them.
- Not shown: the frozen check from the released database with
  ``base_layers`` kept (the script's comparison of every cell stands
  in), which nets' metal the router rewrote beyond the edit's five, and
  a fix of more than one net.
