.. ---------------------------------------------------------------
.. r11_plane_second_pass.rst   Run R11, the partition's second pass
.. ---------------------------------------------------------------

==============================================
R11 The partition with gated memory clocks
==============================================

rsmp_plane was rebuilt from synthesis to views (``make final views
LEVEL=rsmp_plane``, eight threads) with the RTL of commit 2f6cda0 (every
memory clock gated by its enable), the bank straps of commit 1f08e36, the
clock tree of commit faac3be and the ECO stage of commit 140a434 with two
rounds, and signed off whole (``signoff run signoff/rsmp_plane.toml -j
4``) under the limits of commit a874046, which count each memory at its
Liberty power alone.

Power and IR drop
=================

Gating the memory clocks took the partition's workload power from 52.9 to
14.2 mW and the macros' share from 46.7 to 7.9 mW. With the banks' own M5
straps the drop passes::

    PASS ir  0.46271 % (at most 0.6), 3.24 mV at clk_delay_u_bank3_u_gate_read_0
             0.43386 % (at most 0.6), 3.04 mV at clk_branch_u_bank5_u_gate_write

+--------------------------+------------------------+------------------+
| Figure                   | R8 database, current   | R11              |
|                          | limits                 |                  |
+==========================+========================+==================+
| Power, workload          | 52.9 mW                | 14.2 mW          |
+--------------------------+------------------------+------------------+
| Macros                   | 46.7 mW                | 7.9 mW           |
+--------------------------+------------------------+------------------+
| IR drop VDD / VSS        | 1.66% / 2.21%          | 0.43% / 0.46%    |
+--------------------------+------------------------+------------------+

Clock tree
==========

The first try of the stage took the memories' gated clock pins off their
gates and hung them on the memory branch, which bypassed the gates and
gave a hold figure of -6.6 ns; gated memory pins now stay on their gates.
The second try left each gate driving its memory's pin alone across the
halo (380 ps of slew) and the third hung a split copy of the root on the
port's net (121 ps at the root's input); both are mended in commit
faac3be. The stage's estimate then read a mean register arrival of
285.8 ps with 20.5 ps of skew, and the views give 253.1 ps at SS, 181.2
at TT and 147.4 at FF.

Timing and the ECO
==================

After routing, setup was -13.2 ps at SS and hold +4.3 ps. Two ECO rounds
brought setup to -4.7 ps and hold to +10.1 ps, but the detailed router of
both rounds stalled at 448 violations (202 shorts), after a pin had lost
its access point to a new buffer (DRT-1231). Sign-off's routing and LVS
checks found no short on the result, a disagreement that was not
resolved, so the ECO stage runs no round until it is.

Sign-off
========

The whole run ended::

    SIGNOFF FAIL rsmp_plane (not signed off): 24 passed; failed: ir, slack,
    clocks, record

- ir failed only on the pending row written for run R8, which is removed.
- slack: -4.7 ps at SS in mode func, cfg_offset_x_q_reg[9] to
  u_address.read_enable_reg[6], 9 of 4,027 endpoints; the capture register
  is clocked 48 ps before the launch register.
- clocks: 50.3 ps of clock slew at TT at u_select.data_fraction_x_reg[17],
  17 of 1,689 pins over 45 ps, all on leaf nets that the tree builder's
  clusters of 30 registers within 50 um spread over M2 and M3.
- record: the figures of runs/signoff.csv are R8's.

The leaf clusters are now 20 registers within 30 um (run R13).
