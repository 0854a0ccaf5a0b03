Runs
====

One line per run. WNS and TNS are setup at SS, hold is the worst hold slack at
SS before the tree and over all corners after it, at the stage reached. DRC
counts the router's markers. Area is the
standard-cell area of the level without taps. Overflow and DRC are blank
until the run reaches global and detailed routing.

==== ============ ============== ========= ======== ======== ======== ===== ======== =======================
run  level        stage reached  WNS ps    TNS ps   hold ps  overflow DRC   area um2 record
==== ============ ============== ========= ======== ======== ======== ===== ======== =======================
01   gjk_cluster  synthesis      -38       n/a      n/a                     4,505    01_lanes (LANES = 1)
02   gjk_cluster  placement      0         0        -15                     5,157    02_cluster_outline
03   gjk_cluster  placement      failed                                              02_cluster_outline
04   gjk_cluster  placement      0         0        -14.8                   5,157    02_cluster_outline
05   gjk_top      placement      -159      -797     +1.9                             05_top_place
06   gjk_top      placement      0         0        +5.6                             05_top_place
07   gjk_top      placement      0         0        +3.5                             05_top_place
08   gjk_cluster  sign-off       0 (+51)   0        +6.7     0        0     5,519    08_cluster_signoff
09   gjk_cluster  sign-off PASS  0 (+57)   0        +7.9     0        0     5,516    08_cluster_signoff
10   gjk_top      sign-off       0 (+265)  0        +4.9     0        0              10_top_signoff
11   gjk_top      sign-off       0 (+266)  0        +8.5     0        0              10_top_signoff
12   gjk_cluster  sign-off PASS  0 (+57)   0        +7.9     0        0     5,516    12_base_signoff
12   gjk_top      sign-off       0 (+253)  0        +6.8     0        0     3,166    12_base_signoff
13   gjk_cluster  sign-off PASS  0 (+47)   0        +8.0     0        0     5,551    13_closing_signoff
14   gjk_top      sign-off PASS  0 (+225)  0        +9.1     0        0     3,205    13_closing_signoff
15   narrow clu.  sign-off PASS  0 (+48)   0        +8.0     0        0     5,579    13_closing_signoff
16   narrow top   sign-off       0 (+169)  0        +0.8     0        0     3,150    13_closing_signoff
17   narrow top   stopped        0         0        -1.8     0        0              13_closing_signoff
18   narrow top   sign-off       0 (+169)  0        +3.7     0        0     3,140    13_closing_signoff
19   gjk_cluster  sign-off PASS  0 (+47)   0        +8.0     0        0     5,551    13_closing_signoff
20   gjk_top      sign-off PASS  0 (+225)  0        +9.1     0        0     3,205    13_closing_signoff
21   narrow clu.  sign-off PASS  0 (+48)   0        +8.0     0        0     5,579    13_closing_signoff
22   narrow top   sign-off PASS  0 (+169)  0        +3.7     0        0     3,140    13_closing_signoff
23   gjk_cluster  release PASS   0 (+47)   0        +8.0     0        0     5,551    14_release
24   gjk_top      release PASS   0 (+225)  0        +9.1     0        0     3,205    14_release
25   narrow clu.  release PASS   0 (+48)   0        +8.0     0        0     5,579    14_release
26   narrow top   release PASS   0 (+169)  0        +3.7     0        0     3,140    14_release
27   gjk_cluster  sign-off PASS  0 (+52)   0        +7.2     0        0     5,586    15_release_1_1
28   gjk_cluster  sign-off PASS  0 (+52)   0        +6.3     0        0     5,587    15_release_1_1
29   gjk_top      sign-off PASS  0 (+179)  0        +12.4    0        0     3,454    15_release_1_1
30   narrow clu.  sign-off PASS  0 (+42)   0        +7.3     0        0     5,636    15_release_1_1
31   narrow top   sign-off PASS  0 (+167)  0        +9.9     0        0     3,430    15_release_1_1
32   gjk_cluster  release PASS   0 (+52)   0        +6.3     0        0     5,587    15_release_1_1
33   gjk_top      release PASS   0 (+179)  0        +12.4    0        0     3,454    15_release_1_1
34   narrow clu.  release PASS   0 (+42)   0        +7.3     0        0     5,636    15_release_1_1
35   narrow top   release PASS   0 (+167)  0        +9.9     0        0     3,430    15_release_1_1
36   gjk_cluster  sign-off PASS  0 (+52)   0        +6.3     0        0     5,587    16_release_1_2
37   gjk_top      sign-off PASS  0 (+179)  0        +12.4    0        0     3,454    16_release_1_2
38   narrow clu.  sign-off PASS  0 (+42)   0        +7.3     0        0     5,636    16_release_1_2
39   narrow top   sign-off PASS  0 (+167)  0        +9.9     0        0     3,430    16_release_1_2
40   base ECO top sign-off PASS  0 (+179)  0        +12.4    0        0     3,454    16_release_1_2
41   narrow ECO   sign-off PASS  0 (+167)  0        +9.9     0        0     3,430    16_release_1_2
42   gjk_cluster  release PASS   0 (+52)   0        +6.3     0        0     5,587    16_release_1_2
43   gjk_top      release PASS   0 (+179)  0        +12.4    0        0     3,454    16_release_1_2
44   narrow clu.  release PASS   0 (+42)   0        +7.3     0        0     5,636    16_release_1_2
45   narrow top   release PASS   0 (+167)  0        +9.9     0        0     3,430    16_release_1_2
46   base ECO top release PASS   0 (+179)  0        +12.4    0        0     3,454    16_release_1_2
47   narrow ECO   release PASS   0 (+167)  0        +9.9     0        0     3,430    16_release_1_2
48   900 cluster  stopped                                                            17_release_1_3
49   900 cluster  sign-off FAIL  0 (+36)   0        +8.2     0        0     5,753    17_release_1_3
50   900 cluster  sign-off PASS  0 (+35)   0        +8.3     0        0     5,755    17_release_1_3
51   900 top      sign-off PASS  0 (+65)   0        +11.2    0        0     3,473    17_release_1_3
52   gjk_cluster  release PASS   0 (+52)   0        +6.3     0        0     5,587    17_release_1_3
53   gjk_top      release PASS   0 (+179)  0        +12.4    0        0     3,454    17_release_1_3
54   narrow clu.  release PASS   0 (+42)   0        +7.3     0        0     5,636    17_release_1_3
55   narrow top   release PASS   0 (+167)  0        +9.9     0        0     3,430    17_release_1_3
56   base ECO top release PASS   0 (+179)  0        +12.4    0        0     3,454    17_release_1_3
57   narrow ECO   release PASS   0 (+167)  0        +9.9     0        0     3,430    17_release_1_3
58   900 cluster  release PASS   0 (+35)   0        +8.3     0        0     5,755    17_release_1_3
59   900 top      release PASS   0 (+65)   0        +11.2    0        0     3,473    17_release_1_3
60   lp cluster   sign-off FAIL  0 (+51)   0        +8.2     0        0     5,694    18_release_1_4
61   lp cluster   sign-off PASS  0 (+51)   0        +8.2     0        0     5,694    18_release_1_4
62   lp top       sign-off PASS  0 (+110)  0        +12.3    0        0     3,337    18_release_1_4
63   900 top      sign-off FAIL  0 (+64)   0        +12.4    0        0     3,425    18_release_1_4
64   900 cluster  sign-off PASS  0 (+35)   0        +8.3     0        0     5,755    18_release_1_4
65   900 top      sign-off PASS  0 (+64)   0        +12.4    0        0     3,425    18_release_1_4
66   gjk_cluster  release PASS   0 (+52)   0        +6.3     0        0     5,587    18_release_1_4
67   gjk_top      release PASS   0 (+179)  0        +12.4    0        0     3,454    18_release_1_4
68   narrow clu.  release PASS   0 (+42)   0        +7.3     0        0     5,636    18_release_1_4
69   narrow top   release PASS   0 (+167)  0        +9.9     0        0     3,430    18_release_1_4
70   base ECO top release PASS   0 (+179)  0        +12.4    0        0     3,454    18_release_1_4
71   narrow ECO   release PASS   0 (+167)  0        +9.9     0        0     3,430    18_release_1_4
72   900 cluster  release PASS   0 (+35)   0        +8.3     0        0     5,755    18_release_1_4
73   900 top      release PASS   0 (+64)   0        +12.4    0        0     3,425    18_release_1_4
74   lp cluster   release PASS   0 (+51)   0        +8.2     0        0     5,694    18_release_1_4
75   lp top       release PASS   0 (+110)  0        +12.3    0        0     3,337    18_release_1_4
76   lp cluster   stopped                                                            19_release_1_5
77   lp cluster   stopped                                                            19_release_1_5
78   lp cluster   sign-off PASS  0 (+54)   0        +8.3     0        0     5,369    19_release_1_5
79   lp top       sign-off PASS  0 (+80)   0        +12.0    0        0     3,194    19_release_1_5
80   900 cluster  stopped                                                            19_release_1_5
81   900 cluster  stopped                                                            19_release_1_5
82   900 cluster  stopped                                                            19_release_1_5
83   lp cluster   sign-off PASS  0 (+55)   0        +8.3     0        0     5,372    19_release_1_5
84   900 cluster  sign-off PASS  0 (+39)   0        +8.0     0        0     5,511    19_release_1_5
85   lp top       sign-off PASS  0 (+86)   0        +12.3    0        0     3,236    19_release_1_5
86   900 top      sign-off PASS  0 (+40)   0        +12.0    0        0     3,262    19_release_1_5
87   gjk_cluster  release PASS   0 (+52)   0        +6.3     0        0     5,587    19_release_1_5
88   gjk_top      release PASS   0 (+179)  0        +12.4    0        0     3,454    19_release_1_5
89   narrow clu.  release PASS   0 (+42)   0        +7.3     0        0     5,636    19_release_1_5
90   narrow top   stopped                                                            19_release_1_5
91   gjk_cluster  release PASS   0 (+52)   0        +6.3     0        0     5,587    19_release_1_5
92   gjk_top      release PASS   0 (+179)  0        +12.4    0        0     3,454    19_release_1_5
93   narrow clu.  release PASS   0 (+42)   0        +7.3     0        0     5,636    19_release_1_5
94   narrow top   release PASS   0 (+167)  0        +9.9     0        0     3,430    19_release_1_5
95   base ECO top release PASS   0 (+179)  0        +12.4    0        0     3,454    19_release_1_5
96   narrow ECO   release PASS   0 (+167)  0        +9.9     0        0     3,430    19_release_1_5
97   900 cluster  release PASS   0 (+39)   0        +8.0     0        0     5,511    19_release_1_5
98   900 top      stopped                                                            19_release_1_5
99   lp cluster   not run                                                            19_release_1_5
100  lp top       not run                                                            19_release_1_5
101  gjk_cluster  final (flow)   0 (+60)   0        +8.2              0     5,691    20_release_1_6
101  gjk_top      final (flow)   0 (+196)  0        +10.8             0     3,559    20_release_1_6
102  narrow clu.  final (flow)   0 (+50)   0        +8.1              0     5,706    20_release_1_6
102  narrow top   final (flow)   0 (+229)  0        +12.5             0     3,533    20_release_1_6
103  900 cluster  final (flow)   0 (+38)   0        +7.4              0     5,496    20_release_1_6
103  900 top      final (flow)   0 (+46)   0        +12.2             0     3,294    20_release_1_6
104  lp cluster   final (flow)   0 (+51)   0        +8.0              0     5,348    20_release_1_6
104  lp top       final (flow)   0 (+111)  0        +12.1             0     3,319    20_release_1_6
105  gjk_cluster  record PASS    0 (+64)   0        +4.5     0        0     5,691    20_release_1_6
106  gjk_top      record PASS    0 (+197)  0        +10.8    0        0     3,559    20_release_1_6
107  narrow clu.  record PASS    0 (+55)   0        +4.8     0        0     5,706    20_release_1_6
108  narrow top   stopped                                                            20_release_1_6
109  900 cluster  record PASS    0 (+39)   0        +7.4     0        0     5,496    20_release_1_6
110  900 top      record PASS    0 (+46)   0        +12.2    0        0     3,294    20_release_1_6
111  narrow top   record PASS    0 (+229)  0        +10.6    0        0     3,533    20_release_1_6
112  lp cluster   record PASS    0 (+56)   0        +8.0     0        0     5,348    20_release_1_6
113  lp top       record PASS    0 (+112)  0        +12.1    0        0     3,319    20_release_1_6
114  gjk_cluster  release PASS   0 (+64)   0        +4.5     0        0     5,691    20_release_1_6
115  gjk_top      release PASS   0 (+197)  0        +10.8    0        0     3,559    20_release_1_6
116  narrow clu.  release PASS   0 (+55)   0        +4.8     0        0     5,706    20_release_1_6
117  narrow top   release PASS   0 (+229)  0        +10.6    0        0     3,533    20_release_1_6
118  900 cluster  release PASS   0 (+39)   0        +7.4     0        0     5,496    20_release_1_6
119  900 top      release PASS   0 (+46)   0        +12.2    0        0     3,294    20_release_1_6
120  lp cluster   release PASS   0 (+56)   0        +8.0     0        0     5,348    20_release_1_6
121  lp top       release PASS   0 (+112)  0        +12.1    0        0     3,319    20_release_1_6
122  gjk_cluster  record PASS    0 (+56)   0        +6.6     0        0     5,773    21_release_1_7
123  gjk_top      record PASS    0 (+222)  0        +16.9    0        0     3,764    21_release_1_7
124  lp cluster   record PASS    0 (+58)   0        +7.0     0        0     5,364    21_release_1_7
125  lp top       record PASS    0 (+97)   0        +18.7    0        0     3,509    21_release_1_7
126  narrow clu.  record PASS    0 (+51)   0        +6.0     0        0     5,725    21_release_1_7
127  narrow top   record PASS    0 (+219)  0        +16.8    0        0     3,683    21_release_1_7
128  900 cluster  record PASS    0 (+43)   0        +7.4     0        0     5,612    21_release_1_7
129  900 top      record PASS    0 (+46)   0        +18.7    0        0     3,506    21_release_1_7
130  gjk_cluster  release PASS                                                       21_release_1_7
131  gjk_top      release PASS                                                       21_release_1_7
132  narrow clu.  release PASS                                                       21_release_1_7
133  narrow top   stopped                                                            21_release_1_7
134  gjk_cluster  release PASS   0 (+56)   0        +6.6     0        0     5,773    21_release_1_7
135  gjk_top      release PASS   0 (+222)  0        +16.9    0        0     3,764    21_release_1_7
136  narrow clu.  release PASS   0 (+51)   0        +6.0     0        0     5,725    21_release_1_7
137  narrow top   release PASS   0 (+219)  0        +16.8    0        0     3,683    21_release_1_7
138  900 cluster  release PASS   0 (+43)   0        +7.4     0        0     5,612    21_release_1_7
139  900 top      release PASS   0 (+46)   0        +18.7    0        0     3,506    21_release_1_7
140  lp cluster   release PASS   0 (+58)   0        +7.0     0        0     5,364    21_release_1_7
141  lp top       release PASS   0 (+97)   0        +18.7    0        0     3,509    21_release_1_7
==== ============ ============== ========= ======== ======== ======== ===== ======== =======================

