=====================================================================
Release 1.0
=====================================================================

Release 1.0 has not been made. It is to come from the release build of the
closure work (``runs/release_build.rst``) once that build passes at both
levels, and that build's top had not reached sign-off when the session that
started it ended. This record lists what stands for the release and what is
open.

Standing
========

* ``acq_tile``: the release build of commit 8457b75 signed it off
  (SIGNOFF PASS, 27 checks), and ``signoff run signoff/acq_tile.toml
  --release -j 4`` on that build ended in "SIGNOFF PASS acq_tile: 29 passed;
  not applicable: frozen, macros, rebuilt, levels, faults"
  (``runs/acq_tile_release.txt``).
* ``make views`` writes every hand-off view of both levels (GDS, abstract
  with antenna data, Liberty at slow, typical and fast with supplies as
  ``pg_pin``, netlists with and without supplies, SPEF for each corner,
  standalone constraints of each mode at slow and fast, pin order).
  ``make check-views`` reads them back, and ``make test-check-views`` shows
  it failing on planted faults. The integration datasheet
  (``doc/integration.rst``) describes the views and the macro's hookup.

Open
====

* The top's release build: ECO rounds after the first, final database,
  views, sign-off at the top and the project's checks did not run
  (``runs/release_build.rst``, "What did not run").
* ``signoff run signoff/acq_top.toml --release`` was not run, since the
  release build's top did not reach its final database.
* ``make check-views`` has not run on a final top database; the top's GDS
  against its abstract was never compared.
* The clock insertion delays of the datasheet come from the build of commit
  04b6844, and ``clk_fabric``'s are not reported by ``make flat-timing``.
