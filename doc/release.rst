====================
SVA engine: releases
====================

A release of ``sva`` is a commit whose clean-checkout ``make signoff``
gives SIGNOFF PASS with every own check passing, followed by ``signoff run
signoff/sva.toml --release`` on that build and ``make views``, whose LEF
and Liberty are then committed under ``views/`` and held to the rebuilt
ones by ``[[rebuilt]]`` in ``signoff/sva.toml``. A release may also be made
with misses left, when each has had three different, well-founded attempts
and stands in ``signoff/pending`` with its best figure.

Release 1.0
===========

Release 1.0 has not been made. The block is not signed off: the last
clean-checkout run, run 7 of commit 2c734b3 (runs/backend_run7.rst), gave
SIGNOFF FAIL with 27 checks passing and ``clocks`` failing on the port skew
of one flop (51.2 ps at SS against 44.45 ps), and the own clock tree check
failed. Both stand in ``signoff/pending``. The port skew has had two runs
at its cause (run 5: the ECO stage balanced on the port flops' own mean;
run 7: on sign-off's reference, which left the reset synchronizer's flop
out of its list); the third, which adds that flop (commit 5429bbd), has
not been run. ``signoff run --release`` was therefore
not run, and no views are committed under ``views/``.

``make views-build`` was run on the final database of run 7 (about 8
minutes at 4 threads), and the integration check passed on those views
(``make views-integration VIEWS_COMMITTED=build/views``: at SS setup 30.2
ps and hold 34.5 ps at worst, at FF setup 203.7 ps and hold 20.0 ps; the
LEF's 136 south pins in fabric order). Those views are of a database that
is not signed off, and were not committed.

What a release contains, once made:

- the commit, and the clean-checkout ``make signoff`` run that signed it off
  (``runs/signoff.csv``, a record in ``runs/``);
- ``signoff run signoff/sva.toml --release`` on that build;
- the views of ``make views`` (GDS, netlist, scan chain description, LEF,
  Liberty at SS, TT and FF, SPEF, the mode SDCs), with the LEF and Liberty
  committed under ``views/`` and listed under ``[[rebuilt]]``;
- the documents: doc/integration.rst, doc/ring_map.rst, doc/interface.rst
  and this file with the verdict, the figures and the open list.
