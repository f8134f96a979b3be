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
clean-checkout run, run 5 of commit 15593db (runs/backend_run5.rst), gave
SIGNOFF FAIL with 26 checks passing and ``clocks`` failing on port skew
(70.9 ps at SS against 44.45 ps), and the own clock tree check failed. Both
stand in ``signoff/pending``; the port skew has had one attempt at its
cause (commit 8888750, not signed off). ``signoff run --release`` was
therefore not run, and no views are committed under ``views/``.

``make views-build`` was run on the final database of run 5 (about 7
minutes at 4 threads), and the integration check passed on those views
(``make views-integration VIEWS_COMMITTED=build/views``: at SS setup 26.3
ps and hold 25.8 ps at worst, at FF setup 200.3 ps and hold 11.3 ps; the
LEF's 136 south pins in fabric order); its negative case failed as it
should. Those views are of a database that is not signed off, and were not
committed.

What a release contains, once made:

- the commit, and the clean-checkout ``make signoff`` run that signed it off
  (``runs/signoff.csv``, a record in ``runs/``);
- ``signoff run signoff/sva.toml --release`` on that build;
- the views of ``make views`` (GDS, netlist, scan chain description, LEF,
  Liberty at SS, TT and FF, SPEF, the mode SDCs), with the LEF and Liberty
  committed under ``views/`` and listed under ``[[rebuilt]]``;
- the documents: doc/integration.rst, doc/ring_map.rst, doc/interface.rst
  and this file with the verdict, the figures and the open list.
