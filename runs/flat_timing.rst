Flat timing of both levels
==========================

``make flat-timing`` (scripts/flat_timing.tcl and scripts/flat_table.py)
read the sign-off command's own exports of the bank run b18 and the top run
t19: both final netlists, each corner's SPEF (each bank copy's by its
instance path) and the top's constraints of each mode, one session per mode
and corner. Every entry is positive, and the check passed. The table below
is the script's output file build/checks/flat/slack_table.txt, copied as
written (slack in ps; request: top E1 registers into the bank's E2
registers; return: the bank's E5 and counter registers into the top)::

  placement        paths    func/slow setup  func/slow hold  func/fast setup  func/fast hold  shift/slow setup  shift/slow hold  shift/fast setup  shift/fast hold
  g_bank6.u_bank6  request            301.7           172.7            627.5            63.2            9285.1            172.7            9640.7             63.2
  g_bank6.u_bank6  return             381.0            60.8            629.8            23.8            9440.0             60.8            9688.8             23.8
  g_bank7.u_bank7  request            197.0           245.5            557.2           101.0            8851.1            245.5            9460.9            101.0
  g_bank7.u_bank7  return             165.9           146.6            483.8            74.7            9224.9            146.6            9542.8             74.7
  u_bank0          request            271.8           200.6            607.2            80.2            8540.3            200.6            9252.7             80.2
  u_bank0          return             196.4           166.0            510.3            69.5            9255.4            166.0            9569.3             69.5
  u_bank1          request            344.1           162.1            636.4            59.4            9113.7            162.1            9563.3             59.4
  u_bank1          return             301.7            76.7            586.7            27.4            9360.7             76.7            9645.7             27.4
  u_bank2          request            225.5           264.2            538.6           120.3            8727.2            264.2            9336.7            120.3
  u_bank2          return             170.9           145.7            495.6            68.4            9229.9            145.7            9554.6             68.4
  u_bank3          request            316.3           175.9            636.6            74.1            8784.1            175.9            9345.9             74.1
  u_bank3          return             162.5           141.4            519.4            57.9            9221.5            141.4            9578.4             57.9
  u_bank4          request            194.4           190.5            537.7            69.7            8732.7            190.5            9341.5             69.7
  u_bank4          return             169.5           125.5            501.5            58.2            9228.5            125.5            9560.5             58.2
  u_bank5          request            265.9           190.0            597.3            77.1            8806.7            190.0            9367.3             77.1
  u_bank5          return             170.5           195.7            534.4           103.9            9229.5            195.7            9593.4            103.9
  
  func/slow worst setup slack: 50.8 ps
  func/slow worst hold slack: 17.5 ps
  func/fast worst setup slack: 219.2 ps
  func/fast worst hold slack: 7.5 ps
  shift/slow worst setup slack: 6163.0 ps
  shift/slow worst hold slack: 17.5 ps
  shift/fast worst setup slack: 6507.4 ps
  shift/fast worst hold slack: 7.5 ps

Whole design: func setup +50.8 ps at the slow corner, hold +7.5 ps at the
fast corner; shift setup +6,163 ps, hold +7.5 ps. The worst boundary
entries are +162.5 ps of setup (u_bank3 return) and +23.8 ps of hold
(g_bank6.u_bank6 return, fast corner). On b16 and t15 the same check read
+66.4 ps and +5.1 ps for the whole design, and +151.4 ps and +31.2 ps at the
boundary.

Hand-off reports
----------------

``make flat-reports`` runs the same four sessions and writes the hand-off
copy into build/handoff/flat/: the slack table (slack_table.txt) and, for
each mode and corner, the worst paths of each path group by
``report_checks -path_delay max`` and ``min`` with
``-fields {slew cap input_pins} -digits 1``, three paths a group
(func_SS_max.rpt, func_SS_min.rpt and so on). Each report begins with the
netlists and parasitics that it was timed on and their dates, so that a
copy still tells which layout it comes from.

The excerpts below are from b18 and t19, the sign-off's exports of 05:12
UTC (bank netlist and SPEF) and 06:01 UTC (top netlist, SPEF at 06:02).
The worst setup path of ``func`` at SS is a west input into the ingress
lane select::

  Startpoint: west_profile[1] (input port clocked by clk)
  Endpoint: u_ingress.beat_lane_select_e0[63]$_DFF_P_
     Cap   Slew  Delay   Time   Description
                 628.9  628.9   clock network delay (propagated)
                 380.0 1008.9 v input external delay
     1.5   16.8    3.1 1012.0 v west_profile[1] (in)
     0.7   15.1   23.5 1370.3 ^ _21377_/Y (AND3x1_ASAP7_75t_SL)
                       1370.3   data arrival time
                       1421.2   data required time
                         50.8   slack (MET)

The worst hold path at FF is a scan hop in the fold's return registers,
where the capturing register's clock arrives 40.6 ps after the launching
one's::

  Startpoint: u_fold.ret_vec_e6[367]$_DFF_P_
  Endpoint: u_fold.ret_vec_e6[369]$_DFF_P_
                 326.4  326.4   clock network delay (propagated)
     1.2   15.8   39.1  365.5 v u_fold.ret_vec_e6[367]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
           15.8    0.1  365.6 v u_fold.ret_vec_e6[369]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                 367.0  367.0   clock network delay (propagated)
                 -25.3  349.7   clock reconvergence pessimism
                   8.4  358.1   library hold time
                          7.5   slack (MET)

Registers without their clock edge
----------------------------------

Each session also counts the endpoints without a check and the register
clock pins that their clock edge does not reach. Only the second fails the
target, because a false path leaves endpoints without a check too (44 in
``func``, each chain's first scan input). On b18 and t19 the count was 1,920
in ``shift``: the carry-entry registers behind the clock gates, whose rising
edge the timer stops at the gate when ``scan_en`` is held at 1
(runs/clock_latency.rst, gated registers in shift). The shift sessions now
hold the gates' test enables at 0, which keeps that edge, and the count is 0
in every session.

Bank b36 and top t24
--------------------

The sessions read the sign-off's exports of b36 and t24 (commit 0d18261)
and, since t24, each mode's hand-off constraints of the top, whose port
budgets name the register that the top's own timing counts from. Read in the
flat design, the top's SDC takes the register nearest the mean over both
levels' registers, which the banks pulled 48 ps earlier at FF: on t23 the
west inputs then missed hold in shift by 17.1 ps against that reference,
which the top's sign-off never uses. Every entry is positive and the check
passes::

  placement        paths    func/slow setup  func/slow hold  func/fast setup  func/fast hold  shift/slow setup  shift/slow hold  shift/fast setup  shift/fast hold
  g_bank6.u_bank6  request            335.1           179.8            640.2            70.6            9180.1            179.8            9599.0             70.6
  g_bank6.u_bank6  return             283.8           126.8            592.2            42.0            9342.8            126.8            9651.2             42.0
  g_bank7.u_bank7  request            178.4           211.4            526.8            79.1            9065.3            211.4            9504.3             79.1
  g_bank7.u_bank7  return             143.5           159.7            501.4            61.4            9202.5            159.7            9560.4             61.4
  u_bank0          request            291.9           208.4            613.4            84.0            8715.8            208.4            9248.7             84.0
  u_bank0          return             177.1           145.9            530.1            58.1            9236.1            145.9            9589.1             58.1
  u_bank1          request            396.9           175.6            660.8            79.7            9101.0            175.6            9553.0             79.7
  u_bank1          return             329.6           144.3            617.0            61.1            9388.6            144.3            9676.0             61.1
  u_bank2          request            234.4           222.0            551.7            94.8            8707.0            222.0            9329.9             94.8
  u_bank2          return             191.8           179.9            529.0            77.2            9250.8            179.9            9588.0             77.2
  u_bank3          request            258.1           174.5            599.4            74.2            8782.3            174.5            9404.7             74.2
  u_bank3          return             233.5           184.0            558.5            79.3            9292.5            184.0            9617.5             79.3
  u_bank4          request            199.4           225.2            555.9           109.4            8707.8            225.2            9330.7            109.4
  u_bank4          return             119.3           183.3            482.7            76.1            9178.3            183.3            9541.7             76.1
  u_bank5          request            272.6           167.0            593.0            73.3            8839.0            167.0            9409.8             73.3
  u_bank5          return             138.2           204.9            517.6            87.8            9197.2            204.9            9576.6             87.8

  func/slow worst setup slack: 28.6 ps
  func/slow worst hold slack: 33.0 ps
  func/slow endpoints without a check: 44, registers without their clock edge: 0
  func/fast worst setup slack: 242.8 ps
  func/fast worst hold slack: 9.5 ps
  func/fast endpoints without a check: 44, registers without their clock edge: 0
  shift/slow worst setup slack: 6208.7 ps
  shift/slow worst hold slack: 33.0 ps
  shift/slow endpoints without a check: 0, registers without their clock edge: 0
  shift/fast worst setup slack: 6547.8 ps
  shift/fast worst hold slack: 9.5 ps
  shift/fast endpoints without a check: 0, registers without their clock edge: 0

Whole design: func setup +28.6 ps at SS (inside a bank, SRAM read data into
a decoder's E4 register), hold +9.5 ps at FF (a scan hop inside a bank);
shift setup +6,209 ps, hold +9.5 ps. The worst boundary entries are +119.3
ps of setup (u_bank4 return) and +42.0 ps of hold (g_bank6.u_bank6 return).

The worst hold path of t24 at FF, from the hand-off report of ``func`` at FF
(build/handoff/flat after ``make flat-reports``), is a scan hop inside bank 0,
where the capturing register's clock arrives 56.3 ps after the launching
one's, less 25.1 ps of common path::

                   0.0    0.0   clock clk (rise edge)
                 228.6  228.6   clock network delay (propagated)
           11.5    0.0  228.6 ^ u_bank0/req_key_e2[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     1.4   17.2   36.6  265.3 v u_bank0/req_key_e2[40]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
           17.2    0.1  265.4 v u_bank0/hold6390/A (BUFx4_ASAP7_75t_R)
     0.7    6.7   19.9  285.3 v u_bank0/hold6390/Y (BUFx4_ASAP7_75t_R)
            6.7    0.1  285.4 v u_bank0/req_key_e2[44]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        285.4   data arrival time

                   0.0    0.0   clock clk (rise edge)
                 284.9  284.9   clock network delay (propagated)
                   8.0  292.9   clock uncertainty
                 -25.1  267.8   clock reconvergence pessimism
                        267.8 ^ u_bank0/req_key_e2[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                   8.1  275.9   library hold time
                        275.9   data required time
  -------------------------------------------------------------------
                        275.9   data required time
                       -285.4   data arrival time
  -------------------------------------------------------------------
                          9.5   slack (MET)
