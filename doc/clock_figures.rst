.. Written by scripts/clock_tables.py from the reports of make check-clock (make check-clock on the final layouts of commit 685506b).
.. Edit the generator or run it again, not this file.

Clock figures
=============

Late arrivals in ps from the engine's ``core_clk`` pin, from make check-clock on the final layouts of commit 685506b.

Budget at SS, functional mode
-----------------------------

================================= ========================= ================================== ======
segment                           target                    measured                           result
================================= ========================= ================================== ======
port to slice clock pins          250 ps, matched within 10 249.1 to 252.3, matched within 3.2 met
u_slice0 clock pin to its flops   260 +/- 15 ps             250.3 to 268.8                     met
u_slice1 clock pin to its flops   260 +/- 15 ps             250.3 to 268.7                     met
u_slice2 clock pin to its flops   260 +/- 15 ps             246.4 to 264.8                     met
u_slice3 clock pin to its flops   260 +/- 15 ps             247.2 to 265.7                     met
port to top flops                 510 +/- 20 ps             496.1 to 520.2                     met
mqe_top SRAMs before its flops    40 to 50 ps               46.4 to 46.8                       met
mqe_top SRAMs among themselves    within 10 ps              within 0.3                         met
u_slice0 SRAMs before its flops   40 to 50 ps               42.0 to 47.7                       met
u_slice0 SRAMs among themselves   within 10 ps              within 5.7                         met
u_slice1 SRAMs before its flops   40 to 50 ps               42.0 to 47.7                       met
u_slice1 SRAMs among themselves   within 10 ps              within 5.7                         met
u_slice2 SRAMs before its flops   40 to 50 ps               42.1 to 47.8                       met
u_slice2 SRAMs among themselves   within 10 ps              within 5.7                         met
u_slice3 SRAMs before its flops   40 to 50 ps               42.1 to 47.8                       met
u_slice3 SRAMs among themselves   within 10 ps              within 5.7                         met
all SRAMs, both levels            within 10 ps              within 12.9                        MISS
largest insertion delay, any sink at most 595.0 ps          521.0 ps                           met
spread of all sinks, both levels  at most 100.0 ps          65.3 ps                            met
================================= ========================= ================================== ======

Window between the levels
-------------------------

The top's flops, and on ``ring_clk`` the other slices' flops as well, must be clocked from 40 ps before to 60 ps after the mean of each slice's own flops. Arrivals are taken midway between early and late, in ps.

============== ======== ======== ===== ======= =========== =========== ========= =============== ============== ======
run            clock    instance flops mean ps other flops earliest ps latest ps early margin ps late margin ps result
============== ======== ======== ===== ======= =========== =========== ========= =============== ============== ======
SS, functional core_clk u_slice0 3550  478.1   4853        462.7       485.3     24.6            52.8           met
SS, functional core_clk u_slice1 3550  476.3   4853        462.7       485.3     26.5            51.0           met
SS, functional core_clk u_slice2 3550  470.9   4853        462.7       485.3     31.8            45.6           met
SS, functional core_clk u_slice3 3550  472.7   4853        462.7       485.3     30.0            47.4           met
SS, functional ring_clk u_slice0 365   333.2   1460        299.5       342.7     6.3             50.6           met
SS, functional ring_clk u_slice1 365   333.4   1460        299.5       342.5     6.1             50.8           met
SS, functional ring_clk u_slice2 365   303.7   1460        305.5       342.7     41.8            21.0           met
SS, functional ring_clk u_slice3 365   326.8   1460        299.5       342.7     12.7            44.1           met
FF, functional core_clk u_slice0 3550  280.2   4853        272.0       307.1     31.9            33.1           met
FF, functional core_clk u_slice1 3550  278.7   4853        272.0       307.1     33.4            31.6           met
FF, functional core_clk u_slice2 3550  276.4   4853        272.0       307.1     35.6            29.3           met
FF, functional core_clk u_slice3 3550  272.6   4853        272.0       307.1     39.5            25.5           met
FF, functional ring_clk u_slice0 365   226.6   1460        196.6       233.3     10.1            53.2           met
FF, functional ring_clk u_slice1 365   226.7   1460        196.6       233.2     10.0            53.5           met
FF, functional ring_clk u_slice2 365   200.0   1460        200.1       233.3     40.1            26.6           met
FF, functional ring_clk u_slice3 365   219.9   1460        196.6       233.3     16.7            46.6           met
SS, shift      core_clk u_slice0 3550  478.1   4853        462.7       485.3     24.6            52.8           met
SS, shift      core_clk u_slice1 3550  476.3   4853        462.7       485.3     26.5            51.0           met
SS, shift      core_clk u_slice2 3550  470.9   4853        462.7       485.3     31.8            45.6           met
SS, shift      core_clk u_slice3 3550  472.7   4853        462.7       485.3     30.0            47.4           met
SS, shift      ring_clk u_slice0 365   333.2   1460        299.5       342.7     6.3             50.6           met
SS, shift      ring_clk u_slice1 365   333.4   1460        299.5       342.5     6.1             50.8           met
SS, shift      ring_clk u_slice2 365   303.7   1460        305.5       342.7     41.8            21.0           met
SS, shift      ring_clk u_slice3 365   326.8   1460        299.5       342.7     12.7            44.1           met
FF, shift      core_clk u_slice0 3550  280.2   4853        272.0       307.1     31.9            33.1           met
FF, shift      core_clk u_slice1 3550  278.7   4853        272.0       307.1     33.4            31.6           met
FF, shift      core_clk u_slice2 3550  276.4   4853        272.0       307.1     35.6            29.3           met
FF, shift      core_clk u_slice3 3550  272.6   4853        272.0       307.1     39.5            25.5           met
FF, shift      ring_clk u_slice0 365   226.6   1460        196.6       233.3     10.1            53.2           met
FF, shift      ring_clk u_slice1 365   226.7   1460        196.6       233.2     10.0            53.5           met
FF, shift      ring_clk u_slice2 365   200.0   1460        200.1       233.3     40.1            26.6           met
FF, shift      ring_clk u_slice3 365   219.9   1460        196.6       233.3     16.7            46.6           met
============== ======== ======== ===== ======= =========== =========== ========= =============== ============== ======

