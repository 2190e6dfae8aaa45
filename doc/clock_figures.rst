.. Written by scripts/clock_tables.py from the reports of make check-clock (make check-clock on the final layouts of commit 9178b4b).
.. Edit the generator or run it again, not this file.

Clock figures
=============

Late arrivals in ps from the engine's ``core_clk`` pin, from make check-clock on the final layouts of commit 9178b4b.

Budget at SS, functional mode
-----------------------------

================================= ========================= ================================== ======
segment                           target                    measured                           result
================================= ========================= ================================== ======
port to slice clock pins          250 ps, matched within 10 248.6 to 251.1, matched within 2.5 met
u_slice0 clock pin to its flops   260 +/- 15 ps             251.2 to 269.2                     met
u_slice1 clock pin to its flops   260 +/- 15 ps             247.6 to 265.5                     met
u_slice2 clock pin to its flops   260 +/- 15 ps             247.0 to 265.0                     met
u_slice3 clock pin to its flops   260 +/- 15 ps             247.8 to 265.7                     met
port to top flops                 510 +/- 20 ps             498.8 to 520.7                     met
mqe_top SRAMs before its flops    40 to 50 ps               47.3 to 48.6                       met
mqe_top SRAMs among themselves    within 10 ps              within 1.3                         met
u_slice0 SRAMs before its flops   40 to 50 ps               42.9 to 47.0                       met
u_slice0 SRAMs among themselves   within 10 ps              within 4.0                         met
u_slice1 SRAMs before its flops   40 to 50 ps               42.2 to 47.0                       met
u_slice1 SRAMs among themselves   within 10 ps              within 4.8                         met
u_slice2 SRAMs before its flops   40 to 50 ps               42.1 to 47.0                       met
u_slice2 SRAMs among themselves   within 10 ps              within 4.9                         met
u_slice3 SRAMs before its flops   40 to 50 ps               42.2 to 47.0                       met
u_slice3 SRAMs among themselves   within 10 ps              within 4.8                         met
all SRAMs, both levels            within 10 ps              within 7.9                         met
largest insertion delay, any sink at most 595.0 ps          520.7 ps                           met
spread of all sinks, both levels  at most 100.0 ps          64.0 ps                            met
================================= ========================= ================================== ======

Insertion at SS, functional mode
--------------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     248.6        3556  460.6    517.8   57.3
u_slice0 flops                      3550  499.8    517.8   18.0
u_slice0 quote macros               4     460.6    463.7   3.1
u_slice0 series macros              2     462.7    464.6   1.9
u_slice1 all sinks     250.1        3556  458.4    515.7   57.3
u_slice1 flops                      3550  497.7    515.7   18.0
u_slice1 quote macros               4     458.4    463.2   4.8
u_slice1 series macros              2     462.3    462.4   0.2
u_slice2 all sinks     249.0        3556  456.7    514.0   57.3
u_slice2 flops                      3550  496.0    514.0   18.0
u_slice2 quote macros               4     456.7    461.6   4.9
u_slice2 series macros              2     460.7    460.7   0.0
u_slice3 all sinks     251.1        3556  459.6    516.9   57.3
u_slice3 flops                      3550  498.9    516.9   18.0
u_slice3 quote macros               4     459.6    464.4   4.8
u_slice3 series macros              2     463.4    463.6   0.2
mqe_top flops                       4596  498.8    520.7   21.9
mqe_top session macros              2     461.7    462.9   1.2
mqe_top class table                 1     463.0    463.0   0.0
====================== ============ ===== ======== ======= =======

Insertion at FF, functional mode
--------------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     137.4        3556  252.1    300.2   48.0
u_slice0 flops                      3550  283.6    300.2   16.6
u_slice0 quote macros               4     252.1    261.0   8.8
u_slice0 series macros              2     256.5    265.5   9.0
u_slice1 all sinks     141.6        3556  255.1    303.2   48.1
u_slice1 flops                      3550  286.6    303.2   16.6
u_slice1 quote macros               4     255.1    264.5   9.4
u_slice1 series macros              2     259.5    269.1   9.6
u_slice2 all sinks     143.4        3556  256.5    304.8   48.3
u_slice2 flops                      3550  288.0    304.8   16.9
u_slice2 quote macros               4     256.5    266.1   9.6
u_slice2 series macros              2     260.9    270.7   9.8
u_slice3 all sinks     145.5        3556  258.8    307.1   48.2
u_slice3 flops                      3550  290.3    307.1   16.8
u_slice3 quote macros               4     258.8    268.4   9.5
u_slice3 series macros              2     263.2    272.9   9.7
mqe_top flops                       4596  285.3    338.2   52.9
mqe_top session macros              2     248.3    255.9   7.6
mqe_top class table                 1     258.5    258.5   0.0
====================== ============ ===== ======== ======= =======

Insertion at SS, shift mode
---------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     248.6        125   460.6    513.4   52.8
u_slice0 flops                      119   503.4    513.4   10.0
u_slice0 quote macros               4     460.6    463.7   3.1
u_slice0 series macros              2     462.7    464.6   1.9
u_slice1 all sinks     250.1        125   458.4    512.9   54.5
u_slice1 flops                      119   502.9    512.9   10.0
u_slice1 quote macros               4     458.4    463.2   4.8
u_slice1 series macros              2     462.3    462.4   0.2
u_slice2 all sinks     249.0        125   456.7    511.4   54.7
u_slice2 flops                      119   501.4    511.4   10.0
u_slice2 quote macros               4     456.7    461.6   4.9
u_slice2 series macros              2     460.7    460.7   0.0
u_slice3 all sinks     251.1        125   459.6    514.1   54.5
u_slice3 flops                      119   504.1    514.1   10.0
u_slice3 quote macros               4     459.6    464.4   4.8
u_slice3 series macros              2     463.4    463.6   0.2
mqe_top flops                       727   498.8    518.1   19.3
mqe_top session macros              2     461.7    462.9   1.2
mqe_top class table                 1     463.0    463.0   0.0
====================== ============ ===== ======== ======= =======

Insertion at FF, shift mode
---------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     137.4        125   252.1    299.7   47.5
u_slice0 flops                      119   291.9    299.7   7.7
u_slice0 quote macros               4     252.1    261.0   8.8
u_slice0 series macros              2     256.5    265.5   9.0
u_slice1 all sinks     141.6        125   255.1    303.2   48.1
u_slice1 flops                      119   295.5    303.2   7.7
u_slice1 quote macros               4     255.1    264.5   9.4
u_slice1 series macros              2     259.5    269.1   9.6
u_slice2 all sinks     143.4        125   256.5    304.8   48.3
u_slice2 flops                      119   297.1    304.8   7.7
u_slice2 quote macros               4     256.5    266.1   9.6
u_slice2 series macros              2     260.9    270.7   9.8
u_slice3 all sinks     145.5        125   258.8    307.1   48.2
u_slice3 flops                      119   299.3    307.1   7.7
u_slice3 quote macros               4     258.8    268.4   9.5
u_slice3 series macros              2     263.2    272.9   9.7
mqe_top flops                       727   287.0    338.2   51.2
mqe_top session macros              2     248.3    255.9   7.6
mqe_top class table                 1     258.5    258.5   0.0
====================== ============ ===== ======== ======= =======
