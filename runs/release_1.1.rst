=====================================================================
Release 1.1
=====================================================================

Release 1.1 is the build of commit 760218d (``runs/scan_build.rst``, run
6). It replaces release 1.0, whose top has the 8 flops of the FIFOs' peer
level synchronizers on its scan chains 8 to 11. It signed off both levels
in ``make signoff`` (SIGNOFF PASS at ``acq_tile`` and at ``acq_top``) with
every project check and ``test-`` target passing, and ``signoff run
--release`` passed at both levels on that build.

Build
=====

One clean clone with ``build/`` linked to an empty folder, taken through
six runs of ``make signoff`` from commit a47f60e to 760218d; each run
rebuilt only the stages whose inputs had changed, and run 6 rebuilt none.
The tile and the top up to its third ECO round come from run 1, the top's
clock round and later stages from run 5 (commit ec6b76b; commit 760218d
changes only the pending list). Both levels' final databases, GDS and
hand-off views come from that folder. A second ``make signoff`` of commit
760218d in a new clone, from an empty build folder, gave SIGNOFF PASS at
both levels with the same figures, every project check passing and the
same top databases (``runs/scan_build.rst``, "Rebuild from an empty
folder").

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Log
   * - ``acq_tile`` in ``make signoff`` (``-j 4 --record``)
     - SIGNOFF PASS, 28 passed; not applicable: frozen, macros, rebuilt,
       levels, faults, record
     - ``runs/acq_tile_signoff_760218d.txt``
   * - ``acq_tile`` with ``--release`` (``-j 3``)
     - SIGNOFF PASS, 29 passed; not applicable: frozen, macros, rebuilt,
       levels, faults
     - ``runs/acq_tile_release_760218d.txt``
   * - ``acq_top`` in ``make signoff`` (``-j 8 --record``)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, faults,
       record
     - ``runs/acq_top_signoff_760218d.txt``
   * - ``acq_top`` with ``--release`` (``-j 8``), once the figures were
       recorded
     - SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt, faults
     - ``runs/acq_top_release_760218d.txt``

Project checks
==============

Every project check and ``test-`` target passed in run 6
(``runs/project_checks_760218d.txt``, ``runs/flat_timing_760218d.txt``).
``make check-views`` read back the hand-off views of both levels (both
PASS). The views are not committed; they rebuild from the committed files
with ``make views``. The integration datasheet (``doc/integration.rst``)
gives this build's clock insertion delays.

What was not run or is open
===========================

* The kit's extra DRC rules at the top, which neither the top's sign-off
  configuration nor its ``--release`` run runs at this size.
* The kit's density rules: sign-off's ``drc`` does not check density, and
  the GDS holds no metal fill (datasheet, "Metal fill").
* The bench's nine runs took 57 s on the Intel Xeon machine of 2026-12-23
  against the 40 s budget (``runs/release_build.rst``, "Bench time"); the
  top's sign-off in run 6 noted "the runs took 40 s in all" on the AMD
  EPYC machine, beside the project checks.
* The tile is signed off through the top's bench; tile mutant survivor 6
  changes the tile's own ``dump_out_q`` port and would need a bench at the
  tile's ports (test plan, "Mutants that no port shows").
