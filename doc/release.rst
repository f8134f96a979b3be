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
clean-checkout run of the flow (runs/backend_tree.rst, commit af84fe9)
stopped in its ECO stage, and the misses of the run before it stand in
``signoff/pending`` with fixes that have not been signed off, none of them
after three attempts. ``signoff run --release`` was therefore not run, and
no views are committed under ``views/``: ``make views`` builds them from
whatever final database the flow last wrote, and the integration check
(``make views-integration``) was shown passing only on views built from
the routed database of run 3 of runs/backend_eco.rst (commit c722c44).

What a release contains, once made:

- the commit, and the clean-checkout ``make signoff`` run that signed it off
  (``runs/signoff.csv``, a record in ``runs/``);
- ``signoff run signoff/sva.toml --release`` on that build;
- the views of ``make views`` (GDS, netlist, scan chain description, LEF,
  Liberty at SS, TT and FF, SPEF, the mode SDCs), with the LEF and Liberty
  committed under ``views/`` and listed under ``[[rebuilt]]``;
- the documents: doc/integration.rst, doc/ring_map.rst, doc/interface.rst
  and this file with the verdict, the figures and the open list.
