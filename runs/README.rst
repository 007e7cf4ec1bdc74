Runs
====

One row a run that decided something. Slack is at the slow corner with 5%
on-chip variation unless the row says otherwise. Overflow is the global
router's total of over-full gcell-edge tracks on the signal layers.

===== ============ ========== ============ ========= ========= ======= ========= ===== ============ ======================
Run   Level        Stage      Commit       WNS (ps)  TNS (ps)  Hold    Overflow  DRC   Area (um2)   Record
===== ============ ========== ============ ========= ========= ======= ========= ===== ============ ======================
b01   acl_bank     groute     bbea525      n/a       n/a       n/a     17,805    n/a   1,202 cells  bank_columns.rst
b02   acl_bank     groute     a pair bus   n/a       n/a       n/a     16,719    n/a   1,367 scan   bank_columns.rst
b03   acl_bank     groute     fences       n/a       n/a       n/a     10,218    n/a   1,367 scan   bank_columns.rst
b04   acl_bank     groute     15 um cols   -54.2     -117.2    n/a     4,208     n/a   1,367 scan   bank_columns.rst
b05   acl_bank     groute     taller strip -218.8    -562.4    n/a     3,486     n/a   1,367 scan   bank_columns.rst
===== ============ ========== ============ ========= ========= ======= ========= ===== ============ ======================
