full5: one clean-checkout make signoff of main
==============================================

Run full5 is the single, uninterrupted ``make signoff SIGNOFF_ARGS=--record``
of a fresh clone of main at commit 0f70f84, into an empty build folder. It
rebuilt every stage (libraries, synthesis, floorplan, placement, clock tree,
global and detailed routing, the ECO stage, the final stage and the views),
ran the sign-off in both modes and at every corner with ``--record``, and then
the project's scripts and the integration check. Nothing was changed by
hand during the run. It repeats run full4, whose layout was built in steps.

Result
------

``make signoff`` ended with exit status 0 after 2 h 16 min (11:07:33 to
13:23:24). The sign-off's last line::

   SIGNOFF PASS egress_mirror: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

In a clone the sign-off finds no lock to compare with, so the lock
was not compared in this run; the release run below compares it. Worst
slacks from the same run (func; shift reads the same hold)::

   setup/func/SS  0.007784 ns  u_session_state.s3_mirrored$_SDFF_PN0_/QN to u_session_state.gen_bank[2].u_ram.u_macro/wdata_in[33]
   hold/func/SS   0.007608 ns  u_vector_delay.gen_stage[3].meta[122]$_DFF_P_/QN to u_vector_delay.gen_stage[3].meta[111]$_DFF_P_/SI
   hold/func/FF   0.002006 ns  u_vector_delay.gen_stage[3].vector[100]$_SDFF_PP0_/QN to u_vector_delay.s4_vector[100]$_DFF_P_/D
   clock-pin slew script: func/SS 55.0 ps at u_output_stage.orig_meta[24]$_DFF_P_/CLK (at most 60), 0 of 10216 pins over
 The
``--record`` run wrote runs/signoff.csv with the same 16 figures as the
committed file (git reported no change in the clone). All project scripts
passed: the clock slew limit in both SDCs, the clock-pin slew script (func
and shift at SS 55.0 ps and at FF 46.8 ps, both at
u_output_stage.orig_meta[24], 0 of 10,216 pins over 60 ps), the SLVT share
(0 of 52,783 cells), off-list cells in the synthesized netlist, the final
database and the GDS, the floorplan and band check, four-state reset on
the RTL and both netlists, and scan shift through all 8 chains. The
integration check found every port within 5 ps at every corner (largest
difference 0.4 ps at FF).

Same layout as full4
--------------------

The flow is deterministic at its pinned thread counts. The databases of
full5 and full4 have equal MD5 sums at 3_place.odb, 4_cts.odb,
5_1_grt.odb, 5_route.odb and 6_final.odb, and 6_final.v is equal too. The
SPEF differs only in its ``*DATE`` line, and the GDS in its time stamps.
The detailed router's violations per pass were the same as full4's:
40,563, 14,838, 12,883, 1,150, 116, 16 and 0. The ECO stage made the same
edits: 84 cells raised to RVT for hold, 2 lowered to LVT for setup, and the
clock gate u_output_stage.u_orig_gate.u_icg lowered to LVT because its
register orig_meta[63] was 52.9 ps late at SS; the buffering step found no
input under 0.5 ps of hold and left the wires unchanged. The views that
the run rebuilt equal the committed ones (the sign-off's rebuilt check,
7 of 7).

Figures (sign-off run of full5)
-------------------------------

==========================  ==============================================
Setup, func                 SS +7.8 ps, TT +150.2 ps, FF +211.5 ps
Hold, func and shift        SS +7.6 ps, TT +5.0 ps, FF +2.0 ps
Port skew                   core_clk 42.6 ps at SS, tm_clk 9.1 ps
Clock-pin slew              49.1 ps at TT (sign-off); 55.0 ps SS and
                            46.8 ps FF (project script)
Worst signal slew           0.2927 ns at SS
Placed cells                52,783, of them 4,516 hold buffers (the
                            database is full4's)
Bands N / M / S             59.3 / 58.4 / 58.3%
IR drop                     VDD 1.64%, VSS 2.37%
Power                       174.2 mW on the workload at SS (estimate)
Wire                        831.2 mm
==========================  ==============================================

Wall time
---------

=============================  ==============================
Libraries and synthesis        1 min 5 s
Floorplan                      31 s
Global placement               3 min 25 s
Resize and detailed placement  58 s
Clock tree and repair          3 min 44 s
Global route and repair        13 min 9 s
Detailed route                 1 h 22 min 15 s, peak 25.9 GB
Fill cells and ECO             2 min 26 s
Final                          3 min 28 s
Views                          5 min 13 s
Sign-off run                   12 min 2 s
Scripts and integration check  7 min 32 s
=============================  ==============================

The sign-off run with ``--release`` on this layout, from the main checkout
so that the lock and the recorded figures are compared, is given in the
README.