The synthesis WNS of run 01 is the ideal-clock estimate with wires by fanout.
Run 12 is one level pair, as are runs 13 to 16 (one ``make signoff`` on commit
``258ef99``), 19 to 22 (one ``make signoff`` on commit ``08d9ab3``) and 23 to
26 (one ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of commit
``e9fb6ef``, release 1.0, with byte-identical layouts). Run 16 failed the
port-buffer check, run 17 was stopped on a hold miss, and run 18 failed only
``levels``. Run 27 is the base cluster with spare cells and decap, before the ECO read
its parasitics as sign-off does. Runs 28 to 31 are one ``make signoff
SIGNOFF_ARGS=--record`` started on commit ``13aa1d0``, which renewed
``signoff.csv``. The fixes of the scan tracer, the floorplan check and the
trunk targets (``403fc19``, ``508ea0b``) came in while it ran, before its own
checks, and the narrow top's tree stage was redone with them, byte-identical.
Runs 32 to 35 are one ``make signoff SIGNOFF_ARGS=--release`` from a fresh
clone of commit ``afc813e``, release 1.1, with layouts byte-identical to
those of runs 28 to 31. The hand-off summaries in ``summary/`` come from
runs 32 to 35. Runs 36 to 39 are one ``make signoff`` of release 1.1 on
commit ``d872067`` with the synthesis script's ``DESIGN`` option, before the
metal-only change. Runs 40 and 41 are the ECO tops of release 1.2, signed
off with ``--record``. Run 48, the 900 MHz grade's cluster with SLVT freed
after placement, was stopped after a minute when an LVT-only trial closed;
run 49 failed only ``electrical`` (scan-enable slew). Runs 50 and 51 are the
grade's cluster and top, signed off with ``--record``, on layouts built by
the flow of commit ``9147ead``. Run 60, the low-power cluster, failed
``electrical`` (scan-enable slew behind RVT cells) and ``record``; runs 61
and 62 are the low-power cluster and top, and runs 64 and 65 the grade's
cluster and top with the trunk routed ahead of the signals, each signed off
with ``--record`` on
layouts built by the flow of commit ``4d1f3ef``. Run 63, the grade's top
with the new trunk, failed only ``levels``, because the grade's cluster GDS
had been streamed again and its own run had not judged it. Runs 66 to 75 are the
release run of commit ``6474c73``, all ten configurations. Runs 76 to 86 are
the grade's and the low-power revision with the kit's delay cells in hold
repair and the scan chains stitched along the clock tree: runs 76, 77 and 80
to 82 were stopped (two of them at once, started by a waiting script before
their layout was rebuilt), runs 78 and 79 passed but their layouts missed
flat hold by 0.5 ps, and runs 83 to 86, on layouts built by the flow of
commit ``ed70ff4``, are signed off with ``--record``. Runs 87 to 90 are a
rehearsal of the two-strand ``make signoff SIGNOFF_ARGS=--release`` from a
fresh clone of commit ``c398cbc``, stopped during run 90 at the end of the
session; it is no release. Runs 91 to 100 are release 1.5's release run, from
a fresh clone of commit ``3fcb8a7``, cut off by the machine's shut-down during
run 98. Runs 101 to 104 are the flow's layouts
of the base, narrow, grade and low-power revisions from release 1.6's RTL at
commit ``5e34d1e``, with the flow's own timing and no sign-off run. Runs 105
to 113 are the sign-off runs with ``--record`` of those layouts, rebuilt
from an empty build folder at commit ``2d777d3``; run 108 was stopped for a
trial route of the narrow top, and run 111 signed off the narrow top.
Runs 114 to 121 are release 1.6's release run, from a fresh clone of commit
``b836f3a``, all eight configurations. Runs 122 to 129 are the sign-off
runs with ``--record`` of release 1.7's layouts, built from an empty build
folder at commit ``43657e0``, low-power before narrow and the grade.
Runs 130 to 133 are a first release run of release 1.7, from a fresh clone
of commit ``4c91010``, cut off by the machine's shut-down during run 133;
its build folder and the figures of runs 130 to 132 were lost with it.
Runs 134 to 141 are release 1.7's release run, from a fresh clone of commit
``46f4b00``, all eight configurations.
The bench runs on the RTL (eleven runs, all passing, ``FIGURE mqps 20.33`` at
``LANES`` = 1) are recorded in the README.
