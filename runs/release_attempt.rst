First release attempt
=====================

Run rel-1: ``make -j3 signoff SIGNOFF_FLAGS="--record --release"`` at commit cbbc1e8, in a fresh clone placed beside the project's own checkout with an empty build folder, started at 14:13:28 UTC.

What the command said
---------------------

Each level's sign-off run stopped at once with:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv``, so the record has to be written by an earlier run. ``make release`` (commit 7bb234b) now runs ``make signoff SIGNOFF_FLAGS=--record`` first and then ``signoff run --release`` at every level of both revisions, partitions before the top, and ``make release-summary`` fails unless every level reads SIGNOFF PASS (it printed ``no release run`` for all six levels and exited non-zero on an empty build folder). The build stages of the run went on, since a sign-off that ends in an error leaves the next level to go on.

The history partition's A0 with the release bars
------------------------------------------------

Once the clone's history partition had its final database, ``signoff run signoff/btb_hist.toml --release -j 4`` ran on it by hand, beside the clone's ``make``, and read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 166 s
   PASS  gatesim      24 of 24 items passed, 841 s
   PASS  mutants      2 of 2 items passed, 1004 s
   PASS  drc          3 of 3 items passed, 1026 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=1997 wire_length_um=1.2956e+05 power_mw=28.064 period_ns=1.111 setup_slack_ns=0.16568
     hold_slack_ns=0.005894 timed_endpoints=8462 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS btb_hist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS read +165.7 ps against the +174.2 ps that the ninth pass recorded, and hold +5.9 ps as before; the record check passed on the recorded figures. The cause of the 8.5 ps of setup was not looked into in this run: the database was not compared with the ninth pass's, whose build folder is gone.

Where it stopped
----------------

At 17:00 UTC the bank's A0 detailed route was still in its early passes (started at 14:22, against about 2 hours 40 minutes for the whole ninth pass), the top's A0 route had 54 violations left, and the history partition's B0 was in its second repair round. The run was then stopped, so release 1.0 is not made: the bank's and the top's A0 and every level's B0 have no release run, and no ``make handoff`` ran in the clone.
