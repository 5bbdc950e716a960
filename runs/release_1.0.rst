=====================================================================
Release 1.0
=====================================================================

Release 1.0 is the release build of commit ee1af93 (fast-forwarded to
4c816e3, which changes only the project-checks recipe, before its project
checks). It signed off both levels in ``make signoff`` (SIGNOFF PASS at
``acq_tile`` and at ``acq_top``) with every project check passing, and
``signoff run --release`` passed at both levels on that build.

Build
=====

The release build is one ``make signoff`` in a clean clone of commit
ee1af93 with an empty build folder, recorded in ``runs/release_build.rst``.
Both levels' final databases, GDS and hand-off views come from it.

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
     - ``runs/acq_tile_signoff.txt``
   * - ``acq_tile`` with ``--release`` (``-j 3``)
     - SIGNOFF PASS, 29 passed; not applicable: frozen, macros, rebuilt,
       levels, faults
     - ``runs/acq_tile_release.txt``
   * - ``acq_top`` in ``make signoff`` (``-j 8 --record``)
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, faults,
       record
     - ``runs/acq_top_signoff.txt``
   * - ``acq_top`` with ``--release`` (``-j 6``), beside the run above
     - SIGNOFF FAIL, 30 passed; failed: record; not applicable: frozen,
       rebuilt, faults. The one failure: "setup_slack_ns: 0.24574, recorded
       as 0.067677 (within 0.169)", since this run started before the run
       above had recorded the release build's figures.
     - ``runs/acq_top_release.txt``
   * - ``acq_top`` with ``--release`` (``-j 14``), once the figures were recorded
     - SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt, faults
     - ``runs/acq_top_release_2.txt``

Views
=====

``make views`` wrote for each level, under ``build/views/NAME/``: the GDS
as signed off, the abstract with antenna data on every pin, Liberty at
slow, typical and fast with ``VDD`` and ``VSS`` as ``pg_pin``, the netlist
with and without supply connections, SPEF at each corner, standalone
constraints of each mode (``func``, ``shift``) at slow and at fast, and the
pin order. ``make check-views`` read them back in the release build's
project checks: ``check_views acq_tile: PASS`` and ``check_views acq_top:
PASS``, the GDS of each level agreeing with its abstract on the outline and
every pin, the Liberty and netlist pins matching the RTL ports, and the
written constraints giving the same worst slacks as the project's at slow
and fast in both modes. ``make test-check-views`` found its planted faults.
The views are not committed; they rebuild from the committed files with
``make views``. The integration datasheet (``doc/integration.rst``)
describes them and gives the clock insertion delays of this build.

What was not run or is open
===========================


* The kit's density rules: sign-off's ``drc`` does not check density, and
  the GDS holds no metal fill (datasheet, "Metal fill").
* The bench's nine runs take 57 s on this machine against the 40 s budget
  (``runs/release_build.rst``, "Bench time").
* The tile is signed off through the top's bench; tile mutant survivor 6
  changes the tile's own ``dump_out_q`` port and would need a bench at the
  tile's ports (test plan, "Mutants that no port shows").
