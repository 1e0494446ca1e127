Runs
====

Every layout run that decided something, failed ones too. Figures are at SS
with the grade (5% OCV, 7% aging late, 21 ps uncertainty) at 709 ps, with
ideal clocks before the clock tree. Cells count every placed instance,
taps included. Overflow and DRC count are for runs that reached global or
detailed routing.

===  ===========  =================  ============  =========  ==========  ========  ========  =====  ===========  ==========================
run  level        RTL, flow          stage         WNS (ps)   TNS (ns)    hold      overflow  DRC    area (um2)   record
===  ===========  =================  ============  =========  ==========  ========  ========  =====  ===========  ==========================
1    csu_channel  f74a566, LANES 6   placement     -49.7      -14.18      +17.6     \-        \-     13,168 [1]_  `001_channel_first_place`_
2    csu_channel  f74a566, LANES 2   placement     -22.2      -0.37       +16.4     \-        \-     12,906       `002_lanes_choice`_
3    csu_channel  f74a566, LANES 3   placement     -55.7      -12.32      +16.1     \-        \-     13,573       `002_lanes_choice`_
4    shendi_csu   a3de765            placement     -215.2     -52.3       +4.8      \-        \-     4,936 [2]_   `003_top_first_place`_
5    shendi_csu   7a8fcfc            placement     +12.4      0.00        +21.8     \-        \-     5,328 [3]_   `004_top_place`_
6    shendi_csu   7c64721            placement     +23.5      0.00        +20.8     \-        \-     5,352 [3]_   `004_top_place`_
7    csu_channel  641ae3d            route         \-         \-          -23.6 FF  0         0      7,949        `005_channel_routed`_ [4]_
8    csu_channel  641ae3d            sign-off      +20.3      0.00        +7.5 FF   0         0      7,949        `005_channel_routed`_
9    shendi_csu   641ae3d            route         -71.5      -4.23       +20.9     0         0      6,039 [5]_   `006_top_routed`_
10   shendi_csu   641ae3d            route         -69.6      -4.20       \-        0         0      6,211 [5]_   `006_top_routed`_
11   shendi_csu   641ae3d            route         -73.7      -5.08       \-        0         0      6,163 [5]_   `006_top_routed`_
12   shendi_csu   641ae3d            route         -83.9      -6.29       \-        0         0      6,054 [5]_   `006_top_routed`_
13   shendi_csu   641ae3d            route         -90.6      -7.29       +8.3 FF   0         0      6,063 [5]_   `006_top_routed`_
14   shendi_csu   641ae3d            route         -82.0      \-          \-        0         0      5,947 [5]_   `006_top_routed`_
15   shendi_csu   641ae3d, 75acc6b   sign-off      +0.3       \-          -69.9     0         0      5,897 [5]_   `006_top_routed`_ [6]_
16   shendi_csu   641ae3d, a612995   sign-off      -1,573     \-          \-        0         0      6,111 [5]_   `006_top_routed`_ [7]_
17   shendi_csu   641ae3d, ef7d43d   sign-off      +0.3       0.00        +5.6 FF   0         0      5,968 [5]_   `006_top_routed`_
18   shendi_csu   641ae3d, d54006d   sign-off      -1.6       -0.002      -1.2 FF   0         0      6,076 [5]_   `006_top_routed`_
19   csu_channel  641ae3d            sign-off      +2.3       0.00        +5.5 FF   0         0      \-           `007_channel_clock_tree`_ [8]_
20   csu_channel  641ae3d            sign-off      -6.3       -0.006      +4.3 FF   0         0      7,838        `007_channel_clock_tree`_ [8]_
21   csu_channel  641ae3d            sign-off      +14.0      0.00        +11.0 FF  0         0      7,985        `007_channel_clock_tree`_ [8]_
22   csu_channel  641ae3d            sign-off      +10.7      0.00        +11.0 FF  0         0      7,972        `007_channel_clock_tree`_ [8]_
23   csu_channel  641ae3d            sign-off      +12.5      0.00        +11.6 FF  0         0      7,980        `007_channel_clock_tree`_ [8]_
24   csu_channel  641ae3d            sign-off      +18.4      0.00        +10.3 FF  0         0      7,988        `007_channel_clock_tree`_ [8]_
25   csu_channel  641ae3d            sign-off      +12.6      0.00        +13.0 FF  0         0      7,970        `007_channel_clock_tree`_ [8]_
26   csu_channel  641ae3d            sign-off      +14.5      0.00        +11.1 FF  0         0      7,986        `007_channel_clock_tree`_ [8]_
27   csu_channel  641ae3d            sign-off      +19.6      0.00        +12.2 FF  0         0      7,986        `007_channel_clock_tree`_ [8]_
28   csu_channel  641ae3d, 8cfe17e   sign-off      +20.4      0.00        +14.0 FF  0         0      \-           `008_top_clock_tree`_ [8]_
29   shendi_csu   641ae3d            sign-off      +2.9       0.00        +3.7 FF   0         0      \-           `008_top_clock_tree`_ [9]_
30   shendi_csu   641ae3d            sign-off      \-         \-          -10.3 FF  0         0      \-           `008_top_clock_tree`_ [9]_
31   shendi_csu   641ae3d            sign-off      +8.2       0.00        +4.6 FF   0         0      \-           `008_top_clock_tree`_ [9]_
32   shendi_csu   641ae3d            sign-off      +7.8       0.00        +7.1 FF   0         0      \-           `008_top_clock_tree`_ [9]_
33   shendi_csu   641ae3d            sign-off      +10.7      0.00        -2.4 FF   0         0      \-           `008_top_clock_tree`_ [9]_
34   shendi_csu   641ae3d            sign-off      +41.6      0.00        -12.2 FF  0         0      \-           `008_top_clock_tree`_ [9]_
35   shendi_csu   641ae3d            sign-off      -46.6      -0.64       +8.3 FF   0         0      \-           `008_top_clock_tree`_ [9]_
36   shendi_csu   641ae3d            sign-off      -27.2      -0.15       +0.1 FF   0         0      \-           `008_top_clock_tree`_ [9]_
37   shendi_csu   641ae3d, f6c315f   sign-off      +5.5       0.00        +0.9 FF   0         0      \-           `008_top_clock_tree`_ [9]_
38   both         641ae3d, 8cfe17e   make signoff  \-         \-          \-          0         0      \-           `008_top_clock_tree`_ [10]_
39   shendi_csu   641ae3d, ce42088   sign-off      +3.7       0.00        +0.2 FF   0         0      \-           `008_top_clock_tree`_ [9]_
40   both         641ae3d, ce42088   make signoff  +3.7       0.00        +0.2 FF   0         0      \-           `008_top_clock_tree`_ [10]_
41   shendi_csu   641ae3d, 442adbd   sign-off      +11.2      0.00        +11.5 FF  0         0      \-           `009_top_trunk_window`_ [9]_
42   shendi_csu   641ae3d            route         -143.0     -0.29       +25.1     0         0      \-           `009_top_trunk_window`_ [11]_
43   shendi_csu   641ae3d            sign-off      +13.1      0.00        +11.6 FF  0         0      \-           `009_top_trunk_window`_ [9]_
44   shendi_csu   641ae3d, 7511e77   sign-off      +7.0       0.00        +11.3 FF  0         0      \-           `009_top_trunk_window`_ [9]_
45   both         8dc536b            sign-off      +12.1      0.00        +11.1 FF  0         0      \-           `010_fit_limit_and_subtrees`_ [12]_
46   shendi_csu   8dc536b            sign-off      +12.1      0.00        +11.4 FF  0         0      \-           `010_fit_limit_and_subtrees`_ [9]_
47   shendi_csu   8dc536b            sign-off      +4.4       0.00        +11.7 FF  0         0      \-           `010_fit_limit_and_subtrees`_ [9]_
48   shendi_csu   8dc536b            sign-off      +11.7      0.00        +11.7 FF  0         0      \-           `010_fit_limit_and_subtrees`_ [9]_
49   shendi_csu   8dc536b, 3d5524d   sign-off      +13.1      0.00        +11.6 FF  0         0      \-           `010_fit_limit_and_subtrees`_ [9]_
50   both         8dc536b, 62d5c10   make signoff  +13.1      0.00        +11.6 FF  0         0      \-           `010_fit_limit_and_subtrees`_ [10]_
51   both         8dc536b, 62d5c10   release       +13.1      0.00        +11.6 FF  0         0      \-           `010_fit_limit_and_subtrees`_ [13]_
52   csu_channel  8dc536b            sign-off      +23.5      0.00        +11.9 FF  0         0      \-           `012_hold_padding`_ [8]_
53   csu_channel  8dc536b, 08fefee   sign-off      +18.4      0.00        +11.5 FF  0         0      7,874        `012_hold_padding`_ [8]_
54   shendi_csu   8dc536b            sign-off      +0.6       0.00        -2.5 FF   0         0      \-           `012_hold_padding`_ [9]_
55   shendi_csu   8dc536b, 08fefee   sign-off      +13.4      0.00        +11.6 FF  0         0      \-           `012_hold_padding`_ [9]_
56   both         8dc536b, 08fefee   make signoff  +13.4      0.00        +11.6 FF  0         0      \-           `012_hold_padding`_ [10]_
57   both         8dc536b, 08fefee   release       +13.4      0.00        +11.6 FF  0         0      \-           `012_hold_padding`_ [14]_
58   csu_channel  8dc536b            sign-off      +23.2      0.00        +11.0 FF  0         0      \-           `012_hold_padding`_ [15]_
59   csu_channel  8dc536b            sign-off      +23.8      0.00        +10.5 FF  0         0      \-           `012_hold_padding`_ [15]_
60   shendi_csu   8dc536b            sign-off      +13.4      0.00        +11.6 FF  0         0      \-           `014_top_cells`_ [9]_
61   shendi_csu   8dc536b            sign-off      +0.6       0.00        -2.5 FF   0         0      \-           `014_top_cells`_ [9]_
62   shendi_csu   8dc536b            sign-off      +10.7      0.00        +3.5 FF   0         0      \-           `014_top_cells`_ [9]_
63   shendi_csu   8dc536b            sign-off      +12.7      0.00        +11.6 FF  0         0      \-           `014_top_cells`_ [9]_
64   shendi_csu   8dc536b            sign-off      +9.8       0.00        +3.9 FF   0         0      \-           `014_top_cells`_ [9]_
65   shendi_csu   8dc536b            sign-off      +12.4      0.00        +7.5 FF   0         0      \-           `014_top_cells`_ [9]_ [16]_
66   shendi_csu   8dc536b            sign-off      +11.8      0.00        +7.5 FF   0         0      \-           `014_top_cells`_ [9]_ [16]_
67   shendi_csu   8dc536b            sign-off      +12.4      0.00        +7.5 FF   0         0      \-           `014_top_cells`_ [9]_
68   shendi_csu   8dc536b            sign-off      +14.9      0.00        +7.9 FF   0         0      \-           `014_top_cells`_ [9]_
69   csu_channel  8dc536b            sign-off      +22.3      0.00        +10.9 FF  0         0      \-           `015_release_1_1`_ [17]_
70   csu_channel  8dc536b            sign-off      +19.9      0.00        +11.7 FF  0         0      \-           `015_release_1_1`_ [17]_
71   csu_channel  8dc536b            sign-off      +27.7      0.00        +10.9 FF  0         0      \-           `015_release_1_1`_ [17]_
72   csu_channel  8dc536b            sign-off      +21.4      0.00        +11.8 FF  0         0      \-           `015_release_1_1`_ [17]_
73   csu_channel  8dc536b            sign-off      +19.8      0.00        +7.7 FF   0         0      \-           `015_release_1_1`_ [17]_
74   csu_channel  8dc536b            sign-off      +21.8      0.00        +10.0 FF  0         0      \-           `015_release_1_1`_ [17]_
75   csu_channel  8dc536b            sign-off      +22.8      0.00        +11.9 FF  0         0      \-           `015_release_1_1`_ [17]_
76   csu_channel  8dc536b, 74a9a36   sign-off      +27.1      0.00        +10.7 FF  0         0      \-           `015_release_1_1`_ [18]_
77   shendi_csu   8dc536b, 74a9a36   sign-off      +14.1      0.00        +10.6 FF  0         0      \-           `015_release_1_1`_ [9]_
78   both         8dc536b, ad90b1e   sign-off      +14.6      0.00        +8.5 FF   0         0      \-           `015_release_1_1`_ [19]_
79   both         8dc536b, fd4b418   sign-off      +14.2      0.00        +8.9 FF   0         0      \-           `015_release_1_1`_ [19]_
80   both         8dc536b, 95bdb28   make signoff  +14.2      0.00        +9.2 FF   0         0      \-           `015_release_1_1`_ [10]_
81   both         8dc536b, 95bdb28   release       +14.2      0.00        +9.2 FF   0         0      \-           `015_release_1_1`_ [20]_
82   both         8dc536b, 0404fc7   route         \-         \-          \-        \-        0      \-           `016_release_1_2`_ [21]_
83   csu_channel  a520a53, fea4805   patch         +13.8      0.00        +28.7     \-        0      7,904        `016_release_1_2`_ [22]_
84   csu_channel  a520a53, fea4805   sign-off      +19.4      0.00        +11.5 FF  \-        0      7,904        `016_release_1_2`_ [23]_
85   shendi_csu   a520a53, fea4805   sign-off      +14.2      0.00        +9.2 FF   \-        0      \-           `016_release_1_2`_ [24]_
86   both         a520a53, d9b016d   make signoff  +14.2      0.00        +9.2 FF   \-        0      \-           `016_release_1_2`_ [25]_
87   both         a520a53, d9b016d   release       +14.2      0.00        +9.2 FF   \-        0      \-           `016_release_1_2`_ [26]_
88   both         a520a53, a645f87   make signoff  +14.2      0.00        +9.2 FF   \-        0      \-           `016_release_1_2`_ [27]_
89   csu_channel  a520a53, a645f87+  sign-off      +19.4      0.00        +11.8 FF  \-        0      7,904        `016_release_1_2`_ [28]_
90   both         a520a53, 2a55de9   make signoff  +14.2      0.00        +9.2 FF   \-        0      \-           `016_release_1_2`_ [29]_
91   both         a520a53, 2a55de9   release       +14.2      0.00        +9.2 FF   \-        0      \-           `016_release_1_2`_ [30]_
92   csu_channel  a520a53, 2a55de9+  swap          +6.0       0.00        +11.2 FF  \-        \-     7,904        `017_release_1_3_swap_trial`_ [31]_
93   csu_channel  a520a53, 2a55de9+  sign-off      \-         \-          \-        \-        0      7,904        `017_release_1_3_swap_trial`_ [32]_
94   both         a520a53, 45bf7d8   make signoff  +14.2      0.00        +9.2 FF   \-        0      \-           `018_release_1_3`_ [33]_
95   csu_channel  a520a53, 45bf7d8+  swap          +6.0       0.00        +11.8 FF  \-        0      7,904        `018_release_1_3`_ [34]_
96   shendi_csu   a520a53, 45bf7d8+  swap          +6.1       0.00        +9.2 FF   \-        0      \-           `018_release_1_3`_ [35]_
97   both         a520a53, 5a340c8+  swap          +6.0       0.00        +9.1 FF   \-        \-     \-           `018_release_1_3`_ [36]_
98   both         a520a53, 5f68bd4   make signoff  +6.0       0.00        +9.2 FF   \-        0      \-           `018_release_1_3`_ [37]_
99   both         a520a53, 5f68bd4   release       +6.0       0.00        +9.2 FF   \-        0      \-           `018_release_1_3`_ [38]_
100  both         a520a53, 27b606e   CI            \-         \-          \-        \-        \-     \-           `018_release_1_3`_ [39]_
101  both         a520a53, 5316160   CI            \-         \-          \-        \-        \-     \-           `018_release_1_3`_ [40]_
102  both         a520a53, 5937cf7   make signoff  +6.0       0.00        +9.2 FF   \-        0      \-           `019_early_checks_and_clock_layers`_ [41]_
103  both         a520a53, 60049c1   CI            \-         \-          \-        \-        \-     \-           `019_early_checks_and_clock_layers`_ [42]_
104  both         a520a53, d08e254   CI            \-         \-          \-        \-        \-     \-           `019_early_checks_and_clock_layers`_ [43]_
105  both         a520a53, 15d9f83   make signoff  +6.0       0.00        +9.2 FF   \-        0      \-           `019_early_checks_and_clock_layers`_ [44]_
106  both         a520a53, 005620c   CI            \-         \-          \-        \-        \-     \-           `019_early_checks_and_clock_layers`_ [45]_
===  ===========  =================  ============  =========  ==========  ========  ========  =====  ===========  ==========================

