full3: second closure pass from a clean checkout
================================================

Run full3 builds the frozen RTL (3b394da) from a clean checkout of commit
1fbda5a with ``make signoff``, the ECO stage included. It carries one fix
for each of the two checks that run full2 left open, and a smaller hold
margin to win back room in the bands. The diagnosis below was read from the
routed database, the sign-off parasitics and the reports of full2.

Diagnosis
---------

Clock-pin slew
  The one pin over 60 ps at TT, u_session_state.s2_use_bank[5], hung on
  clock_leaf_buffer17208, a BUFx6f that the distant-register step had
  placed for seven registers. Six of them stood within 20 um of the buffer
  at (125, 64); the seventh stood at (84, 94), 71 um away, because the
  buffer went to the centroid of all seven::

     clock net clock_leaf_net17201 driver clock_leaf_buffer17208/Y BUFx6f_ASAP7_75t_L slew 32.950
       u_session_state.s2_use_bank[5]$_SDFF_PN0_/CLK   83.6  94.0 dist  71.3 slew 63.1
       u_copy_path.s5_mirrored$_SDFF_PN0_/CLK         129.7  59.7 dist   9.1 slew 33.3

  The next worst clock pin read 44.3 ps at TT. At SS two pins were over
  60 ps. Besides the same register (74.5 ps), u_vector_delay.s4_vector[11]
  read 63.9 ps, right beside its driver, a BUFx2 split buffer of the tree.
  The distant-register step had hung a new leaf buffer 33 um away on that
  BUFx2's net, and 8 fF of wire was too much for a BUFx2.

  The step now groups each leaf's distant registers within 15 um of a seed
  and gives each group its own buffer, and a BUFx2 delay or split buffer
  that comes to feed a new leaf buffer is raised to a BUFx4f. Run on the
  clock-tree database of full2, the grouping added 6 buffers for 12
  registers and left none over 30 um from its driver.

Slew at SS
  All 8 pins over 0.32 ns are loads of one net, net12294: a BUFx6f_ASAP7_75t_R
  (place12295, from placement repair) at (51, 140) that drives 36 select
  inputs of the copy path's snapshot muxes at x 75 to 90 um, y 105 to
  121 um. The net is 109 um long (M2 24, M3 50, M4 26, M5 6, M6 3 um) and
  carries 29.5 fF of wire. Its extracted resistance is 7.9 kOhm, 72 Ohm/um
  against an average of 36 Ohm/um over every net of 20 um and more, because
  its many short M2 and M3 branches each end in a via stack. The driver's
  own slew is 126 ps; the far loads see 0.3254 ns at SS, 0.309 ns at TT and
  0.310 ns at FF, so the wire sets the slew and not the corner.

  Placement repair saw 0.176 ns at these pins, and repair after global
  routing brought every pin under its target of 0.24 ns. On the routed
  database, the global-routing estimate of each of the 2,195 pins that
  extracted over 0.24 ns was 1.27 times lower at the median and up to 1.56
  times lower. Every pin that extracted over 0.32 ns had an estimate between
  0.230 and 0.240 ns:

  =================  =====================  ==================
  estimate up to     worst extracted slew   nets above it, up
                                            to 0.24 ns
  =================  =====================  ==================
  0.208 ns           0.295 ns               184
  0.218 ns           0.313 ns               91
  0.224 ns           0.317 ns               56
  0.240 ns           0.325 ns               0
  =================  =====================  ==================

  Repair now aims at 0.208 ns (a slew margin of 35%).

  Per-layer values fitted to the extraction of full2 (7,728 nets) lie near
  the platform's estimate: M2 0.232 fF/um and 30 Ohm/um against 0.185 and
  46, M4 0.250 fF/um and 17 Ohm/um against 0.189 and 20, and 17 Ohm a via.
  A new set of layer values would move every repair in the flow for little
  gain, so the margin was changed instead.

Hold buffers
  ``scripts/hold_buffers.tcl`` follows each chain of hold buffers from its
  driver to its loads and names its class. On the final database of full2:

  ==========================  =======
  class                       buffers
  ==========================  =======
  vector delay line           3,412
  input ports                 2,008
  copy path                   1,603
  scan shift hops             1,217
  input stage                 393
  other                       85
  ==========================  =======

  The delay line is 640 bits moved through six stages, each a flop, an
  inverter and the next flop, and the input registers take data straight
  from the ports at a hold budget of 0 ps from the mean clock arrival. Both
  kinds of path sit within a few ps of the hold limit at FF, so the count
  follows the margin: full1 needed 2,229 buffers at 2 ps and full2 8,718 at
  10 ps. Repair reads the slow and fast corners in one session and does not
  record which corner asked for a buffer; every endpoint that full2 left
  nearest its limit was at FF (+2.2 ps, against +5.7 at TT and +8.1 at SS).
  Extraction after routing took 7.8 ps from the worst endpoint of full2.
  The margin is now 5 ps, and the threshold swaps after routing take up the
  endpoints that extraction leaves short.
