# Registers of the RTL whose logic the RTL patch touches, by the names of
# their outputs, for the split proof of the derivative ECO revision's
# reference netlist (scripts/split_proof.py): the lag update's moved lag
# and the two registers that the damping adds, in each engine, and the
# answer register whose bits 8 and 9 give the revision. '*' stands for any
# text. A register left out here fails the proof of the unchanged part.
g_engine[*].u_engine.u_lag_update.moved
g_engine[*].u_engine.u_lag_update.step_flip
g_engine[*].u_engine.u_lag_update.last_sign
u_control_registers.answer_data
