full6: the first routed layout of the release 1.1 flow
======================================================

Run full6 is ``make signoff SIGNOFF_ARGS=--record`` of a fresh clone of
commit e342f45 into an empty build folder: release 1.0's pins and outline,
output port buffers at their pins, a 320 ps limit on every output port,
480 spare cells, distant-register clock buffers beside their leaf's buffer,
and the routed ECO aimed at +8 ps of hold at FF. It is not a release run.

What was done by hand
---------------------

- The ECO stage's routed-buffer branch started for one endpoint
  (u_vector_delay.gen_stage[3].vector[28]/SI, -0.2 ps of hold at FF after
  the threshold swaps). Its detailed route ran over the whole block: 14
  minutes for its first pass (410 violations) and 11 more into its second.
  It was stopped there, and the stage was finished as the stage itself
  finishes when that route ends with violations: the database after the
  swaps (5_4_eco.odb) became 5_route.odb.
- ``make signoff`` (without ``--record``) was then run again in the same
  clone, after pulling main to eaabb8e, which changes only scripts and
  documents, so the final stage onward ran on the same layout.

Sign-off
--------

``SIGNOFF FAIL``, 21 passed; failed: equiv, rtl, structure, power, ir,
parasitics, slack, rebuilt, record. Passed among others: frozen (pins, pin
order and outline as release 1.0's: 0 changes), electrical (every output
port within 320 ps at every corner), clocks, placement, routing, drc, lvs,
gatesim, bench, coverage, mutants.

- Setup: SS +15.7 ps, TT +149.6 ps, FF +210.4 ps (release 1.0: +7.8,
  +150.2, +211.5).
- Hold: SS +9.3 ps, TT +2.9 ps, FF -0.1 ps, all on the one scan input path
  scan_in[1] into gen_stage[3].vector[28]/SI that the stopped ECO branch
  was to mend.
- Port skew, core_clk: 25.9 ps at SS (release 1.0: 42.6 ps, on the
  register that hung below its leaf's buffer); tm_clk 8.8 ps.
- Clock-pin slew 35.2 ps at TT (release 1.0: 49.1 ps). Worst signal slew
  0.2929 ns at SS.
- Output ports: the slowest switches in 53.5 ps at SS (orig_vector[410]);
  of release 1.0's nine ports over 320 ps, orig_vector[497] reads 34.0 ps,
  scan_out[1] 45.4, orig_vector[499] 48.9, [509] 45.4, [504] 45.3, [508]
  34.1, [506] 34.2, [498] 45.4 and [505] 45.4 ps at SS (read on the ECO
  stage's extraction with scripts in runs/10-release-1.1-studies.rst's
  manner; the sign-off's electrical check passed them at every corner).
- Bands routed: north 59.3%, middle 59.7%, south 59.2% (limit 60%; target
  58%). Placed cells 54,366, of them 480 spares and 30 tie cells.
- Hold by class at FF (``make hold-report``): delay line +3.7 ps (4
  endpoints under +6), register to register +8.0, scan hop +8.0, register
  to macro +8.6, macro to register +148.8; at TT the internal classes keep
  at least +9.7 ps and at SS +13.9 ps. Port paths: input +7.6, scan input
  -0.1, output +43.0 ps at FF.
- Hold buffers: 4,348, all asked for by FF: input port 2,020, delay line
  1,170, scan hop 447, input stage 445, copy path 230, scan input port 17,
  other 19. The ECO raised 1,414 cells to RVT for hold and lowered 1 for
  setup.

Picture and report excerpts
---------------------------

doc/images/egress_mirror_full6_placed.png is the final layout of the run
(scripts/layout_picture.tcl on its 6_final.odb), with the 30 spare-cell
clusters in green: eighteen over the middle band, six along the west edge
and six along the east edge.

The sign-off's verdict and its failing items (build/signoff/egress_mirror,
``make signoff`` at eaabb8e on the layout of e342f45)::

   FAIL  structure  fail loop: 1545 combinational loops not listed under [[allow]] what = "loop"
                    fail drivers: 1545 nets with drivers that can fight not listed under [[allow]] what = "drivers"
   FAIL  equiv      fail outputs: 1545 of 1547 outputs differ from the synthesised netlist
   FAIL  parasitics fail SS: 3102 of 56013 loaded nets have no or partial parasitics
   FAIL  slack      fail hold/func/FF: -0.000115 ns (at least 0), scan_in[1] to u_vector_delay.gen_stage[3].vector[28]$_DFF_P_/SI
   ERROR power      the parasitics do not fit the layout (net port_buffer_desc_copy\[52\] not found)
   FAIL  record     fail cell_area_um2: 8107.4, recorded as 7857.5 (within 157)
   PASS  frozen     pins: 0 changes; pin_order: 0 changes; outline: 0 changes
   PASS  electrical 13 of 13 items passed
   SIGNOFF FAIL egress_mirror (not signed off): 21 passed; failed: equiv, rtl, structure, power, ir, parasitics, slack, rebuilt, record

``make hold-report`` at FF (ps; endpoints; of them under +6 ps)::

   delay line                    3.7   3738      4
   input port                    7.6    646      0
   macro to register           148.8   1222      0
   output port                  43.0   1553      0
   register to clock gate      120.1     20      0
   register to macro             8.6   1892      0
   register to register          8.0   4539      0
   scan hop                      8.0  10157      0
   scan input port              -0.1      8      2

Why the failures
----------------

- structure, equiv, rtl (and with them parasitics, power, ir, the views
  and so rebuilt, and the project's reset check, which iverilog could not
  compile): flow/hooks/port_buffers.tcl had moved each output port to a
  new net and left the old one, which kept the port's name, on the
  register. The written netlist then joined that net to the port, so each
  output had two drivers (1,545 loops and fighting drivers). Fixed in
  a5fe47e: the port keeps its net and the driver moves; a placement of that
  commit has every output net named as its port with one driver.
- scan shift: the 30 spare flip-flops were counted as flops that no chain
  shifted (10,165 shifted, 10,195 in the netlist). The script now counts
  spares apart and passes on run full6's netlist (10,165 shifted, 30
  spares apart); on its bad input (scan_chains_broken.v) it still fails.
- record: the figures moved from release 1.0's (cell area 8,107 against
  7,858 um2, wire 873.6 against 831.2 mm; power not measured).
- slack: the scan input path above.

Stage times: libraries and synthesis to global route 22 min (19:11 to
19:33), detailed route 1 h 23 min (to 20:56, ending with 0 violations),
the ECO stage 20 min until stopped; final stage to the end of ``make
signoff`` about 36 min (21:30 to 22:06).
