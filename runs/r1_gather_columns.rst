.. ---------------------------------------------------------------
.. r1_gather_columns.rst       Run R1, choice of GATHER_COLUMNS
.. ---------------------------------------------------------------

=======================================
R1 Partition size and GATHER_COLUMNS
=======================================

The partition was synthesized with the project's flow (``make synth
LEVEL=rsmp_plane``) at commit afec617, once for each setting of
GATHER_COLUMNS, with the module default edited in a scratch copy of the
tree. The counts are the flow's own report (``reports/synth_cells.txt``),
in kit cells before the scan-flop swap, and they are compared with the
partition's planned 22,000 cells in the table below.

+----------------+--------+--------+---------+------------+--------+-------------+
| GATHER_COLUMNS | Logic  | Flops  | Buffers | Inverters  | Total  | Against plan|
+================+========+========+=========+============+========+=============+
| 2              | 16,547 | 1,689  | 941     | 3,111      | 22,299 | +1.4%       |
+----------------+--------+--------+---------+------------+--------+-------------+
| 3              | 19,150 | 1,781  | 1,325   | 3,345      | 25,612 | +16.4%      |
+----------------+--------+--------+---------+------------+--------+-------------+
| 4              | 20,545 | 1,846  | 1,422   | 3,606      | 27,430 | +24.7%      |
+----------------+--------+--------+---------+------------+--------+-------------+

Two columns come nearest the plan, so GATHER_COLUMNS was set to 2 in the
partition, in the top's issue unit and in the reference model (commit
a97752c). The cost is in the gather's reach: with two columns the four
pixels of a group must share one source column, and a group whose x crosses
a column boundary within its four rows is clamped and counted. The cases
were regenerated, and the bench passes all twelve runs at the new setting.
The top, synthesized at the same commit, has 19,005 cells of its own against
its planned 17,000, with 4,698 flops and 35 clock gates.
