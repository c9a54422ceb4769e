Run records
===========

The history of this repository starts again at its first commit here. Records written before
that name commits that are not in this history (d2f423f, 2c4492d, dfb583a, f530d7b, 9378742,
23664c6). The RTL frozen at f530d7b is the RTL of commit 130044e, and the bench, coverage and
mutant figures in the README were measured again on it by CI's test step.
