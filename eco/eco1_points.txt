# Status bits that release 1.1 widens by the done pulse
# Each line names a register whose next state differs from release 1.0, the registers whose
# state is the command's busy state (any of them at 1), and the command's done register.
u_register_bank.response_data[0]  u_capture_control.busy        u_capture_control.done
u_register_bank.response_data[1]  u_training_control.state[*]   u_training_control.done
u_register_bank.response_data[2]  u_profile_loader.busy         u_profile_loader.done
