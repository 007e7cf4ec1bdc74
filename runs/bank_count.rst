Bank count
==========

The bank count is chosen after the first synthesis of both levels as the
count whose total comes nearest the planned 169,000 cells, within the 6 to 8
banks that the requirements allow.

First synthesis at the slow corner, 941 ps, commit 1bae5fc (bank) and
e6739bc (top), before scan insertion:

=============== ========== =========== ===================================
Level           Cells      Registers   Note
=============== ========== =========== ===================================
``acl_bank``    8,530      1,436       plus 8 SRAMs; estimated 19,000
``bodrog_acl``  16,400     6,228       top's own cells; estimated 17,000
=============== ========== =========== ===================================

============ ================ ====================
Banks        Total cells      Key bits a pass
============ ================ ====================
6            about 67,600     384
7            about 76,100     448
8            about 84,600     512
============ ================ ====================

Eight banks come nearest 169,000, so ``NUM_BANKS`` stays at 8 with 64 SRAMs
and 512 key bits a pass. Every count falls far short of 169,000 because the
bank is less than half its estimate: its eight ECC decoders and E4 registers
took about 8,500 cells against the 19,000 planned. No logic was added to
reach a size. After layout (clock tree, hold buffers on the SRAM inputs,
repair) the routed bank holds about 10,800 cells.
