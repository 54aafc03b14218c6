.. ---------------------------------------------------------------
.. index.rst                   Table of implementation runs
.. ---------------------------------------------------------------

=====================
Implementation runs
=====================

Every run that decided something is listed in the table below, newest last.
Slacks are at the SS corner with the long-life derates (setup) and at FF
(hold), in ps, with ideal clocks before the clock tree. Overflow is the
global router's total, DRC the detailed router's count, and area the
standard-cell area in um2 without macros. A dash marks a figure that the
stage does not produce yet.

+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| Run | Commit     | Level and setting   | Stage reached | WNS    | TNS  | Hold   | Overflow | DRC | Area   |
+=====+============+=====================+===============+========+======+========+==========+=====+========+
| R1  | afec617    | rsmp_plane, G = 2,  | Synthesis     | --     | --   | --     | --       | --  | --     |
|     |            | 3 and 4             |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R2  | afec617    | rsmp_plane, G = 3   | Detailed      | +75.3  | 0    | --     | 0        | --  | --     |
|     |            |                     | placement     |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R3  | dbf70fa    | rsmp_plane, G = 2   | Detailed      | +27.9  | 0    | -12.3  | 0        | --  | 3177   |
|     |            |                     | placement     |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R4  | dbf70fa    | rsmp_top, G = 2     | Synthesis     | --     | --   | --     | --       | --  | --     |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R5  | a97752c    | rsmp_top, scratch   | Detailed      | -30.5  | -180 | --     | 434      | --  | 4187   |
|     |            | stages, mode func   | placement     |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R6  | 429fb7c    | rsmp_plane, G = 2   | GDS, full     | +23.4  | 0    | +7.6   | 0        | 0   | 3154   |
|     |            |                     | sign-off      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R7  | 429fb7c    | rsmp_top, make      | Detailed      | -20.7  | -20.7| -20.0  | 0        | --  | 3834   |
|     |            | flow, mode func     | placement     |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R8  | 241cd70    | rsmp_plane, chain   | GDS, full     | +17.0  | 0    | +7.7   | 0        | 0   | 3145   |
|     |            | ends at scan pins   | sign-off      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R9  | fd2c889    | rsmp_top, first     | GDS, full     | -146.8 | -9157| -202.6 | 0        | 0   | 4872   |
|     |            | full pass           | sign-off      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R10 | faac3be    | rsmp_top, clock     | Clock tree,   | -51.4  | -195 | +10.7  | --       | --  | --     |
|     |            | tree trials on R9   | estimate      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R11 | 140a434    | rsmp_plane, gated   | GDS, full     | -4.7   | -25  | +11.0  | 0        | 448 | 3277   |
|     |            | memory clocks       | sign-off      |        |      |        |          | ECO |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R12 | 9e698db    | rsmp_top, new RTL   | GDS, sign-off | -107.8 | -1709| -11.7  | 0        | 0   | --     |
|     |            | and clock tree      | in part       |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R13 | 9e698db    | rsmp_plane, leaf    | GDS, full     | +16.1  | 0    | +10.3  | 0        | 0   | 3275   |
|     |            | clusters of 20      | sign-off PASS |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R14 | e3326a7    | rsmp_top on R13's   | GDS, full     | -45.7  | -398 | -46.1  | 0        | 0   | 4898   |
|     |            | partition           | sign-off      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R15 | 35b4985    | rsmp_plane, outline | GDS, full     | +2.5   | 0    | +9.8   | 0        | 0   | 3251   |
|     |            | of the die goal     | sign-off PASS |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R16 | 36cc8de    | rsmp_top, tree on   | Clock tree,   | -10.3  | -33  | +10.8  | --       | --  | --     |
|     |            | the typed estimate  | estimate      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R17 | 8835731    | rsmp_plane, new     | GDS, full     | +15.8  | 0    | +9.5   | 0        | 0   | 3241   |
|     |            | tree code           | sign-off PASS |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R18 | 8835731    | rsmp_top, crossing  | Detailed      | -28.2  | -195 | +10.5  | 0        | 80  | --     |
|     |            | nets guided on M7   | route, halted | (tree) |      | (tree) |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R18b| 8835731    | rsmp_top, rule on   | Detailed      | --     | --   | --     | 0        | 7500| --     |
|     |            | M7 alone            | route, halted |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R18c| 26ea6a5    | rsmp_top, no        | GDS, full     | -91.9  | -1503| +7.7   | 0        | 0   | 4819   |
|     |            | crossing step       | sign-off      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R19 | 0823c55    | make signoff from a | rsmp_plane    | +15.8  | 0    | +9.5   | 0        | 0   | 3241   |
|     |            | clean checkout      | views, halted |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R20 | 26ea6a5    | rsmp_top, u_setup   | Detailed      | -11.7  | -40  | +10.9  | 1301     |13100| --     |
|     |            | in the north strip  | route, halted | (tree) |      | (tree) |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R21 | 6f7ff2b    | rsmp_top, repeater  | GDS           | -38.5  | -75  | +8.4   | 0        | 0   | --     |
|     | less scan  | column              |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R21b| 6f7ff2b    | rsmp_top, repeaters | GDS, full     | -14.3  | -25  | +8.9   | 0        | 0   | 4946   |
|     |            | after scan too      | sign-off      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R21c| cadef9a    | rsmp_top, one ECO   | ECO round     | -1591  |-89564| --     | --       | 280 | --     |
|     |            | round on R21b       |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R22 | 7d912fe    | make signoff from a | Both levels,  | -12.6  | -38  | +8.9   | 0        | 0   | 4946   |
|     |            | clean checkout      | sign-off,     |        |      |        |          |     |        |
|     |            |                     | hand-off      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R23 | 7d912fe    | rsmp_top, three     | GDS           | -184.1 | -505 | +8.6   | 0        | 0   | --     |
|     | and trial  | repeaters a net     |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R24 | c693503    | rsmp_top, ring_clk  | GDS           | -24.2  | -99  | +0.7   | 0        | 0   | --     |
|     | less       | balance, every net  |               |        |      |        |          |     |        |
|     |            | routed again        |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R24b| c693503    | rsmp_top, one ECO   | ECO round     | -13.9  | -21  | -0.3   | --       | 0   | --     |
|     |            | round on R24        |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R25 | c693503    | rsmp_top,           | Routing       | -25.9  | -44  | -0.1   | 0        | 0   | --     |
|     | less       | incremental repair  |               |        |      |        |          |     |        |
|     |            | at global route     |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R26 | c693503    | rsmp_top, setup     | Placement,    | --     | --   | --     | --       | --  | --     |
|     | less       | block, three        | scan          |        |      |        |          |     |        |
|     |            | attempts            |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R27 | c693503    | rsmp_top, setup     | GDS           | -15.8  | -21  | -1.2   | 0        | 0   | --     |
|     | less       | block, 30% slew     |               |        |      |        |          |     |        |
|     |            | margin              |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R27b| c693503    | rsmp_top, one ECO   | ECO round     | -21.3  | -61  | +9.2   | --       | 0   | --     |
|     |            | round on R27        |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R28 | c693503    | rsmp_top, strings   | Routing       | -25.4  | -25  | -1.5   | 0        | 0   | --     |
|     | less       | out                 |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R28b| c693503    | rsmp_top, 20 ps     | Routing       | -0.8   | -1   | -0.6   | 0        | 0   | --     |
|     |            | setup margin at     |               |        |      |        |          |     |        |
|     |            | global route        |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R28c| cd71f66    | rsmp_top, one ECO   | ECO round     | +9.0   | 0    | +1.6   | --       | 0   | --     |
|     | less       | round on R28b       |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R29 | c693503,   | make signoff from a | Both levels,  | +6.9   | 0    | +8.1   | 0        | 0   | 5038   |
|     | cd71f66    | clean checkout      | sign-off,     |        |      |        |          |     |        |
|     | from ECO   |                     | hand-off      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R30b| 1109b74    | rsmp_top, two ECO   | ECO rounds    | +8.9   | 0    | +1.7   | --       | 0   | --     |
|     |            | rounds on R29, rule |               |        |      |        |          |     |        |
|     |            | at 0.072 um         |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R30a| 1109b74    | make signoff, long  | Global route, | --     | --   | --     | --       | --  | --     |
|     |            | clock nets wide at  | stopped       |        |      |        |          |     |        |
|     |            | 50 um               | (GRT-0229)    |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R30c| 1109b74,   | rsmp_top, global    | Global route  | --     | --   | --     | 0 (v5)   | --  | --     |
|     | varied     | route alone, five   |               |        |      |        |          |     |        |
|     |            | settings            |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R30 | 191ba34,   | make signoff from a | Both levels,  | -2.6   | -3   | +7.0   | 0        | 0   | 5048   |
|     | 582611e    | clean checkout      | sign-off,     |        |      |        |          |     |        |
|     | from ECO   |                     | hand-off      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R31a| 582611e    | rsmp_top, strips    | Detailed      | --     | --   | --     | --       | 496 | --     |
|     |            | and FIXED clock     | route, 4      |        |      |        |          |     |        |
|     |            | wires on R30        | passes        |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R31b| 582611e,   | rsmp_top, strips    | Detailed      | --     | --   | --     | --       | 499 | --     |
|     | changed    | cut at clock shapes | route, 2      |        |      |        |          |     |        |
|     |            |                     | passes        |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R31c| f5df461    | rsmp_top, wide nets | Detailed      | --     | --   | --     | --       | 0   | --     |
|     |            | held on R30         | route         |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R31 | f5df461    | make signoff on     | Both levels,  | +6.6   | 0    | +8.2   | 0        | 0   | 5048   |
|     |            | R30's stages        | sign-off,     |        |      |        |          |     |        |
|     |            |                     | hand-off      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R32 | e1c710e    | make signoff on     | Both levels,  | +4.2   | 0    | +8.2   | 0        | 0   | 5048   |
|     |            | R31's stages, clock | sign-off      |        |      |        |          |     |        |
|     |            | flavors             | PASS, hand-   |        |      |        |          |     |        |
|     |            |                     | off           |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R33 | 3e63e67    | ECO stages again on | ECO,          | +4.2   | 0    | +8.2   | --       | 0   | --     |
|     |            | R32                 | identical     |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R34a| ca820e9,   | rsmp_top, off-layer | Detailed      | --     | --   | --     | --       | 0   | --     |
|     | changed    | trunk nets routed   | route, one    |        |      |        |          |     |        |
|     |            | again on R32        | pass          |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R34b| ca820e9,   | both levels, trunk  | Routing;      | --     | --   | --     | 0        | 0   | --     |
|     | changed    | nets routed alone   | sign-off's    |        |      |        |          |     |        |
|     |            | and held, from      | routing check |        |      |        |          |     |        |
|     |            | R32's trees         | fails         |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R34c| ca820e9,   | rsmp_top, ECO round | Detailed      | --     | --   | --     | --       |15052| --     |
|     | changed    | with the trunk nets | route, first  |        |      |        |          |     |        |
|     |            | held                | pass, stopped |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R34d| ca820e9,   | rsmp_plane, trunk   | Detailed      | --     | --   | --     | --       | 0 to| --     |
| to  | changed    | nets alone with     | route of the  |        |      |        |          | 61  |        |
| R34g|            | blockages in their  | trunk nets    |        |      |        |          |     |        |
|     |            | gaps                |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R34 | ca820e9,   | make signoff from a | Both levels,  | +9.9   | 0    | +8.3   | 0        | 0   | 5045   |
|     | 951818b,   | clean checkout      | sign-off      |        |      |        |          |     |        |
|     | 576d1ec    |                     |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R34i| 576d1ec,   | rsmp_top, the ECO's | Detailed      | --     | --   | --     | --       | 0   | --     |
|     | changed    | marked nets routed  | route         |        |      |        |          |     |        |
|     |            | again on R34        |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R34j| 576d1ec,   | rsmp_top, SE driver | Extraction,   | --     | --   | --     | --       | --  | --     |
|     | changed    | to SLVT on R34      | 0 pins over   |        |      |        |          |     |        |
|     |            |                     | 75 ps         |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R35a| 041874e,   | rsmp_plane, trunk   | Sign-off's    | --     | --   | --     | 0        | 0   | --     |
| to  | changed    | nets alone, then    | routing       |        |      |        |          |     |        |
| R35e|            | held as blockages   | check, 26 and |        |      |        |          |     |        |
|     |            | or special wiring   | 37 markers    |        |      |        |          |     |        |
|     |            | on R34              |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R35f| 8471b84    | rsmp_top, ECO with  | Sign-off,     | +9.8   | 0    | +8.6   | --       | 120 | --     |
|     |            | the faster-flavor   | electrical    |        |      |        |          |     |        |
|     |            | rule on R34         | passes        |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R35j| 56197c4    | rsmp_plane, trunk   | Sign-off      | +12.5  | 0    | +10.1  | 0        | 0   | 3240   |
|     |            | nets first, from    | PASS          |        |      |        |          |     |        |
|     |            | R34's tree          |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R35i| 56197c4    | rsmp_top, trunk     | Sign-off,     | +13.6  | 0    | +9.7   | 0        | 0   | 5048   |
|     |            | nets first, from    | every check   |        |      |        |          |     |        |
|     |            | R34's tree          | passed over   |        |      |        |          |     |        |
|     |            |                     | two runs      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R36 | 76deb44    | make signoff from a | Both levels,  | -2.3   | -2   | +6.7   | 0        | 0   | 5052   |
|     |            | clean checkout      | sign-off;     |        |      |        |          |     |        |
|     |            |                     | rsmp_top      |        |      |        |          |     |        |
|     |            |                     | fails setup   |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R36a| 4583cf1,   | rsmp_top, setup by  | ECO stage     | +7.4   | 0    | +0.4   | --       | --  | --     |
|     | rounds off | flavor on R36's ECO |               |        |      |        |          |     |        |
|     |            | database            |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R36b| 76deb44,   | rsmp_plane, trunk   | Routing, 6    | --     | --   | --     | 0        | 0   | --     |
| and | changed    | cells apart, pin    | trunk nets    |        |      |        |          |     |        |
| R36c|            | and pair blockages  | off           |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R36d| 76deb44,   | rsmp_top, trunk     | Trunk nets    | -19.0  | -19  | +4.1   | 0        | 3   | --     |
|     | changed    | cells apart, one    | alone, 29 off |        |      |        |          |     |        |
|     |            | union of blockages  |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R37 | 4583cf1    | make signoff from   | Both levels,  | +7.7   | 0    | +6.7   | 0        | 0   | 5052   |
|     |            | R36's stage folders | sign-off PASS |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R38 | abb9165    | rsmp_top, ECO and   | Sign-off      | +11.7  | 0    | +6.7   | 0        | 0   | 5052   |
|     |            | final from R37's    | PASS, flat    |        |      |        |          |     |        |
|     |            | stage folders       | timing passes |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R39a| 267a960,   | rsmp_plane, ties by | Sign-off PASS | +13.1  | 0    | +8.9   | 0        | 0   | 3226   |
|     | changed    | eight, tree fixes   |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R39b| 267a960,   | rsmp_top tree stage | Clock tree    | -1.4   | --   | +10.7  | --       | --  | --     |
|     | changed    | on R36's placement  |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R39c| 267a960,   | rsmp_top, crowded   | Clock tree,   | -100.8 | --   | +10.9  | --       | --  | --     |
|     | changed    | trunk cells apart   | skew 197.4 ps |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R39 | 56ef076    | make signoff from a | Both levels,  | +10.2  | 0    | +8.1   | 0        | 0   | 5018   |
|     |            | clean checkout      | sign-off PASS |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R39d| 56ef076,   | rsmp_top, branch    | Detailed      | +12.7  | --   | --     | 0        | 0   | --     |
|     | changed    | buffers toward      | routing, 67   |        |      |        |          |     |        |
|     |            | their sinks         | trunk nets off|        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R40 | 23600e4    | make signoff from a | Both levels,  | +25.6  | 0    | +8.8   | 0        | 0   | --     |
|     |            | clean checkout      | sign-off PASS |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R40a| 23600e4,   | rsmp_top, clock     | Detailed      | --     | --   | --     | 0        | 0   | --     |
|     | changed    | cells padded        | routing, 19   |        |      |        |          |     |        |
|     |            |                     | trunk nets off|        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R41 | 0b5de8e    | make signoff from a | rsmp_plane    | +14.2  | 0    | +9.4   | 0        | 0   | --     |
|     |            | clean checkout,     | PASS, rsmp_top|        |      |        |          |     |        |
|     |            | clock cells padded  | FAIL; padding |        |      |        |          |     |        |
|     |            |                     | reverted      |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R41e| 0b5de8e,   | rsmp_plane, trunk   | Detailed      | --     | --   | --     | --       | 0   | --     |
|     | changed    | nets and their      | routing, 11   |        |      |        |          |     |        |
|     |            | neighbours rerouted | trunk nets off|        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R42e| 2c7efc3,   | rsmp_top, clock     | Routing, 19   | +9.8   | --   | +10.7  | 0        | 16  | --     |
|     | changed    | strings             | trunk nets off|        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R43 | 3d0d325    | make signoff from a | Both levels,  | +8.3   | 0    | +10.1  | 0        | 0   | --     |
|     |            | clean checkout,     | sign-off PASS;|        |      |        |          |     |        |
|     |            | clock strings       | flat -10.1    |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R43a| 07ad048    | rsmp_top, ECO setup | Top sign-off  | +30.3  | 0    | +10.1  | 0        | 0   | --     |
|     |            | target 25 ps on     | PASS, flat    |        |      |        |          |     |        |
|     |            | R43's routed top    | +5.1          |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R44 | 07ad048    | make signoff from a | Both levels,  | +30.3  | 0    | +10.1  | 0        | 0   | --     |
|     |            | clean checkout, ECO | sign-off PASS;|        |      |        |          |     |        |
|     |            | setup target 25 ps  | flat +5.1     |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R46 | 4cf1c42    | both levels from    | Plane PASS,   | +27.6  | 0    | +8.3   | 0        | 0   | 4984   |
|     |            | the mended RTL,     | top OPEN on   |        |      |        |          |     |        |
|     |            | top at 10 threads   | the die goal  |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R47 | 859ee84    | make signoff from a | Plane PASS,   | +25.6  | 0    | +9.6   | 0        | 0   | 4968   |
|     |            | clean checkout, all | top OPEN on   |        |      |        |          |     |        |
|     |            | four mends          | the die goal  |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R48 | 12072e2    | make signoff-build  | Plane PASS,   | +35.9  | 0    | +8.9   | 0        | 0   | 4968   |
|     |            | from a clean        | top FAIL on   |        |      |        |          |     |        |
|     |            | checkout, repeat    | record only   |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R49 | 71576e2    | make signoff-build  | Plane PASS,   | +27.0  | 0    | +10.3  | 0        | 0   | --     |
|     |            | from a clean        | top FAIL on   |        |      |        |          |     |        |
|     |            | checkout            | M6/M7 spacing |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R49c| 46dc825    | rsmp_top, wide-wire | Routing check | --     | --   | --     | 0        | 0   | --     |
|     |            | clean-up on R49's   | PASS; 0 pairs |        |      |        |          |     |        |
|     |            | repaired database   |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R50 | 46dc825    | make signoff-build, | Plane PASS;   | --     | --   | --     | --       | --  | --     |
|     |            | wide-wire clean-up  | cut in routing|        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R50a| 46dc825,   | rsmp_plane, trunks  | Routing, not  | --     | --   | --     | 0        | 325 | --     |
|     | changed    | held while the      | taken (225 in |        |      |        |          |     |        |
|     |            | others route        | the flow)     |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R51a| c1cfee5    | rsmp_top, pin       | Routing check | --     | --   | --     | 0        | 0   | --     |
|     |            | clean-up on R51's   | PASS          |        |      |        |          |     |        |
|     |            | repaired database   |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+
| R51 | 2a3853a,   | make signoff-build  | Both levels,  | +37.1  | 0    | +8.6   | 0        | 0   | 4983   |
|     | c1cfee5    | from a clean        | sign-off PASS |        |      |        |          |     |        |
|     |            | checkout, pin       |               |        |      |        |          |     |        |
|     |            | clean-up            |               |        |      |        |          |     |        |
+-----+------------+---------------------+---------------+--------+------+--------+----------+-----+--------+

The records below give the cause and the decision of each run.

.. toctree::

   r1_gather_columns
   r3_plane_placement
   r5_top_floorplan
   r6_plane_backend
   r7_top_placement
   r8_plane_rerun
   r9_top_first_pass
   r10_top_clock_tree
   r11_plane_second_pass
   r12_top_second_pass
   r13_plane_signed_off
   r14_top_third_pass
   r15_plane_goal_outline
   r16_top_tree_trials
   r18_top_crossing_nets
   r19_clean_rebuild
   r21_top_repeater_column
   r22_clean_rebuild
   r24_top_setup_block
   r29_clean_rebuild
   r30_clean_rebuild
   r31_held_wide_nets
   r34_clean_rebuild
   r35_trunk_routing
   r36_clean_rebuild
   r39_clean_rebuild
   r40_clean_rebuild
   r41_clean_rebuild
   r43_clean_rebuild
   r44_clean_rebuild
   r46_mended_rtl
   r47_clean_rebuild
   r48_repeat_build
   r49_clean_rebuild
   r51_clean_rebuild
