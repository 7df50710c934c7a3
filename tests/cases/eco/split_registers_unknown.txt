# the split proof's register list with a name that no register of the RTL has
g_engine[*].u_engine.u_lag_update.moved
g_engine[*].u_engine.u_lag_update.step_flip
g_engine[*].u_engine.u_lag_update.last_sign
g_engine[*].u_engine.u_lag_update.last_step
u_control_registers.answer_data
