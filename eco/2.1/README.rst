.. ===========================================================================
.. README.rst : release 2.1, the error cause ECO
.. ===========================================================================

Release 2.1
===========

Release 2.1 is release 2.0, the 1.2 GHz speed grade, with the cause of an
error result given in its data. Each of the eight beats of an error result
carries the cause in ``res_out_data[1:0]``, and ``res_out_data[127:2]``
stays 0. The results of segments, every latency, the ports, the error flag,
the segment ID and the chunk order are those of release 2.0. The rule is
given in the Presteigne-SBE Interface Specification, section 3.6.

The cause codes are listed below.

====================== ==================================================================
``res_out_data[1:0]``  Cause
====================== ==================================================================
01                     reserved length (17 to 31), whether or not a slot serves the group
10                     valid length (0 to 16), and no slot serves the group when the
                       header is taken
====================== ==================================================================

The change lies in the top alone and is made as a metal-only ECO on the
spare cells of the released layout of 2.0. The tiles are those of the
1.2 GHz grade. The sources of releases 1.0 and 1.1 stay as they are, and
the patches in this folder are applied after those of release 1.1.

1 RTL change
------------

The cause is known when the header is taken. The bucketing unit gives the
reserved flag beside the segment ID, and it waits with the ID in the
collector's error queue of four entries. The signals and registers that
release 2.1 adds are listed below.

============================================= ==================================================
Signal or register                            Function
============================================= ==================================================
``u_bucketing.error_reserved``                output, ``reserved_length`` of the header taken
``u_collector.error_reserved``                input, written into the entry at ``error_write``
``u_collector.g_error[0:3].entry_reserved``   the cause bit of one entry of the error queue
``u_collector.error_cause``                   01 when the entry at ``error_read`` holds a
                                              reserved length, else 10
============================================= ==================================================

The source data of the error results in the collector's arbiter become
``{126'b0, error_cause}``, where release 2.0 has 0.

Each ``entry_reserved`` is a plain register on ``clk``, written when
``(error_push & (error_write == entry)) | reset``, which is exactly the
enable of the entry's clock gate. It is not clocked by ``error_clk[entry]``
because the layout ECO will put it into a spare scan flop, which stays on its
leaf of the ungated clock tree. Every other register and its clock are
those of release 2.0.

2 Patches
---------

The patches are listed below in the order in which they are applied.

=============================== ==============================================================
Patch                           Change
=============================== ==============================================================
``1-rtl-error-cause.patch``     the bucketing unit gives the reserved flag, the collector keeps
                                it in each error queue entry and returns the cause, and
                                ``segment_engine`` wires it through
``2-model.patch``               the reference model gives each error result its cause, with
                                self-test segments of both causes, and the vector generator
                                gains the directed run ``error_cause``
``3-bench.patch``               the top bench reads its vectors from the copy of release 2.1
=============================== ==============================================================

``make eco21-sources`` first makes the copy of release 1.1 in
``build/eco/src``. It then copies its four folders into
``build/eco-2.1/src``, deletes the copied vectors, applies the patches there
with ``patch -p1 -F0``, so that a hunk whose context has moved stops the
build, and runs the patched generator, which writes every vector file into
``build/eco-2.1/src/tb/vectors``. The copy is made again whenever a file of
the copy of 1.1 or a patch of 2.1 changes. A patch is written with
``diff -u`` against the file of release 1.1, with ``a/`` and ``b/`` labels,
below a few lines of plain text that say what it changes.

The top bench names ``build/eco-2.1/src/tb/vectors`` in full, so the copy
must stand at ``build/eco-2.1/src``. The tile bench is not patched and still
reads the vectors of release 1.1, which the tile's function keeps.

3 Design description
--------------------

``segment_engine.json`` describes the top of release 2.1 for sign-off. It is
generated by ``design_json.py`` from the top's description of release 1.1,
with every path into ``build/eco/src`` moved into ``build/eco-2.1/src``. All
other keys, the clock and the bench runs included, are those of release 1.1.
The tile keeps the description of release 1.1. The targets below write and
check the top's.

=============================== ===============================================================
Target                          Action
=============================== ===============================================================
``eco21-designs``               writes the description again
``eco21-designs-check``         fails when the committed description differs from the generated
                                one
``eco21-case-design-drift``     passes when a description that reads the result collector of
                                2.0 fails the check
=============================== ===============================================================

4 Error cause run
-----------------

The directed run ``error_cause`` (``+test=error_cause`` of the top bench)
serves group 0 in two tiles. The slots that serve group 3, if any, are given
a weight load of group 0, so that they serve nothing. The result port is
then held for 400 cycles, and three rounds each send one segment of every
case below and one segment of group 0. The error queue so fills with both
causes at once, and the input stalls behind it. Each case takes its segment
IDs from a block of its own, so that a failing beat can be told by its
segment. The bench checks all eight beats of every segment against the
model.

================================= ======= ============== ============= ==========
Case                              Group   Lengths        Segment IDs   Cause
================================= ======= ============== ============= ==========
valid length, no slot             3       0, 16, 5       from 0xC000   10
reserved length, no slot          3       17, 31, 24     from 0xC100   01
reserved length, served group     0       31, 17, 20     from 0xC200   01
================================= ======= ============== ============= ==========

Sign-off takes at most twelve runs of a bench, and the top bench already has
twelve. The error cause cases therefore also close the ``reserved`` run of
release 2.1, which sign-off runs, and the run list itself is unchanged.
Before these cases the ``reserved`` run has only reserved lengths in served
groups, and so gives cause 01 alone. Error results in the runs ``slots``,
``reset``, ``random_2`` and ``random_3`` carry their causes as the model
gives them.

5 Failing case on release 2.0
-----------------------------

``make eco21-case-error-cause`` builds the top bench of release 2.1 twice,
with the RTL of release 2.0 (``build/eco/src``) and with that of release 2.1,
and runs ``error_cause`` and ``reserved`` on both. The case passes only when
both runs fail on the RTL of 2.0, when every failing beat is an error beat
whose data is 0 where the expected data holds cause 01 or 10 and nothing
else, when the failures of ``error_cause`` show both causes and all three
cases, and when both runs pass on the RTL of 2.1.

6 Layout and sign-off
---------------------

The edit is derived, mapped onto the spare cells of the released top and
routed by ``make GRADE=1200 eco21-layout`` (``flow/eco21_layout.mk``). The
Presteigne-SBE Block Implementation Plan, section Release 2.1, gives the
method and the edit.

The top of release 2.1 is signed off with
``signoff/segment_engine_1200_eco.toml``, under the limits of the 1.2 GHz
grade, with the tile of 2.0 in its four placements. Its frozen table starts
from the released top of 2.0 and keeps what a metal-only change keeps, and
its goals allow no cell added, removed, moved or resized. ``make
signoff-2.1`` runs it on a built 2.0 with the project's checks, and ``make
signoff`` runs it last. ``make ci-eco21`` runs the description check and
its case, the bench case and the design and bench checks, and ``make
GRADE=1200 ci-eco21-proof`` builds 2.0, makes the edit and runs the
sign-off's equivalence and frozen checks on it.
