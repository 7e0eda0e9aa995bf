GDS dates
=========

The GDS of the released layout (DEF sha256 3aa847ec) now rebuilds byte for
byte. Before this change, every merge of the same DEF gave a new GDS
checksum, and the release record could not compare the GDS of a clean
checkout with the working build's.

Cause
-----

The flow's KLayout merge writes the time it ran into the modification and
access dates of the BGNLIB record and of each of the 311 BGNSTR records.
The release build's GDS, merged in another folder at 02:23, was compared
with a merge of the same DEF in this build at 08:01. The files have the same
length, and the 1,872 bytes that differ all lie in those 312 records (6 in
BGNLIB, 1,866 in BGNSTR). Nothing else in the file changes with the time or
the folder.

Fix
---

``make gds`` copies the merge and sets every BGNLIB and BGNSTR date to
1970-01-01 00:00:00 (``flow/gds_dates.py``). The flow's own results
(``6_1_merged.gds``, ``6_final.gds``) keep the dates of the merge. The
hand-off copy in ``build/views`` is taken from the fixed file.
``make check-gds`` fails when a date differs from the fixed one, and
``make check-gds-bad`` shows it failing on the flow's unfixed merge::

   date 2026-12-24 08:02:49 at byte 10
   date 2026-12-24 08:02:49 at byte 66
   date 2026-12-24 08:02:49 at byte 304
   FAIL 312 of 1 BGNLIB and 311 BGNSTR records dated other than 1970-01-01 00:00:00

On the fixed file it gives::

   PASS all 1 BGNLIB and 311 BGNSTR records dated 1970-01-01 00:00:00

Result
------

The DEF was merged three times, each in its own folder, at 08:02, 08:04
and 08:07. The third merge ran in a fresh clone of the branch. ``cmp`` found
no difference between any two of the fixed files, nor between them and the
release build's GDS after its dates were fixed the same way.

==================================  ================  ==================
merge                               dates             SHA-256
==================================  ================  ==================
release build, 02:23                time of merge     ``02bcdb82...``
this build, 08:01                   time of merge     ``4071b7d0...``
each of the three merges            fixed             ``29c18c06...``
==================================  ================  ==================

The full checksum of the GDS from DEF 3aa847ec::

   29c18c06317ed9125a96deb015599183df965cc89db293c94b2af9fb4de193e8  novara_rpl.gds

``make gds`` takes about 22 s: 15.5 s for the KLayout merge, about 5 s to
set the dates in the 200 MB file, and the rest for the technology files and
the copy. The fixed file reads back in KLayout with its top cell
``novara_rpl``.

Not checked
-----------

The layout was not rebuilt from synthesis for this change. Every merge read
a copy of the release build's DEF. The sign-off command was not run on the
fixed GDS, whose shapes and cells are those of the release build's. The
checksum above replaces the GDS line of the release record for builds from
this change on.
