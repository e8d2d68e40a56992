=============================
Run: DRC coverage of the GDS
=============================

The last section gives the spare windows of release 1.2; the others give
the draws of release 1.0.

Sign-off runs the deck on a draw of 57 of the die's 285 windows (a grid of
19 by 15 windows of 9.67 by 9.79 um), and the draw favours windows that hold
more signal wires. The final GDS of release 1.0 (commit 0bef735 and later,
runs/release_1.0.rst) was drawn nine times: the default draw of the sign-off
run of ``make signoff``, and eight more with ``signoff run
signoff/prase_ltm.toml -D flow=build/flow --only drc --seed N -j 3 --out
build/signoff/drc_seedN`` for N = 2 to 9, side by side. Each draw took 15 to
19 minutes and passed::

    PASS  drc          3 of 3 items passed, 1059 s
            note: the deck ran on 57 of the die's 285 windows; --seed draws others

The reports do not list the windows, but each run keeps the clip of every
window in its drc folder. scripts/drc_windows.py places each clip in the
grid by the area that the bounding boxes of its small layers cover, and
reports the union::

    $PYTHON_EXE scripts/drc_windows.py 19 15 full drc_seed2 ... drc_seed9
    union: 155 of 285 windows

The draws of the same seed in the record run and in ``make signoff`` mapped to
the same 57 windows. The script was seen to fail on a run folder without clips
(runs/own_checks.rst).

Result
======

No draw found a marker in a rule that sign-off judges. The union covers 155
windows, and 130 were never drawn. Of those, 83 have their centre over the
four large macros of the north row and 31 lie in the sparsely filled south-west
quarter, where there are few signal wires, so each further draw adds fewer
windows: the union grew from 57 to 114, 139 and 155 after one, three, five and
nine draws. Covering every window is not likely within a practical number of
draws, and was not reached.

The marker classes below were seen over the nine draws. Sign-off lists them
as rules that stock blocks break too and does not judge them.

=================  ========
rule               markers
=================  ========
V4.M5.AUX.2        124,496
V2.M3.AUX.2        59,290
V5.M6.AUX.2        58,006
V7.M8.AUX.2        39,617
M1.S.2             18,957
LIG.S.4-5          18,298
V1.S.4             2,930
M4.S.5             1,980
V0.S.1             588
M1.S.6             311
M5.S.5             232
LIG.LISD.S.7       208
M4.S.3             134
M4.S.4             65
GATE.ACTIVE.S.4    6
M1.S.4-5           3
=================  ========

The counts add up the draws, so windows drawn more than once count more
than once. The windows that no draw reached have not been checked against the
deck.

Release 1.2: spare and tie-net windows
======================================

``make drc-coverage`` (in the run of ``make signoff`` of
runs/release_1.2.rst) wrote the box of every spare cell and of every tie
net's wiring from the 1.2 DEF (scripts/spare_boxes.py, 676 boxes), and drew
the seeds of the Makefile's list, four at a time, on the 1.2 GDS
(``signoff run eco/1.2/prase_ltm.toml --only drc --seed N -j 3 --out
../drc/seed_N`` from the copy), until every window that a box touches has
been drawn once (scripts/drc_windows.py ``--boxes``). The boxes touch 82 of
the 285 windows.

The default draw of the 1.2 sign-off run and the draws of all twenty seeds
of the list (2 to 21) ended. Seeds 6 to 21 were started by hand from the copy
with the same command (at ``-j 2``, and seeds 6 to 13 again after every run
on the machine had been stopped once), each stamped with the GDS checksum
that the target checks. Each draw passed, with no marker in a rule that
sign-off judges, for example::

    PASS  drc          3 of 3 items passed, 2040 s
            note: 36866 markers lie in 16 rules that stock blocks break too, and are not judged

Their union, by ``drc_windows.py 19 15 --boxes boxes.txt ../signoff seed_2
... seed_21``::

    union: 179 of 285 windows
    boxes: 676, in 82 windows, 66 of them drawn
    not drawn: 0,0 0,2 1,0 1,4 1,6 2,0 2,4 3,2 3,13 5,0 7,6 12,14 13,14 18,0 18,11 18,13

Windows are named column, row from the south-west corner. The union of the
spare windows grew from 20 (the default draw) to 59 after nine draws, 65
after seventeen and 66 after all twenty-one. The 16 windows never drawn lie
mostly on the die's south row (row 0), its north rows (13 and 14) and its
west and east columns, where there are few signal wires and the draw rarely
goes. They stay open, with every seed of the list tried (the default draw
and seeds 2 to 21); more seeds add few windows, so covering them needs a
draw of chosen windows, which the deck's command does not offer.
