# colorsep channel protection revision, functional mode, read after constraints/colorsep_func.sdc

# Configuration into the limiter's operands
# LIMIT and PROTECT change only while no pixel is in the pipeline, which an assertion in
# ink_limiter checks, and the next pixel reaches cycle 12 no sooner than 12 cycles later.
# Their paths into the cycle-12 registers therefore have two cycles, and hold stays at
# the launching edge.
set_multicycle_path -setup 2 -from [get_cells {u_config_regs.limit* u_config_regs.protect*}] \
  -to [get_cells {u_ink_limiter.sum_q* u_ink_limiter.allowance_q*}]
set_multicycle_path -hold 1 -from [get_cells {u_config_regs.limit* u_config_regs.protect*}] \
  -to [get_cells {u_ink_limiter.sum_q* u_ink_limiter.allowance_q*}]