.. [1] synthesized cell area, SRAMs included
.. [2] the strip's cells; the partitions were a provisional abstract
.. [3] the strip's cells; the partitions are their placement views (LANES = 2)
.. [4] the reports of this run timed the layout without wires (see the record)
.. [5] the strip's cell area; the partitions are their routed views
.. [6] hold in shift mode, from scan_in[24]; setup and hold in func met
.. [7] func setup from scan_in into the partitions with the scan ports' false paths taken out; stopped there
.. [8] sign-off's slack and electrical checks alone (run 27: and equiv; run 28: and ir, routing); area from the final report, SRAMs left out
.. [9] sign-off's slack and electrical checks of the top alone, on the partition's view of that run
.. [10] the whole sign-off of both levels from a clean checkout; the top's setup and hold of the top level
.. [11] the flow's own figures after routing, flow mode (its worst path is the scan_en path that sign-off holds constant); not signed off
.. [12] both levels laid out from a clean clone; sign-off's slack and electrical checks of each, the top's figures given (the partition: +23.5 ps and +12.6 ps FF)
.. [13] ``signoff run --release`` of both levels on the tree of run 50
.. [14] ``signoff run --release`` of both levels on the tree of run 56
.. [15] trials of the partition's trunk against the clock transition limit; sign-off's slack and electrical checks and ``make check-clock-transition`` on their parasitics, not adopted
.. [16] electrical failed at SS, two pins of one net at 71.6 and 71.0 ps against 70
.. [17] trials of the partition's trunk from release 1.0's placement; sign-off's slack and electrical checks, ``make check-clock-transition`` on their parasitics; run 75 adopted
.. [18] the whole sign-off of the partition with spares, from release 1.0's stitched placement on four threads: SIGNOFF PASS
.. [19] the partition with spares and the trunk relay, sign-off's slack and electrical checks, its views; the top on them; the top's figures given, and the own flat, clock insertion and transition checks
.. [20] ``signoff run --release`` of both levels on the tree of run 80
.. [21] ``make base``: release 1.1 rebuilt from its commit at both levels, DEF and GDS digests equal to release 1.1's own build
.. [22] the metal-only patch on run 82's partition, routing and plan trials; the flow's own figures at SS on its extraction, the kept plan given
.. [23] the whole sign-off of the patched partition in the working tree: SIGNOFF PASS, frozen included
.. [24] the whole sign-off of the top (release 1.1's) on run 84's views: every check passed but frozen, which refused a start equal to the final layout
.. [25] ``make signoff`` on a clean checkout: partition SIGNOFF PASS, top SIGNOFF OPEN on the frozen row of signoff/pending; the top's setup and hold given (the partition: +19.4 ps and +11.5 ps FF)
.. [26] ``signoff run --release`` of both levels on the tree of run 86
.. [27] ``make signoff`` on a clean checkout on a replaced machine: release 1.1's digests and every figure and verdict of run 86 again
.. [28] held routing of the patch, its first layout, in the working tree on a645f87 with the uncommitted scripts that became 2a55de9: trials against the slew limit, then the whole sign-off of the partition, SIGNOFF PASS, frozen holding V3 and above
.. [29] ``make signoff`` on a clean checkout of the held routing: partition SIGNOFF PASS, top SIGNOFF OPEN on the frozen row of signoff/pending; the top's setup and hold given (the partition: +19.4 ps and +11.8 ps FF)
.. [30] ``signoff run --release`` of both levels on the tree of run 90
.. [31] threshold swaps on run 90's routed partition in the working tree, three tries; the layout tool's setup at SS and hold at FF on sign-off's extraction
.. [32] sign-off's frozen, drc and lvs checks alone on try 3 of run 92, and the GDS layer comparison; the slow-corner checks could not run, the kit's SS Liberty of the LVT AO cells being lost
.. [33] ``make signoff`` on a clean clone on a replaced machine: every verdict and figure of run 90 again; the start of runs 95 to 97
.. [34] the partition's swap in the working tree (try 3 of run 92 again) and its whole sign-off: every check passed but the record row; setup and hold of sign-off
.. [35] the top's swap in the working tree, four tries (flow mode; functional mode with port paths kept; port paths down to 10 ps; untimed cells kept and the partition's views from sign-off's extraction); sign-off's figures of the last, which failed only levels and record
.. [36] flat timing of both swapped levels, the partition swapped again with 62 cells kept, sign-off's layout checks, the top swapped on its views; flat timing's figures; the fault cases of the twin, GDS and leakage checks
.. [37] ``make signoff`` on a clean checkout: release 1.2 as in run 90, then release 1.3: both levels SIGNOFF PASS, own checks, scan shift, leakage table and hand-off; the top's setup and hold given (the partition: +6.0 ps and +11.8 ps FF); the steps after sign-off ran the swap again with the same DEFs
.. [38] ``signoff run --release`` of both release 1.3 configurations on the tree of run 98, from the working tree with its build
.. [39] ``.ci/run`` on a clean clone: 32 steps passed in 59 minutes, beside run 98
.. [40] ``.ci/run`` on a clean clone with d760b50's chain: 32 steps passed in 49 minutes
.. [41] ``make signoff`` on a clean clone on a new machine: every verdict and figure of run 98, with d760b50's chain whole; its final databases give the clock-routing report without the allowance (15.1 and 60.1 um of trunk wire off the trunk layers)
.. [42] ``.ci/run`` on a clean clone: the partition's early sign-off failed, since the grade set-up that the SDC sources was not built yet; stopped at the partition's layout step
.. [43] ``.ci/run`` on a clean clone: 34 steps passed in 62 minutes beside run 102, both early sign-off runs among them
.. [44] ``make signoff`` on a clean clone with the clock-routing check held to the requirement: every verdict and figure of run 102, and both levels' clock-routing check FAIL and OPEN on the row of signoff/pending, in 87 minutes
.. [45] ``.ci/run`` on a clean clone of the tree with the clock-routing check held to the requirement: 34 steps passed in 64 minutes alone

.. _001_channel_first_place: 001_channel_first_place.rst
.. _002_lanes_choice: 002_lanes_choice.rst
.. _003_top_first_place: 003_top_first_place.rst
.. _004_top_place: 004_top_place.rst
.. _005_channel_routed: 005_channel_routed.rst
.. _006_top_routed: 006_top_routed.rst
.. _007_channel_clock_tree: 007_channel_clock_tree.rst
.. _008_top_clock_tree: 008_top_clock_tree.rst
.. _009_top_trunk_window: 009_top_trunk_window.rst
.. _010_fit_limit_and_subtrees: 010_fit_limit_and_subtrees.rst
.. _011_partition_cells: 011_partition_cells.rst
.. _012_hold_padding: 012_hold_padding.rst
.. _013_dac_correlation: 013_dac_correlation.rst
.. _014_top_cells: 014_top_cells.rst
.. _015_release_1_1: 015_release_1_1.rst
.. _016_release_1_2: 016_release_1_2.rst
.. _017_release_1_3_swap_trial: 017_release_1_3_swap_trial.rst
.. _018_release_1_3: 018_release_1_3.rst
.. _019_early_checks_and_clock_layers: 019_early_checks_and_clock_layers.rst
