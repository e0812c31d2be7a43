Run signoff-2: clean rebuild with --record, failed on one routing marker
========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 36a3822 with ``build/``
empty, at 4 threads. The flow rebuilt route-25 byte for byte (the final DEF's MD5 sum,
7d0a9135..., equals route-25's). Sign-off failed on one item of its routing check, and every other
group passed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 417 s
           fail rules/Metal_Spacing/Metal1: 2 in .../routing/violations.txt: _30693_ at 219.865 1340.760 um, _30693_ at 219.945 1340.733 um
   SIGNOFF FAIL mte (not signed off): 28 passed; failed: routing; not applicable: lock, frozen, levels, faults, record

Route-25 had been judged by ``signoff run --only slack,electrical`` alone, so its routing had not
been checked before this run.

Cause
-----

Net ``_30693_`` leaves the output pin of the a22oi cell ``_68724_`` on a Metal1 stub 0.08 um below
the pin's top bar. The router fills that gap with patches, two of them only 25 nm tall, and
the merged shape keeps a notch. Sign-off's routing check marks it under each of its three tilings,
for example::

    violation type: Metal Spacing
        srcs: net:_30693_
        bbox = (219.8600, 1340.5350) - (219.9350, 1340.7450) on Layer Metal1

The router's own check, in the flow, reports no marker there, and neither did its check_drc run
again on the final database with three other gcell grids. The kit's DRC deck on the GDS passed as
well (the drc group). The stock OpenROAD's checker, run as a diagnosis on the DEF of one of the
trials below over a 20 um box, marked the same spot, so the two routers' checkers differ on it.

Two fixes were tried on the routed database, each judged by ``signoff run --only routing``. A
reroute of the net alone gave patches of another shape at the same stub, and sign-off still marked
it. The cell flipped east to west in its row met the pin from the west at the same height, with the
same result.

Fix
---

The routing ECO in ``flow/eco_route.tcl``, which runs after the routed repair, blocks Metal1 over
the gap (219.50, 1340.50) to (220.30, 1340.78) um on the cell, routes the net again and removes the
blockage. The router then takes the pin at its top bar with a via and no patch. The stage stops if
the net or its driver is missing, if the box lies off the driver, or if the net comes back
unrouted, and it was seen to stop with the box moved off the cell. The layout with the ECO is
route-26, which ``signoff-3.rst`` records.
