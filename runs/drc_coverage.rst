=============================
Run: DRC coverage of the GDS
=============================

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
