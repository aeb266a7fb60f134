full10 and the metal-only trial
===============================

Run full10: release 1.1 rebuilt on a new machine
------------------------------------------------

Run full10 is one ``make signoff SIGNOFF_ARGS=--record`` of a clean
checkout of commit bbd8591 (release 1.1; the commits after 2978d53 change
documents only) into an empty build folder, on a machine that replaced the
one of run full9, with nothing done by hand (4 threads a stage, 8 for
detailed routing).

It read **SIGNOFF PASS** with 29 checks passed (lock, antenna, levels,
faults and record not applicable, as in run full9), the rebuilt check
among them, so that views/ equals the views that this run built. Every
project script and the integration check passed (largest port difference
1.5 ps at SS, 1.3 at TT, 1.2 at FF). The ``--record`` left
runs/signoff.csv as it was committed, and the checkout had no changed
file after the run: every recorded figure equals run full9's. The router's
totals are full9's too (871,994 um of wire, 802,914 vias), and so are the
hold report's classes and the 4,326 hold buffers.

The verdict and check lines, as the run's log gave them::

    SIGNOFF PASS egress_mirror: 29 passed; not applicable: lock, antenna, levels, faults, record
    PASS bands              north band 84.0 um high: 59.3%, at most 60% wanted
    PASS bands              middle band 62.6 um high: 59.6%, at most 60% wanted
    PASS bands              south band 84.5 um high: 59.2%, at most 60% wanted
    corner SS: largest difference 1.5 ps, 0 misses over 5.0 ps
    corner TT: largest difference 1.3 ps, 0 misses over 5.0 ps
    corner FF: largest difference 1.2 ps, 0 misses over 5.0 ps
    compare_slacks: every port within the tolerance
    hold by path class at FF, ps (endpoints; of them under +6 ps)
    register to register          3.5   4539      4  u_vector_delay.s7_vector[266]$_DFF_P_/QN -> u_output_stage.orig_vector[266]$_SDFF_PP0_/D
    hold buffers by path class
    total                      4326

No layout picture was made of this run: its layout is run full9's, whose
picture is doc/images/egress_mirror_full9_placed.png.

=============================  ===========================================
Stage                          Time
=============================  ===========================================
libraries, synthesis to        6 min 12 s
placement
clock tree                     3 min 32 s
global route                   12 min 17 s
detailed route                 1 h 24 min 51 s, 9 passes, 0 violations
                               left (44,851, 16,226, 15,174, 1,445, 162,
                               23, 15, 15, 0)
fillers, ECO                   2 min 54 s
final and GDS                  3 min 45 s
views, sign-off, project       30 min 48 s (the last 12 minutes beside
checks, integration check,     the first metal-only trial)
hold report
in all                         2 h 24 min
=============================  ===========================================

The metal-only trial
--------------------

