.. Written by scripts/clock_tables.py from the reports of make check-clock (make check-clock in make signoff on the final layouts of commit 6bd88c8).
.. Edit the generator or run it again, not this file.

Clock figures
=============

Late arrivals in ps from the engine's ``core_clk`` pin, from make check-clock in make signoff on the final layouts of commit 6bd88c8.

Budget at SS, functional mode
-----------------------------

================================= ========================= ================================== ======
segment                           target                    measured                           result
================================= ========================= ================================== ======
port to slice clock pins          250 ps, matched within 10 249.3 to 251.3, matched within 2.0 met
u_slice0 clock pin to its flops   260 +/- 15 ps             251.2 to 269.2                     met
u_slice1 clock pin to its flops   260 +/- 15 ps             247.6 to 265.5                     met
u_slice2 clock pin to its flops   260 +/- 15 ps             247.0 to 265.0                     met
u_slice3 clock pin to its flops   260 +/- 15 ps             247.8 to 265.7                     met
port to top flops                 510 +/- 20 ps             499.2 to 518.6                     met
mqe_top SRAMs before its flops    40 to 50 ps               45.7 to 46.1                       met
mqe_top SRAMs among themselves    within 10 ps              within 0.4                         met
u_slice0 SRAMs before its flops   40 to 50 ps               42.9 to 47.0                       met
u_slice0 SRAMs among themselves   within 10 ps              within 4.0                         met
u_slice1 SRAMs before its flops   40 to 50 ps               42.2 to 47.0                       met
u_slice1 SRAMs among themselves   within 10 ps              within 4.8                         met
u_slice2 SRAMs before its flops   40 to 50 ps               42.1 to 47.0                       met
u_slice2 SRAMs among themselves   within 10 ps              within 4.9                         met
u_slice3 SRAMs before its flops   40 to 50 ps               42.2 to 47.0                       met
u_slice3 SRAMs among themselves   within 10 ps              within 4.8                         met
all SRAMs, both levels            within 10 ps              within 8.6                         met
largest insertion delay, any sink at most 595.0 ps          518.9 ps                           met
spread of all sinks, both levels  at most 100.0 ps          61.8 ps                            met
================================= ========================= ================================== ======

Insertion at SS, functional mode
--------------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     249.7        3556  461.6    518.9   57.3
u_slice0 flops                      3550  500.9    518.9   18.0
u_slice0 quote macros               4     461.6    464.7   3.1
u_slice0 series macros              2     463.8    465.6   1.9
u_slice1 all sinks     250.3        3556  458.6    515.9   57.3
u_slice1 flops                      3550  497.9    515.9   18.0
u_slice1 quote macros               4     458.6    463.4   4.8
u_slice1 series macros              2     462.5    462.6   0.2
u_slice2 all sinks     249.3        3556  457.1    514.3   57.3
u_slice2 flops                      3550  496.3    514.3   18.0
u_slice2 quote macros               4     457.1    462.0   4.9
u_slice2 series macros              2     461.1    461.1   0.0
u_slice3 all sinks     251.3        3556  459.7    517.0   57.3
u_slice3 flops                      3550  499.0    517.0   18.0
u_slice3 quote macros               4     459.7    464.5   4.8
u_slice3 series macros              2     463.6    463.8   0.2
mqe_top flops                       4596  499.2    518.6   19.4
mqe_top session macros              2     463.9    464.1   0.1
mqe_top class table                 1     464.3    464.3   0.0
====================== ============ ===== ======== ======= =======

Insertion at FF, functional mode
--------------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     137.8        3556  252.6    300.6   48.0
u_slice0 flops                      3550  284.0    300.6   16.6
u_slice0 quote macros               4     252.6    261.4   8.8
u_slice0 series macros              2     256.9    266.0   9.0
u_slice1 all sinks     141.7        3556  255.3    303.4   48.1
u_slice1 flops                      3550  286.7    303.4   16.6
u_slice1 quote macros               4     255.3    264.7   9.4
u_slice1 series macros              2     259.6    269.2   9.6
u_slice2 all sinks     143.5        3556  256.6    305.0   48.3
u_slice2 flops                      3550  288.1    305.0   16.9
u_slice2 quote macros               4     256.6    266.3   9.6
u_slice2 series macros              2     261.0    270.8   9.8
u_slice3 all sinks     145.6        3556  258.9    307.2   48.2
u_slice3 flops                      3550  290.4    307.2   16.8
u_slice3 quote macros               4     258.9    268.5   9.5
u_slice3 series macros              2     263.3    273.0   9.7
mqe_top flops                       4596  285.5    338.5   52.9
mqe_top session macros              2     248.5    257.0   8.5
mqe_top class table                 1     258.0    258.0   0.0
====================== ============ ===== ======== ======= =======

Insertion at SS, shift mode
---------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     249.7        125   461.6    514.4   52.8
u_slice0 flops                      119   504.4    514.4   10.0
u_slice0 quote macros               4     461.6    464.7   3.1
u_slice0 series macros              2     463.8    465.6   1.9
u_slice1 all sinks     250.3        125   458.6    513.1   54.5
u_slice1 flops                      119   503.1    513.1   10.0
u_slice1 quote macros               4     458.6    463.4   4.8
u_slice1 series macros              2     462.5    462.6   0.2
u_slice2 all sinks     249.3        125   457.1    511.7   54.7
u_slice2 flops                      119   501.7    511.7   10.0
u_slice2 quote macros               4     457.1    462.0   4.9
u_slice2 series macros              2     461.1    461.1   0.0
u_slice3 all sinks     251.3        125   459.7    514.2   54.5
u_slice3 flops                      119   504.2    514.2   10.0
u_slice3 quote macros               4     459.7    464.5   4.8
u_slice3 series macros              2     463.6    463.8   0.2
mqe_top flops                       727   499.2    518.4   19.2
mqe_top session macros              2     463.9    464.1   0.1
mqe_top class table                 1     464.3    464.3   0.0
====================== ============ ===== ======== ======= =======

Insertion at FF, shift mode
---------------------------

====================== ============ ===== ======== ======= =======
group                  clock pin ps sinks least ps most ps skew ps
====================== ============ ===== ======== ======= =======
u_slice0 all sinks     137.8        125   252.6    300.1   47.5
u_slice0 flops                      119   292.4    300.1   7.7
u_slice0 quote macros               4     252.6    261.4   8.8
u_slice0 series macros              2     256.9    266.0   9.0
u_slice1 all sinks     141.7        125   255.3    303.4   48.1
u_slice1 flops                      119   295.6    303.4   7.7
u_slice1 quote macros               4     255.3    264.7   9.4
u_slice1 series macros              2     259.6    269.2   9.6
u_slice2 all sinks     143.5        125   256.6    305.0   48.3
u_slice2 flops                      119   297.3    305.0   7.7
u_slice2 quote macros               4     256.6    266.3   9.6
u_slice2 series macros              2     261.0    270.8   9.8
u_slice3 all sinks     145.6        125   258.9    307.2   48.2
u_slice3 flops                      119   299.5    307.2   7.7
u_slice3 quote macros               4     258.9    268.5   9.5
u_slice3 series macros              2     263.3    273.0   9.7
mqe_top flops                       727   287.0    338.5   51.5
mqe_top session macros              2     248.5    257.0   8.5
mqe_top class table                 1     258.0    258.0   0.0
====================== ============ ===== ======== ======= =======
