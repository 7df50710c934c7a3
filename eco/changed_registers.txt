# Registers whose next state the RTL patch changes, beside the registers
# that it adds (which scripts/patch_netlist.py takes without a list): the
# lag update's subtraction, which takes the halved step, and the two
# identity bits of the revision. '*' stands for any text.
g_engine[*].u_engine.u_lag_update.moved[*
u_control_registers.answer_data[8]$*
u_control_registers.answer_data[9]$*
