eco-2: the ECO stage with guides cleared on untouched nets, on signoff-3's routed database
=========================================================================================

Trials of ``flow/eco.tcl`` in signoff-3's clone, ``make eco ECO_REPAIR=1 SLEW_MARGIN=10`` on its routed database. They
checked the fix for the incremental detailed route of signoff-3, which had counted 2.26 million violations: the
routed database keeps every net's guides, and the router routed every net with guides again over its old wires.

- First trial (8 threads, commit before ``0822907``): the repair fixed the 8 slew misses with 9 buffers, then setup and
  hold (13 cells resized, pins swapped on 6, 4 hold buffers, +8.6 ps setup on global-route estimates for the changed
  nets). Only the 669 touched nets kept their guides, and track assignment took 3,514 vertical wires instead of
  454,283. The router reached 10% of its first pass with 0 violations at 21 GB, and the kernel then stopped it for
  memory, since the trial route of run guides-1 was running beside it.
- Second trial: touched nets now count only the nets of changed pins (67 instead of 669, since a buffer on a 112-pin
  net changes every load's connection but moves none), and the stage stopped before routing (``eco: 289 instances
  changed, 67 nets touched``, ``guides cleared on 101910 untouched routed nets``).
- Third trial (4 threads, commit ``0822907``): 20% of the first pass with 0 violations, 34.5 GB, then stopped by the
  project's memory guard so that the release run beside it could go on.

No trial finished, so the stage's routing, extraction and timing after the ECO are first seen in the release run. The
detailed router holds about 30 GB for this block however few nets it routes.