Insertion at SS, functional mode
--------------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     252.3        3556  462.9    521.0   58.2
u_slice0 flops                      3550  502.6    521.0   18.4
u_slice0 quote macros               4     462.9    466.6   3.7
u_slice0 series macros              2     466.0    468.6   2.6
u_slice1 all sinks     250.3        3556  460.9    519.0   58.2
u_slice1 flops                      3550  500.6    519.0   18.4
u_slice1 quote macros               4     460.9    464.6   3.7
u_slice1 series macros              2     464.1    466.6   2.6
u_slice2 all sinks     249.1        3556  455.8    513.9   58.2
u_slice2 flops                      3550  495.5    513.9   18.4
u_slice2 quote macros               4     455.8    461.2   5.4
u_slice2 series macros              2     460.6    461.5   0.9
u_slice3 all sinks     250.3        3556  457.7    515.9   58.2
u_slice3 flops                      3550  497.5    515.9   18.4
u_slice3 quote macros               4     457.7    463.0   5.2
u_slice3 series macros              2     462.4    463.5   1.1
mqe_top flops                       4853  496.1    520.2   24.1
mqe_top session macros              2     463.1    463.4   0.3
mqe_top class table                 1     463.4    463.4   0.0
====================== ============ ===== ======== ======= =======

Insertion at FF, functional mode
--------------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     146.5        3556  260.9    309.9   49.0
u_slice0 flops                      3550  292.4    309.9   17.5
u_slice0 quote macros               4     260.9    270.0   9.1
u_slice0 series macros              2     266.1    274.5   8.5
u_slice1 all sinks     145.0        3556  259.3    308.4   49.0
u_slice1 flops                      3550  290.8    308.4   17.5
u_slice1 quote macros               4     259.3    268.4   9.1
u_slice1 series macros              2     264.5    273.0   8.5
u_slice2 all sinks     144.4        3556  257.2    306.2   49.0
u_slice2 flops                      3550  288.7    306.2   17.5
u_slice2 quote macros               4     257.2    267.0   9.9
u_slice2 series macros              2     262.3    271.6   9.2
u_slice3 all sinks     140.1        3556  253.1    302.2   49.0
u_slice3 flops                      3550  284.6    302.2   17.5
u_slice3 quote macros               4     253.1    262.9   9.8
u_slice3 series macros              2     258.3    267.4   9.1
mqe_top flops                       4853  287.9    327.2   39.3
mqe_top session macros              2     257.1    259.0   1.9
mqe_top class table                 1     251.6    251.6   0.0
====================== ============ ===== ======== ======= =======

Insertion at SS, shift mode
---------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     252.3        3556  462.9    521.0   58.2
u_slice0 flops                      3550  502.6    521.0   18.4
u_slice0 quote macros               4     462.9    466.6   3.7
u_slice0 series macros              2     466.0    468.6   2.6
u_slice1 all sinks     250.3        3556  460.9    519.0   58.2
u_slice1 flops                      3550  500.6    519.0   18.4
u_slice1 quote macros               4     460.9    464.6   3.7
u_slice1 series macros              2     464.1    466.6   2.6
u_slice2 all sinks     249.1        3556  455.8    513.9   58.2
u_slice2 flops                      3550  495.5    513.9   18.4
u_slice2 quote macros               4     455.8    461.2   5.4
u_slice2 series macros              2     460.6    461.5   0.9
u_slice3 all sinks     250.3        3556  457.7    515.9   58.2
u_slice3 flops                      3550  497.5    515.9   18.4
u_slice3 quote macros               4     457.7    463.0   5.2
u_slice3 series macros              2     462.4    463.5   1.1
mqe_top flops                       4853  496.1    520.2   24.1
mqe_top session macros              2     463.1    463.4   0.3
mqe_top class table                 1     463.4    463.4   0.0
====================== ============ ===== ======== ======= =======

Insertion at FF, shift mode
---------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     146.5        3556  260.9    309.9   49.0
u_slice0 flops                      3550  292.4    309.9   17.5
u_slice0 quote macros               4     260.9    270.0   9.1
u_slice0 series macros              2     266.1    274.5   8.5
u_slice1 all sinks     145.0        3556  259.3    308.4   49.0
u_slice1 flops                      3550  290.8    308.4   17.5
u_slice1 quote macros               4     259.3    268.4   9.1
u_slice1 series macros              2     264.5    273.0   8.5
u_slice2 all sinks     144.4        3556  257.2    306.2   49.0
u_slice2 flops                      3550  288.7    306.2   17.5
u_slice2 quote macros               4     257.2    267.0   9.9
u_slice2 series macros              2     262.3    271.6   9.2
u_slice3 all sinks     140.1        3556  253.1    302.2   49.0
u_slice3 flops                      3550  284.6    302.2   17.5
u_slice3 quote macros               4     253.1    262.9   9.8
u_slice3 series macros              2     258.3    267.4   9.1
mqe_top flops                       4853  287.9    327.2   39.3
mqe_top session macros              2     257.1    259.0   1.9
mqe_top class table                 1     251.6    251.6   0.0
====================== ============ ===== ======== ======= =======
