Run 67: release 1.5 from its release commit
===========================================

Run 67 is a clone of commit b8e70eb with an empty build folder, built by
``make signoff NUM_CORES=8`` from 08:34 to 10:01 (87 minutes). Between
37082b3 (run 66) and b8e70eb only documents, run records and
``scripts/scan_shift.py`` changed.

Every stage's database has the sha1 of run 66's, the routed one included
(``5_2_route 0b3d4bcacb6fccf109c2``), except the global route step's, whose
log is the same line for line. The figures that it wrote to
``runs/signoff.csv`` equal run 66's, all 20 of them. Sign-off took longer
than in run 66, mostly in the DRC decks (1,782 s against 1,199 s).

Verdicts:

- ``make signoff``: ``SIGNOFF OPEN``, 27 checks passed, the routing
  item ``top_layer`` open (the ``tool:`` row), as in run 66.
- Own checks: every one passed, scan-sim among them (chains of 1,912 and
  1,912 flip-flops), and ``top-layer-listing`` and ``base-checksums``.
- The base-layer checksums of the finished GDS equal run 66's
  (``066-base-layers.txt``), 10 of 10 layers.
- ``signoff run signoff/jinhua_corr.toml --release -j 8 --out
  build/signoff/release`` on the same checkout: ``SIGNOFF FAIL``, 28 checks
  passed, failed on the routing item alone. Its ``record`` item compared 20
  of 20 figures with ``runs/signoff.csv``.

The figures of run 66 (``066-release-1.5.rst``) therefore stand for release
1.5.
