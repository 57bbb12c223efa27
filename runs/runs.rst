============
Run table
============

Each run that decided something is listed below, with the stage it reached
and its main figures at the slow corner. A record of each stands beside this
file.

=====  ===================  =============  ================  ======  ======  ======  ========  =====  ==========  ===============================
Run    Level                Commit         Stage reached     WNS     TNS     Hold    Overflow  DRC    Area (um2)  Record
=====  ===================  =============  ================  ======  ======  ======  ========  =====  ==========  ===============================
1      sic_stage            f54eb24        synthesis         -0.57   -3.00   -       -         -      766,465     first_synthesis.rst
2      sic_stage            2718663        placement         +1.135  0.000   -       0         -      857,383     placement.rst
2      monowai_sic          2718663        placement         +0.452  0.000   -       0         -      364,473     placement.rst
3      sic_stage            d2eefbc        sign-off          +0.484  0.000   +0.021  54        0      890,909     first_signoff.rst
3      monowai_sic          d2eefbc        sign-off          -0.061  -0.200  +0.083  1         0      -           first_signoff.rst
4      sic_stage            3d05900        gatesim           -       -       -       -         -      -           gatesim_reset.rst
5      sic_stage            d2eefbc        sign-off PASS     +0.484  0.000   +0.021  54        0      892,809     partition_signoff.rst
6      monowai_sic          599bd5b        slack, ir         +0.026  0.000   +0.054  0         -      -           top_closure.rst
7      monowai_sic          a29f3de        routing (trial)   +0.102  0.000   +0.098  0         0      -           clock_trunk.rst
8      sic_stage            0f9894d        sign-off PASS     +0.484  0.000   +0.021  54        0      892,809     level_signoff.rst
9      monowai_sic          0f9894d        sign-off OPEN     +0.026  0.000   +0.054  0         0      -           level_signoff.rst
10     both, flat           0f9894d        own checks        +0.053  0.000   +0.021  -         -      -           own_checks.rst
11     both                 9d5cc69        make signoff      +0.026  0.000   +0.021  0         0      -           make_signoff.rst
12     sic_stage            d191518        slack, clocks     +0.481  0.000   +0.101  54        -      -           flow_signoff.rst
12     monowai_sic          d191518        slack, clocks     +0.097  0.000   +0.149  -         -      -           flow_signoff.rst
13     both, hand-off       4a79392        hand-off views    -       -       -       -         -      -           handoff.rst
14     sic_stage            6e7feb5        routing           +0.534  0.000   +0.100  0         0      -           partition_overflow.rst
15     monowai_sic          78c0a07        routing (trial)   +0.000  0.000   +0.123  -         0      -           clock_trunk.rst
16     monowai_sic          0f9894d        hold cell report  -       -       -       -         -      -           hold_cells.rst
17     both                 56fca63        metal density     -       -       -       -         -      -           density.rst
18     monowai_sic          05dee3a        mutants           -       -       -       -         -      -           mutants.rst
19     sic_stage            d191518        sign-off PASS     +0.481  0.000   +0.101  54        0      592,755     flow_signoff.rst
20     sic_stage            bcb1d35        sign-off PASS     +0.534  0.000   +0.100  0         0      596,794     closure_signoff.rst
21     monowai_sic          7097899        sign-off OPEN     +0.214  0.000   +0.114  1         0      424,459     closure_signoff.rst
22     both                 ca8e23a        make signoff      +0.214  0.000   +0.100  0         0      -           closure_signoff.rst
23     sic_stage            ca8e23a        release PASS      +0.534  0.000   +0.100  0         0      596,794     closure_signoff.rst
24     monowai_sic          ca8e23a        release FAIL      +0.214  0.000   +0.114  1         0      424,459     closure_signoff.rst
25     both                 8bc31c1        make signoff      +0.214  0.000   +0.100  0         0      -           closure_signoff.rst
26     sic_stage            f6aee35        release PASS      +0.534  0.000   +0.100  0         0      596,794     closure_signoff.rst
27     monowai_sic          f6aee35        release FAIL      +0.214  0.000   +0.114  1         0      424,459     closure_signoff.rst
28     sic_stage            7751ebc        routing (flow)    +1.163  0.000   +0.098  0         0      586,541     partition_budgets.rst
28     monowai_sic          7751ebc        routing (flow)    +0.707  0.000   +0.131  0         0      427,861     partition_budgets.rst
29     sic_stage            1e681c4        sign-off PASS     +1.164  0.000   +0.098  0         0      586,540     partition_budgets.rst
30     monowai_sic          576dbfa        sign-off FAIL     +0.707  0.000   +0.131  0         0      427,926     partition_budgets.rst
31     monowai_sic          81b0c26        sign-off OPEN     +0.711  0.000   +0.131  0         0      427,550     partition_budgets.rst
32     both                 51dcfce        make signoff      +0.711  0.000   +0.098  0         0      -           partition_budgets.rst
33     sic_stage            51dcfce        release PASS      +1.164  0.000   +0.098  0         0      586,540     partition_budgets.rst
34     monowai_sic          51dcfce        release FAIL      +0.711  0.000   +0.131  0         0      427,550     partition_budgets.rst
35     monowai_sic          3badb6d        mutants           -       -       -       -         -      -           mutants.rst
36     monowai_sic          26249d3        slack, clocks     +0.680  0.000   +0.049  0         0      -           hold_repair.rst
37     monowai_sic          a35bc13        sign-off OPEN     +0.680  0.000   +0.049  0         0      417,346     hold_repair.rst
38     monowai_sic          a35bc13        hold cell report  -       -       -       -         -      -           hold_repair.rst
39     monowai_sic          a341c78        sign-off OPEN     +0.452  0.000   +0.049  0         0      408,895     hold_repair.rst
40     monowai_sic          a341c78        hold cell report  -       -       -       -         -      -           hold_repair.rst
41     both                 6c0ad95        make signoff      +0.452  0.000   +0.049  0         0      -           hold_repair.rst
42     monowai_sic          6c0ad95        release FAIL      +0.452  0.000   +0.049  0         0      408,895     hold_repair.rst
43     sic_stage            9510288        sign-off PASS     +1.226  0.000   +0.092  0         0      588,228     fill_and_spares.rst
44     monowai_sic          9510288        drc, lvs, route   -       -       -       0         error  -           fill_and_spares.rst
45     monowai_sic          9510288        power, ir         -       -       -       -         -      421,095     fill_and_spares.rst
46     both                 ec5f3da        make signoff      +0.297  0.000   +0.054  0         0      421,095     fill_and_spares.rst
47     sic_stage            ec5f3da        release PASS      +1.226  0.000   +0.092  0         0      588,228     fill_and_spares.rst
48     monowai_sic          ec5f3da        release FAIL      +0.297  0.000   +0.054  0         0      421,095     fill_and_spares.rst
49     both                 ae143e8        rebuild of 1.3    +0.297  0.000   +0.054  0         0      421,095     metal_eco.rst
50     monowai_sic_eco      2b86a74        logic, timing     +0.297  0.000   +0.054  0         0      421,095     metal_eco.rst
51     monowai_sic_eco      306530f        frozen, timing    +0.297  0.000   +0.054  0         0      421,095     metal_eco.rst
52     monowai_sic          a8fc7d1        mutants           -       -       -       -         -      -           metal_eco.rst
53     monowai_sic_eco      5f267e0        drc, lvs          -       -       -       -         0      421,095     metal_eco.rst
54     monowai_sic_eco      f5f7189        function          -       -       -       -         -      -           metal_eco.rst
55     monowai_sic_eco      152839d        function          -       -       -       -         -      -           metal_eco.rst
56     sic_stage            cedb0b4        sign-off PASS     +1.226  0.000   +0.092  0         0      588,228     metal_eco.rst
56     monowai_sic          cedb0b4        sign-off OPEN     +0.297  0.000   +0.054  0         0      421,095     metal_eco.rst
56     monowai_sic_eco      f214882        sign-off OPEN     +0.297  0.000   +0.054  0         0      421,095     metal_eco.rst
57     sic_stage            09d6faf        sign-off PASS     +1.226  0.000   +0.092  0         0      588,228     metal_eco.rst
57     monowai_sic          09d6faf        sign-off OPEN     +0.297  0.000   +0.054  0         0      421,095     metal_eco.rst
57     monowai_sic_eco      09d6faf        sign-off OPEN     +0.297  0.000   +0.054  0         0      421,095     metal_eco.rst
58     sic_stage            09d6faf        release PASS      +1.226  0.000   +0.092  0         0      588,228     metal_eco.rst
59     monowai_sic_eco      09d6faf        release FAIL      +0.297  0.000   +0.054  0         0      421,095     metal_eco.rst
60     sic_stage            1ca802d        hand-off          -       -       -       -         -      -           release_2_0.rst
60     monowai_sic          1ca802d        hand-off          -       -       -       -         -      -           release_2_0.rst
61     monowai_sic_eco      3c18f62        hand-off          -       -       -       -         -      -           release_2_0.rst
62     both                 8e577fe        function          -       -       -       -         -      -           release_2_0.rst
63     sic_stage            ab317aa        power             +1.247  0.000   +0.063  -         0      574,684     release_2_0.rst
64     sic_stage            0acdc20        power             -       -       -       -         0      568,172     release_2_0.rst
65     sic_stage            0acdc20        routing           +1.245  0.000   +0.026  181       0      566,519     release_2_0.rst
66     sic_stage            e820551        power             +1.291  0.000   +0.040  121       0      569,290     release_2_0.rst
67     monowai_sic          e820551        flat timing       +0.469  0.000   +0.069  0         0      423,935     release_2_0.rst
68     sic_stage            557e60b        hand-off          -       -       -       121       0      569,290     release_2_0.rst
68     monowai_sic          557e60b        hand-off          -       -       -       0         0      423,935     release_2_0.rst
69     sic_stage            d32b4be        sign-off PASS     +1.292  0.000   +0.092  121       0      569,290     release_2_0.rst
69     monowai_sic          d32b4be        sign-off OPEN     +0.465  0.000   +0.029  0         0      423,989     release_2_0.rst
70     monowai_sic          042b1c6        sign-off OPEN     +0.465  0.000   +0.058  0         0      424,466     release_2_0.rst
71     sic_stage            042b1c6        release PASS      +1.292  0.000   +0.092  121       0      569,290     release_2_0.rst
72     sic_stage            756f5ad        hand-off          +1.291  0.000   +0.092  121       0      569,290     repairs_2_1.rst
72     monowai_sic          756f5ad        hand-off          +0.463  0.000   +0.058  0         0      -           repairs_2_1.rst
73     sic_stage            8b71156        hand-off          +1.214  0.000   +0.087  18        0      563,404     repairs_2_1.rst
73     monowai_sic          8b71156        placement         -       -       -       -         -      -           repairs_2_1.rst
74     monowai_sic          d568672        hand-off          -5.837  -       +0.074  -         -      -           repairs_2_1.rst
75     monowai_sic          3dcee6d        crossings         +0.272  0.000   +0.082  -         -      -           repairs_2_1.rst
76     sic_stage            3dcee6d        sign-off (part)   +1.214  0.000   +0.087  18        -      563,404     repairs_2_1.rst
77     sic_stage            2541c5e        sign-off PASS     +1.214  0.000   +0.087  18        0      563,404     repairs_2_1.rst
77     monowai_sic          2541c5e        electrical FAIL   -       -       -       0         -      -           repairs_2_1.rst
78     monowai_sic          3332cab        slack, clocks     +0.325  0.000   +0.075  -         -      -           repairs_2_1.rst
79     sic_stage            e9dd81f        sign-off PASS     +1.214  0.000   +0.087  18        0      563,404     repairs_2_1.rst
79     monowai_sic          e9dd81f        sign-off OPEN     +0.325  0.000   +0.075  0         0      425,790     repairs_2_1.rst
80     monowai_sic          8cedd1c        PLL keep-out      +0.644  0.000   +0.083  -         -      -           repairs_2_1.rst
82     monowai_sic          75f364e        four-state        +0.024  0.000   +0.074  3         -      -           repairs_2_1.rst
83     both                 9ce19e1        stopped           -       -       -       -         -      -           repairs_2_1.rst
84     sic_stage            03a0fa8        sign-off (part)   +1.214  0.000   +0.087  18        -      563,404     repairs_2_1.rst
85     monowai_sic          e5c9bff        hand-off          +0.168  0.000   +0.076  2         -      -           repairs_2_1.rst
86     sic_stage            196eb23        sign-off PASS     +1.214  0.000   +0.087  18        0      563,404     repairs_2_1.rst
86     monowai_sic          196eb23        sign-off OPEN     +0.170  0.000   +0.076  2         0      429,142     repairs_2_1.rst
87     both                 4696df3        hand-off          +0.168  0.000   +0.076  -         -      -           repairs_2_1.rst
88     monowai_sic          405c4f4        reset crossings   -       -       -       -         -      -           repairs_2_2.rst
89     monowai_sic          -              placement         -       -       -       -         -      -           repairs_2_2.rst
90     monowai_sic          -              hand-off          +0.301  0.000   +0.066  -         -      -           repairs_2_2.rst
91     monowai_sic          -              hand-off          -0.396  -       +0.073  -         -      -           repairs_2_2.rst
92     monowai_sic          -              hand-off          -0.331  -       +0.060  -         -      -           repairs_2_2.rst
93     monowai_sic          08a44b9        hand-off          +0.334  0.000   +0.073  0         -      -           repairs_2_2.rst
94     monowai_sic          63233c0        bench             -       -       -       -         -      -           repairs_2_2.rst
95     sic_stage            4e16d27        sign-off PASS     +1.214  0.000   +0.087  18        0      563,404     repairs_2_2.rst
95     monowai_sic          4e16d27        sign-off OPEN     +0.336  0.000   +0.073  0         0      428,971     repairs_2_2.rst
96     monowai_sic          0d5d25b        mutants           -       -       -       -         -      -           corrections_2_2.rst
97     both                 1266ed9        bench, coverage   -       -       -       -         -      -           bench_reset_timing.rst
98     sic_stage            561d04f        sign-off PASS     +1.214  0.000   +0.087  18        0      563,404     corrections_2_2.rst
98     monowai_sic          561d04f        sign-off OPEN     +0.336  0.000   +0.073  0         0      428,971     corrections_2_2.rst
=====  ===================  =============  ================  ======  ======  ======  ========  =====  ==========  ===============================
