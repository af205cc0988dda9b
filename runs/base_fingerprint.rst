.. ============================================================================
.. base_fingerprint.rst   Base fingerprint on the signed-off 1.0 database
.. ============================================================================

===============================
Base fingerprint on release 1.0
===============================

1 Cause
=======

A metal-only release is checked against a base rebuilt from the sources of
the base release. Two settings from outside those sources could make the
rebuild differ without notice. Every stage ran at the thread count of the
command line (``NUM_CORES``, 4 when not given and 8 in the release run of
1.0), and ``ECO_SIGNOFF_DIR`` made the ECO stage read its parasitics from a
sign-off folder. No record of the placement was kept to compare a rebuild
with.

2 Fix
=====

Every file of the build folder is now made with 8 threads whatever the
command line says, and the count is a key of every stage's digest. Reports,
checks and ad hoc sessions keep ``NUM_CORES``. The ECO stage reads only the
parasitics that the finish stage wrote. The ECO log of the 1.0 run shows that
it read those too, so the change leaves that stage as it ran for 1.0.

.. code-block:: text

   eco: parasitics from .../jonquil_ccu/6_final.spef and .../jonquil_ccu/6_final.spef

``make fingerprint`` and ``make check_fingerprint`` write and compare the
fingerprint of the specification, section 15.

3 Fingerprint of the 1.0 database
=================================

The runs below were made at 3fcd26b, whose flow files differ from the
commit of this record only in the wording of a comment.

The 1.0 database is the ECO stage's output of the run of 4730345 from an
empty build folder, copied into this build folder as
``build/jonquil_ccu/6_eco.odb``. Make was called with ``-o`` on that file,
because the folder holds none of the stages before it and make would
otherwise build them. Two scratch copies were written from it by a short
OpenROAD session that reads the copy, changes one cell and writes
``build/jonquil_ccu/scratch_moved.odb`` or ``scratch_swapped.odb``. The cell
is the flop ``u_sequencer.captured$_SDFF_PN0_`` in row 454. It was moved by
one site (54 database units, from x 180306 to 180360) in the first copy and
swapped from ``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_R`` in the second.
For the compare runs, the fingerprint of run 2 stood at the reference path
``flow/base/jonquil_ccu.fingerprint`` and was removed afterwards. It is not
committed.

.. code-block:: text

   make -o $PWD/build/jonquil_ccu/6_eco.odb check_fingerprint
   make -o $PWD/build/jonquil_ccu/6_eco.odb fingerprint
   make check_fingerprint FINGERPRINT_STAGE=scratch_moved

The table below gives each run, the database that it read and the result.

====  ==========================================  ================================  ====================================
Run   Target                                      Database                          Result
====  ==========================================  ================================  ====================================
1     ``check_fingerprint``, no reference         1.0                               fails, no base fingerprint
2     ``fingerprint``                             1.0                               written in 14.3 s, 16.5 s for the
                                                                                    target
3     ``fingerprint``                             1.0                               written in 15.8 s, file equal to
                                                                                    run 2 (same md5)
4     ``check_fingerprint``                       1.0                               714 entries equal
5     ``check_fingerprint``, ``scratch_moved``    1.0 with one flop moved one site  fails, row 454 named
6     ``check_fingerprint``, ``scratch_swapped``  1.0 with one flop swapped to RVT  fails, master ``SDFHx1_ASAP7_75t_L``
                                                                                    named first
====  ==========================================  ================================  ====================================

The lines below come from runs 2, 5 and 6, in that order.

.. code-block:: text

   fingerprint: .../6_eco.fingerprint written, 682228 instances, 21 macros, 151 masters, 536 rows, 14.3 s

   fingerprint: row 454 differs: base y 124740, 1628 cells, md5 d466911d19664c1aa7c2292a2a3b5b4d; built y 124740, 1628 cells, md5 576810d6d6fca3698018d4f7db3e05db
   FINGERPRINT FAIL 1 entry differs from the base: row 454

   fingerprint: master SDFHx1_ASAP7_75t_L differs: base 8058 instances; built 8057 instances
   fingerprint: master SDFHx1_ASAP7_75t_R differs: base 3 instances; built 4 instances
   fingerprint: row 454 differs: base y 124740, 1628 cells, md5 d466911d19664c1aa7c2292a2a3b5b4d; built y 124740, 1628 cells, md5 506506b2a91aae38feab85ed504f6343
   FINGERPRINT FAIL 3 entries differ from the base, the first is master SDFHx1_ASAP7_75t_L

The fingerprint has 717 lines (40 KB). The 682,228 instances are 630,338
fill and decap cells, 6,130 taps, 21 macros and 45,739 logic and tie cells.

4 Thread count and global placement
===================================

``make ci_flow NUM_CORES=4`` was run from synthesis in this build folder and
took 13 minutes 30 seconds. Its floorplan, power grid and global placement
logs read ``Using 8 thread(s)``, and every digest ends in ``NUM_CORES=8``. Global placement was then run again
in a scratch folder from the same power grid database, as an ad hoc session
at 4 threads. The table below compares the global placement databases.

==========================================  ========================  ===============
Database                                    Against                   Result
==========================================  ========================  ===============
this build, 8 threads                       1.0 run, 8 threads        677 entries equal
scratch folder, 4 threads                   1.0 run, 8 threads        677 entries equal
==========================================  ========================  ===============

All three files have the same md5, and all three runs report setup WNS
-192.9 ps at SS and hold WNS -12.0 ps at FF at the end of the stage. Global
placement of this design therefore gave the same result at 4 and at 8
threads, and the pin was not seen to matter there. Detailed routing at
another thread count was not run, and neither was any stage after global
placement at the pin.

5 Not checked
=============

No full build ran with the pinned count, so the stages after global
placement were not run at the pin. ``make ci THREADS=2`` passed on the stages
of section 4 in 15 minutes 7 seconds (lock, design, bench, coverage and
mutants, the floorplan and scan check, the early sign-off run, the
four-state reset check and the SLVT share of 8.94%).

The stages still take settings from the caller's environment. Every
OpenROAD-flow-scripts or platform variable that ``flow/config.mk`` does not
set with ``=`` takes its value from the environment when one is set there,
and no digest holds it. With ``FILL_CELLS``, ``TAP_CELL_NAME``, ``ABC_AREA`` and
``SYNTH_HIERARCHICAL`` set in the shell, the flow's own make passed each of
them to the stages, where they change fill, taps or synthesis. ``FLOW_HOME``
chooses the flow installation and its platform files. ``COMPRESS_BYTES``
changes the RTL, but it is a digest key, so a stage runs again.
``PYTHON_EXE`` chooses the KLayout that streams both GDS files. None of these
was changed here.
