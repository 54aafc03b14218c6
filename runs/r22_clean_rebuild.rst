.. ---------------------------------------------------------------
.. r22_clean_rebuild.rst       Run R22, make signoff from a clean checkout
.. ---------------------------------------------------------------

=================================================
R22 make signoff from a clean checkout
=================================================

Commit 7d912fe was cloned into a fresh folder whose build/ was a link to an
empty cache folder, and ``make signoff`` was run there, then ``make
handoff-only RUN=R22``, with the machine's tools and no other set-up. The
rebuild ran to its end:

+---------------------------+-------------------+
| Step                      | Minutes           |
+===========================+===================+
| rsmp_plane, synthesis to  | 22                |
| views                     |                   |
+---------------------------+-------------------+
| rsmp_top, synthesis to    | 42 (routing 26)   |
| GDS                       |                   |
+---------------------------+-------------------+
| Sign-off of rsmp_plane    | 8                 |
+---------------------------+-------------------+
| Sign-off of rsmp_top      | 15                |
+---------------------------+-------------------+
| Own checks                | 18         |
+---------------------------+-------------------+
| Hand-off                  | 10     |
+---------------------------+-------------------+

The whole rebuild took 115 minutes. make signoff ended with ``make
signoff: failed: rsmp_top own-checks``, and the hand-off step passed.

Partition
=========

The partition's databases, GDS, netlist and views are identical byte for
byte to run R17's (the SPEF differs only in its date line), and its
sign-off run ended::

    SIGNOFF PASS rsmp_plane: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, goals, faults

The lock check is not applicable in the rebuild's folder, which has no
copy of the locked limits beside it to compare with.

Top
===

The top's tree stage gave the figures of run R21b to the tenth of a
picosecond (setup +14.8 ps, hold +18.3/+9.3 ps at SS/FF). The scan stage's
database differs from R21b's in its bytes, and the first iteration of
detailed routing left 8,232 violations against R21b's 8,136; routing
converged to none in 26 minutes. The sign-off run ended::

    SIGNOFF FAIL rsmp_top (not signed off): 26 passed; failed: record;
    open: slack, electrical; not applicable: lock, frozen, antenna,
    rebuilt, faults

The record check failed on setup_slack_ns alone, whose recorded figure was
still run R18c's -91.9 ps; the area, wire and power figures had stayed
within their tolerances of runs R14 and R18c. All of them were renewed
afterwards on the same databases by ``signoff run signoff/rsmp_top.toml
--only slack --record`` and ``--only size,placement,routing,power
--record``, and signoff/pending took R22's figures for the two open rows.

+------------------------------+-------------+-------------+
| Figure                       | R18c        | R22         |
+==============================+=============+=============+
| Setup WNS at SS              | -91.9 ps,   | -12.6 ps,   |
|                              | 36 endpoints| 5 endpoints |
+------------------------------+-------------+-------------+
| Hold WNS at SS / TT / FF     | -7.5 / met /| +7.1 / +15.6|
|                              | met         | / +8.9 ps   |
+------------------------------+-------------+-------------+
| Data pins over 75 ps at SS   | 349, worst  | 94, worst   |
|                              | 478.2 ps    | 200.6 ps    |
+------------------------------+-------------+-------------+
| Clock slew at TT, sign-off   | passes      | 23.3 ps     |
+------------------------------+-------------+-------------+
| Port-register skew, clk, SS  | passes      | 18.6 ps     |
+------------------------------+-------------+-------------+
| IR drop VDD / VSS            | 1.30% /     | 1.30% /     |
|                              | 1.27%       | 1.28%       |
+------------------------------+-------------+-------------+
| Power, partitions included   | 81.46 mW    | 81.81 mW    |
+------------------------------+-------------+-------------+
| Cell area                    | 4,819 um2   | 4,946 um2   |
+------------------------------+-------------+-------------+
| DRC, LVS                     | pass        | pass        |
+------------------------------+-------------+-------------+

The setup misses are paths inside u_setup that cross the upper row once,
between registers that the placer put in the north strip and in the south,
on clock branches of the north hub and of the main hub that share only the
root, so each side carries about 0.45 ns of unshared, derated tree. The
data transitions over the limit are on stretches that the router kept on
M2 and M3 between the repeater column and the ends of the crossing nets,
and on long nets in the bus channel.

Own checks
==========

The own checks ran on the rebuild's databases, with these verdicts.

+---------------+---------+-----------------------------------------------+
| Check         | Verdict | Figure                                        |
+===============+=========+===============================================+
| clock_slew    | pass    | every clock-tree pin of both levels at most   |
|               |         | 45 ps in both modes at SS, TT and FF          |
+---------------+---------+-----------------------------------------------+
| trunk_layers  | fail    | rsmp_plane 12 stretches of up to 1.85 um;     |
|               |         | rsmp_top 264, 37 over 3 um, the longest 49.2  |
|               |         | um on M5 (clk_repeat_38_net)                  |
+---------------+---------+-----------------------------------------------+
| scan_shift    | pass    | every chain of both levels shifts             |
+---------------+---------+-----------------------------------------------+
| xprop         | pass    | every control output known after reset        |
+---------------+---------+-----------------------------------------------+
| flat_timing   | fail    | setup -33.4 ps at SS across the hierarchy;    |
|               |         | clk insertion 469.2 to 522.0 ps, skew 52.8 ps |
|               |         | (pass); ring_clk insertion to 654.4 ps and    |
|               |         | skew 478.7 ps                                 |
+---------------+---------+-----------------------------------------------+
| targets       | fail    | partition start 49.0% against 48% within one  |
|               |         | point; SLVT 16.9% and 10.3%, IR sum 1.74% on  |
|               |         | each rail and the channels pass               |
+---------------+---------+-----------------------------------------------+
| timing_model  | fail    | could not run: make signoff ran it before     |
|               |         | make handoff-only had written the top's       |
|               |         | models                                        |
+---------------+---------+-----------------------------------------------+
| ir_spec       | pass    | IR drop with the memories at the              |
|               |         | specification's powers within each level's    |
|               |         | share and 2% in sum                           |
+---------------+---------+-----------------------------------------------+

ring_clk's insertion and skew come from the tree stage's slew repair,
which at the top's target of 30 ps put 19 BUFx16f buffers in series behind
u_ring's staging clock gate, fixed in the north strip with its unit. The
timing-model check's failure is one of order in ``make signoff``; the
Makefile now writes the top's views before the own checks, which this
rebuild did not run. Run alone afterwards on the rebuild's databases and
views (``scripts/check_timing_model.tcl``), the check passed::

    CHECK PASS: timing models of rsmp_plane rsmp_top within 3.0 ps of
    their databases at SS TT FF

Hand-off
========

``make handoff-only RUN=R22`` wrote 35 views and checked the timing
models against their databases::

    CHECK PASS: timing models of rsmp_plane rsmp_top within 3.0 ps of
    their databases at SS TT FF

handoff/MANIFEST.rst holds each view's size and SHA-256 from this run; the
GDS checksums are 1341161389a6f0a8... (rsmp_top) and ba8e01c942f2f834...
(rsmp_plane), and the abstracts, timing models and constraints were
committed from it.
