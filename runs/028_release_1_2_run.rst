028: release 1.2 from an empty build folder (not finished)
==========================================================

Release 1.2 needs one ``make signoff`` from an empty build folder: the
slice, release 1.1's top, the ECO of record 027, the sign-off command on the
slice and both tops with ``--record``, and the own checks, then ``make
handoff RELEASE=1.2`` in the same folder. The run takes longer than a
session, so it is resumed: each time it restarts in the same folder at the
then current commit, and the content stamps keep every stage whose inputs
are unchanged. The run was started in a clean clone whose ``build/`` links
to a new, empty cache folder.

Stages and the commit they ran at
---------------------------------

========================================= ======= =================================================
stage                                     commit  result
========================================= ======= =================================================
slice, synthesis to GDS and views         ece51ae final database 0291a3ce..., equal to records
                                                  019 and 023 (run 4)
slice, sign-off with ``--record``         ece51ae SIGNOFF PASS, 27 checks, the figures of
                                                  release 1.1
top, synthesis to detailed route          ece51ae every output equal to record 023's run 4
                                                  (synthesis 05f905e6..., detailed placement
                                                  d5814663..., global route 1923eab5...,
                                                  detailed route a49d9b0e...)
top, release 1.1's ECO, SLVT ECO, final   ece51ae every database equal to run 4's (ECO
                                                  dbb03bf7..., SLVT ECO 906dd85e..., final
                                                  b243aa6b...); the GDS has the same size, and
                                                  1,320 of its bytes differ, the first in the
                                                  library header's date
top, release 1.1's sign-off run           ece51ae stopped in its timing checks: the run was
                                                  resumed at cd8b388, which holds release 1.2's
                                                  bench for the same sign-off run
slice, sign-off with ``--record`` again   cd8b388 SIGNOFF PASS, 27 checks, the same figures
patched RTL and its synthesis             cd8b388 built
ECO patch and change stage                cd8b388 the trial's patch (74838e9c...), exceptions
                                                  and change database (9285f164...) of record 027
ECO route (``change_route.tcl``)          cd8b388 running: 27,678, 5,000, 3,662 and 1,592
                                                  violations after its first four passes, the
                                                  trial's figures, when this record was written
the rest                                  cd8b388 not yet run
========================================= ======= =================================================

The run started at ece51ae, before release 1.2's files landed, because the
stages of the slice and of release 1.1's top read none of them: their stamps
hold the same inputs at every later commit, so the run resumed at cd8b388
reused them (its log names no changed input for those stages).
The stages that follow (the patched RTL's synthesis, the ECO, the sign-off
runs and the own checks) run at the commit of the resumed run, which this
record will name with their results, with the run identity compared against
record 023's run 4 (``scripts/run_identity compare``).

Not yet run: the ECO and everything after it in this folder, ``make
handoff RELEASE=1.2`` and ``signoff run --release`` on the slice and the
ECO'd top.

The run ended here. Its ECO route stood at 2 violations from about pass 32
to pass 48 when it was stopped, and the machine was replaced before it
could be resumed, so its build folder is gone. Release 1.2 was then set
aside for the defects of record 029, which change release 1.1's RTL, so its
ECO no longer starts from release 1.1's database. The ECO's scripts
(``flow/eco_top.mk``, ``flow/scripts/change_eco.tcl``,
``flow/scripts/change_route.tcl``, ``scripts/eco_patch.py``) stay in the
tree outside ``make signoff`` and CI, and last ran at cd8b388.

