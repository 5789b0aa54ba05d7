29: rows short of the keep-out, and the new hash masks
======================================================

Run 28's route left two Metal Spacing violations against the keep-out's obstruction at its west edge
(x = 95.04 um), which sign-off's routing item finds and nothing else. This record covers the ECO attempts on that
route, which did not remove them, and the layout that followed: a clean clone of 83a0966, with the rows beside the
keep-out ending 2.16 um short of its west edge (57db6bb) and the channel hash's new masks (83a0966).

The two violations
------------------

Both sit in the north band's crowded corner beside the keep-out, and both are a via's metal too near the edge.

.. code-block:: text

   Metal Spacing  _030313_  (95.0270, 211.5900) - (95.0400, 211.6080) on M2
   Metal Spacing  net23031  (94.9690, 217.0560) - (95.0400, 217.0800) on M4

``_030313_`` runs on M3 at x = 95.013, the last M3 track before the edge, from y = 206.901 to 211.599, and turns
there through a VIA23 onto M2. An M3 wire on that track clears the obstruction by 18 nm, the M2 minimum, but the
VIA23's M2 enclosure reaches x = 95.027, 13 nm from it. ``net23031`` leaves the output pin of ``hold23048``, a hold
buffer at the end of its row (x = 94.93), through a VIA34 and VIA45 stack whose M4 patch ends 71 nm from the
obstruction; M4 needs 72 nm from any shape wider than 25 nm (the tech LEF's spacing table), and the obstruction is
92.88 um wide.

ECO attempts on run 28's route
------------------------------

``make eco-metal`` in run 28's clone (its ``flow/eco_metal.tcl``, bbcf638) found one net over 300 ps at FF (net10707,
301.0 ps, 29 loads), gave it a second driver, unwired it with the two nets of the router's report, and ran the
incremental global route and the detailed router. The router assigned tracks to every guide of the design (580,113
vertical wires, as in a full route) and stopped in its first pass, 8 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rob.g_channel\[3\].u_gather.line_data\[888\]$_DFFE_PP_/SE does not have access point

A session that only unwired the two nets, with no buffer and no placement step, stopped the same way on another
scan flop's SE pin (``u_rob.u_delivery.check_data[476]``). That session's script was a trial and is not in the tree.

A reroute by hand was read from the route's shapes within 0.6 um of the first violation: every M3 track between
x = 94.761 and 95.013 carries another net across y = 210.5 to 211.6, and the track at x = 94.761, where the net
goes on north, carries ``scan_enable_trunk_6`` below y = 210.834. The turn onto M2 can't move below the keep-out's
south edge without a new path, so no local edit was tried.

The fix that followed
---------------------

Runs 24 and 25 had their one violation at the same edge (net13060, M2). The rows beside the keep-out now end
``KEEPOUT_HALO`` (2.16 um) short of its west edge, so that no pin sits within 2.16 um of the obstruction
(57db6bb). The new masks of 83a0966 change the descriptor unit's hash logic, so
both changes go into one layout from an empty folder.
