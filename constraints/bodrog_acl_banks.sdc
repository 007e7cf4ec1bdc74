# TABLE OPERATIONS
set table_fields [get_cells {u_regs.mnt_op[*]* u_regs.mnt_sram[*]* u_regs.mnt_row[*]* u_regs.mnt_wdata[*]*}]
set table_pins [get_pins {*u_bank*/mnt_op[*] *u_bank*/mnt_sram[*] *u_bank*/mnt_row[*] *u_bank*/mnt_wdata[*]}]

# The maintenance engine loads the operation, SRAM, row and write data at least one edge before it
# raises mnt_valid, and holds them while mnt_valid is high (an assertion in acl_regs checks it), so
# a bank samples them two edges after they change. Setup is checked at the second edge and hold at
# the launch edge, as for a single-cycle path.
set_multicycle_path -setup 2 -from $table_fields -through $table_pins
set_multicycle_path -hold 1 -from $table_fields -through $table_pins
