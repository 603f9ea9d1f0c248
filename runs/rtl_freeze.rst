RTL freeze
==========

The RTL is frozen at commit 12a55bf. From there on an RTL change needs a
reason from a report, a review or a failing test.

The last changes before the freeze were asked for by the top's placed
timing (the record *Top placement*, run top_place_11)::

    u_hub.u_intake.read_pointer[0] -> head_control[0][1]   14 gates   -26.5 ps
    g_lane[1].u_crossbar.place_to[6]   fanout 112, five-buffer chain  -43.5 ps

Commit 12a55bf registered the intake's table decode and lane choice ahead
of the join, and copied each placement select once for every 28 context
bits. The synthesis estimate went from -216.8 ps to +5.7 ps, and the placed
top from -53.2 ps to +28.2 ps (top_place_13). A cycle-by-cycle trace of the
ports was unchanged on every bench run.

On the frozen netlists the tile is 140.94 x 93.96 um at 62% utilization
(12,920 synthesized cells, 4,275 flip-flops) and the top's box is
956.88 x 478.44 um (59,431 synthesized cells, 15,446 flip-flops), as the
specification derives in its floorplan section.

Known RTL causes left open at the freeze, each with its report:

- ``rtl/lpm_key_edge.sv`` and ``rtl/lpm_result_edge.sv`` gate ``key_ready``
  and ``result_valid`` with the ``rst_n`` port, as the Interface document
  requires. The flow's own timer reads these port-to-port paths at -23.8 ps
  setup and -40.8 ps hold at SS, and sign-off meets them
  (the record *Top sign-off*).

Changes after the freeze
------------------------

The first whole sign-off run of the routed top (the record *Top sign-off*,
run top_signoff_1) failed equiv and rtl on the tiles' scan inputs::

    differs macros u_tile7/scan_in[0]
    ...
    differs macros u_tile0/scan_in[3]

The RTL tied the 32 tile scan inputs low and layout stitched them, which
the sign-off's list of inserted scan ports cannot describe, since it names
top ports only. The RTL now joins the tile chains into the top chains
(``scan_in[k]``, tile k's chains 0 to 3, ``scan_out[k]``), and layout
inserts the top's own segment between the last tile chain and
``scan_out[k]``. The placed top then read -9.9 ps on the unregistered
way from ``scan_in[3]`` on the west edge to ``u_tile3/scan_in[0]``, some
700 um east::

    The worst path runs from scan_in[3] to u_tile3/scan_in[0], with slack -9.865.

so an entry register (``scan_entry[k]``) now splits that way into two
cycles. It samples ``scan_in[k]`` on both its data and its scan input, so
it stays in the chain in both modes. The placed top's scan ports then read
+54.7 ps (``scan_in[3] -> scan_entry[3]``), and the bench runs pass
unchanged (2,000 lookups per 1,000 clocks, latency 135).

The design review's finding on the reset feed-through asked for the last
open RTL cause: ``key_ready`` was ``ready & rst_n`` in ``lpm_key_edge`` and
``result_valid`` was ``valid & rst_n`` in ``lpm_result_edge``, so the
``rst_n`` port had combinational paths to two outputs. Between two abutting
neighbours such a path has 709 - 320 - 285 - 21 = 83 ps inside the block,
the integrator would see feed-through arcs in the top's timing model, and
the flow's final timing report of the routed top (run top_route_9) read
these three paths, and only these, below zero::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: key_ready (output port clocked by clk)
                                    -50.52   slack (VIOLATED)
    Endpoint: result_valid[1] (output port clocked by clk)
                                    -49.80   slack (VIOLATED)
    Endpoint: result_valid[0] (output port clocked by clk)
                                    -48.80   slack (VIOLATED)

Both outputs now come straight from registers that take ``rst_n`` into
their inputs, so the reset acts at the ports from the first edge at which
``rst_n`` is sampled low, and a word offered at an edge at which ``rst_n``
is low is not taken. The Interface document's reset section gives the
ports cycle by cycle; the testbench and the reference model follow it.
