.. Written by scripts/clock_tables.py from the reports of make check-clock (make check-clock on the final layouts of commit c4d0d59).
.. Edit the generator or run it again, not this file.

Clock figures
=============

Late arrivals in ps from the engine's ``core_clk`` pin, from make check-clock on the final layouts of commit c4d0d59.

Budget at SS, functional mode
-----------------------------

================================= ========================= ================================== ======
segment                           target                    measured                           result
================================= ========================= ================================== ======
port to slice clock pins          250 ps, matched within 10 248.3 to 251.4, matched within 3.1 met
u_slice0 clock pin to its flops   260 +/- 15 ps             247.1 to 262.6                     met
u_slice1 clock pin to its flops   260 +/- 15 ps             247.8 to 263.3                     met
u_slice2 clock pin to its flops   260 +/- 15 ps             247.6 to 263.2                     met
u_slice3 clock pin to its flops   260 +/- 15 ps             247.7 to 263.2                     met
port to top flops                 510 +/- 20 ps             497.8 to 520.8                     met
mqe_top SRAMs before its flops    40 to 50 ps               45.8 to 46.8                       met
mqe_top SRAMs among themselves    within 10 ps              within 1.0                         met
u_slice0 SRAMs before its flops   40 to 50 ps               40.7 to 46.9                       met
u_slice0 SRAMs among themselves   within 10 ps              within 6.2                         met
u_slice1 SRAMs before its flops   40 to 50 ps               41.0 to 46.9                       met
u_slice1 SRAMs among themselves   within 10 ps              within 5.9                         met
u_slice2 SRAMs before its flops   40 to 50 ps               40.9 to 46.9                       met
u_slice2 SRAMs among themselves   within 10 ps              within 6.0                         met
u_slice3 SRAMs before its flops   40 to 50 ps               40.9 to 46.9                       met
u_slice3 SRAMs among themselves   within 10 ps              within 5.9                         met
all SRAMs, both levels            within 10 ps              within 9.6                         met
largest insertion delay, any sink at most 595.0 ps          520.8 ps                           met
spread of all sinks, both levels  at most 100.0 ps          64.9 ps                            met
================================= ========================= ================================== ======

Window between the levels
-------------------------

The top's flops, and on ``ring_clk`` the other slices' flops as well, must be clocked from 40 ps before to 60 ps after the mean of each slice's own flops. Arrivals are taken midway between early and late, in ps.

============== ======== ======== ===== ======= =========== =========== ========= =============== ============== ======
run            clock    instance flops mean ps other flops earliest ps latest ps early margin ps late margin ps result
============== ======== ======== ===== ======= =========== =========== ========= =============== ============== ======
SS, functional core_clk u_slice0 3550  470.4   4853        465.0       486.9     34.6            43.5           met
SS, functional core_clk u_slice1 3550  473.2   4853        465.0       486.9     31.9            46.2           met
SS, functional core_clk u_slice2 3550  472.9   4853        465.0       486.9     32.1            46.0           met
SS, functional core_clk u_slice3 3550  472.9   4853        465.0       486.9     32.1            46.0           met
SS, functional ring_clk u_slice0 365   335.7   1460        302.1       345.6     6.4             50.2           met
SS, functional ring_clk u_slice1 365   336.0   1460        302.1       345.3     6.1             50.6           met
SS, functional ring_clk u_slice2 365   307.4   1460        311.1       345.6     43.7            21.9           met
SS, functional ring_clk u_slice3 365   329.8   1460        302.1       345.6     12.3            44.2           met
FF, functional core_clk u_slice0 3550  278.7   4853        271.8       316.9     33.1            21.8           met
FF, functional core_clk u_slice1 3550  278.8   4853        271.8       316.9     33.0            21.9           met
FF, functional core_clk u_slice2 3550  276.6   4853        271.8       316.9     35.2            19.6           met
FF, functional core_clk u_slice3 3550  278.7   4853        271.8       316.9     33.1            21.7           met
FF, functional ring_clk u_slice0 365   227.9   1460        197.6       235.0     9.6             52.9           met
FF, functional ring_clk u_slice1 365   228.2   1460        197.6       234.8     9.4             53.3           met
FF, functional ring_clk u_slice2 365   202.5   1460        200.2       235.0     37.7            27.5           met
FF, functional ring_clk u_slice3 365   221.9   1460        197.6       235.0     15.7            46.8           met
SS, shift      core_clk u_slice0 3550  470.4   4853        465.0       486.9     34.6            43.5           met
SS, shift      core_clk u_slice1 3550  473.2   4853        465.0       486.9     31.9            46.2           met
SS, shift      core_clk u_slice2 3550  472.9   4853        465.0       486.9     32.1            46.0           met
SS, shift      core_clk u_slice3 3550  472.9   4853        465.0       486.9     32.1            46.0           met
SS, shift      ring_clk u_slice0 365   335.7   1460        302.1       345.6     6.4             50.2           met
SS, shift      ring_clk u_slice1 365   336.0   1460        302.1       345.3     6.1             50.6           met
SS, shift      ring_clk u_slice2 365   307.4   1460        311.1       345.6     43.7            21.9           met
SS, shift      ring_clk u_slice3 365   329.8   1460        302.1       345.6     12.3            44.2           met
FF, shift      core_clk u_slice0 3550  278.7   4853        271.8       316.9     33.1            21.8           met
FF, shift      core_clk u_slice1 3550  278.8   4853        271.8       316.9     33.0            21.9           met
FF, shift      core_clk u_slice2 3550  276.6   4853        271.8       316.9     35.2            19.6           met
FF, shift      core_clk u_slice3 3550  278.7   4853        271.8       316.9     33.1            21.7           met
FF, shift      ring_clk u_slice0 365   227.9   1460        197.6       235.0     9.6             52.9           met
FF, shift      ring_clk u_slice1 365   228.2   1460        197.6       234.8     9.4             53.3           met
FF, shift      ring_clk u_slice2 365   202.5   1460        200.2       235.0     37.7            27.5           met
FF, shift      ring_clk u_slice3 365   221.9   1460        197.6       235.0     15.7            46.8           met
============== ======== ======== ===== ======= =========== =========== ========= =============== ============== ======