``make metal-eco-trial`` (scripts/metal_eco_trial.tcl) tries the
metal-only flow of *egress_mirror spare cells* on a copy of the final
layout: it reads the release's 6_final.odb, takes the fillers out, opens
an incremental global route, and puts the two spare inverters
spare_m11_inv_0 and spare_m11_inv_1 (cluster m11, middle band, at
(40.3, 118.0) um) in series into net _21613_, which runs from the AO22
cell _54388_ to input C of the AO221 cell _54389_ (at (38.4, 113.9) um).
Two inversions keep the function. It destroys the wires of the four nets
whose pins changed (_21613_, the two new nets and the cluster's tie net),
closes the global route, runs the detailed router with the flow's 10
passes and writes the routed edit (metal_eco_routed.odb) in a flow variant
of its own (metal_eco). scripts/metal_eco_fillers.tcl then puts the
released fillers back, compares every cell with the start and writes
6_1_fill.odb, and the flow's final report and GDS steps run in the
variant. All three tries ran on run full10's final database, with the
script as it stood at the time (each try below says what changed).

metaltrial1
  The first try stopped in the router's third pass, after 410 and 410
  violations, with ``[ERROR DRT-1231] Pin
  u_descriptor_queue.u_read_side.issue_ptr\[0\]$_DFF_P_/SI does not have
  access point``. That pin's net, _01552_ (a scan hop), lies at
  (152.2, 27.0) um, 120 um from the edit, and the edit did not touch it:
  the router's first passes work over the whole block, as they did in the
  ECO's routed branch (runs ecob, full4, full6), whose third pass on run
  full4 stopped with the same error. The error's text is only its code, so
  the script's retry, which looked for the pin in that text, did not
  start. An earlier try, on run full9's database with the fillers in
  place, read 410 violations after its first two passes when its machine
  was stopped; its log went with that machine.

metaltrial2
  The sign-off's closing notes ('asap7, at 20,000 cells and more') give
  the cure for DRT-1231 after an ECO: destroy that net's wires too and
  route again. The second try destroyed the wires of _01552_ from the
  start (TRIAL_EXTRA_NETS in the Makefile) and wrote the router's report
  after every pass. The route converged::

     violations after each pass: 410 410 397 41 0
     metal eco: detailed route 2762 s in 1 attempts, 0 violations

  The first two passes visit the whole block (15 minutes each) and keep
  the count; the third (2 minutes) barely moves it; the fourth and fifth
  remove it. A full route of this block shows the same shape (its second
  and third passes stay near 15,000 before the fourth drops to 1,445), so
  the earlier routed ECOs, all stopped by hand or by DRT-1231 in their
  second or third pass, were stopped before the passes that converge.
  After the third pass, 384 of the 397 violations were Metal Spacing on
  M1 and M2 between clock nets of the tree (the trunk nets, which carry
  the double-spacing rule, and delay and leaf nets) and the supply rails
  or a cell's own shapes: the router reads the routed wires of the clock
  nets back against its rules at their pins, and mends them in place.
  The script file was changed while this try's session was still reading
  it, so the session stopped with STA-0341 after the route, before it
  wrote the database; the third try repeats it.

metaltrial3
  The third try ran scripts/metal_eco_trial.tcl in the form it had before
  commit 27d34af moved the fillers' step into a script of its own: the
  same edit and the same extra net. Its route repeated
  metaltrial2's exactly (410, 410, 397, 41 and 0 violations, 2,719 s).
  That script then placed the fillers again with ``filler_placement`` and
  compared every cell with the start: the 61,454 other cells were
  unchanged, and the 74,835 fillers and decaps stood in the same places
  with the same sizes, but 936 of them had the other threshold flavour
  (the fillers' flavour follows their neighbours, and the ECO stage's
  threshold swaps came after the flow placed them). That is a change of
  the implant layers, so the script stopped (design review, row 37).

  scripts/metal_eco_fillers.tcl was written for it: it puts the released
  fillers and decaps back under their own names, masters, places,
  orientations and placement status, and fails on any cell that differs
  from the start. It ran on this try's routed database with the fillers
  taken out again by one ``remove_fillers`` (by hand; the committed
  trial script now writes that database itself, as
  metal_eco_routed.odb)::

     metal eco fillers: 74835 fillers and decaps put back as released
     metal eco fillers: 136289 cells against 136289 at the start: 0 added, 0 removed, 0 moved, resized or re-oriented

  On a copy of the routed database with one spare cell
  (spare_m11_nand2_0) moved by one site, the script failed as it must
  (``1 moved, resized or re-oriented``, ``not a metal-only change``).
  The flow's final report and GDS steps then ran in the metal_eco variant
  (4 minutes), and ``signoff run signoff/egress_mirror.toml -D
  results=build/flow/results/asap7/egress_mirror/metal_eco -j 8 --out
  build/signoff/metal_eco``, from the project's checkout with the lock,
  read::

     SIGNOFF PASS egress_mirror: 31 passed; not applicable: antenna, levels, faults

  in 13 minutes: equiv and rtl (the two inverters keep the function),
  lvs, drc, routing (0 violations), frozen (pins, pin order and outline as
  release 1.0's), slack, electrical, the lock and the record (18 figures
  within 2% of runs/signoff.csv) among them.

  ======================  ==================  ==================
  Figure                  Run full10          Run metaltrial3
  ======================  ==================  ==================
  setup, SS / TT / FF     +15.1 / +138.8 /    +15.6 / +138.5 /
                          +210.7 ps           +210.7 ps
  hold, SS / TT / FF      +11.7 / +10.9 /     +11.7 / +10.9 /
                          +3.5 ps             +3.5 ps
  wire                    871,994 um          872,028 um
  vias                    802,914             803,012
  power, workload at SS   176.22 mW           176.23 mW
  port skew, clock slew   25.5 ps, 36.6 ps    25.8 ps, 36.8 ps
  ======================  ==================  ==================

  Wall time: edit and route 48 minutes (the router 45 on 8 threads, up to
  28.0 GB), fillers, final report and GDS 4 minutes, sign-off 13 minutes.

No layout picture was made of the trial either: every cell stands where
it stands in run full9's picture (doc/images/egress_mirror_full9_placed.png,
spare cells in green), and a placement picture does not show the changed
wires.

What the trial does not show
----------------------------

- The sign-off's frozen check was run as the project configures it (pins,
  pin order and outline from release 1.0's layout), not from the released
  6_final.odb with ``keep = ["base_layers", "pins", "outline"]``; the
  script's comparison of every cell's name, master, place, orientation
  and placement status stands in, on the database, not on the GDS.
- The router rewrote wires beyond the five nets it was given where it
  mended its 397 markers (the block's vias rose by 98 and its wire by
  33 um); which nets' metal changed, and so which masks a fix would
  change, was not measured.
- The edit is one net with two inverters. A real fix changes more nets;
  the route time, about half a full detailed route of this block, is set
  by the router's passes over the whole block rather than by the edit.
