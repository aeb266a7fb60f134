egress_mirror sign-off scripts
==============================

egress_mirror is signed off by the ``signoff`` command together with a few
scripts of the project in ``scripts/checks``. They cover what the command does
not measure, which is the scan chains in shift, unknown control outputs after
reset, cells outside the reduced library, the SLVT share, clock-path slew and
the clock-pin slew at the slow and fast corners. ``make integration-check``
holds the hand-off timing models to the block, as described in
*egress_mirror integration*.
The floorplan and utilization rules are checked by
``scripts/check_floorplan.tcl``, described in *egress_mirror floorplan*.

``make checks`` runs them in the order of the table below. Each script prints
one line for every item that it checked, starting with PASS or FAIL, and exits
with 1 when an item fails or when it cannot run. A missing tool, file or report
section, a line that it cannot parse, a crash and a time-out all count as a
failure. Make stops at the first script that fails, so the later ones must then
be run by hand, for example::

   $PYTHON_EXE scripts/checks/scan_shift.py build/flow/results/asap7/egress_mirror/base/6_final.odb

=======================  ==================================  ==============================
Script                   Rule                                Inputs in ``make checks``
=======================  ==================================  ==============================
clock_slew_limit.py      no clock-path slew limit is left    ``constraints/*.sdc``
                         unmeasured
clock_tree_slew.py       register and macro clock pins at    final database, the sign-off's
                         most 60 ps at SS and FF             SS and FF parasitics
slvt_share.py            SLVT at most 32% of the cells       synthesized netlist, final
                                                             database
off_list_cells.py        no cell outside the reduced         synthesized netlist, final
                         library set                         database, final GDS
check_floorplan.tcl      utilization and floorplan rules     final database
reset_outputs.py         no unknown control output after     RTL, synthesized netlist,
                         reset                               final database
scan_shift.py            every chain shifts a pattern        final database
=======================  ==================================  ==============================

The synthesized netlist is ``1_2_yosys.v``. The final database is
``6_final.odb``, and until it exists ``make checks`` takes the placed database
``3_place.odb`` in its place, which every result line shows by its file name.
The final GDS (``6_final.gds``) has no placed stand-in, so ``off_list_cells.py``
fails until the GDS has been written. Where a script is given a database, it
writes the netlist from it with ``write_verilog``. Work files and simulation
logs go to ``build/checks``.

Scan shift
----------

``scan_shift.py`` simulates a netlist in Icarus Verilog with scan_en and
scan_mode high, both resets inactive and every functional input at 0. Cells
come from the ASAP7 models of the installed platform and macros from the
models in ``tb/macros``. The kit models only the RVT names, so the script writes
copies for the LVT and SLVT names under ``build/checks`` at run time.

In these copies every flip-flop and latch gets 50 ps from clock to output.
Without the delay, a flip-flop behind zero-delay clock buffers or a clock gate
can take the value that its neighbour launched on the same edge, and a clock
gate's latch can pass an enable that changed on the edge.

The spare flip-flops (instances named ``spare_*``, doc/spare_cells.rst)
are on no chain by design; the script counts them apart, and the sum of the
chains' lengths must equal the other flip-flops of the netlist.

The testbench (``scripts/checks/scan_shift_tb.sv``) first clocks core_clk alone
at 100 MHz for chains 0 to 6 and then tm_clk alone for chain 7, so a chain that
crosses into the other domain loses its pattern. Each chain gets its own
16-bit LFSR sequence on scan_in. All flip-flops start unknown, so the scan_out
of a chain of L flip-flops stays unknown for L cycles. From then on it must
equal the scan_in of L cycles earlier, inverted when L is odd because every
SDFH inverts. At least 128 bits of every chain are compared, and L is reported.
The lengths must add up to the number of flip-flops in the netlist, which
catches a flip-flop that is in no chain.

Reset
-----

``reset_outputs.py`` simulates the RTL in Icarus Verilog and then every netlist
that it is given, with four-state values and uninitialised memories. The clock
gate wrapper instantiates ``ICGx1_ASAP7_75t_R``, which the RTL simulation takes
from the same model copies as the netlists. The testbench
(``scripts/checks/reset_outputs_tb.sv``) runs core_clk at 960 ps and tm_clk at
909 ps through four phases, each followed by 80 core_clk cycles.

============  =============================================================
Phase         Resets
============  =============================================================
power_up      both low from time 0 until each clock has had 8 rising edges
core_reset    core_rst_n low for 3 rising edges of core_clk
tm_reset      tm_rst_n low for 6 rising edges of tm_clk
both_resets   both low together, core_rst_n for 3 rising edges of core_clk
              and tm_rst_n for 6 of tm_clk
============  =============================================================

in_valid is high in three cycles of four, with data vectors that request no
mirror, so that no output depends on the uninitialised tables. desc_ready is
low in one tm_clk cycle of five. From the end of the power-up reset on,
orig_valid and copy_valid are sampled at every core_clk edge and desc_valid and
desc_copy_valid at every tm_clk edge, and none of them may be unknown. Every
phase must also deliver originals and descriptor pairs, so that a run in which
nothing moves cannot pass. desc_copy_valid is held to this rule although the
interface defines it only while desc_valid is high.

Off-list cells
--------------

The reduced library set is every cell in the reduced LEF files that ``make
libs`` writes to ``build/lib``, together with the four SRAM macros of
``design.json``. ``off_list_cells.py`` fails on a cell that
``build/lib/removed.txt`` lists and on any cell that is in no reduced library.
It also fails when a removed cell is still in a reduced LEF. In a netlist every
instance counts. In a GDS, read with the klayout Python module, every cell of
the file counts, placed or not, except ``egress_mirror`` itself and the via
cells that the DEF reader makes, which are named ``VIA_`` and hold shapes only.

SLVT share
----------

A cell is SLVT when its name ends in ``_SL``. ``slvt_share.py`` leaves taps,
fillers, decaps and macros out of both counts, since fillers would dilute the
share, and fails above 32%.

Utilization and floorplan
-------------------------

``make checks`` runs ``scripts/check_floorplan.tcl`` through the flow's
``run`` target, with ``FLOORPLAN_CHECK_ODB`` set to the final database. The
script also reads ``2_floorplan.odb`` for the utilization at floorplan. Its
rules are listed in *egress_mirror floorplan*, section *Floorplan check*.

Clock-path slew
---------------

Neither ``constraints/func.sdc`` nor ``constraints/shift.sdc`` limits the slew
on clock paths. Neither has any ``set_max_transition``, so the clock pins are
held only to the Liberty limits that ``signoff`` checks, and no measurement of
the clock tree pins is made. ``clock_slew_limit.py`` reads every SDC and fails
on ``set_max_transition -clock_path``, because such a limit must then be
measured at every clock tree pin at each corner and mode on the final layout,
and no script does that yet.

Clock-pin slew at SS and FF
---------------------------

The sign-off holds every register and macro clock pin to 60 ps at TT. The tree
is built to meet the same figure at the slow and fast corners, and
``clock_tree_slew.py`` measures it there. For SS and FF, and for the func and
shift modes, it runs one OpenROAD session with that corner's reduced
libraries and the macro views, the final database, the sign-off's SPEF of the
corner from ``build/signoff/egress_mirror/parasitics`` and the mode's SDC with
propagated clocks. It reads the slew at every input pin of a sequential cell or
macro on a clock net, which takes in register and clock-gate clock pins and
both clock pins of each register file. The tree's own buffers are held to the
general slew limit by the sign-off. The log of each session lists the pins
over the limit.

Testbench cases
---------------

``tests/gen_cases.py`` writes the testbench's cases from the reference model
(``model/egress_mirror.py``), and the testbench holds the RTL and the
netlists to the model's outputs cycle by cycle. Since the model follows the
interface's register description, it would reproduce a fault of that
description, so the generator also checks the model's result against rules
that the ports alone show. Every pair that the traffic manager takes outside
a tm reset edge must be one that an admitted vector wrote, later in the
queue than the pair taken before it. The tm_reset run ends with 101 slots of
a second tm reset against the end of a flush, at full rate with pairs
queued. In each slot the second reset's first reset edge falls on one tm_clk
edge from the one before the tm side drops its request to the one after it
stops flushing, alone or with a core reset whose first reset edge falls on
one core_clk edge from two before the core first sees the second request to
one after the last. Each slot must end with the write, read and issue
pointers equal once the queue has drained, admit a vector after the core sees
the request fall, and deliver that vector's pair first after the flush. A
copy of the slot after power-up at the same phase of the two clocks finds
the edges, and the slot itself must match them. The generator writes the
files and then exits with 1 if any rule fails.

``make cases-check``, part of ``make test``, runs the generator into
``build/cases`` and fails when it fails or when any case differs from the
committed one.

``model/test_model.py`` sweeps the same second reset at tm_clk periods of
481, 640, 909 and 955 ps with eight phases each, against core_clk at 960 ps.
At the minimum length of the interface's Resets section no slot breaks these
rules, and at 3 edges some slot does at every period.

Bad inputs
----------

Each script has been seen to fail on the bad input below. The files in
``tests/cases/checks`` are written by hand and say in their first line what
they hold.

==========================  =======================================  ===================  =================================
Input                       Defects                                  Script               Result
==========================  =======================================  ===================  =================================
``scan_chains_broken.v``    an extra inverter in chain 2, a tm_clk   scan_shift.py        chains 2, 4 and 6 fail (inverted
                            flip-flop in chain 4, scan_out[6] tied                        against the length, never known,
                            low, a flip-flop in no chain                                  known before any shift), 14 of
                                                                                          24 flip-flops shifted
``reset_unknown.v``         desc_copy_valid from a flip-flop that    reset_outputs.py     every phase fails on
                            no reset reaches                                              desc_copy_valid
``off_list_cells.v``        AOI221xp5, NAND4xp75 and an SLVT         off_list_cells.py    3 cells removed by the list, 1 in
                            flip-flop, a cell of no library                               no reduced library
a GDS of the placed layout  AOI221xp5_ASAP7_75t_L placed, a cell of  off_list_cells.py    1 cell removed by the list, 1 in
                            no library defined but not placed                             no reduced library
``slvt_heavy.v``            2 SLVT cells of 5 logic cells, 5 taps    slvt_share.py        40.0% against 32%
``clock_slew_limit.sdc``    a slew limit on the clock paths of       clock_slew_limit.py  the limit is found
                            core_clk
the final database and      a register 71 um from its leaf buffer,   clock_tree_slew.py   SS fails in both modes, 18 pins
parasitics of run full2     register files on one BUFx8 each                              over, worst 74.5 ps; FF passes
                                                                                          at 58.0 ps
``two_corner_model.tcl``    an FF timing model written in a session  make integration-    4,405 misses at FF on run full4,
                            that also holds SS, so that its          check-bad-view       orig_vector setup 325.9 ps worse
                            clock-to-output arcs are those of SS                          than the block (run full2: 4,405,
                                                                                          318.3 ps)
the routed database with    one signal wire on M8                    check_floorplan.tcl  layers: 2 signal shapes above M7
``signal_wire_m8.tcl``
the placed database with    one spare flip-flop's SE on scan_en      check_floorplan.tcl  scan: 1 input of the 30 spare
``spare_input_loose.tcl``   rather than on its cluster's tie cell                         flip-flops not tied low
                            (pilot of run full6, commit e342f45)                          (spare_m00_sdff_0/SE)
``gen_cases.py``, 3 edges   tm resets of 3 edges in every case       the generator's      tm_reset fails: a pair taken that
                            (``--tm-reset-edges 3``)                 rules                no admitted vector wrote, 2 wrong
                                                                                          first pairs after a flush, the
                                                                                          pointers apart after slot 22
an edited copy of a case    one line of the soak run's               make cases-check     the file differs
                            tm_stimulus.hex changed                  (the diff)
==========================  =======================================  ===================  =================================

The bad GDS and the bad database are not kept, since the project commits no
layout. The GDS was written with the klayout module from a GDS streamed out of
the placed database, and the database by ``signal_wire_m8.tcl`` from the final
database of run full1.

Results
-------

``make checks`` and ``make integration-check`` on run full4 (final database
with 10,165 scan flip-flops and 52,783 placed cells; GDS; synthesized
netlist), run by ``make signoff SIGNOFF_ARGS=--record`` at commit 6d524a2,
all pass.

======================  ============================================================
Script                  Result
======================  ============================================================
clock_slew_limit.py     pass, no clock-path limit in either SDC
clock_tree_slew.py      pass, worst 55.0 ps at SS and 46.8 ps at FF in both modes
                        (u_output_stage.orig_meta[24]), no pin of 10,216 over 60 ps
slvt_share.py           pass, no SLVT cell (synthesized 43,323 cells, final 52,783)
off_list_cells.py       pass on the synthesized netlist, the final database and the
                        GDS
check_floorplan.tcl     pass; bands 59.3%, 58.4% and 58.3%
reset_outputs.py        pass on the RTL, the synthesized and the final netlist in
                        all four phases
scan_shift.py           pass, chains 0 to 6 of 1,408 or 1,409 flip-flops, chain 7
                        of 304
integration check       pass, largest port difference 1.4 ps (SS), 1.2 ps (TT) and
                        0.4 ps (FF)
======================  ============================================================

check_floorplan.tcl first failed on the final database of run full1, because
its layers rule read routed wires through a call that dbWire does not have.
It now decodes each wire, passed on the final database and failed on the bad
database above.

The netlists of run full4 are synthesized from the frozen RTL.