Insertion at SS, functional mode
--------------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     248.3        3556  455.9    510.9   55.0
u_slice0 flops                      3550  495.3    510.9   15.5
u_slice0 quote macros               4     455.9    462.1   6.2
u_slice0 series macros              2     456.4    461.0   4.6
u_slice1 all sinks     250.4        3556  458.8    513.8   55.0
u_slice1 flops                      3550  498.2    513.8   15.5
u_slice1 quote macros               4     458.8    464.7   5.9
u_slice1 series macros              2     459.3    463.6   4.3
u_slice2 all sinks     251.4        3556  459.6    514.5   55.0
u_slice2 flops                      3550  499.0    514.5   15.5
u_slice2 quote macros               4     459.6    465.6   6.0
u_slice2 series macros              2     460.0    464.4   4.4
u_slice3 all sinks     250.6        3556  458.8    513.8   55.0
u_slice3 flops                      3550  498.3    513.8   15.5
u_slice3 quote macros               4     458.8    464.8   5.9
u_slice3 series macros              2     459.3    463.7   4.4
mqe_top flops                       4853  497.8    520.8   23.0
mqe_top session macros              2     463.6    464.2   0.6
mqe_top class table                 1     463.2    463.2   0.0
====================== ============ ===== ======== ======= =======

Insertion at FF, functional mode
--------------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     146.2        3556  259.9    306.8   46.9
u_slice0 flops                      3550  291.6    306.8   15.2
u_slice0 quote macros               4     260.9    269.6   8.8
u_slice0 series macros              2     259.9    278.1   18.2
u_slice1 all sinks     146.2        3556  260.0    306.9   46.9
u_slice1 flops                      3550  291.7    306.9   15.2
u_slice1 quote macros               4     261.0    269.7   8.7
u_slice1 series macros              2     260.0    278.2   18.1
u_slice2 all sinks     144.2        3556  258.1    304.9   46.8
u_slice2 flops                      3550  289.8    304.9   15.1
u_slice2 quote macros               4     259.0    267.7   8.7
u_slice2 series macros              2     258.1    276.2   18.1
u_slice3 all sinks     146.2        3556  260.0    306.9   46.9
u_slice3 flops                      3550  291.7    306.9   15.2
u_slice3 quote macros               4     261.0    269.8   8.8
u_slice3 series macros              2     260.0    278.2   18.2
mqe_top flops                       4853  287.8    339.0   51.1
mqe_top session macros              2     260.8    265.4   4.6
mqe_top class table                 1     265.1    265.1   0.0
====================== ============ ===== ======== ======= =======

Insertion at SS, shift mode
---------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     248.3        3556  455.9    510.9   55.0
u_slice0 flops                      3550  495.3    510.9   15.5
u_slice0 quote macros               4     455.9    462.1   6.2
u_slice0 series macros              2     456.4    461.0   4.6
u_slice1 all sinks     250.4        3556  458.8    513.8   55.0
u_slice1 flops                      3550  498.2    513.8   15.5
u_slice1 quote macros               4     458.8    464.7   5.9
u_slice1 series macros              2     459.3    463.6   4.3
u_slice2 all sinks     251.4        3556  459.6    514.5   55.0
u_slice2 flops                      3550  499.0    514.5   15.5
u_slice2 quote macros               4     459.6    465.6   6.0
u_slice2 series macros              2     460.0    464.4   4.4
u_slice3 all sinks     250.6        3556  458.8    513.8   55.0
u_slice3 flops                      3550  498.3    513.8   15.5
u_slice3 quote macros               4     458.8    464.8   5.9
u_slice3 series macros              2     459.3    463.7   4.4
mqe_top flops                       4853  497.8    520.8   23.0
mqe_top session macros              2     463.6    464.2   0.6
mqe_top class table                 1     463.2    463.2   0.0
====================== ============ ===== ======== ======= =======

Insertion at FF, shift mode
---------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     146.2        3556  259.9    306.8   46.9
u_slice0 flops                      3550  291.6    306.8   15.2
u_slice0 quote macros               4     260.9    269.6   8.8
u_slice0 series macros              2     259.9    278.1   18.2
u_slice1 all sinks     146.2        3556  260.0    306.9   46.9
u_slice1 flops                      3550  291.7    306.9   15.2
u_slice1 quote macros               4     261.0    269.7   8.7
u_slice1 series macros              2     260.0    278.2   18.1
u_slice2 all sinks     144.2        3556  258.1    304.9   46.8
u_slice2 flops                      3550  289.8    304.9   15.1
u_slice2 quote macros               4     259.0    267.7   8.7
u_slice2 series macros              2     258.1    276.2   18.1
u_slice3 all sinks     146.2        3556  260.0    306.9   46.9
u_slice3 flops                      3550  291.7    306.9   15.2
u_slice3 quote macros               4     261.0    269.8   8.8
u_slice3 series macros              2     260.0    278.2   18.2
mqe_top flops                       4853  287.8    339.0   51.1
mqe_top session macros              2     260.8    265.4   4.6
mqe_top class table                 1     265.1    265.1   0.0
====================== ============ ===== ======== ======= =======
