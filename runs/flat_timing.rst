Flat timing of both levels
==========================

``make flat-timing`` (scripts/flat_timing.tcl and scripts/flat_table.py)
read the sign-off command's own exports of the bank run b16 and the top run
t15: both final netlists, each corner's SPEF (each bank copy's by its
instance path) and the top's constraints of each mode, one session per mode
and corner. Every entry is positive, and the check passed. The table below
is the script's output file build/checks/flat/slack_table.txt, copied as
written (slack in ps; request: top E1 registers into the bank's E2
registers; return: the bank's E5 and counter registers into the top)::

  placement        paths    func/slow setup  func/slow hold  func/fast setup  func/fast hold  shift/slow setup  shift/slow hold  shift/fast setup  shift/fast hold
  g_bank6.u_bank6  request            327.4           166.9            651.6            60.6            9254.7            166.9            9643.2             60.6
  g_bank6.u_bank6  return             347.9            78.2            602.8            38.8            9406.9             78.2            9661.8             38.8
  g_bank7.u_bank7  request            171.6           239.0            513.7            86.8            8850.3            239.0            9429.1             86.8
  g_bank7.u_bank7  return             157.9           114.0            473.7            49.2            9216.9            114.0            9532.7             49.2
  u_bank0          request            340.8           216.1            639.4            78.1            8591.8            216.1            9287.3             78.1
  u_bank0          return             176.6           129.7            495.2            62.0            9235.6            129.7            9554.2             62.0
  u_bank1          request            323.8           162.0            630.3            46.2            9097.2            162.0            9561.8             46.2
  u_bank1          return             302.9            63.9            575.4            31.2            9361.9             63.9            9634.4             31.2
  u_bank2          request            202.1           275.2            507.9           132.9            8578.1            275.2            9261.2            132.9
  u_bank2          return             151.4           153.7            484.3            70.1            9210.4            153.7            9543.2             70.1
  u_bank3          request            262.4           221.5            611.9            88.1            8812.5            221.5            9392.7             88.1
  u_bank3          return             209.5           133.9            529.2            54.7            9268.5            133.9            9588.2             54.7
  u_bank4          request            173.2           258.9            522.2           120.2            8578.6            258.9            9262.9            120.2
  u_bank4          return             155.1           138.0            483.1            58.5            9214.1            138.0            9542.1             58.5
  u_bank5          request            219.1           221.7            586.1            95.0            8823.7            221.7            9405.1             95.0
  u_bank5          return             154.4           166.7            509.8            83.0            9213.4            166.7            9568.8             83.0
  
  func/slow worst setup slack: 66.4 ps
  func/slow worst hold slack: 22.0 ps
  func/fast worst setup slack: 258.8 ps
  func/fast worst hold slack: 5.1 ps
  shift/slow worst setup slack: 6175.4 ps
  shift/slow worst hold slack: 22.5 ps
  shift/fast worst setup slack: 6509.4 ps
  shift/fast worst hold slack: 5.1 ps

Whole design: func setup +66.4 ps at the slow corner, hold +5.1 ps at the
fast corner; shift setup +6,175 ps, hold +5.1 ps. The worst boundary
entries are +151.4 ps of setup (u_bank2 return) and +31.2 ps of hold
(u_bank1 return, fast corner).
