Top IR drop with the banks' own power
=====================================

Run t15 counted each bank at an estimated 48 mW (its eight SRAMs at 5 mW
and 8 mW of logic) and read 2.30% on VDD and 1.89% on VSS. The bank's own
sign-off run b16 then measured 68.7 mW on the same workload, so the top's
configuration now counts each bank at that figure. Run t16
(``signoff run ... --only power,ir`` on the t15 layout, commit after
049cfd2)::

  PASS  power        4 of 4 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.2951 % (at most 2.5), 23.1 mV at g_bank7.u_bank7 (514.611, 75.141)
          fail drop/VSS: 2.7047 % (at most 2.5), 18.9 mV at u_bank2 (514.718, 310.1)
  figures: power_mw=572.17

==================== ============ ============
Figure               t15          t16
==================== ============ ============
Bank power           48 mW (est.) 68.7 mW
Total power          406 mW       572 mW
Drop VDD             2.30%        3.30%
Drop VSS             1.89%        2.70%
==================== ============ ============

The worst drops sit over the east banks, far from the nearest bump fingers.
Added to the bank's own 1.50% (b16), the sum per rail is about 4.8%
against 3%. The remedies are the ones the plan names: a denser bump pitch or
wider M8 and M9 straps at the top, and a grid layer between M1 and M5 in the
bank. Neither was run in this session; both misses are listed as pending.
