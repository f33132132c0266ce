.. ============================================================================
.. releases.rst -- table of releases
.. ============================================================================

==================
Table of releases
==================

A release is one build of one commit from a clean checkout with an empty
``build/``, recorded in its run record. The commit built is what the
release is: checking it out and running ``make signoff`` rebuilds the
release, since every result is made from committed files. The releases are
listed below.

=======  ============  ===========================  ==========
release  commit built  run record                   date
=======  ============  ===========================  ==========
1.0      3820fb0       2026-12-25-release-1.0       2026-12-25
1.1      5b962d8       2026-12-25-release-1.1       2026-12-25
1.2      82b6801       2026-12-26-release-1.2       2026-12-26
1.3      7901ceb       2026-12-26-release-1.3       2026-12-26
=======  ============  ===========================  ==========
