set_signoff_aim -off
