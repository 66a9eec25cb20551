Release 2.0
===========

Base revision 2.0 is release 1.4's design with the guard limit in the RTL,
spare cells at both levels, and every tool stage run from one fixed working
directory with a listed environment (plan, section Base revision 2.0: spare
cells). Its release run is one ``make signoff`` per grade from a clean clone
of one commit beside the checkout that holds the locked limits, with an
empty ``build/`` and ``--record``, both grades side by side.

Release run
-----------

The release clone is ``/work/release20`` at ``cf0af06``, with ``build/`` a
link to an empty cache folder. Both grades were started at 15:01 UTC with::

    make -k -j3 signoff GRADE=800 SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6
    make -k -j3 signoff GRADE=850 SIGNOFF_FLAGS=--record NUM_THREADS=4 SIGNOFF_JOBS=6

At the same time a second clone of ``cf0af06``, at a path 31 characters
longer and with its own linked build folder, was started from ``env -i``
with a 6,000-character unread variable added, to rebuild the 800 MHz
partition to its final database, GDS and views and the top through
placement::

    make -j1 channel-gds channel-final-views top-place NUM_THREADS=4

Repeatability
-------------

The second clone's stages are compared with the release run's by
``tests/repeat/compare_builds.py``, which now also compares the final SPEF
and GDS, as the same when they differ only in the write time that their
writer puts in (the SPEF's ``*DATE`` line and the GDS's BGNLIB and BGNSTR
records). The 800 MHz partition came out equal at every stage::

    synth.v          same
    floorplan.odb    same, byte for byte
    scan.odb         same, byte for byte
    pdn.odb          same, byte for byte
    place_legal.odb  same, byte for byte
    place.odb        same, byte for byte
    cts.odb          same, byte for byte
    shift_hold.odb   same, byte for byte
    route.odb        same, byte for byte
    eco.odb          same, byte for byte
    final.odb        same, byte for byte
    final.spef       same but for the write time
    final.gds        same but for the write time
    REPEAT SAME

Its LEF, the Liberty view of each corner, the netlist and the DEF are equal
byte for byte as well. The comparison was seen to fail on a copy of the
second clone's partition with one GDS coordinate changed by one unit
(``REPEAT DIFFERS first at final.gds``, status 1), and on one with the
first net's capacitance changed in the SPEF (``REPEAT DIFFERS first at
final.spef``). The top's comparison through placement follows.

What was not run
----------------

At this record's commit the release run had not ended, so no stage after
the partition's placement has a figure here.
