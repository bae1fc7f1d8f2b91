# register                      change     value held
u_regs.count_clear[*]           removed    0
g_column[*].count_clear_column  removed    0
u_regs.command_valid            rectified
