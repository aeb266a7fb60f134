full4: input-port hold margin and the routed ECO in make
========================================================

Run full4 builds the frozen RTL (3b394da) with one fix for the only check
that run full3 left open, hold at four input registers, and with the
buffering ECO as part of make's ECO stage. Its first sign-off run then
failed the port skew on one register, which a second edit of the routed
ECO fixed.

Diagnosis
---------

The hold miss of full3 was read on its final database with the sign-off's
FF parasitics and the project's constraints, in a session of its own.

The capture register of the worst path, u_input_stage.s0_vector[452], has
an ordinary clock. Its late arrival at FF is 255.8 ps, against 256.8 ps at
the register that the port budgets count from
(u_vector_delay.gen_stage[6].vector[149]), and 248.2 to 268.7 ps (median
256.5 ps) over all 512 input-stage registers. The 31 ps between the
reference (224.9 ps) and the capture clock (255.8 ps) in the hold report is
the early and late derate on two clock paths that share only the root, and
every input path has it alike. The record of full3 put it down to the
routed tree, which this reading does not bear out.

The flow's own report on the extracted full3 layout already read -7.6 ps
on that path::

   min_delay/hold group core_clk (fast)
   u_input_stage.s0_vector[452]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  269.0  261.3   -7.6 (VIOLATED)

Repair after global routing had left every endpoint at its 5 ps margin or
more, so extraction took about 12.6 ps from this path, and the sign-off
read a further 2.2 ps less (-9.8 ps) with its own reference register and
libraries. The path is the port and one RVT BUFx2, which no threshold swap
can slow. Of the 618 register inputs that a data input reaches through
buffers alone and that have under 30 ps of hold at FF, 4 were under 0,
41 under 5 ps, 132 under 10 ps, 299 under 15 ps and 465 under 20 ps. Their
setup slack is over 400 ps.

Fix
---

``FLOW_INPUT_HOLD_MARGIN = 15`` in the flow. With it set, ``func.sdc``
gives in_*, desc_ready and scan_in a minimum input delay of -15 ps, so the
hold repair leaves those paths 20 ps on estimated parasitics, 15 ps over
the worst step measured on full3. The sign-off, the views and the routed
ECO read the specification's 0.

The buffering ECO (``flow/hooks/eco_buffers.tcl``) became part of make's
ECO stage after the threshold swaps, and edits the layout only when a
register input is under 0.5 ps of hold in its session. Its first version
ended early with a top-level ``return``, which the session refuses. A test
on the swapped database of full3 found that before the run reached it, and
the edits moved into a procedure (commit 531e077).
