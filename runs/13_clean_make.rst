=============================================
Run 13: The Whole Flow From a Clean Checkout
=============================================

1 Setup
=======

``make flow-final FLOW_CORES=6`` in a clean clone, started at commit 98cf574,
from synthesis to the merged layout. Before its finish stage began the clone
took the commits up to ae3342e, which change only the ECO stage, the fill
script and ``make flow-final-image``. It ran beside runs 12 and 14, so its
122 minutes are not the flow's time on an idle machine.

2 Tool Output
=============

ECO log (slow and fast corners, kit's OpenRCX rules)::

    ECO extracted, before repair: worst slack max 0.52, min 0.08
    Shift mode before hold repair: worst slack min 0.02
    ECO: 53 cells new, resized or moved, 14 nets with new connections
    ECO: 2104 nets unrouted for incremental routing

3 Diagnosis
===========

Every stage from synthesis through scan, the clock tree, routing, the ECO
stage and the merged, filled layout ran from ``make`` on a clean checkout.
With port paths in the shift repair from the clock-tree stage on, shift hold
was already met before the ECO. This database was not given to sign-off;
it carries the ECO's removal of decap that run 14 exposed.
