.. ---------------------------------------------------------------
.. r48_repeat_build.rst        Run R48, repeat build and trials
.. ---------------------------------------------------------------

==========================================
R48 repeat build of R47's flow, and trials
==========================================

Run R48 is ``make signoff-build`` from a clean checkout of commit 12072e2
in an empty build folder, at 8 threads for the partition and 10 for the
top. Sign-off of both levels and ``make handoff-only RUN=R48`` then ran at
commits 66734ca and 578e12e. Between 12072e2 and 66734ca no flow input
changed (make found every stage up to date). 578e12e adds the top's clock
tree setting and the flow-session output margin of commit 5e77ec6, which
no sign-off, views or hand-off session reads with a value other than 0,
and the pending list. The own checks were not run on R48, except the
trunk layer script.

Results
=======

The partition's figures equal R47's. The top differs from R47 in its
routing, although its flow inputs are the same at the same thread count::

    SIGNOFF PASS rsmp_plane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL rsmp_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

The die-area goal passes under the locked limit of 76,340 um2. The first
sign-off of the top ran beside the partition's and failed the levels
check, because the partition's run had not yet judged its GDS; it also
recorded the top's power as 25.743 mW without the partitions. The second
run of the top passes levels and fails only the record check on that
power figure (81.888 mW), which stands in signoff/pending.

==============================  ==========  ==========
Figure                          R47         R48
==============================  ==========  ==========
rsmp_plane setup, SS            +21.8 ps    +21.8 ps
rsmp_plane hold                 +9.4 ps     +9.4 ps
rsmp_top setup, SS              +25.6 ps    +35.9 ps
rsmp_top hold                   +9.6 ps     +8.9 ps
rsmp_top power                  81.89 mW    81.89 mW
Trunk stretches, top            46 on 31    44 on 27
Trunk stretches, partition      8 on 7      8 on 7
Hand-off read, worst, SS func   -12.66 ps   -7.08 ps
==============================  ==========  ==========

The hand-off read gives the figures without the clock ports' drivers.
R48's top misses its scan budget through the models at scan_out[2]
(-7.08 ps) and scan_out[4] (-0.16 ps), and R47's at scan_out[7], [5] and
[6]. Both are listed in signoff/pending. The longest trunk stretch of R48
is clk_repeat_24_net with 34.86 um on M4 and 15.64 um on M5, in the bus
channel, and it is already there after the trunk nets are routed alone.

Trials
======

R48a took the partition's detailed routing again from R48's database with
every trunk net marked as a fixed net of the router (setFixedBump). The
trunk layer script found the same 8 stretches on 7 nets, so the router
does not hold such nets, and the change was not kept.

R48b took the top from the clock tree stage with commit 5e77ec6: a clock
net that drives more than four buffers aims at 22 ps. The issue unit's
root net was split into two nets of four BUFx12, estimated at 18.3 ps
where R48's one net of eight was estimated at 28.4 ps. The global routing
stage took 76 minutes against 46 in R47, with sign-off runs beside it. The
trial was stopped in its ECO stage, so its routed clock slew was not
measured.

What was not run
================

- The own checks on R48, other than the trunk layer script.
- A clean rebuild at 5e77ec6 or later, with the clock tree setting and
  the output margin.
