# Lock and revision register on the channel protection revision's routed database
# Cells and nets are named as the channel protection revision's final netlist names them.
# Every gate and the register are spare cells of the config group, so no cell is added or
# moved. doc/integration.rst gives the logic that each line builds.

# Register
# The LOCK register takes a spare scan flop with a reset, on its own clock leaf.
set metal_register {
  spare_config_31 u_config_regs.lock$_DFFE_PP0P_
  {D metal_lock_next RESET_B net2818 Q metal_lock}
}

# Gates
# spare, kind, and each pin's net; a net named metal_* is made by the patch.
set metal_gates {
  {spare_config_10 and2 {A net5955 B net2117 X metal_select_revision}}
  {spare_config_4 inv {A net2117 Y metal_low_offset_n}}
  {spare_config_23 nor2 {A net7554 B metal_low_offset_n Y metal_select_control}}
  {spare_config_5 a21oi {A1 metal_select_control A2 metal_lock B1 metal_select_revision Y metal_read_one_n}}
  {spare_config_17 and2 {A net2526 B metal_read_one_n X metal_register_data1_n}}
  {spare_config_15 nand2 {A net5955 B net2117 Y metal_select_revision_n}}
  {spare_config_36 and2 {A u_cfg_cdc._0071_ B metal_select_revision_n X metal_register_data0_term}}
  {spare_config_9 nor2 {A net2355 B metal_lock Y metal_write_unlocked}}
  {spare_config_11 inv {A metal_write_unlocked Y metal_write_unlocked_n}}
  {spare_config_14 mux2 {A0 net2251 A1 metal_one S metal_lock X metal_nodes_select_n}}
  {spare_config_22 nand2 {A metal_select_control B net3120 Y metal_lock_write_n}}
  {spare_config_54 nor2 {A metal_lock_write_n B metal_write_unlocked_n Y metal_lock_set}}
  {spare_config_42 nor2 {A metal_lock_set B metal_lock Y metal_lock_next_n}}
  {spare_config_37 inv {A metal_lock_next_n Y metal_lock_next}}
  {spare_config_44 inv {A metal_lock Y metal_lock_n}}
  {spare_config_3 and2 {A net2117 B metal_lock_n X metal_protect_select}}
  {spare_config_43 and2 {A _3095_ B metal_lock_n X metal_table_write}}
}

# Constant one
# The NODES decode gate takes the high output of the nearest spare tie.
set metal_ties {
  {spare_config_tie_0 HI metal_one}
}

# Existing pins moved to another net
# instance, pin, the net it is on, the net it moves to
# The read-back terms of register data bits 0 and 1 take the revision and lock terms, the
# register clock-gate enables and the PROTECT decode take the lock, and the table write
# strobe takes it too. The enables that net2355 drove join those that rebuffer2356 drives,
# but for NODES: its clock gate's second copy has the least setup margin of them, so NODES
# takes the lock on its decode instead, which arrives early.
set metal_rewires {
  {u_cfg_cdc._0851_ A net2526 metal_register_data1_n}
  {u_cfg_cdc._0820_ A2 u_cfg_cdc._0071_ metal_register_data0_term}
  {rebuffer2356 A net2355 metal_write_unlocked_n}
  {u_config_regs.g_breakpoint[2].u_gate_word._02_ A2 net2355 net2356}
  {u_config_regs.g_breakpoint[6].u_gate_word._02_ A2 net2355 net2356}
  {u_config_regs.g_breakpoint[7].u_gate_word._02_ A2 net2355 net2356}
  {u_config_regs.g_reciprocal[18].u_gate_word._02_ A2 net2355 net2356}
  {u_config_regs.g_reciprocal[19].u_gate_word._02_ A2 net2355 net2356}
  {u_config_regs.g_reciprocal[20].u_gate_word._02_ A2 net2355 net2356}
  {u_config_regs.g_reciprocal[21].u_gate_word._02_ A2 net2355 net2356}
  {u_config_regs.u_gate_nodes._02_ A1 net2251 metal_nodes_select_n}
  {load_slew9067 A net2117 metal_protect_select}
  {_4846_ B _3095_ metal_table_write}
}

# Scan
# The register joins a pix_clk chain between two flops on leaves within 0.02 ns of its
# own at ff in shift mode.
set metal_scan_after {u_config_regs.g_reciprocal[16].value[12]$_DFF_PP0_}
