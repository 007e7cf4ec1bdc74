Bank port budgets at 65%
========================

The top's first placement, on a stand-in bank abstract with 45% port
budgets, missed setup by 234 ps on wires from the centre to the far banks::

  u_regs.mnt_wdata[6]$_DFFE_PP_/CLK ... g_bank7.u_bank7/mnt_wdata[6]
                     -517.5  395.5   library setup time
                            -233.6   slack (VIOLATED)

A bank port has a single register next to its pin, so the bank needs about
150 ps of the cycle there. The budgets moved to 65% for the top: a bank
input arrives at 65% of the period and a bank output is due by 35%. The
table operation fields are also timed over two cycles at the top, which the
assertion in ``acl_regs`` justifies.

The bank was rebuilt from RTL to GDS with the new budgets (run b15):

==================================== ============ ============
Figure                               b14 (45%)    b15 (65%)
==================================== ============ ============
Setup slack, slow corner, extracted  +105.1 ps    +60.4 ps
Setup slack, fast corner, extracted  +372.4 ps    +174.9 ps
Router violations                    0            0
==================================== ============ ============

The worst input path now has +60 ps (``mnt_wdata[2]`` through four hold
buffers into its E2 register). The flow's own report shows -4.3 ps of hold
from ``scan_en`` to scan-enable pins; the flow mode leaves ``scan_en`` free,
while both sign-off modes hold it constant, so this path exists only in the
flow report. Sign-off of b15 has not been run yet.
