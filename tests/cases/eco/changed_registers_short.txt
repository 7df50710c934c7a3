# A short list for the fault case of scripts/patch_netlist.py: the lag
# update's subtraction is left out, although the new step_flip register
# feeds it, so the script must stop.
u_control_registers.answer_data[8]$*
u_control_registers.answer_data[9]$*
