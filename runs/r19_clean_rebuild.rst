.. ---------------------------------------------------------------
.. r19_clean_rebuild.rst       Run R19, make signoff from a clean checkout
.. ---------------------------------------------------------------

=================================================
R19 make signoff from a clean checkout
=================================================

``make signoff`` was started twice in a fresh clone with an empty build
folder linked to a cache folder, with the machine's tools and no other
set-up.

The first start, at commit 5cc66d2, rebuilt rsmp_plane as run R17 (the
stage summaries and the three Liberty views are identical) and then
stopped in the top's tree stage::

    Error: rsmp_top.func.sdc, 11 scan_in[15] already has an input delay
    with a reference pin, which OpenSTA can't replace or unset

make signoff runs each level in a make of its own under the partition's
make, which exports SDC_FILE=constraints/rsmp_plane.sdc, and the
Makefile's ``SDC_FILE ?=`` took it for the top, whose stages then read the
partition's constraints beside the top's. Commit 0823c55 takes each
level's constraints from its own name and no longer from the environment.

The second start, at commit 0823c55, rebuilt rsmp_plane the same way again
and the top's tree stage, whose summary is identical to run R18's. It was stopped during the
top's detailed routing, because R18's routing, which it repeated, did not
converge (record of run R18) and the two routings at once had taken 38 GB
of the machine's 47. Sign-off, the own checks and the hand-off of this
rebuild were not reached, and no clean rebuild has yet run to its end.
