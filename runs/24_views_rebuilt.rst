=============================================
Run 24: release candidate with committed views
=============================================

1 Run
=====

Run 24 is ``make signoff RECORD=--record`` from a clean clone of commit
8d74c84 with an empty build folder, on 8 threads, started at 14:36 on
2026-12-22 beside runs 23 and 25. Commit 8d74c84 adds to run 23's commit
only the hand-off views of run 23 in ``views/``, their ``[[rebuilt]]``
entries in the sign-off configuration and the ``release-views`` target. The
run shows that a clean build of a commit gives the committed views again.
It carries run 23's port skew miss, so it cannot serve as the release run.

2 Repeatability
===============

The next table compares the files of runs 23 and 24 (``sha256sum``).

.. table:: Final files of runs 23 and 24

   ===================================  ===========================================
   File                                 Result
   ===================================  ===========================================
   ``final.odb``                        Equal (664886b7f81e...)
   ``final.v``, ``views/ted_pg.v``      Equal
   Liberty, LEF and SDC of ``views/``   Equal to the committed views, byte for byte
   ``final.spef``                       Equal but for the ``*DATE`` line
   ``final.gds``                        1,122 bytes differ, the write times of its
                                        structures; KLayout's ``LayoutDiff`` finds
                                        the two layouts equal
   ===================================  ===========================================

3 Sign-off
==========

The sign-off command ended ``SIGNOFF FAIL`` with 29 checks passed and
``clocks`` failed, on run 23's port skew miss (49.9 ps at SS on
``tp_phase[10]_reg``, 25 of 560 port registers over 47.05 ps). ``rebuilt``
passed all nine items: every Liberty model with no entry apart, and the LEF
and both SDC files equal. The project's checks ended as run 23's,
``signoff: 11 passed, 2 failed`` (the target check's balanced spread and
the sign-off command).
