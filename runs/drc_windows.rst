DRC coverage of the sampled windows
===================================

The sign-off command's drc check runs the flow's KLayout deck for ASAP7 on a sample of 10 um
windows: 44 of the 216 windows of release 1.0's die, and 36 of the 176 of the dense level's. It
notes that ``--seed`` draws other windows. These runs tried to cover every window of the die
once, as the release review asked (review row RR-7), and could not show it.

Further seeds
-------------

The drc check ran once more on release 1.0's layout with ``--seed 1``, into a folder of its own
(``signoff run signoff/comal_mxu.toml --only drc --seed 1 -j 3``). It took 25 minutes, and found
nothing beyond the rules that stock blocks break::

    PASS  drc          3 of 3 items passed, 1488 s
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
            note: 16808 markers lie in 13 rules that stock blocks break too, and are not judged
    figures: drc_violations=0 drc_stock_markers=16808

The default draw of the release run had 16,522 stock markers, so seed 1 drew a different sample.
The same seed on the dense level's layout took 16 minutes and found nothing beyond the stock
rules either::

    PASS  drc          3 of 3 items passed, 968 s
            note: the deck ran on 36 of the die's 176 windows; --seed draws others
            note: 16320 markers lie in 12 rules that stock blocks break too, and are not judged

Its default draw in the release run had 16,670 stock markers.
Its report, output and logs name the windows only by number (``window0`` to ``window43``), and
each window's GDS keeps the whole die's boundary, so the runs do not say which part of the die a
window covered. A window without markers does not appear in ``violations.txt`` at all. The union
of the windows of several seeds therefore cannot be formed from what the command reports, and no
number of seeds can show that every window was checked. If the seeds drew their windows
independently, about 27 runs would be needed to cover 216 windows, some 11 hours on this machine.

The whole die at once
---------------------

The same deck was then run in KLayout over release 1.0's whole GDS (DEF sha256 553009306880…,
equal to that of commit 5ba4fb5), read in place and unchanged, with four cores::

    klayout -b -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc -rd in_gds=build/comal_mxu/final/comal_mxu.gds \
      -rd report_file=drc.lyrdb

The deck sets deep mode, in which the latch-up rule ACTIVE.LUP.1 grows every transistor's active
area by 30 um. The 43 rules of the well, fin, gate and active layers ended in 28 minutes, with 44
markers of GATE.S.1, a stock rule, and none in any other rule. The latch-up step then ran for a
further 47 minutes without ending, with memory rising to 10.6 GB, and the run was stopped at 75
minutes. It wrote no report. The dense level was not run, since the same step would stall.

Result
------

The coverage of the whole die stays open. The drc check of every sign-off run passes, on its own
sample, with no marker beyond the stock rules, and the extra seed on each level found none
either. What is missing is a way to know which windows a run checked, which only the command can
give, or a whole-die run of the deck that ends. Neither the command nor the deck was changed.

Not checked: the 215 rules from ACTIVE.LUP.1 on over the whole die of either level, seeds beyond
the first on either level, and the SRAMs, which have no layout in either GDS.

Windows in the release 1.3 run
------------------------------

The sentence above that a window's GDS does not say which part of the die it covers is wrong. The
GDS keeps the die's boundary, but its shapes on the device layers are cut to the window. In the
speed grade's drc check of the release 1.3 run (36 of 176 windows), the bounding box of layer 35
in each window's GDS is about 11 by 11 um, ``window0`` from 99.14 to 110.32 um in x and 47.76 to
58.60 um in y, and the 36 boxes stand on a grid of about 10.0 by 9.7 um, which divides the die
into 16 by 11 windows. These places were read with KLayout's Python module from the run's own
window files. The command's help states that an ASAP7 die of more than 36 windows is checked on
36 of them or a fifth, whichever is more, so the sample is the command's design. The coverage of
the whole die therefore still needs other draws of the command (about 23 for 176 windows, if
they are independent), which were not run, and the item stays open with the command.
