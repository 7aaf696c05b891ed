..
   ==========================================================================
   build-1.rst    Make faults C5 and C6 of release 3.1
   ==========================================================================

=============================================
build-1: make faults C5 and C6 of release 3.1
=============================================

The design review of release 3.1 (section 5) listed two faults of the make
files. Both were fixed at their cause, and each fix was shown on a build.

1 C5: the grade's route and the balance step
============================================

The routed stage listed ``flow/clock_balance.tcl`` and the slow extraction
rules as prerequisites for every level, although the 125 MHz grade passes
``CLOCK_BALANCE_SKEW`` empty and never runs the step. A change to the step
therefore routed the grade again. The prerequisites are now
``$(BALANCE_FILES)``, which holds the script and the rules only where
``CLOCK_BALANCE_SKEW`` is set.

The fix was shown in a clone of commit 1cb10f4 whose ``build`` named the
complete build of run release-9. Every tracked file was dated 2026-12-01,
older than the build, and ``flow/clock_balance.tcl`` was then touched.
``make -q`` on the routed DEF gave the following exits (0 for up to date):

==========================================================  =========
Target                                                      make -q
==========================================================  =========
Grade's ``5_route.def``, nothing touched                    0
Grade's ``5_route.def``, balance script touched             0
Base's ``5_route.def``, balance script touched              1
Grade's ``5_route.def``, touched, ``flow.mk`` of 1442218    1
==========================================================  =========

The last row is the fault as released. The base, which runs the step, is
still routed again.

2 C6: the ECO report and its folder
===================================

``make eco-report`` ran ``signoff run signoff/mru_eco.toml --only
equiv,frozen,timing --out build/eco-signoff``, and the configuration named
``build/eco`` for revision B's sources, netlists, database and frozen
start, so an ECO stage run with ``ECO_OUT`` elsewhere was signed off on
whatever ``build/eco`` held. The configuration now names them under the
variable ``eco``, ``build/eco`` unless make passes ``-D eco=$(ECO_OUT)``.
The sign-off command reads no variables inside a design file, so
``eco-sources`` writes the folder's own ``design.json`` from
``design_eco.json`` with the folder's paths. ``eco-report``, ``bench-eco``
and ``signoff-eco`` pass the folder, and the report goes to
``$(ECO_OUT)/signoff``.

The fix was shown in a copy of the working tree at commit 1cb10f4 whose
base was built in its own build folder, with the ECO stage in
``/var/cache/erbach-mru/eco-c6``, outside ``build/``::

    make eco-base eco eco-equiv eco-report ECO_OUT=/var/cache/erbach-mru/eco-c6

The report's frozen check read ``eco-c6/base/6_final.def`` as its start and
``eco-c6/flow/6_final.def`` as the layout, and the report was written to
``eco-c6/signoff``. The equivalence, frozen and timing checks passed, with setup +0.135 ns and hold +0.041 ns, and revision B's
routed DEF equals run release-9's (f59fbefb). The same copy rebuilt the
base and the 125 MHz grade with this session's shared scripts, and both
routed DEFs equal release-9's (2d180ed4, 66db010c).
