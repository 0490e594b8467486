Runs
====

Each run that decided something has a record beside this file. WNS is the
worst setup slack and hold the worst hold slack over both corners and both
modes, in ps, so a positive WNS means setup is met. Setup is worst at SS and
hold at FF. Figures after routing come from sign-off where it
ran, and otherwise from the flow's own extraction. Overflow is that of the
final global route, and the DRC count is the router's checker and then the
kit's deck. Area is the standard-cell area without fill, taps and decaps. From run 19 on, one layout of each
level serves two speed grades, and each level's row at grade 1 is followed by
its grade 2 configuration's on the same layout.

===  ========================  =========  ===  ====  ========  =======  =========
Run  Stage reached             WNS        TNS  Hold  Overflow  DRC      Area um2
===  ========================  =========  ===  ====  ========  =======  =========
01   synthesis (sdd_lane)      n/a        n/a  n/a   n/a       n/a      3,689
02   GDS (sdd_lane)            +50.0      0    10.2  0         0 / 0    4,108.1
03   GDS after ECO (sdd_lane)  +50.0      0    15.6  0         0 / 0    4,112.2
04   sign-off (sdd_lane)       +50.0      0    15.6  0         0 / 0    4,112.2
05   placement (sdd_top)       +147.6     0    n/a   0         n/a      3,086.8
06   GDS (sdd_top)             +209.1     0    14.2  0         0 / n/a  3,485.7
07   sign-off PASS (sdd_lane)  +50.0      0    15.6  0         0 / 0    4,112.2
08   sign-off (sdd_top)        +216.1     0    12.8  0         0 / 0    3,485.7
09   GDS (sdd_top)             +220.9     0    15.3  0         0 / n/a  3,500.7
10   mutants (sdd_top)         n/a        n/a  n/a   n/a       n/a      n/a
11   sign-off PASS (sdd_lane)  +50.0      0    15.6  0         0 / 0    4,112.2
11   sign-off PASS (sdd_top)   +229.9     0    15.1  0         0 / 0    3,500.7
12   sign-off PASS (sdd_lane)  +50.0      0    15.6  0         0 / 0    4,112.2
12   sign-off PASS (sdd_top)   +229.9     0    15.1  0         0 / 0    3,500.7
13   GDS (sdd_top_eco1)        +215.3     0    15.1  0         0 / n/a  3,541.6
14   sign-off PASS (sdd_lane)  +50.0      0    15.6  0         0 / 0    4,112.2
14   sign-off PASS (sdd_top)   +229.9     0    15.1  0         0 / 0    3,500.7
14   sign-off PASS (ECO 1)     +215.3     0    15.1  0         0 / 0    3,541.6
15   sign-off (sdd_top)        +43.8      0    15.9  0         0 / 0    3,304.8
16   sign-off PASS (sdd_lane)  +50.0      0    15.6  0         0 / 0    4,112.2
16   sign-off PASS (sdd_top)   +43.8      0    15.9  0         0 / 0    3,304.8
17   sign-off PASS (sdd_lane)  +50.0      0    15.6  0         0 / 0    4,112.2
17   sign-off PASS (sdd_top)   +64.7      0    16.0  0         0 / 0    3,308.3
18   sign-off PASS (sdd_lane)  +50.0      0    15.6  0         0 / 0    4,112.2
18   sign-off PASS (sdd_top)   +64.7      0    16.0  0         0 / 0    3,308.3
18   sign-off PASS (ECO 2)     +64.7      0    16.0  0         0 / 0    3,308.3
19   sign-off PASS (sdd_lane)  +100.7     0    11.9  0         0 / 0    4,090.4
19   sign-off PASS (grade 2)   +42.7      0    11.9  0         0 / 0    4,090.4
19   sign-off PASS (sdd_top)   +116.3     0    12.3  0         0 / 0    3,284.9
19   sign-off PASS (grade 2)   +64.3      0    12.3  0         0 / 0    3,284.9
20   sign-off PASS (sdd_lane)  +100.7     0    11.9  0         0 / 0    4,090.4
20   sign-off PASS (grade 2)   +42.7      0    11.9  0         0 / 0    4,090.4
20   sign-off PASS (sdd_top)   +78.7      0    12.0  0         0 / 0    3,283.8
20   sign-off PASS (grade 2)   +26.7      0    12.0  0         0 / 0    3,283.8
21   release PASS (sdd_lane)   +100.7     0    11.9  0         0 / 0    4,090.4
21   release PASS (grade 2)    +42.7      0    11.9  0         0 / 0    4,090.4
21   release PASS (sdd_top)    +78.7      0    12.0  0         0 / 0    3,283.8
21   release PASS (grade 2)    +26.7      0    12.0  0         0 / 0    3,283.8
22   sign-off (sdd_top)        +78.9      0    10.0  0         0 / 0    3,382.2
22   sign-off (grade 2)        +26.9      0    10.0  0         0 / 0    3,382.2
22   release PASS (sdd_lane)   +100.7     0    11.9  0         0 / 0    4,090.4
22   release PASS (grade 2)    +42.7      0    11.9  0         0 / 0    4,090.4
22   release PASS (sdd_top)    +78.9      0    10.0  0         0 / 0    3,382.2
22   release PASS (grade 2)    +26.9      0    10.0  0         0 / 0    3,382.2
23   sign-off (sdd_top)        +71.4      0    9.5   0         0 / 0    3,453.1
23   sign-off (grade 2)        +19.4      0    9.5   0         0 / 0    3,453.1
23   release PASS (sdd_lane)   +100.7     0    11.9  0         0 / 0    4,090.4
23   release PASS (grade 2)    +42.7      0    11.9  0         0 / 0    4,090.4
23   release PASS (sdd_top)    +71.4      0    9.5   0         0 / 0    3,453.1
23   release PASS (grade 2)    +19.4      0    9.5   0         0 / 0    3,453.1
24   bank stage (sdd_top)      +13.9      0    12.8  0         0 / n/a  n/a
24   bank stage (sdd_top)      +12.0      0    13.1  0         0 / n/a  n/a
24   bank stage (sdd_top)      +11.6      0    12.7  0         0 / n/a  n/a
24   routing (sdd_top)         n/a        n/a  n/a   0         30 / -   n/a
24   release PASS (sdd_lane)   +100.7     0    11.9  0         0 / 0    4,090.4
24   release PASS (grade 2)    +42.7      0    11.9  0         0 / 0    4,090.4
24   release PASS (sdd_top)    +74.6      0    12.0  0         0 / 0    3,489.1
24   release PASS (grade 2)    +22.6      0    12.0  0         0 / 0    3,489.1
===  ========================  =========  ===  ====  ========  =======  =========
