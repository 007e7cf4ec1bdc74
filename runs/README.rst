Runs
====

One row a run that decided something. Slack is at the slow corner with 5%
on-chip variation unless the row says otherwise. Overflow is the global
router's total of over-full gcell-edge tracks on the signal layers; "cut N"
is a run that stopped on its count of N nets that must cross a cut line with
fewer tracks, as the router counts them, named in the record. Runs b19 to b31 ran on copies
of the flow at 4 threads. The worst paths of b21 and b23 are the scan
enable's, which the flow then timed at 65% of the period. Trials C to X
ran in a copy of the flow from t26's netlist (runs/clock_balance.rst has
their clock figures). Rows at the ``eco`` stage are metal-only changes of a
routed layout, timed on the ECO stage's own extraction: b37e and t29e are
release 1.3's, and e1 to e7 the patches tried at the top before t29e, each
on t29. Rows tr8 to trl are the trial of turned SRAMs (release 2.0's plan),
at 2 threads. tr8, tr2 and tr1 strap every eighth, second and single supply
stripe with the router's own ways into the pins. trv, trs and trl strap every
eighth, with the library's V4 on each pin, an M4 stub across each pin edge
and a V4 of the design's own on each pin edge laid by hand. DRC is the
detailed router's markers, none of them cleared at the SRAM pins. trs's
overflow of 0 is not comparable, since its global route left out the SRAM
nets that carried hand-laid wire. Rows b38 to b41 and t30 to t33 are release 1.4's
rebuild from synthesis (runs/release_1_4.rst); the ``flat`` rows give the
top less the banks and the skew over every ``clk`` pin (flat, SS) in the
WNS and TNS columns, and the top's hold buffers in the Area column.
Rows b42 to b48 and t34 to t39 are release 1.5's, closed at 833 ps
(runs/release_1_5.rst): their slack is at 833 ps, the bank rows give the
IR drop on VDD in the lookups window in the Overflow column, and the
``signoff`` rows of the top are its own timing by the bank's views. Rows
b50 to b68 and t43 to t47 are release 1.6's, timed with the SRAM's derate
pair at 833 ps (runs/release_1_6.rst); the second t46 row is its sign-off
again with no register listed as clocked apart, and gives the port skew of
``clk`` at SS in the Area column.

===== ============ ========== ============ ========= ========= ======= ========= ===== ============ ======================
Run   Level        Stage      Commit       WNS (ps)  TNS (ps)  Hold    Overflow  DRC   Area (um2)   Record
===== ============ ========== ============ ========= ========= ======= ========= ===== ============ ======================
b01   acl_bank     groute     bbea525      n/a       n/a       n/a     17,805    n/a   1,202 cells  bank_columns.rst
b02   acl_bank     groute     a pair bus   n/a       n/a       n/a     16,719    n/a   1,367 scan   bank_columns.rst
b03   acl_bank     groute     fences       n/a       n/a       n/a     10,218    n/a   1,367 scan   bank_columns.rst
b04   acl_bank     groute     15 um cols   -54.2     -117.2    n/a     4,208     n/a   1,367 scan   bank_columns.rst
b05   acl_bank     groute     taller strip -218.8    -562.4    n/a     3,486     n/a   1,367 scan   bank_columns.rst
b06   acl_bank     groute     fence keep   +10.1     0.0       n/a     1,077     n/a   1,367 scan   bank_closure.rst
b07   acl_bank     groute     sliver       -118.7    -9,761.6  n/a     202       n/a   1,367 scan   bank_closure.rst
b08   acl_bank     groute     routability  -54.0     -2,427.6  n/a     1,435     n/a   1,367 scan   bank_closure.rst
b09   acl_bank     groute     M5 reserve   -163.6    -15,656.1 n/a     6         n/a   1,367 scan   bank_closure.rst
b10   acl_bank     cts        leaf hang    +37.4     0.0       +10.1   n/a       n/a   2,214 hold   bank_closure.rst
b11   acl_bank     cts        branches     +51.4     0.0       +10.1   n/a       n/a   629 hold     bank_closure.rst
b12   acl_bank     droute     pins, straps +28.8     0.0       +10.8   225       53    n/a          bank_closure.rst
b13   acl_bank     signoff    3fce9eb      +36.4     0.0       +11.3   25        23    1,575        bank_closure.rst
b14   acl_bank     signoff    ed8c727      +105.1    0.0       +12.7   15        36    1,579        bank_closure.rst
b15   acl_bank     final      65% budgets  +60.4     0.0       -4.3 f  n/a       0     n/a          bank_budgets.rst
b16   acl_bank     signoff    6bccb38      +57.0     0.0       +11.6   n/a       32    1,607.9      bank_signoff_b16.rst
b17   acl_bank     signoff    984174d      +83.5     0.0       +2.5    n/a       0     1,608.5      bank_grid.rst
b18   acl_bank     signoff    14fc5e5      +91.4     0.0       +10.6   n/a       0     1,600.7      bank_grid.rst
b19   acl_bank     groute     short strip  n/a       n/a       n/a     cut 474   n/a   1,367 scan   bank_outline.rst
b20   acl_bank     groute     12 um cols   n/a       n/a       n/a     cut 491   n/a   1,367 scan   bank_outline.rst
b21   acl_bank     groute     SRAMs turned -23.6     n/a       n/a     cut 445   n/a   1,367 scan   bank_outline.rst
b22   acl_bank     groute     10 um cols   n/a       n/a       n/a     cut 459   n/a   1,367 scan   bank_outline.rst
b23   acl_bank     groute     pair merge   -293.3    n/a       n/a     0         n/a   1,367 scan   bank_outline.rst
b24   acl_bank     groute     32 rows      n/a       n/a       n/a     cut 384   n/a   1,367 scan   bank_outline.rst
b25   acl_bank     groute     10 um, 36    n/a       n/a       n/a     cut 344   n/a   1,367 scan   bank_outline.rst
b26   acl_bank     groute     10 um, 40    n/a       n/a       n/a     cut 418   n/a   1,367 scan   bank_outline.rst
b27   acl_bank     groute     8 um, 40     n/a       n/a       n/a     cut 436   n/a   1,367 scan   bank_outline.rst
b28   acl_bank     groute     11 um, 40    n/a       n/a       n/a     cut 489   n/a   1,367 scan   bank_outline.rst
b29   acl_bank     groute     12 um, 40    n/a       n/a       n/a     cut 364   n/a   1,367 scan   bank_outline.rst
b30   acl_bank     droute     12 um, 44    +91.0     0.0       n/a     0         0     1,367 scan   bank_outline.rst
b31   acl_bank     droute     12 um, 42    +70.2     0.0       n/a     0         0     1,367 scan   bank_outline.rst
b32   acl_bank     signoff    adopted      +95.5     0.0       +12.8   n/a       0     1,698.1      bank_signoff.rst
b33   acl_bank     signoff    LVT tree     +96.3     0.0       +9.2    n/a       0     1,597.6      bank_signoff.rst
b35   acl_bank     partial    chain order  n/a       n/a       n/a     n/a       n/a   n/a          bank_signoff.rst
b36   acl_bank     signoff    e338073      +28.6     0.0       +9.5    n/a       0     1,613.7      bank_signoff.rst
b37   acl_bank     groute     spares first n/a       n/a       n/a     cut 474   n/a   n/a          spare_cells.rst
b37   acl_bank     signoff    cfaa5b1      +43.0     0.0       +12.0   n/a       0     1,639.3      spare_cells.rst
b37   acl_bank     signoff    rebuilt      +43.0     0.0       +12.0   n/a       0     1,639.3      clock_balance.rst
t01   bodrog_acl   groute     65% views    -111.3    -7,897.8  n/a     37        n/a   16,408 cells top_closure.rst
t02   bodrog_acl   groute     free gates   +36.8     0.0       n/a     113       n/a   n/a          top_closure.rst
t03   bodrog_acl   groute     strip keep   -70.3     -278.7    n/a     126       n/a   n/a          top_closure.rst
t04   bodrog_acl   place      channel keep -932.8    n/a       n/a     49,578    n/a   n/a          top_closure.rst
t05   bodrog_acl   groute     a86f90b      -38.8     -156.7    n/a     40        n/a   n/a          top_closure.rst
t06   bodrog_acl   groute     one tree     +38.2     0.0       +10.4   351       n/a   n/a          top_closure.rst
t07   bodrog_acl   cts        branches     -28.7     -1,183.3  +10.1   n/a       n/a   n/a          top_closure.rst
t08   bodrog_acl   groute     no cures     +28.4     0.0       +10.5   21        n/a   n/a          top_closure.rst
t09   bodrog_acl   droute     off track    n/a       n/a       n/a     n/a       2,112 n/a          top_closure.rst
t10   bodrog_acl   droute     on track     +45.1     0.0       +10.3   n/a       169   n/a          top_closure.rst
t11   bodrog_acl   signoff    c4c222b      +64.6     0.0       +9.1    n/a       92    5,339.5      top_closure.rst
t12   bodrog_acl   droute     V5 keep      n/a       n/a       n/a     n/a       102   n/a          top_closure.rst
t13   bodrog_acl   droute     e432632      +48.3     0.0       +10.3   n/a       0     n/a          top_closure.rst
t14   bodrog_acl   signoff    e432632      pass      0.0       pass    n/a       80    n/a          top_closure.rst
t15   bodrog_acl   signoff    049cfd2      +66.4     0.0       +5.1    n/a       0     5,457.8      top_closure.rst
t16   bodrog_acl   power, ir  bank 68.7 mW  n/a       n/a       n/a     n/a       n/a   n/a          top_ir.rst
t17   bodrog_acl   power, ir  d4c3239      n/a       n/a       n/a     n/a       n/a   n/a          top_ir.rst
t18   bodrog_acl   partial    14fc5e5      +56.2     0.0       +8.5    n/a       6     n/a          top_signoff.rst
t19   bodrog_acl   signoff    25a8140      +62.4     0.0       +7.5    n/a       0     5,265.0      top_signoff.rst
t20   bodrog_acl   final      new die      +39.9     0.0       +10.7   0         0     n/a          top_rebuild.rst
t21   bodrog_acl   partial    5736643      +38.4     0.0       +7.8    n/a       n/a   4,873.0      top_rebuild.rst
t22   bodrog_acl   partial    3ff984e      n/a       n/a       -1.4    n/a       n/a   n/a          top_rebuild.rst
t23   bodrog_acl   signoff    dffb384      +81.5     0.0       +2.4    n/a       0     4,853.4      top_rebuild.rst
t24   bodrog_acl   signoff    0d18261      +54.0     0.0       +14.8   n/a       0     4,802.1      top_rebuild.rst
t25   bodrog_acl   partial    spares       +10.8     0.0       +12.9   n/a       n/a   n/a          spare_cells.rst
t26   bodrog_acl   signoff    cfaa5b1      +38.2     0.0       +12.9   n/a       0     5,186.7      spare_cells.rst
t27   bodrog_acl   partial    20 ps lead   +10.6     0.0       +14.8   n/a       n/a   n/a          spare_cells.rst
C     bodrog_acl   trial      no request   n/a       n/a       n/a     n/a       n/a   n/a          clock_balance.rst
E     bodrog_acl   trial      view -40 ps  n/a       n/a       n/a     n/a       n/a   n/a          clock_balance.rst
F     bodrog_acl   trial      banks +19    n/a       n/a       n/a     n/a       n/a   n/a          clock_balance.rst
G     bodrog_acl   trial      lead cut     n/a       n/a       n/a     n/a       n/a   n/a          clock_balance.rst
I     bodrog_acl   trial      missed only  n/a       n/a       n/a     n/a       n/a   n/a          clock_balance.rst
L     bodrog_acl   trial      bank sizes   n/a       n/a       n/a     n/a       n/a   n/a          clock_balance.rst
M     bodrog_acl   trial      banks +14    n/a       n/a       n/a     n/a       n/a   n/a          clock_balance.rst
R     bodrog_acl   trial      leaves       n/a       n/a       n/a     n/a       n/a   n/a          clock_balance.rst
T     bodrog_acl   trial      banks +24    n/a       n/a       n/a     n/a       n/a   n/a          clock_balance.rst
U     bodrog_acl   trial      aim 193      n/a       n/a       n/a     n/a       n/a   n/a          clock_balance.rst
X     bodrog_acl   trial      routed trim  n/a       n/a       n/a     n/a       n/a   n/a          clock_balance.rst
t28   bodrog_acl   signoff    213e283      +68.0     0.0       +12.2   n/a       0     4,824.9      clock_balance.rst
t29   bodrog_acl   signoff    e07e18a      +56.1     0.0       +7.2    n/a       0     4,794.5      clock_balance.rst
b37e  acl_bank     eco        51f5960      +37.2     0.0       +10.6   n/a       0     n/a          release_1_3.rst
e1    bodrog_acl   eco        1.1 trial    +1.4      0.0       +15.2   n/a       0     n/a          clock_balance.rst
e2    bodrog_acl   eco        port tap     +5.0      0.0       +15.1   n/a       0     n/a          release_1_3.rst
e3    bodrog_acl   eco        input b      +13.6     0.0       +15.1   n/a       0     n/a          release_1_3.rst
e4    bodrog_acl   eco        OR gate      -2.0      -2.0      +15.1   n/a       0     n/a          release_1_3.rst
e5    bodrog_acl   eco        AND5 B       +9.4      0.0       +15.1   n/a       0     n/a          release_1_3.rst
e6    bodrog_acl   eco        AND5 C       +43.1     0.0       +15.1   n/a       0     n/a          release_1_3.rst
e7    bodrog_acl   eco        copy flop    +43.1     0.0       -62.2   n/a       n/a   n/a          release_1_3.rst
t29e  bodrog_acl   eco        6eff30b      +43.1     0.0       +15.1   n/a       0     n/a          release_1_3.rst
b37e  acl_bank     signoff    3b3967d      +43.0     0.0       +12.0   n/a       0     1,639.3      release_1_3.rst
t29e  bodrog_acl   signoff    b175c68      +53.7     0.0       +8.8    n/a       0     4,794.5      release_1_3.rst
tr8   sram_trial   droute     414ab66      n/a       n/a       n/a     126       2,763 4,730 cells  sram_trial.rst
tr2   sram_trial   droute     414ab66      n/a       n/a       n/a     142       3,618 4,730 cells  sram_trial.rst
tr1   sram_trial   droute     414ab66      n/a       n/a       n/a     207       4,789 4,730 cells  sram_trial.rst
trv   sram_trial   droute     414ab66      n/a       n/a       n/a     134       2,833 4,730 cells  sram_trial.rst
trs   sram_trial   droute     414ab66      n/a       n/a       n/a     0         2,144 4,730 cells  sram_trial.rst
trl   sram_trial   droute     414ab66      n/a       n/a       n/a     242       1,300 4,730 cells  sram_trial.rst
b38   acl_bank     droute     1.4 RTL      +104.3    0.0       -5.9    n/a       n/a   680 hold     release_1_4.rst
b39   acl_bank     signoff    func credit  +95.1     0.0       -21.3   n/a       0     1,555.8      release_1_4.rst
b40   acl_bank     cts        pin plan     n/a       n/a       n/a     n/a       n/a   spare 24.7   release_1_4.rst
t30   bodrog_acl   flat       aim 193      +13.7     84.2      +11.7   n/a       n/a   1,483 hold   release_1_4.rst
t31   bodrog_acl   flat       aim 177.4    -7.8      102.0     +11.1   n/a       n/a   2,565 hold   release_1_4.rst
t32   bodrog_acl   cts        lead kept    n/a       n/a       n/a     n/a       n/a   n/a          release_1_4.rst
t33   bodrog_acl   flat       no hang      +1.1      81.4      +13.3   n/a       n/a   1,468 hold   release_1_4.rst
b41   acl_bank     signoff    fe73d8f      +91.4     0.0       +15.0   n/a       0     1,550.2      release_1_4.rst
b42   acl_bank     signoff    833 ps       +20.0     0.0       +12.0   n/a       n/a   0.479% whole release_1_5.rst
b43   acl_bank     signoff    few cells    +31.1     0.0       +11.8   0.552%    n/a   3.7% SLVT    release_1_5.rst
b44   acl_bank     signoff    padding 4    +30.5     0.0       +13.0   0.459%    n/a   7 twins      release_1_5.rst
b45   acl_bank     ir         pad largest  n/a       n/a       n/a     0.537%    n/a   2 twins      release_1_5.rst
b46   acl_bank     ir         padding 2    n/a       n/a       n/a     0.509%    n/a   5 twins      release_1_5.rst
b48   acl_bank     signoff    pad 3, 55    +25.3     0.0       +15.6   0.474%    n/a   58.2 slew    release_1_5.rst
b47   acl_bank     signoff    pad 4, 55    +29.8     0.0       +15.4   0.443%    0     59.85 slew   release_1_5.rst
t34   bodrog_acl   flat       833 ps       +20.0     n/a       +8.7    n/a       n/a   n/a          release_1_5.rst
t35   bodrog_acl   signoff    b43 views    +16.2     0.0       +8.9    n/a       n/a   2,362 hold   release_1_5.rst
t36   bodrog_acl   signoff    aim 182.0    -5.5      -32.5     +3.3    n/a       n/a   n/a          release_1_5.rst
t37   bodrog_acl   signoff    lanes apart  -5.5      -32.5     +3.3    n/a       n/a   n/a          release_1_5.rst
t39   bodrog_acl   groute     tool option  -55.4     -3,592.1  +14.7   n/a       n/a   n/a          release_1_5.rst
t38   bodrog_acl   signoff    lead 10      +6.8      0.0       +10.5   n/a       n/a   2,721 hold   release_1_5.rst
b50   acl_bank     signoff    SRAM pair    +12.3     0.0       +15.5   n/a       n/a   58.96 slew   release_1_6.rst
b51   acl_bank     groute     lead 60      +22.8     0.0       +19.6   n/a       n/a   n/a          release_1_6.rst
b60   acl_bank     signoff    leaf moves   +15.9     0.0       +13.6   n/a       n/a   51.22 slew   release_1_6.rst
b65   acl_bank     signoff    bands 6 um   +33.3     0.0       +16.5   n/a       n/a   50.0 slew    release_1_6.rst
b68   acl_bank     signoff    bands of 24  +18.8     0.0       +16.1   0.295%    0     38.6 slew    release_1_6.rst
t43   bodrog_acl   signoff    west aim 0   +36.0     0.0       +12.8   n/a       n/a   2,742 hold   release_1_6.rst
t46   bodrog_acl   signoff    free sites   +27.3     0.0       +6.8    n/a       n/a   2,415 hold   release_1_6.rst
t47   bodrog_acl   ir         hold ECO 10  n/a       n/a       n/a     n/a       n/a   2.71% VDD    release_1_6.rst
t46   bodrog_acl   signoff    dee76a6      +27.3     0.0       +6.8    n/a       n/a   30.6 port    release_1_6.rst
===== ============ ========== ============ ========= ========= ======= ========= ===== ============ ======================
