GDS that repeats
================

The final GDS of the c7f7357 build (``signoff_whole.rst``) was streamed again from the same final
DEF after the run, and the two files differed in bytes although they were of the same length. Both
were walked record by record. All 1,650 differing bytes lie in the date fields of the library
header (one BGNLIB record) and of the 274 cell headers (BGNSTR records), which hold the time of
writing. Every other byte, and so every shape, the cell order and the library header's units, was
the same, so no layout XOR was needed to show the geometry unchanged. A KLayout XOR of the two
files was started and stopped unfinished after 35 minutes on one core, once the record walk had
settled the question.

The stream script now writes no dates (KLayout's GDS option for timestamps is off), and the date
fields hold zeros. Two streams of the same DEF written a minute apart were then equal byte for
byte:

==========================================  ===============================
Streams of the c7f7357 final DEF            Result
==========================================  ===============================
before, streams 74 minutes apart            1,650 bytes differ, dates only
after, two streams 61 s apart               identical (``cmp``)
==========================================  ===============================

The hand-off GDS is rebuilt by ``make gds`` from the committed scripts and the final DEF, which
the flow rebuilds from the repository.
