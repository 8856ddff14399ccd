Release 1.1: make signoff from a clean clone
============================================

Release 1.1 was made by one ``make signoff THREADS=12 SIGNOFF_JOBS=5`` in a
clean clone of commit 1c5f8ff, with ``build/`` linked to a copy of the
working checkout's build cache (9.3 GB of flow results). This is the run that
issue 9 asks for, since the stage hashes now count content and paths
relative to the checkout. It also tried the README's build as a new user
would, with a cache in place of a rebuild.

* Every stage of both levels was found up to date in the second checkout
  (``stage ...: inputs unchanged, results kept`` for synthesis to abstract
  at both levels), so nothing was rebuilt.
* The partition's sign-off ran while the top's stages were checked, then
  the top's sign-off, with the own checks beside them, then the hand-off.
* It took 82 min 29 s, beside a detailed route of the top on 8 threads in
  the working checkout (top-route-11).

::

  SIGNOFF PASS trb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF OPEN cocoa_trb (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults
  FAIL flat-timing: worst setup 15.2 ps, worst hold -13.0 ps over 4 mode-corners; failing: func ff slack
  PASS clock-tree: every clock within its insertion and skew limits at SS
  hand-off cocoa_trb: 13 files, commit 1c5f8ff2f4af (clean), manifest build/handoff/cocoa_trb.part/manifest.tsv
  real	82m29.029s

The target ended with status 1, because the top's sign-off is open and two
own checks fail. The excerpt is in ``runs/excerpts/release-1.1-make-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - part
     - outcome
   * - partition sign-off (port-eco-6)
     - SIGNOFF PASS, 28 checks, record item met against the committed figures
   * - top sign-off (top-route-10)
     - SIGNOFF OPEN, 28 checks pass; slack and electrical open, every
       failing item on ``signoff/pending``
   * - own checks
     - pass, except flat timing (hold -13.0 ps at FF at ``u_drain.credit[0]``)
       and the top's hold report (``scan_in[3]`` into ``u_port1``, -12.0 ps at
       SS on the partition's view); every bad input rejected
   * - hand-off
     - both levels' views and manifests built, from commit 1c5f8ff (clean)
   * - integration tables
     - ``make integration-tables RUN_NAME=top-route-10 PORT_RUN_NAME=port-eco-6``
       in the clone, copied to ``doc/integration_tables.rst``

The README's targets table was written from this run's output and from
the ``--record`` run on the same databases (record 33), whose slack, drop,
mutant and flat timing figures this run repeats exactly. ``signoff run signoff/cocoa_trb.toml --release -j 3 --out
build/signoff/cocoa_trb_release`` was run in the clone on top-route-10
afterwards (1 h 50 min beside the next route). It fails on exactly the
pending items, which the release bars do not excuse::

  SIGNOFF FAIL cocoa_trb (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The failed items are the source ports' budgets (functional hold at SS, TT
and FF, ``src_ready`` output setup at SS), shift hold at SS, TT and FF and
slew at SS in both modes. The partition's ``--release`` run on port-eco-6
passes (record 29).

Not checked: a rebuild from an empty cache. The copy of the cache was made
from the working checkout's results, so the run shows that a second
checkout finds the stages, not that they rebuild to the same result.
